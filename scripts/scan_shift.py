#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain flush on the final netlists
# ============================================================================

# Seen to fail on a bad input: a copy of the slice's chain report with chain 2
# one flop longer (1272) gives "chain  2: length  1272, 115 of 256 bits wrong"
# and "SHIFT FAIL: 4 chains, 1 failed", exit 1. A top netlist laid out before
# the scan port registers failed on all 36 chains against the report that
# counts them.

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

from cell_models import ROOT, ModelError, platform_dir, write_models


def fail(text):
    print(f"SHIFT FAIL: {text}")
    sys.exit(1)


def read_chains(level, report):
    if not report.is_file():
        fail(f"no chain report at {report}")
    chains = []
    for line in report.read_text().splitlines()[1:]:
        fields = line.split()
        if level == "rona_mxq" and len(fields) == 5:
            index, length, inverted = int(fields[0]), int(fields[3]), fields[4] == "yes"
        elif level == "mxq_slice" and len(fields) == 2:
            # Every slice stage drives the next from QN, so an odd chain inverts.
            index, length = int(fields[0]), int(fields[1])
            inverted = length % 2 == 1
        else:
            fail(f"can't read '{line}' in {report}")
        chains.append((index, length, inverted))
    expected = 36 if level == "rona_mxq" else 4
    if sorted(chain[0] for chain in chains) != list(range(expected)):
        fail(f"{report} lists chains {[chain[0] for chain in chains]}, not 0 to {expected - 1}")
    return chains


def run(command, log):
    with log.open("w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-15:]), end="")
        fail(f"{command[0]} exited with {status}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["mxq_slice", "rona_mxq"], required=True)
    parser.add_argument("--netlist", action="append", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    for netlist in arguments.netlist:
        if not netlist.is_file():
            fail(f"no netlist at {netlist}")
    chains = read_chains(arguments.level, arguments.chains)
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        models = write_models(work, arguments.netlist, platform_dir())
    except ModelError as error:
        fail(str(error))

    (work / "chains.txt").write_text("".join(f"{index} {length} {int(inverted)}\n"
                                             for index, length, inverted in chains))

    # The slice is built as a block of its own. Built inside the top, its model
    # grew sixfold and took over seven minutes.
    (work / "config.vlt").write_text('`verilator_config\nhier_block -module "mxq_slice"\n')

    sources = [str(path) for path in models] + [str(path.resolve()) for path in arguments.netlist]
    run(["verilator", "--cc", "--exe", "--build", "-j", arguments.threads, "--top-module", arguments.level,
         "--prefix", "Vdut", *(["--hierarchical"] if arguments.level == "rona_mxq" else []), "--Mdir", str(work / "obj"), "-o", "scan_shift", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "fast", "--x-initial", "fast",
         "-CFLAGS", "-O1", str(work / "config.vlt"), *sources, str(ROOT / "scripts" / "scan_shift.cpp")],
        work / "build.log")

    log = work / "shift.log"
    with log.open("w") as stream:
        status = subprocess.run([str(work / "obj" / "scan_shift"), str(work / "chains.txt")],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    print(text, end="")
    verdict = [line for line in text.splitlines() if line.startswith("SHIFT ")]
    if not verdict:
        fail("no verdict from the simulation")
    if status != 0 or not verdict[-1].startswith("SHIFT PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
