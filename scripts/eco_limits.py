#!/usr/bin/env python3
# ============================================================================
# eco_limits.py : ECO configurations include their level's locked limits
# ============================================================================

# Sign-off's lock check ties the locked limits to a configuration of the
# same name only, so a configuration named after its release passes it
# whatever it includes. This check holds each such configuration to the
# limits files that the level's own configuration includes.
#
# Seen to fail on a bad input: an ECO configuration that includes
# signoff/rona_mxq.limits.toml in place of the slice's prints "ECO LIMITS
# FAIL: FILE does not include signoff/mxq_slice.limits.toml" and exits 1.

import argparse
import sys
import tomllib
from pathlib import Path


def includes(path):
    with Path(path).open("rb") as stream:
        entry = tomllib.load(stream).get("include", [])
    return [entry] if isinstance(entry, str) else list(entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("LEVEL_TOML", "ECO_TOML"))
    arguments = parser.parse_args()

    failures = []
    checked = 0
    for level, eco in arguments.pair:
        try:
            limits = [name for name in includes(level) if name.endswith(".limits.toml")]
            eco_includes = includes(eco)
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"cannot read the configurations ({error})")
            continue
        if not limits:
            failures.append(f"{level} includes no limits file")
        for name in limits:
            checked += 1
            if name not in eco_includes:
                failures.append(f"{eco} does not include {name}")

    for failure in failures:
        print(f"ECO LIMITS FAIL: {failure}")
    if failures:
        return 1
    print(f"ECO LIMITS PASS: {checked} limits files in {len(arguments.pair)} ECO configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
