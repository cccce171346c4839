#!/usr/bin/env python3
"""Compares the read-back slack of a hand-off set with its sign-off runs' figures."""

import argparse
import json
import sys


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True, help="the table, as reStructuredText")
    parser.add_argument("results", nargs="+", help="one line each: LEVEL MODE CORNER setup PS hold PS ...")
    args = parser.parse_args()

    figures = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        with open(path) as stream:
            figures[level] = json.load(stream)["figures"]

    rows = []
    faults = 0
    for path in args.results:
        with open(path) as stream:
            words = stream.read().split()
        level, mode, corner = words[0:3]
        measured = {"setup": float(words[words.index("setup") + 1]), "hold": float(words[words.index("hold") + 1])}
        row = [level, mode, corner]
        worst = 0.0
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in figures.get(level, {}):
                print(f"handoff {args.set}: FAIL sign-off of {level} has no figure {key}")
                faults += 1
                row += ["none", f"{measured[side]:.3f}"]
                continue
            signed = figures[level][key] * 1000
            difference = measured[side] - signed
            worst = max(worst, abs(difference))
            row += [f"{signed:.3f}", f"{measured[side]:.3f}"]
            if abs(difference) > args.tolerance_ps:
                print(f"handoff {args.set}: FAIL {level} {mode} {corner} {side} slack {measured[side]:.3f} ps "
                      f"read back, {signed:.3f} ps at sign-off, {difference:+.3f} ps apart")
                faults += 1
        row.append(f"{worst:.3f}")
        rows.append(row)

    header = ["level", "mode", "corner", "setup, sign-off", "setup, read back", "hold, sign-off",
              "hold, read back", "largest difference"]
    table = rst_table(header, rows)
    with open(args.out, "w") as stream:
        stream.write(table + "\n")
    print(table)
    if faults:
        print(f"handoff {args.set}: {faults} read-back figures off by more than {args.tolerance_ps:g} ps or missing")
        return 1
    print(f"handoff {args.set}: {len(rows)} read-back sessions within {args.tolerance_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
