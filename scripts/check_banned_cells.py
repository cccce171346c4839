#!/usr/bin/env python3
"""Fails when a DEF or netlist holds an instance of a banned cell."""
import argparse
import collections
import re
import sys

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def def_instances(text):
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        return None
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s", text, re.M):
        return None
    return [(name, master) for master, name in VERILOG_INSTANCE.findall(text) if master not in KEYWORDS]


def read_banned(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("banned", help="banned cells, a name a line")
    parser.add_argument("layouts", nargs="+", help="DEF files or Verilog netlists")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
    except OSError as error:
        sys.exit(f"check_banned_cells: FAIL {error}")
    if not banned:
        sys.exit(f"check_banned_cells: FAIL {args.banned} names no cell")

    failed = False
    for path in args.layouts:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"check_banned_cells: FAIL {error}")
            failed = True
            continue
        instances = def_instances(text) if path.endswith(".def") else verilog_instances(text)
        if not instances:
            print(f"check_banned_cells: FAIL {path} holds no instance")
            failed = True
            continue
        hits = [(name, master) for name, master in instances if master in banned]
        if not hits:
            print(f"check_banned_cells: PASS {path}: none of {len(instances):,} instances is banned")
            continue
        failed = True
        print(f"check_banned_cells: FAIL {path}: {len(hits):,} of {len(instances):,} instances are banned")
        for master, count in sorted(collections.Counter(master for _, master in hits).items()):
            print(f"    {master} {count}")
        for name, master in hits[:20]:
            print(f"    {name} ({master})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
