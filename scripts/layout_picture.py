# Picture of a placed or routed DEF with its cells coloured by unit, for klayout -zz

import collections
import os
import re
import sys

import pya

# Units by instance prefix, at both levels
UNITS = [
    ("ingress", r"u_ingress", "ingress", 0x1f77b4),
    ("mixer", r"u_mixer", "keyed mixer", 0x2ca02c),
    ("dispatch", r"u_dispatch", "dispatch", 0x9467bd),
    ("table", r"u_table", "table pipeline", 0xff7f0e),
    ("inflight", r"u_inflight", "in-flight table", 0x2ca02c),
    ("job", r"u_job", "job buffers", 0xbcbd22),
    ("cookie", r"u_cookie", "cookie engines", 0xd62728),
    ("verdict", r"u_verdict", "verdict queue", 0xe377c2),
    ("pairs", r"u_pair\d+", "pair merges", 0xe377c2),
    ("east", r"u_east", "east merge", 0xd62728),
    ("maintenance", r"u_maintenance", "maintenance", 0x8c564b),
    ("ring", r"u_ring_node|u_ring_cross|u_ring_head", None, 0x17becf),
    ("config", r"u_config", "configuration", 0x9467bd),
    ("reset", r"u_reset", "reset", 0xff7f0e),
]
RING_LABELS = {"u_ring_head": "ring head", "u_ring_node": "ring node"}
RING_ORDER = ["u_ring_head", "u_ring_node", "u_ring_cross"]

# Cells that are drawn in grey whatever they drive
CLOCK_NAMES = re.compile(r"^clkbuf_|clock_buffer|clk_port_buffer")
BUFFER_NAMES = re.compile(r"^(hold|rebuffer|load_slew|max_length|input|output)\d+$")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

CLOCK_COLOUR = 0x505050
BUFFER_COLOUR = 0xb4b4b4
OTHER_COLOUR = 0xdcdcdc
SRAM_COLOUR = 0xc9d3e3
SRAM_FRAME = 0x3c4c66
BLOCK_COLOUR = 0xfbf8f0
INNER_COLOUR = 0xe4d8bf
DIE_COLOUR = 0xf6f6f6
PIN_COLOUR = 0x000000
TEXT_COLOUR = "#202020"

# A net with more loads than this is a clock, reset or enable tree and
# would carry one unit's colour across the whole layout.
UNIT_FANOUT_LIMIT = 24

ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_macros(lef_files):
    macros = {}
    for file_name in lef_files:
        with open(file_name) as lef_file:
            text = lef_file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return macros


def read_def(file_name, with_nets):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    statement = []
    component_pattern = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def finish():
        text = " ".join(statement)
        statement.clear()
        if section == "COMPONENTS":
            found = component_pattern.match(text)
            if found:
                name, master, x, y, orientation = found.groups()
                design["components"].append((name, master, int(x), int(y), orientation))
        elif section == "PINS":
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if placed and "USE SIGNAL" in text:
                design["pins"].append((int(placed.group(1)), int(placed.group(2))))
        elif section == "NETS":
            members = [component for component, _ in connection_pattern.findall(text.split("+", 1)[0])
                       if component != "PIN"]
            design["nets"].append(members)

    sections = ("COMPONENTS", "PINS", "NETS") if with_nets else ("COMPONENTS", "PINS")
    with open(file_name) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.split(" ", 1)[0] in sections:
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                if statement:
                    finish()
                section = None
                continue
            if section == "NETS" and not statement and not stripped.startswith("-"):
                continue
            if stripped.startswith("- "):
                if statement:
                    finish()
                statement.append(stripped)
            elif statement:
                statement.append(stripped)
            # Only the head of a net matters, its routes are skipped.
            if section == "NETS" and statement and ("+" in stripped or stripped.endswith(";")):
                finish()
    return design


def placement(macros, master, x, y, orientation):
    width, height, _ = macros[master]
    quarter_turns, mirrored = ORIENTATIONS[orientation]
    rotation = pya.DTrans(quarter_turns, mirrored, 0, 0)
    box = pya.DBox(0, 0, width, height).transformed(rotation)
    return pya.DTrans(quarter_turns, mirrored, x - box.left, y - box.bottom), pya.DBox(0, 0, width, height)


def unit_of(name):
    prefix = re.split(r"\.|/", name, maxsplit=1)[0]
    for key, pattern, _, _ in UNITS:
        if re.fullmatch(pattern, prefix):
            return key, prefix
    return None, None


macros = read_macros(os.environ["PICTURE_LEFS"].split())
design = read_def(os.environ["PICTURE_DEF"], with_nets=True)
units = design["units"]
blocks = set(os.environ.get("PICTURE_BLOCKS", "").split())
inner = read_def(os.environ["PICTURE_INNER_DEF"], with_nets=False) if os.environ.get("PICTURE_INNER_DEF") else None

masters = {master for _, master, *_ in design["components"] + (inner["components"] if inner else [])}
missing = sorted(master for master in masters if master not in macros)
if missing:
    print("picture: no LEF macro for " + ", ".join(missing))
    sys.exit(1)

# Cell classes
kinds = {}
seen_prefixes = collections.defaultdict(set)
for name, master, *_ in design["components"]:
    if PHYSICAL_MASTERS.match(master):
        continue
    if macros[master][2] == "BLOCK":
        kinds[name] = "block" if master in blocks else "sram"
    elif CLOCK_NAMES.search(name):
        kinds[name] = "clock"
    elif BUFFER_NAMES.match(name):
        kinds[name] = "buffer"
    else:
        kinds[name] = "logic"

# Units of the logic
# Synthesis names only the registers and instantiated cells after their
# unit. Every other cell takes the unit that most of its neighbours on
# short nets already have, round by round outward from the registers.
# Grey cells pass units along but keep their grey.
unit = {}
for name, kind in kinds.items():
    if kind in ("logic", "clock", "buffer"):
        key, prefix = unit_of(name)
        if key:
            unit[name] = key
            seen_prefixes[key].add(re.sub(r"\d+$", "", prefix) if key == "pairs" else prefix)

neighbours = collections.defaultdict(list)
for members in design["nets"]:
    members = [member for member in members if kinds.get(member) in ("logic", "clock", "buffer")]
    if 2 <= len(members) <= UNIT_FANOUT_LIMIT + 1:
        for member in members:
            neighbours[member].append(members)

named = len(unit)
rounds = 0
while True:
    found = {}
    for name in neighbours:
        if name in unit:
            continue
        votes = collections.Counter(unit[other] for members in neighbours[name] for other in members if other in unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    rounds += 1

# Layout of boxes
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


die = pya.DBox(*[value / units for value in design["die"]])
top.shapes(layer("die")).insert(die)

counts = collections.Counter()
labels = []
for name, master, x, y, orientation in design["components"]:
    kind = kinds.get(name)
    if kind is None:
        continue
    transformation, box = placement(macros, master, x / units, y / units, orientation)
    placed = box.transformed(transformation)
    if kind == "logic":
        key = unit.get(name, "other")
    else:
        key = kind
    counts[key] += 1
    top.shapes(layer(key)).insert(placed)
    if kind == "block":
        prefix = re.split(r"\.|/", name, maxsplit=1)[0]
        labels.append((prefix + "\n" + ORIENTATION_NAMES.get(orientation, orientation), placed.center(), True))
        if inner:
            for _, inner_master, inner_x, inner_y, inner_orientation in inner["components"]:
                if PHYSICAL_MASTERS.match(inner_master):
                    continue
                inner_key = "sram" if macros[inner_master][2] == "BLOCK" else "inner"
                inner_transformation, inner_box = placement(macros, inner_master, inner_x / inner["units"],
                                                            inner_y / inner["units"], inner_orientation)
                top.shapes(layer(inner_key)).insert(inner_box.transformed(transformation * inner_transformation))
                counts[inner_key] += 1
    elif kind == "sram":
        prefix = re.split(r"\.|/", name, maxsplit=1)[0]
        labels.append((prefix + "\n" + ORIENTATION_NAMES.get(orientation, orientation), placed.center(), False))

# Legend entries
counts["pins"] = len(design["pins"])
entries = []
for key, _, label, colour in UNITS:
    if counts[key]:
        prefixes = sorted(seen_prefixes[key])
        if key == "ring":
            prefixes = [prefix for prefix in RING_ORDER if prefix in prefixes]
            label = RING_LABELS[prefixes[0]]
        suffix = "N" if key == "pairs" else ""
        entries.append((key, "%s (%s)" % (label, ", ".join(prefix + suffix for prefix in prefixes)), colour, colour))
entries.append(("sram", "SRAM", SRAM_COLOUR, SRAM_FRAME))
if counts["block"]:
    entries.append(("block", "shard", BLOCK_COLOUR, 0x000000))
if counts["inner"]:
    entries.append(("inner", "shard cells", INNER_COLOUR, INNER_COLOUR))
entries.append(("clock", "clock tree", CLOCK_COLOUR, CLOCK_COLOUR))
entries.append(("buffer", "hold, repair and port buffers", BUFFER_COLOUR, BUFFER_COLOUR))
if counts["other"]:
    entries.append(("other", "logic of no unit", OTHER_COLOUR, OTHER_COLOUR))
entries.append(("pins", "pins", PIN_COLOUR, PIN_COLOUR))

# Picture size
# The die fills the height, or the width left of the legend when it is
# wide. The legend's text has a fixed font of about 8 px a character.
long_side = int(os.environ.get("PICTURE_SIZE", "1000"))
margin = 12
legend_width = 60 + 8 * max(len(label) for _, label, _, _ in entries)
scale = min((long_side - 2 * margin) / die.height(), (long_side - legend_width - 2 * margin) / die.width())
width = int(die.width() * scale) + legend_width + 2 * margin
height = int(die.height() * scale) + 2 * margin
view_box = pya.DBox(die.left - margin / scale, die.bottom - margin / scale,
                    die.left + (width - margin) / scale, die.top + margin / scale)

pin_size = 1.5 / scale
for x, y in design["pins"]:
    top.shapes(layer("pins")).insert(pya.DBox(x / units - pin_size, y / units - pin_size,
                                              x / units + pin_size, y / units + pin_size))


def insert_text(string, x, y, halign, valign):
    text = pya.DText(string, x, y)
    text.halign = halign
    text.valign = valign
    top.shapes(layer("text")).insert(text)


# A block's name is drawn on a patch of its own colour, because it would
# otherwise stand over SRAMs and cells.
for string, centre, patch in labels:
    if patch:
        half_width = (7 * max(len(line) for line in string.split("\n")) + 8) / 2 / scale
        half_height = (13 * len(string.split("\n")) + 6) / 2 / scale
        top.shapes(layer("patch")).insert(pya.DBox(centre.x - half_width, centre.y - half_height,
                                                   centre.x + half_width, centre.y + half_height))
    insert_text(string, centre.x, centre.y, 1, 1)

# Legend
legend_left = die.right + 24 / scale
row = 20 / scale
swatch = 12 / scale
legend_top = die.top - 4 / scale
for index, (key, label, _, _) in enumerate(entries):
    y = legend_top - index * row
    top.shapes(layer(key)).insert(pya.DBox(legend_left, y - swatch, legend_left + swatch, y))
    insert_text(label, legend_left + swatch + 6 / scale, y - swatch / 2, 0, 1)

# Scale bar and source
bar = max(length for length in (10, 20, 50, 100, 200) if length * scale <= 100)
bar_top = legend_top - len(entries) * row - 10 / scale
top.shapes(layer("pins")).insert(pya.DBox(legend_left, bar_top - 3 / scale, legend_left + bar, bar_top))
insert_text("%d um" % bar, legend_left + bar + 6 / scale, bar_top - 1.5 / scale, 0, 1)
title = os.environ.get("PICTURE_TITLE")
if title:
    insert_text(title, legend_left, die.bottom + 4 / scale, 0, 0)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", TEXT_COLOUR)
view.show_layout(layout, False)
view.clear_layers()

styles = {"die": (DIE_COLOUR, 0x000000), "block": (BLOCK_COLOUR, 0x000000), "patch": (BLOCK_COLOUR, 0x000000),
          "text": (0xffffff, 0xffffff)}
styles.update({key: (fill, frame) for key, _, fill, frame in entries})
below = ["die", "block", "inner"]
above = ["sram", "patch", "pins", "text"]
drawing_order = below + [key for key in layers if key not in below + above] + above
for key in drawing_order:
    if key not in layers:
        continue
    fill, frame = styles[key]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layers[key]).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 0, 0, view_box, False)

print("picture: %s, %d x %d px, %.2f px/um" % (os.environ["PICTURE_PNG"], width, height, scale))
print("picture: %d of %d cells named after their unit, the rest assigned in %d rounds"
      % (named, sum(1 for kind in kinds.values() if kind not in ("block", "sram")), rounds))
for key, label, _, _ in entries:
    print("picture: %-40s %d" % (label, counts[key]))
