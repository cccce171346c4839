#!/usr/bin/env python3
"""Inputs of a hand-off set: all present, and the judged ones as sign-off read them."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_path(path):
    parts = Path(path).parts
    if Path(path).is_absolute() and "build" in parts:
        parts = parts[len(parts) - 1 - parts[::-1].index("build"):]
    return "/".join(parts)


def tail(path):
    return "/".join(Path(path).parts[-2:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True, help="name of the set, for messages")
    parser.add_argument("--report", action="append", default=[], help="report.json of a sign-off run")
    parser.add_argument("--judged", nargs="*", default=[], help="files whose hash a run must have recorded")
    parser.add_argument("--present", nargs="*", default=[], help="files that need only be there")
    parser.add_argument("--verdicts", required=True, help="sign-off verdicts that a set may carry")
    args = parser.parse_args()

    missing = [path for path in args.report + args.judged + args.present if not Path(path).is_file()]
    for path in missing:
        print(f"handoff {args.set}: FAIL missing input {path}")
    if missing:
        print(f"handoff {args.set}: {len(missing)} inputs missing")
        return 1

    faults = 0
    records = {}
    for report in args.report:
        with open(report) as stream:
            run = json.load(stream)
        if run["verdict"] not in args.verdicts.split():
            print(f"handoff {args.set}: FAIL {report} ends SIGNOFF {run['verdict']}, "
                  f"and a set takes only {args.verdicts}")
            faults += 1
        records[report] = run.get("inputs", {})

    # A run records paths from the project's root. The same path is the
    # file's record. A set may also take a copy, such as build/frozen of a
    # layout that was signed off in build, and then the folder and the name
    # find the record. An ECO run records its frozen start as well, under
    # the same folder and name, so the whole path is tried first.
    for path in args.judged:
        digest = sha256(path)
        matched = 0
        for report, inputs in records.items():
            found = [name for name in inputs if name == project_path(path)]
            found = found or [name for name in inputs if tail(name) == tail(path)]
            for name in found:
                matched += 1
                if digest != inputs[name]:
                    print(f"handoff {args.set}: FAIL {path} differs from {name} as {report} recorded it")
                    faults += 1
        if not matched:
            print(f"handoff {args.set}: FAIL no run recorded {tail(path)}, so {path} cannot be matched")
            faults += 1
    if faults:
        print(f"handoff {args.set}: {faults} faults in the inputs")
        return 1
    print(f"handoff {args.set}: {len(args.judged) + len(args.present) + len(args.report)} inputs present, "
          f"{len(args.judged)} of them as sign-off recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
