#!/usr/bin/env python3
"""Checks the SLVT share of one level of a final netlist or DEF against its target."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from slvt_share import SLVT, def_levels, verilog_levels


def verdict(ok, figure, limit, details, report):
    line = f"target slvt_share: {'PASS' if ok else 'FAIL'} {figure} ({limit})"
    print(line)
    if report:
        with open(report, "a") as handle:
            handle.write("\n".join([line] + [f"    {detail}" for detail in details]) + "\n")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (.v) or DEF of the level")
    parser.add_argument("--level", required=True, help="module or design name of the level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--fill", default="", help="fill and decap masters, which are not counted")
    parser.add_argument("--report", help="report file to append to")
    args = parser.parse_args()
    limit = f"at most {args.limit:g}%"

    try:
        levels = def_levels(args.netlist) if args.netlist.endswith(".def") else verilog_levels(args.netlist)
    except (OSError, SystemExit) as error:
        return verdict(False, "no figure", limit, [f"{args.netlist} can't be read: {error}"], args.report)
    masters = levels.get(args.level)
    if not masters:
        return verdict(False, "no figure", limit, [f"{args.netlist} holds no instance of level {args.level}"], args.report)

    # Fill and decap cells would only dilute the share of a routed DEF
    fill = set(args.fill.split())
    counted = [master for master in masters if master not in fill]
    slvt = sum(1 for master in counted if SLVT.search(master))
    share = 100.0 * slvt / len(counted)
    details = [f"{slvt:,} SLVT of {len(counted):,} instances of {args.level} in {args.netlist}",
               f"{len(masters) - len(counted):,} fill and decap instances not counted"]
    return verdict(share <= args.limit, f"{share:.2f}%", limit, details, args.report)


if __name__ == "__main__":
    sys.exit(main())
