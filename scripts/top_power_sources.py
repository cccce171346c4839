"""Prints the top's power.sources for signoff/syn_admit.toml from a DEF."""

import re
import sys

BUMP_PITCH = 50.0


def straps(def_path, layer):
    """Returns {net: [(x, y0, y1)]} of the vertical stripes on a layer, in um."""
    found = {}
    net = None
    units = 1000.0
    in_special = False
    stripe = re.compile(rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s+- (\S+)", line)
                if start:
                    net = start.group(1)
                match = stripe.search(line)
                if match and net:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                    if x0 == x1:
                        found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return found


def die_size(def_path):
    with open(def_path) as lines:
        text = lines.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return x1 - x0, y1 - y0


def points(stripes, first, width, height):
    """One point a bump, on the stripe nearest to each site of the grid."""
    placed = []
    y = first
    while y < height:
        x = first
        while x < width:
            near = [s for s in stripes if s[1] <= y <= s[2]]
            if near:
                best = min(near, key=lambda s: abs(s[0] - x))
                placed.append((best[0], y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return placed


def main():
    def_path = sys.argv[1]
    width, height = die_size(def_path)
    found = straps(def_path, "M9")
    # VDD and VSS bumps alternate, half a pitch apart in both directions
    for net, first in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        if net not in found:
            sys.exit(f"{def_path}: no M9 stripes on {net}")
        sources = points(found[net], first, width, height)
        body = ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in sources)
        print(f"sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
