#!/usr/bin/env python3
"""Count SLVT instances per level of Verilog netlists or DEF files.

Each module of a netlist, and each DEF, is one level. A level fails when
more than the limit (25% by default) of its instances are SLVT cells.
"""
import argparse
import re
import sys

SLVT = re.compile(r"_ASAP7_75t_SL$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def verilog_levels(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    levels = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.S | re.M):
        masters = [name for name, _ in VERILOG_INSTANCE.findall(match.group(2)) if name not in KEYWORDS]
        levels[match.group(1)] = masters
    return levels


def def_levels(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not components:
        sys.exit(f"slvt_share: {path} has no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)
    return {design.group(1): masters}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<32} {'instances':>10} {'SLVT':>8} {'share':>7}")
    for path in args.files:
        levels = def_levels(path) if path.endswith(".def") else verilog_levels(path)
        if not levels:
            sys.exit(f"slvt_share: no module or design found in {path}")
        for level, masters in sorted(levels.items()):
            slvt = sum(1 for master in masters if SLVT.search(master))
            share = 100.0 * slvt / len(masters) if masters else 0.0
            verdict = "FAIL" if share > args.limit else "ok"
            failed |= share > args.limit
            print(f"{level:<32} {len(masters):>10} {slvt:>8} {share:>6.2f}% {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
