#!/usr/bin/env python3
"""Checks the kit update's capacitance scaling of the router RC and the extraction rules."""
import argparse
import collections
import re
import statistics
import sys

RULE_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\b")
NUMBER = r"[-+0-9.eE]+"
RULE_ROW = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
RULE_TOLERANCE = 1e-5

# Nets for the per-layer comparison: at least this long and this much on one layer
NET_MIN_LENGTH_UM = 20.0
NET_LAYER_SHARE = 0.9
# The measured ratio of a net may differ from the length-weighted mix of
# layer factors, because a layer's share of a net's capacitance is not its
# share of the length. The routed shard and top differed by 0.5% at most.
NET_TOLERANCE = 0.01
LAYER_MEDIAN_TOLERANCE = 0.005


class Check:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def fail(self, text, shown=20):
        self.faults.append(text)
        if len(self.faults) <= shown:
            print(f"{self.name}: FAIL {text}")

    def finish(self, summary):
        if self.faults:
            print(f"{self.name}: FAIL {len(self.faults)} faults")
            return 1
        print(f"{self.name}: PASS {summary}")
        return 0


def layer_scales(pairs):
    scales = {}
    for pair in pairs:
        match = re.fullmatch(r"M(\d+)=([0-9.]+)", pair)
        if not match:
            sys.exit(f"check_rc_scaling: {pair} is not of the form M3=1.10")
        scales[int(match.group(1))] = float(match.group(2))
    return scales


def read_lines(check, path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        check.fail(str(error))
        return None


def near(value, expected, tolerance):
    if expected == 0:
        return value == 0
    return abs(value / expected - 1) <= tolerance


# Router RC
def rc_values(lines):
    values = {}
    for line in lines:
        layer = re.search(r"set_layer_rc\s.*-layer\s+(\S+)", line)
        via = re.search(r"set_layer_rc\s.*-via\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s+-(signal|clock)", line)
        key = layer.group(1) if layer else via.group(1) if via else f"wire {wire.group(1)}" if wire else None
        if key:
            values[key] = {option: float(value) for option, value in re.findall(rf"-(resistance|capacitance)\s+({NUMBER})", line)}
    return values


def layer_table(lines):
    """Unit resistance and capacitance of each layer as the router reports them"""
    table = {}
    for line in lines:
        match = re.match(rf"^\s*(M\d+|Pad)\s*\|\s*({NUMBER})\s*\|\s*({NUMBER})\s*$", line)
        if match:
            table[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return table


def check_router(args, scales):
    check = Check("check_router_rc")
    old, new = read_lines(check, args.old), read_lines(check, args.new)
    if old is None or new is None:
        return check.finish("")
    old_values, new_values = rc_values(old), rc_values(new)
    if not old_values:
        check.fail(f"{args.old} sets no RC")
    if set(old_values) != set(new_values):
        check.fail(f"the two scripts set different layers: {sorted(set(old_values) ^ set(new_values))}")
    for key in sorted(set(old_values) & set(new_values)):
        level = int(key[1:]) if re.fullmatch(r"M\d+", key) else None
        for option, value in old_values[key].items():
            factor = scales.get(level, 1.0) if option == "capacitance" else 1.0
            got = new_values[key].get(option)
            if got is None or not near(got, value * factor, RULE_TOLERANCE):
                check.fail(f"{key} {option} {got} where {value} x {factor:g} is due")

    # The router's own report prints three digits, so it is held to half a unit of the third
    reports = [layer_table(read_lines(check, path) or []) for path in args.reports]
    old_table, new_table = reports
    if not old_table or not new_table:
        check.fail("a router report of layer RC is missing or empty")
    for layer in sorted(old_table, key=lambda name: (len(name), name)):
        if layer not in new_table:
            check.fail(f"the router reports no {layer} with the new script")
            continue
        level = int(layer[1:]) if layer.startswith("M") else None
        factor = scales.get(level, 1.0)
        (old_r, old_c), (new_r, new_c) = old_table[layer], new_table[layer]
        print(f"check_router_rc: {layer:<4} resistance {old_r:.2e} -> {new_r:.2e}  capacitance {old_c:.2e} -> {new_c:.2e} (x{factor:g})")
        if old_r != new_r:
            check.fail(f"the router reads {layer} resistance {new_r:.2e} against {old_r:.2e}")
        if old_c and abs(new_c - old_c * factor) > 0.006 * old_c * factor:
            check.fail(f"the router reads {layer} capacitance {new_c:.2e}, not {old_c:.2e} x {factor:g}")
    return check.finish(f"{len(scales)} layers scaled, {len(old_values) - len(scales)} entries unchanged")


# Extraction rules
def check_rules(args, scales):
    check = Check("check_rcx_rules")
    old, new = read_lines(check, args.old), read_lines(check, args.new)
    if old is None or new is None:
        return check.finish("")
    if not old or not old[0].startswith("Extraction Rules for OpenRCX"):
        check.fail(f"{args.old} does not start as OpenRCX rules do")
        return check.finish("")
    new = [line for line in new if not line.startswith("#")]
    if len(old) != len(new):
        check.fail(f"{args.new} has {len(new)} lines against {len(old)}, comments aside")
        return check.finish("")

    rows = collections.Counter()
    metal = kind = None
    for number, (before, after) in enumerate(zip(old, new), 1):
        header = RULE_HEADER.match(before)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        old_row, new_row = RULE_ROW.match(before), RULE_ROW.match(after)
        if not old_row or header:
            if before != after:
                check.fail(f"line {number} changed: {before!r} -> {after!r}")
            continue
        if not new_row:
            check.fail(f"line {number} is no longer a table row: {after!r}")
            continue
        old_fields = [float(field) for field in old_row.groups()]
        new_fields = [float(field) for field in new_row.groups()]
        factor = scales.get(metal, 1.0) if kind != "RESOVER" else 1.0
        due = [old_fields[0], old_fields[1] * factor, old_fields[2] * factor, old_fields[3]]
        if not all(near(got, want, RULE_TOLERANCE) for got, want in zip(new_fields, due)):
            check.fail(f"line {number}, Metal {metal} {kind}: {after.strip()} where {' '.join(f'{value:.6g}' for value in due)} is due")
        elif factor != 1.0 and (old_fields[1] or old_fields[2]):
            rows[metal] += 1
    for level in sorted(scales):
        print(f"check_rcx_rules: M{level} x{scales[level]:g}, {rows[level]} rows scaled")
        if rows[level] == 0:
            check.fail(f"no row of M{level} holds scaled capacitance", shown=len(check.faults) + 1)
    return check.finish(f"{sum(rows.values())} rows scaled, distances, resistances and other layers unchanged")


# Extraction of routed nets
def def_lengths(path):
    """Routed length of every signal net on each layer (um)"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        return None
    scale = 1.0 / int(units.group(1))
    lengths = {}
    for block in nets.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        per_layer = collections.Counter()
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+([^\n]*)", block):
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    per_layer[layer] += (abs(nx - x) + abs(ny - y)) * scale
                x, y = nx, ny
        lengths[name.group(1).replace("\\", "")] = per_layer
    return lengths


def spef_caps(path):
    """Total capacitance of every net (pF)"""
    names, caps = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[fields[1]] = float(fields[2])
            elif re.match(r"^\*\d+\s+\S+$", line):
                key, name = line.split()
                names[key] = name
    return {names.get(key, key).replace("\\", ""): cap for key, cap in caps.items()}


def check_nets(args, scales):
    check = Check("check_rcx_nets")
    try:
        lengths = def_lengths(args.def_file)
        old, new = spef_caps(args.old), spef_caps(args.new)
    except OSError as error:
        check.fail(str(error))
        return check.finish("")
    if not lengths:
        check.fail(f"{args.def_file} has no routed nets")
        return check.finish("")
    if not old or not new:
        check.fail("a SPEF holds no net")
        return check.finish("")

    # Each net goes to the layer that holds most of its length
    by_layer = collections.defaultdict(list)
    for net, per_layer in lengths.items():
        total = sum(per_layer.values())
        if total < NET_MIN_LENGTH_UM or net not in old or net not in new or old[net] <= 0:
            continue
        layer, length = per_layer.most_common(1)[0]
        if length / total < NET_LAYER_SHARE:
            continue
        expected = sum(scales.get(int(name[1:]), 1.0) * part for name, part in per_layer.items()) / total
        by_layer[layer].append((new[net] / old[net], expected, total, net))

    print(f"check_rcx_nets: nets of {NET_MIN_LENGTH_UM:g} um or more with {NET_LAYER_SHARE:.0%} of their length on one layer")
    print(f"check_rcx_nets: {'layer':<6}{'factor':>7}{'nets':>7}{'median':>9}{'lowest':>9}{'highest':>9}{'worst off':>11}")
    for level in sorted(scales):
        layer = f"M{level}"
        entries = by_layer.get(layer, [])
        if not entries:
            line = f"check_rcx_nets: {layer:<6}{scales[level]:>7.3f}{0:>7}  no net"
            if layer in args.layers:
                check.fail(f"no net lies mostly on {layer}")
            else:
                print(line + ", left to the rules check")
            continue
        ratios = [ratio for ratio, _, _, _ in entries]
        median = statistics.median(ratios)
        worst = max(entries, key=lambda entry: abs(entry[0] / entry[1] - 1))
        worst_off = worst[0] / worst[1] - 1
        print(f"check_rcx_nets: {layer:<6}{scales[level]:>7.3f}{len(entries):>7}{median:>9.4f}{min(ratios):>9.4f}{max(ratios):>9.4f}{worst_off:>+10.2%}")
        if abs(median / scales[level] - 1) > LAYER_MEDIAN_TOLERANCE:
            check.fail(f"{layer}: median ratio {median:.4f} against {scales[level]:.3f}")
        if abs(worst_off) > NET_TOLERANCE:
            check.fail(f"{layer}: net {worst[3]} reads {worst[0]:.4f} against {worst[1]:.4f} from its layers")

    # One net of each layer in full, the longest
    for level in sorted(scales):
        entries = by_layer.get(f"M{level}")
        if not entries:
            continue
        ratio, expected, total, net = max(entries, key=lambda entry: entry[2])
        spread = " ".join(f"{name} {part:.1f}" for name, part in sorted(lengths[net].items()))
        print(f"check_rcx_nets: M{level} net {net}: {total:.1f} um ({spread}), "
              f"{old[net] * 1000:.3f} -> {new[net] * 1000:.3f} fF, x{ratio:.4f} against x{expected:.4f}")
    return check.finish(f"{sum(len(entries) for entries in by_layer.values())} nets compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["router", "rules", "nets"])
    parser.add_argument("old", help="platform's file, or the SPEF from its rules")
    parser.add_argument("new", help="the kit update's file, or the SPEF from its rules")
    parser.add_argument("--scale", nargs="+", required=True, help="LAYER=FACTOR, such as M3=1.10")
    parser.add_argument("--reports", nargs=2, help="router: its layer RC reports from the old and the new script")
    parser.add_argument("--def", dest="def_file", help="nets: the routed DEF")
    parser.add_argument("--layers", nargs="*", default=[], help="nets: layers that must have nets to compare")
    args = parser.parse_args()
    scales = layer_scales(args.scale)
    if args.what == "router" and not args.reports:
        parser.error("router needs --reports")
    if args.what == "nets" and not args.def_file:
        parser.error("nets needs --def")
    return {"router": check_router, "rules": check_rules, "nets": check_nets}[args.what](args, scales)


if __name__ == "__main__":
    sys.exit(main())
