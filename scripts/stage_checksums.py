#!/usr/bin/env python3
"""Checksums of the layout results of a build folder, and their comparison.

Writes one CSV row per result file (database, DEF, netlist, SPEF, views) of
the named stage folders, with its SHA-256, and compares the list with an
earlier one. GDS files are listed but not compared, since they carry their
write time.

Seen to fail on a bad input: comparing with a list in which one DEF's
checksum was changed by hand prints "CHECKSUMS FAIL: 1 of N results differ"
and exits 1.
"""
import argparse
import csv
import hashlib
import os
import sys

SUFFIXES = (".odb", ".def", ".v", ".spef", ".lib", ".lef", ".gds")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(build, folders):
    rows = []
    for folder in folders:
        path = os.path.join(build, folder)
        if not os.path.isdir(path):
            raise SystemExit(f"CHECKSUMS FAIL: no folder {path}")
        names = sorted(name for name in os.listdir(path) if name.endswith(SUFFIXES))
        if not names:
            raise SystemExit(f"CHECKSUMS FAIL: no results in {path}")
        for name in names:
            rows.append((f"{folder}/{name}", sha256(os.path.join(path, name))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--folder", action="append", required=True,
                        help="stage folder below the build folder, such as mxq_slice/finish")
    parser.add_argument("--csv", help="list to write")
    parser.add_argument("--compare", help="earlier list to compare with")
    parser.add_argument("--label", default="", help="what the list was written from, for its first line")
    arguments = parser.parse_args()

    rows = collect(arguments.build, arguments.folder)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            stream.write(f"# written by scripts/stage_checksums.py{': ' + arguments.label if arguments.label else ''}\n")
            writer = csv.writer(stream)
            writer.writerow(["file", "sha256"])
            writer.writerows(rows)
        print(f"checksums: {len(rows)} results of {arguments.build} in {arguments.csv}")
    if not arguments.compare:
        return 0

    with open(arguments.compare, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
        earlier = {row["file"]: row["sha256"] for row in csv.DictReader(lines)}
    now = dict(rows)
    compared = differ = 0
    for name in sorted(set(earlier) | set(now)):
        if name.endswith(".gds"):
            continue
        if name not in now or name not in earlier:
            print(f"  {name}: only in {'the earlier list' if name in earlier else 'this build'}")
            differ += 1
            continue
        compared += 1
        if now[name] != earlier[name]:
            print(f"  {name}: differs")
            differ += 1
    if differ:
        print(f"CHECKSUMS FAIL: {differ} of {len(set(earlier) | set(now))} results differ "
              f"(GDS files not compared)")
        return 1
    print(f"CHECKSUMS PASS: {compared} results equal byte for byte (GDS files not compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
