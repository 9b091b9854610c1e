#!/usr/bin/env python3
# ============================================================================
# cell_models.py : Verilog cell models from the kit's Liberty
# ============================================================================

# Seen to fail on a bad input: a netlist that uses a cell of another kit
# (sky130_fd_sc_hd__buf_1) stops with "no model for cell
# sky130_fd_sc_hd__buf_1" and exit 1.

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]

# Cells without a logic function in Liberty. Fill, decap and tap cells have
# no signal pins and get empty modules; the others have the project's models.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+$")
MODELS = {"ICGx1_ASAP7_75t_R": "model/ICGx1_ASAP7_75t_R.v",
          "fakeregfile_128x64": "model/fakeregfile_128x64.v"}
ROOT = Path(__file__).resolve().parent.parent

# The other sizes of the clock gate share the function of the project's
# model, which is written again under each size's name.
CLOCK_GATE = re.compile(r"^ICGx\d+(p\d+DC|DC)?_ASAP7_75t_(R|L|SL)$")


class ModelError(Exception):
    pass


def liberty_models(work, platform):
    """Writes cells.v from the slow Liberty of every flavour; returns its module names."""
    liberty_dir = platform / "lib" / "NLDM"
    commands = []
    copies = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, version, suffix in GROUPS:
            source = liberty_dir / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{version}{suffix}"
            if not source.is_file():
                raise ModelError(f"no Liberty at {source}")
            target = work / source.name.replace(".gz", "")
            opener = gzip.open if suffix.endswith(".gz") else open
            with opener(source, "rb") as stream:
                target.write_bytes(stream.read())
            copies.append(target)
            commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {target}")
    commands.append(f"write_verilog -noattr {work / 'cells.v'}")
    log = work / "cells.log"
    with log.open("w") as stream:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    for copy in copies:
        copy.unlink()
    if status != 0:
        raise ModelError(f"yosys exited with {status}, see {log}")
    return set(re.findall(r"^module (\S+)\(", (work / "cells.v").read_text(), re.M))


def write_models(work, netlists, platform):
    """Returns the model files that the netlists need, in reading order."""
    work.mkdir(parents=True, exist_ok=True)
    defined = liberty_models(work, platform)
    used = set()
    modules = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        used |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M))
        modules |= set(re.findall(r"^module (\w+)", text, re.M))
    stubs = []
    gates = []
    gate_model = (ROOT / MODELS["ICGx1_ASAP7_75t_R"]).read_text()
    for cell in sorted(used - defined - modules - {"module"}):
        if PHYSICAL.match(cell):
            stubs.append(f"module {cell}();\nendmodule\n")
        elif cell not in MODELS and CLOCK_GATE.match(cell):
            path = work / f"{cell}.v"
            path.write_text(gate_model.replace("ICGx1_ASAP7_75t_R", cell))
            gates.append(path)
        elif cell not in MODELS:
            raise ModelError(f"no model for cell {cell}")
    (work / "physical.v").write_text("".join(stubs))
    return ([work / "cells.v", work / "physical.v"] + gates
            + [ROOT / MODELS[cell] for cell in sorted(used & MODELS.keys())])


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        for netlist in arguments.netlist:
            if not netlist.is_file():
                raise ModelError(f"no netlist at {netlist}")
        files = write_models(arguments.work.resolve(), arguments.netlist, platform_dir())
    except ModelError as error:
        print(f"MODELS FAIL: {error}")
        return 1
    (arguments.work / "models.f").write_text("".join(f"{path}\n" for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
