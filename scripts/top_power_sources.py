"""Writes the top's power.sources, the M9 strap points under each bump, from a DEF."""

import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0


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
    """The points of the stripes under each pad of the bump grid.

    A pad joins every stripe of its net that crosses it, along the pad's
    whole height, so each such stripe gets a point at the pad's centre line
    and at its top and bottom edges.
    """
    half = PAD_SIZE / 2
    placed = []
    y = first
    while y < height:
        x = first
        while x < width:
            under = [s for s in stripes if abs(s[0] - x) <= half]
            for stripe_x, bottom, top in under:
                for offset in (-half, 0.0, half):
                    if bottom <= y + offset <= top:
                        placed.append((stripe_x, y + offset))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return placed


def main():
    def_path, out_path = sys.argv[1], sys.argv[2]
    width, height = die_size(def_path)
    found = straps(def_path, "M9")
    lines = [
        "# Feed points of the top's supplies for the drop analysis, written by",
        "# scripts/top_power_sources.py from the top's power grid; do not edit.",
        f"# VDD and VSS bumps of {PAD_SIZE:.0f} um pads on a {BUMP_PITCH:.0f} um grid each, half a pitch",
        f"# apart, over a die of {width:.3f} by {height:.3f} um.",
        "[power]",
    ]
    # VDD and VSS bumps alternate, half a pitch apart in both directions
    for net, first in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        if net not in found:
            sys.exit(f"{def_path}: no M9 stripes on {net}")
        sources = points(found[net], first, width, height)
        if not sources:
            sys.exit(f"{def_path}: no M9 stripe of {net} under any pad")
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources)
        lines.append(f"sources.{net} = [{body}]")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
