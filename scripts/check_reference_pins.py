#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

REFERENCE = re.compile(r"-reference_pin\s+\[(get_pins|get_ports)\s+(?:\{([^}]*)\}|(\S+?))\]")


def references(path):
    found = Counter()
    unread = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if "-reference_pin" not in line:
            continue
        match = REFERENCE.search(line)
        if not match or line.count("-reference_pin") != 1:
            unread.append(f"{path}:{number}: {line.strip()}")
            continue
        kind, braced, bare = match.groups()
        found[(kind, braced if braced is not None else bare)] += 1
    return found, unread


# A spare cell may be rewired by a later metal-only change, so no written constraint may time
# the block's ports against its clock pin.
def is_spare(name):
    return any(part.startswith("spare_") for part in name.split("/")[0].split("."))


def main():
    parser = argparse.ArgumentParser(description="Refuse written constraints whose port delays refer to a spare cell.")
    parser.add_argument("sdc", nargs="+", help="written SDC files")
    args = parser.parse_args()
    failed = False
    for path in args.sdc:
        if not Path(path).is_file():
            print(f"check-reference-pins: {path}: no such file: FAIL")
            failed = True
            continue
        found, unread = references(path)
        spares = []
        for (kind, name), count in sorted(found.items()):
            spare = kind == "get_pins" and is_spare(name)
            print(f"{path}: {count} commands refer to {'port' if kind == 'get_ports' else 'pin'} {name}"
                  + ("  SPARE CELL" if spare else ""))
            if spare:
                spares.append(name)
        for line in unread[:10]:
            print(f"{line}  CANNOT READ")
        if spares or unread:
            failed = True
            reasons = []
            if spares:
                reasons.append(f"port delays refer to the spare cell pin {', '.join(spares)}")
            if unread:
                reasons.append(f"{len(unread)} reference pins cannot be read")
            print(f"check-reference-pins: {path}: {'; '.join(reasons)}: FAIL")
        else:
            print(f"check-reference-pins: {path}: {sum(found.values())} reference pins, none on a spare cell: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
