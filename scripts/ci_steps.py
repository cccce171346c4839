#!/usr/bin/env python3
"""Run the CI steps in order, each as NAME=COMMAND, and fail if any fails."""
import subprocess
import sys
import time

passed = 0
failed = []

for step in sys.argv[1:]:
    name, command = step.split("=", 1)
    print(f"== {name}: {command}", flush=True)
    start = time.monotonic()
    result = subprocess.run(command, shell=True)
    seconds = time.monotonic() - start
    if result.returncode == 0:
        passed += 1
        print(f"== {name}: passed in {seconds:.0f} s", flush=True)
    else:
        failed.append(name)
        print(f"== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)

if failed:
    print("failed steps: " + ", ".join(failed))
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
