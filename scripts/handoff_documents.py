#!/usr/bin/env python3
"""Writes the README of a hand-off set from its sign-off runs and read-back."""

import argparse
import filecmp
import json
import sys
import textwrap
from pathlib import Path

from handoff_compare_slack import rst_table

LEVELS = ("syn_shard", "syn_admit")


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def verdict_line(report):
    line = f"SIGNOFF {report['verdict']}"
    if report.get("not_run"):
        line += f" (not run: {', '.join(report['not_run'])})"
    return line


def paragraph(text):
    return textwrap.fill(text, 78) + "\n"


def checks(report):
    rows = []
    notes = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        failed = sum(1 for item in items if item.get("status") not in ("pass", "n/a"))
        rows.append([name, check["status"], len(items), failed, f"{check.get('seconds', 0):.0f}"])
        notes += [textwrap.fill(f"``{name}``: {note}", 78, initial_indent="- ", subsequent_indent="  ")
                  for note in check.get("notes", [])]
    table = rst_table(["check", "status", "items", "failed", "seconds"], rows)
    if notes:
        table += "\n\nThe run noted:\n\n" + "\n".join(notes)
    return table + "\n"


def files_table(folder, levels):
    kinds = {
        ".gds": "layout",
        ".lef": "abstract for placement and routing",
        ".lib": "timing view at {corner}",
        ".v": "netlist that sign-off timed, without physical-only cells",
        ".spef": "parasitics at {corner}",
        ".sdc": "constraints, {mode} mode at {corner}",
    }
    rows = []
    for path in sorted(folder.iterdir()):
        if path.suffix not in kinds:
            continue
        level = next(level for level in levels if path.name.startswith(level))
        rest = path.stem[len(level):].strip("._").split(".") if path.stem != level else []
        words = [part for piece in rest for part in piece.split("_") if part]
        corner = next((word for word in words if word in ("SS", "TT", "FF")), "")
        mode = next((word for word in words if word in ("func", "shift")), "")
        rows.append([f"``{path.name}``", level, kinds[path.suffix].format(corner=corner, mode=mode)])
    return rst_table(["file", "level", "contents"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--folder", required=True, help="the set's folder, whose files are listed")
    parser.add_argument("--shard-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--flat-summary", required=True)
    parser.add_argument("--readback", required=True, help="the read-back table from handoff_compare_slack.py")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    reports = {}
    for level, path in zip(LEVELS, (args.shard_report, args.top_report)):
        with open(path) as stream:
            reports[level] = json.load(stream)
    folder = Path(args.folder)
    top = reports["syn_admit"]["figures"]
    flat = Path(args.flat_summary).read_text().rstrip("\n")
    readback = Path(args.readback).read_text().rstrip("\n")

    parts = [heading(f"syn_admit hand-off, {args.set} design", "=")]
    parts.append(paragraph(
        "The SYN-flood admission unit ``syn_admit`` holds eight placements of the hardened partition "
        f"``syn_shard``. It is built in ASAP7 for a {top['period_clk_ns'] * 1000:.0f} ps core clock ``clk`` "
        f"({1 / top['period_clk_ns']:.2f} GHz) and a {top['period_ring_clk_ns']:g} ns configuration ring clock, "
        f"and scan shifts on a {top['period_scan_clk_ns']:g} ns ``scan_clk``. "
        f"This file was written by ``scripts/handoff_documents.py`` when ``make handoff`` built the set, "
        "and its figures come from the sign-off runs of both levels and from flat timing."))

    parts.append(heading("Files", "-"))
    parts.append(paragraph(
        "The top's GDS contains the shard's layout, so it is complete on its own. "
        "The shard's LEF and Liberty are its abstract, with which the top was placed, routed and signed off. "
        "``manifest.txt`` gives each file's size and MD5 sum."))
    parts.append(files_table(folder, LEVELS) + "\n")
    alike = [level for level in LEVELS
             if all(filecmp.cmp(folder / f"{level}_SS.spef", spef, shallow=False)
                    for spef in folder.glob(f"{level}_*.spef"))]
    if alike == list(LEVELS):
        parts.append(paragraph(
            "The SPEF files of a level are equal at every corner, because sign-off extracts both levels with the "
            "kit's single set of RC rules."))

    parts.append(heading("Timing with these files", "-"))
    parts.append(paragraph(
        "Each SDC is for one mode and corner, because the port budgets count from the register nearest the "
        "mean clock arrival, and that register is chosen again at each corner. The SDC holds the chosen pin, "
        "marks the clocks as propagated and sets on-chip variation, so it needs no other file. "
        "Sign-off also times recovery, removal and clock gating checks, which are settings of the timer "
        "(``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled`` in OpenSTA). "
        "The top is timed with the shard as its Liberty cell, and the kit's clock gates are read without the "
        "``when`` condition on their clock arc, as sign-off reads them."))
    parts.append(paragraph(
        "We read each SDC back in a fresh session with the netlist and SPEF of this set and compared the worst "
        f"slack with sign-off's figures (ps). Sessions more than {args.tolerance_ps:g} ps apart fail the set."))
    parts.append(readback + "\n")

    for level in LEVELS:
        report = reports[level]
        parts.append(heading(f"Sign-off of {level}", "-"))
        parts.append(paragraph(f"The run ended with ``{verdict_line(report)}``."))
        parts.append(checks(report))

    parts.append(heading("Flat timing", "-"))
    parts.append(paragraph(
        "Flat timing links the top with every shard's own netlist and parasitics, so it also sees the paths "
        "inside the shards that the abstract hides. One session per mode and corner gave these lines "
        "(slack in ps)."))
    parts.append("::\n\n" + "\n".join("   " + line for line in flat.splitlines()) + "\n")

    (folder / "README.rst").write_text("\n".join(parts))
    print(f"handoff {args.set}: wrote {folder / 'README.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
