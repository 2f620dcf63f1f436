#!/usr/bin/env python3
"""Rewrite a stage stamp only when the content of its inputs has changed.

Usage: stamp.py STAMP INPUT...

The stamp holds the sha256 of the input names and contents. Make compares
stamp dates, so a stage reruns only after a real change of what it reads.
"""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
