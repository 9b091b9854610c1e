#!/usr/bin/env python3
# ============================================================================
# def_nets.py : splice routed nets into a DEF, compare held wiring
# ============================================================================

# Seen to fail on a bad input: a copy of the drilled DEF with one point of the
# held net _03749_ moved by 36 nm gives "HELD FAIL: 1 untouched nets differ
# from the start, such as _03749_", exit 1.

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def fail(verdict, text):
    print(f"{verdict} FAIL: {text}")
    sys.exit(1)


def key(name):
    return name.replace("\\", "")


class Def:
    """A DEF cut into its text outside the sections and each section's entries."""

    def __init__(self, path, verdict):
        if not path.is_file():
            fail(verdict, f"no DEF at {path}")
        self.path = path
        self.parts = []
        self.sections = {}
        lines = path.read_text().splitlines(keepends=True)
        index = 0
        while index < len(lines):
            line = lines[index]
            match = re.match(r"^(\w+) (\d+) ;", line)
            if not match or match.group(1) not in SECTIONS:
                self.parts.append(line)
                index += 1
                continue
            name = match.group(1)
            end = index + 1
            while end < len(lines) and not lines[end].startswith(f"END {name}"):
                end += 1
            if end == len(lines):
                fail(verdict, f"section {name} of {path} does not end")
            entries = {}
            order = []
            for entry in re.split(r"\n(?=    - )", "".join(lines[index + 1:end]).rstrip("\n")):
                if not entry.strip():
                    continue
                head = re.match(r"^    - (\S+)", entry)
                if not head or not entry.rstrip().endswith(";"):
                    fail(verdict, f"entry of {name} not read in {path}: {entry[:60]!r}")
                entries[key(head.group(1))] = entry
                order.append(key(head.group(1)))
            if int(match.group(2)) != len(order):
                fail(verdict, f"{name} of {path} counts {match.group(2)} entries and holds {len(order)}")
            self.sections[name] = (entries, order)
            self.parts.append(name)
            index = end + 1

    def write(self, path):
        with path.open("w") as stream:
            for part in self.parts:
                if part in self.sections:
                    entries, order = self.sections[part]
                    stream.write(f"{part} {len(order)} ;\n")
                    for name in order:
                        stream.write(entries[name] + "\n")
                    stream.write(f"END {part}\n")
                else:
                    stream.write(part)


def read_nets(path, verdict):
    if not path.is_file():
        fail(verdict, f"no net list at {path}")
    names = [key(line.strip()) for line in path.read_text().splitlines() if line.strip()]
    if not names:
        fail(verdict, f"{path} names no net")
    return names


def routed(entry):
    return "+ ROUTED" in entry


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(arguments):
    patched = Def(arguments.def_file, "SPLICE")
    routed_def = Def(arguments.routed, "SPLICE")
    names = read_nets(arguments.nets, "SPLICE")
    nets, _ = patched.sections["NETS"]
    new_nets, _ = routed_def.sections["NETS"]
    for name in names:
        if name not in nets or name not in new_nets:
            fail("SPLICE", f"net {name} is missing from {arguments.def_file} or {arguments.routed}")
        if routed(nets[name]):
            fail("SPLICE", f"net {name} is still routed in {arguments.def_file}")
        if not routed(new_nets[name]):
            fail("SPLICE", f"net {name} has no wiring in {arguments.routed}")
        nets[name] = new_nets[name]

    # Vias that the router made for the new wiring join the patched DEF.
    added_vias = 0
    if "VIAS" in routed_def.sections:
        if "VIAS" not in patched.sections:
            fail("SPLICE", f"{arguments.routed} has vias of its own and {arguments.def_file} has no VIAS section")
        vias, order = patched.sections["VIAS"]
        for name, entry in routed_def.sections["VIAS"][0].items():
            if name not in vias:
                vias[name] = entry
                order.append(name)
                added_vias += 1
            elif vias[name] != entry:
                fail("SPLICE", f"via {name} differs between {arguments.def_file} and {arguments.routed}")
    patched.write(arguments.out)
    print(f"SPLICE DONE: {len(names)} nets' wiring from {arguments.routed.name}, {added_vias} vias added, "
          f"{arguments.out}")


# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

def compare(arguments):
    start = Def(arguments.start, "HELD")
    drilled = Def(arguments.drilled, "HELD")
    changed = set(read_nets(arguments.nets, "HELD"))
    problems = []

    outside_start = [part for part in start.parts if part not in start.sections]
    outside_drilled = [part for part in drilled.parts if part not in drilled.sections]
    if outside_start != outside_drilled:
        problems.append("the text outside the sections differs")

    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NONDEFAULTRULES"):
        if (section in start.sections) != (section in drilled.sections):
            problems.append(f"section {section} is in one DEF only")
        elif section in start.sections and start.sections[section] != drilled.sections[section]:
            entries, _ = start.sections[section]
            other, _ = drilled.sections[section]
            differing = sorted(name for name in set(entries) | set(other) if entries.get(name) != other.get(name))
            problems.append(f"{len(differing)} entries of {section} differ, such as {differing[0]}")

    if "VIAS" in start.sections:
        vias, _ = start.sections["VIAS"]
        other, _ = drilled.sections.get("VIAS", ({}, []))
        lost = [name for name, entry in vias.items() if other.get(name) != entry]
        if lost:
            problems.append(f"{len(lost)} vias of the start are lost or changed, such as {lost[0]}")

    nets, _ = start.sections["NETS"]
    other, _ = drilled.sections["NETS"]
    held = 0
    differing = []
    for name, entry in nets.items():
        if name in changed:
            continue
        if other.get(name) != entry:
            differing.append(name)
        else:
            held += 1
    if differing:
        problems.append(f"{len(differing)} untouched nets differ from the start, such as {differing[0]}")
    extra = sorted(set(other) - set(nets) - changed)
    if extra:
        problems.append(f"{len(extra)} nets are new and not listed as changed, such as {extra[0]}")
    missing = sorted(name for name in changed if name not in other or not routed(other[name]))
    if missing:
        problems.append(f"{len(missing)} changed nets are missing or unrouted, such as {missing[0]}")
    moved_wiring = sum(1 for name in changed if name in nets and name in other and nets[name] != other[name])

    lines = [f"start   {arguments.start}", f"drilled {arguments.drilled}",
             f"untouched nets with the start's wiring  {held}",
             f"untouched nets that differ               {len(differing)}",
             f"changed nets, routed                     {len(changed) - len(missing)} of {len(changed)}"
             f" ({moved_wiring} with new wiring)"]
    lines += [f"problem: {problem}" for problem in problems]
    verdict = (f"HELD FAIL: {problems[0]}" if problems else
               f"HELD PASS: {held} untouched nets keep the start's wiring, {len(changed)} changed nets routed, "
               f"components, pins and special nets unchanged")
    lines.append(verdict)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(verdict)
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", type=Path, required=True)
    splice_parser.add_argument("--routed", type=Path, required=True)
    splice_parser.add_argument("--nets", type=Path, required=True)
    splice_parser.add_argument("--out", type=Path, required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--start", type=Path, required=True)
    compare_parser.add_argument("--drilled", type=Path, required=True)
    compare_parser.add_argument("--nets", type=Path, required=True)
    compare_parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    splice(arguments) if arguments.command == "splice" else compare(arguments)


if __name__ == "__main__":
    main()
