#!/usr/bin/env python3
"""Cells that the kit update bans, found in the kit's Liberty and LEF."""
import argparse
import fnmatch
import gzip
import os
import re
import sys

# Kit names are STEM x DRIVE TAG _ASAP7_75t_FLAVOUR, such as NAND2xp33,
# BUFx12f or ICGx2p67DC. The drive reads as a number with p for the point:
# xp33 < xp5 < xp67 < x1 < x1p5 < x2 < x2p67 ... A family is every cell of
# one flavour with the same stem and the same Liberty interface (input
# pins, output pins with their functions, and the kind of storage), so the
# tagged cells (BUFx4f, ICGx4DC) join their plain relatives. The smallest
# drive of a family may be held by more than one cell, and each is banned.
CELL_NAME = re.compile(r"^(?P<stem>.+?)x(?P<drive>\d*p\d+|\d+)(?P<tag>[A-Za-z]*)_ASAP7_75t_(?P<flavour>R|L|SL)$")
FLAVOURS = ("R", "L", "SL")
WIDE_INPUTS = 4


class InputError(Exception):
    pass


def drive_value(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path):
    """Cells of one Liberty file: input pins, output pins with their
    functions, and the storage groups (ff, latch, clock gate)."""
    cells = {}
    depth = 0
    cell = pin = None
    with open_text(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for line in text.splitlines():
        stripped = line.strip()
        group = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if group:
            kind, name = group.groups()
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, {"inputs": set(), "outputs": {}, "storage": set()})
            elif depth == 2 and cell is not None and kind in ("pin", "bus", "bundle"):
                pin = name
                cell.setdefault("pins", {})[pin] = {}
            elif depth == 2 and cell is not None and kind in ("ff", "latch", "statetable"):
                cell["storage"].add(kind)
        attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if attribute and cell is not None:
            key, value = attribute.groups()
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["storage"].add("clock_gate")
            elif depth == 3 and pin is not None and key in ("direction", "function"):
                cell["pins"][pin][key] = value.strip()
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if not cells:
        raise InputError(f"{path} holds no cell")
    for cell in cells.values():
        for name, attributes in cell.pop("pins", {}).items():
            if attributes.get("direction") == "input":
                cell["inputs"].add(name)
            elif attributes.get("direction") == "output":
                cell["outputs"][name] = attributes.get("function", "")
    return cells


def read_lef(path):
    """Macro names of one LEF with their class"""
    macros = {}
    macro = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros[macro] = "CORE"
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                macros[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not macros:
        raise InputError(f"{path} holds no macro")
    return macros


def interface(cell):
    return (tuple(sorted(cell["inputs"])), tuple(sorted(cell["outputs"].items())), tuple(sorted(cell["storage"])))


def find_banned(liberty, lef):
    notes = []

    # Kit cells: Liberty cells with a LEF abstract
    missing = sorted(name for name in liberty if CELL_NAME.match(name) and name not in lef)
    if missing:
        raise InputError(f"{len(missing)} Liberty cells have no LEF macro, first {missing[0]}")
    # Spacers and taps have no Liberty view by nature. Other macros without
    # one can't be mapped by synthesis or repair, and are only listed.
    unmapped = sorted(name for name, kind in lef.items() if name not in liberty and kind == "CORE")
    if unmapped:
        notes.append(f"{len(unmapped)} core macros without a Liberty view are left out: {' '.join(unmapped)}")

    parsed = {}
    for name in liberty:
        match = CELL_NAME.match(name)
        if match:
            parsed[name] = match
        elif name.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in FLAVOURS)):
            raise InputError(f"{name} does not follow the kit's naming of drives")

    # Smallest drive of each SLVT family
    families = {}
    for name, match in parsed.items():
        if match["flavour"] == "SL":
            key = (match["stem"], interface(liberty[name]))
            families.setdefault(key, []).append((drive_value(match["drive"]), name))
    if not families:
        raise InputError("the Liberty files hold no SLVT cell")
    stems = {}
    for stem, _ in families:
        stems[stem] = stems.get(stem, 0) + 1
    for stem, count in sorted(stems.items()):
        if count > 1:
            notes.append(f"stem {stem} splits into {count} families by interface")
    smallest = []
    for members in families.values():
        least = min(drive for drive, _ in members)
        smallest.extend(name for drive, name in members if drive == least)

    # AOI and OAI cells of more than four inputs, every flavour
    wide = [name for name, match in parsed.items()
            if re.match(r"^(AOI|OAI)\d+$", match["stem"]) and len(liberty[name]["inputs"]) > WIDE_INPUTS]
    if not wide:
        raise InputError(f"the Liberty files hold no AOI or OAI cell of more than {WIDE_INPUTS} inputs")
    for flavour in FLAVOURS:
        if not any(parsed[name]["flavour"] == flavour for name in wide):
            raise InputError(f"no wide AOI or OAI cell of flavour {flavour}: a flavour's Liberty is missing")
    return sorted(smallest), sorted(wide), len(families), notes


def compare(smallest, wide, liberty, today_slvt, today_dont_use):
    """Differences from the hand-written lists. The AOI and OAI part of the
    dont-use list is taken as the combinational R and L cells that its
    patterns match, because the SLVT ones are all barred by one pattern."""
    lines = []
    derived_slvt, listed_slvt = set(smallest), set(today_slvt)
    for name in sorted(listed_slvt - set(liberty)):
        lines.append(f"SLVT_SMALLEST_CELLS names {name}, which the kit does not have")
    for name in sorted(derived_slvt - listed_slvt):
        lines.append(f"smallest SLVT drive missing from SLVT_SMALLEST_CELLS: {name}")
    for name in sorted((listed_slvt - derived_slvt) & set(liberty)):
        lines.append(f"SLVT_SMALLEST_CELLS names {name}, which is not the smallest drive of its family")

    combinational = {name for name, cell in liberty.items()
                     if not cell["storage"] and CELL_NAME.match(name) and CELL_NAME.match(name)["flavour"] in ("R", "L")}
    barred = {name for name in combinational if any(fnmatch.fnmatchcase(name, pattern) for pattern in today_dont_use)}
    derived_wide = {name for name in wide if name in combinational}
    for name in sorted(derived_wide - barred):
        lines.append(f"wide AOI or OAI cell not in DONT_USE_CELLS: {name}")
    for name in sorted(barred - derived_wide):
        lines.append(f"DONT_USE_CELLS bars {name}, which is not an AOI or OAI cell of more than {WIDE_INPUTS} inputs")
    slvt_wide = [name for name in wide if name.endswith("_SL")]
    uncovered = [name for name in slvt_wide if not any(fnmatch.fnmatchcase(name, pattern) for pattern in today_dont_use)]
    lines.append(f"{len(slvt_wide)} wide SLVT AOI and OAI cells, {len(slvt_wide) - len(uncovered)} of them barred by DONT_USE_CELLS")
    return lines


def write_outputs(args, smallest, wide, report):
    script = os.path.relpath(os.path.abspath(__file__))
    banner = f"# Generated by {script} from the kit's Liberty and LEF. Do not edit."
    files = {
        args.tcl: "\n".join([
            banner,
            "",
            "# Smallest drive of each SLVT family",
            "set KIT_UPDATE_SLVT_SMALLEST {",
            *[f"    {name}" for name in smallest],
            "}",
            "",
            f"# AOI and OAI cells of more than {WIDE_INPUTS} inputs, every flavour",
            "set KIT_UPDATE_WIDE_AOI_OAI {",
            *[f"    {name}" for name in wide],
            "}",
            "",
            "set KIT_UPDATE_BANNED_CELLS [lsort -unique [concat $KIT_UPDATE_SLVT_SMALLEST $KIT_UPDATE_WIDE_AOI_OAI]]",
            ""]),
        args.list: "\n".join([banner, *sorted(set(smallest) | set(wide)), ""]),
    }
    if args.report:
        files[args.report] = "\n".join(report) + "\n"
    for path, text in files.items():
        with open(path + ".new", "w") as handle:
            handle.write(text)
    for path in files:
        os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every flavour")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs of every flavour")
    parser.add_argument("--tcl", required=True, help="Tcl list to write")
    parser.add_argument("--list", required=True, help="text list to write, a cell a line")
    parser.add_argument("--report", help="comparison with today's lists")
    parser.add_argument("--today-slvt", default="", help="SLVT_SMALLEST_CELLS of the settings")
    parser.add_argument("--today-dont-use", default="", help="DONT_USE_CELLS of the settings")
    args = parser.parse_args()

    # A failed run leaves no list behind, so that make can't pick up an old one
    for path in (args.tcl, args.list, args.report):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        liberty, lef = {}, {}
        for path in args.liberty:
            liberty.update(read_liberty(path))
        for path in args.lef:
            lef.update(read_lef(path))
        smallest, wide, family_count, notes = find_banned(liberty, lef)
    except (InputError, OSError) as error:
        sys.exit(f"banned_cells: ERROR {error}")

    report = [f"{len(liberty)} Liberty cells, {family_count} SLVT families",
              f"{len(smallest)} smallest SLVT drives, {len(wide)} wide AOI and OAI cells",
              *notes]
    if args.report:
        report += compare(smallest, wide, liberty, args.today_slvt.split(), args.today_dont_use.split())
    write_outputs(args, smallest, wide, report)
    print("\n".join(f"banned_cells: {line}" for line in report))


if __name__ == "__main__":
    main()
