#!/usr/bin/env python3
"""Writes manifest.txt of a hand-off set: each file's name, size and MD5 sum."""

import hashlib
import sys
from pathlib import Path


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = Path(sys.argv[1])
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "manifest.txt")
    width = max(len(path.name) for path in files)
    lines = [f"# {folder.name}: file, size in bytes, MD5, written by scripts/handoff_manifest.py"]
    lines += [f"{path.name:<{width}}  {path.stat().st_size:>12}  {md5(path)}" for path in files]
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files in {folder / 'manifest.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
