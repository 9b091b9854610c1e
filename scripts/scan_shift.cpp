// ============================================================================
// scan_shift.cpp : shifts random bits through every scan chain
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <random>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

struct Chain {
    int index;
    int length;
    int inverted;
    std::vector<uint8_t> sent;
    int errors = 0;
    int first_error = -1;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 2) {
        std::printf("SHIFT FAIL: no chain list given\n");
        return 1;
    }

    // Chains: index, length, inverted
    std::vector<Chain> chains;
    std::ifstream list(argv[1]);
    Chain chain;
    while (list >> chain.index >> chain.length >> chain.inverted) {
        chains.push_back(chain);
    }
    if (chains.empty()) {
        std::printf("SHIFT FAIL: no chains in %s\n", argv[1]);
        return 1;
    }
    int longest = 0;
    for (const Chain& item : chains) {
        longest = item.length > longest ? item.length : longest;
    }

    // Each chain sees its own random stream, and the check covers 256 bits
    // past the longest chain.
    const int cycles = longest + 256;
    std::mt19937 random(12345);
    for (Chain& item : chains) {
        item.sent.resize(cycles);
        for (int cycle = 0; cycle < cycles; cycle++) {
            item.sent[cycle] = random() & 1;
        }
    }

    auto dut = std::make_unique<Vdut>(context.get());
    dut->clk = 0;
    dut->rst_n = 1;
    dut->scan_en = 1;
    dut->eval();

    // Shift at 10 ns, sampling each output before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) {
        uint64_t scan_in = 0;
        for (const Chain& item : chains) {
            scan_in |= uint64_t(item.sent[cycle]) << item.index;
        }
        dut->scan_in = scan_in;
        dut->eval();

        const uint64_t scan_out = dut->scan_out;
        for (Chain& item : chains) {
            if (cycle < item.length) {
                continue;
            }
            const int expected = item.sent[cycle - item.length] ^ item.inverted;
            const int seen = (scan_out >> item.index) & 1;
            if (seen != expected) {
                item.errors++;
                if (item.first_error < 0) {
                    item.first_error = cycle;
                }
            }
        }

        context->timeInc(5000);
        dut->clk = 1;
        dut->eval();
        context->timeInc(5000);
        dut->clk = 0;
        dut->eval();
    }

    int failed = 0;
    for (const Chain& item : chains) {
        const int checked = cycles - item.length;
        if (item.errors == 0) {
            std::printf("chain %2d: length %5d, %s, %d bits out as sent\n", item.index, item.length,
                        item.inverted ? "inverted" : "upright", checked);
        } else {
            std::printf("chain %2d: length %5d, %d of %d bits wrong, first at cycle %d\n", item.index,
                        item.length, item.errors, checked, item.first_error);
            failed++;
        }
    }
    dut->final();

    std::printf("SHIFT %s: %zu chains, %d failed, %d cycles at 10 ns\n", failed ? "FAIL" : "PASS",
                chains.size(), failed, cycles);
    return failed ? 1 : 0;
}
