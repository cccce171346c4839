#!/usr/bin/env python3
"""Counts what an ECO changed in a layout, from the frozen and the ECO DEF."""

import argparse
import re
import sys

STATEMENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def section(text, name, def_path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_change_report: ERROR no {name} section in {def_path}")
    return match.group(1)


def read_def(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        sys.exit(f"eco_change_report: ERROR {error}")
    cells = {}
    for match in STATEMENT.finditer(section(text, "COMPONENTS", def_path)):
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        cells[name] = (master, place.groups() if place else None)
    # A net's wiring as the set of its route segments, in any order
    nets = {}
    for statement in section(text, "NETS", def_path).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            routing = re.split(r"\+\s+ROUTED", statement, maxsplit=1)
            segments = re.split(r"\bNEW\b", routing[1]) if len(routing) > 1 else []
            nets[statement.split()[1]] = frozenset(" ".join(segment.split()) for segment in segments)
    return cells, nets


def flavourless(master):
    return re.sub(r"_[A-Z]+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--fill", required=True, help="fill and decap masters, separated by spaces")
    parser.add_argument("--list", help="file for the changed cells, one a line")
    args = parser.parse_args()

    fill = set(args.fill.split())
    frozen_cells, frozen_nets = read_def(args.frozen)
    eco_cells, eco_nets = read_def(args.eco)

    counts = dict.fromkeys(["added", "resized", "swapped", "removed", "moved"], 0)
    fill_counts = dict.fromkeys(["added", "removed", "changed"], 0)
    lines = []
    for name, (master, place) in sorted(eco_cells.items()):
        if name not in frozen_cells:
            if master in fill:
                fill_counts["added"] += 1
            else:
                counts["added"] += 1
                lines.append(f"added {name} {master}")
            continue
        old_master, old_place = frozen_cells[name]
        if master in fill or old_master in fill:
            if (master, place) != (old_master, old_place):
                fill_counts["changed"] += 1
            continue
        if master != old_master:
            kind = "swapped" if flavourless(master) == flavourless(old_master) else "resized"
            counts[kind] += 1
            lines.append(f"{kind} {name} {old_master} {master}")
        if place != old_place:
            counts["moved"] += 1
            lines.append(f"moved {name} {old_place} {place}")
    for name, (master, _) in sorted(frozen_cells.items()):
        if name not in eco_cells:
            if master in fill:
                fill_counts["removed"] += 1
            else:
                counts["removed"] += 1
                lines.append(f"removed {name} {master}")

    rerouted = sum(1 for name, wiring in eco_nets.items() if frozen_nets.get(name) != wiring)
    rerouted += sum(1 for name in frozen_nets if name not in eco_nets)

    for kind, count in counts.items():
        print(f"eco_change_report: cells {kind:8s} {count:6d}")
    print(f"eco_change_report: nets rerouted  {rerouted:6d}")
    print(f"eco_change_report: fill {fill_counts['added']} added, {fill_counts['removed']} removed, "
          f"{fill_counts['changed']} changed")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
