#!/usr/bin/env python3
"""Compares the macros' places in an ECO layout with the frozen layout."""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)\b.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


def macro_places(def_path, masters):
    try:
        text = open(def_path).read()
    except OSError as error:
        sys.exit(f"check_frozen_origins: ERROR {error}")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_frozen_origins: ERROR no COMPONENTS section in {def_path}")
    places = {}
    for statement in section.group(1).split(";"):
        match = COMPONENT.search(statement)
        if match and match.group(2) in masters:
            name, master, status, x, y, orient = match.groups()
            places[name] = (master, status, int(x), int(y), orient)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--masters", nargs="+", required=True)
    args = parser.parse_args()

    frozen = macro_places(args.frozen, args.masters)
    eco = macro_places(args.eco, args.masters)
    if not frozen:
        sys.exit(f"check_frozen_origins: ERROR no instance of {', '.join(args.masters)} in {args.frozen}")

    faults = []
    for name, place in sorted(frozen.items()):
        if name not in eco:
            faults.append(f"{name} ({place[0]}) is not in {args.eco}")
        elif eco[name] != place:
            faults.append(f"{name} was {place[0]} {place[1]} ({place[2]} {place[3]}) {place[4]}, "
                          f"is {eco[name][0]} {eco[name][1]} ({eco[name][2]} {eco[name][3]}) {eco[name][4]}")
    for name in sorted(set(eco) - set(frozen)):
        faults.append(f"{name} ({eco[name][0]}) is new in {args.eco}")

    counts = {master: sum(place[0] == master for place in frozen.values()) for master in args.masters}
    summary = ", ".join(f"{count} {master}" for master, count in counts.items())
    for fault in faults:
        print(f"check_frozen_origins: FAIL {fault}")
    if faults:
        print(f"check_frozen_origins: FAIL {len(faults)} of {len(frozen)} macros differ ({summary})")
        return 1
    print(f"check_frozen_origins: PASS {summary}: origin, orientation and status as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
