#!/usr/bin/env python3
"""Content stamp for a flow stage."""

import hashlib
import os
import pathlib
import sys


def neutral(item: str) -> str:
    """Name an input by its place in the checkout or build folder, so that a build
    folder moved to another checkout keeps its stamps."""
    for variable in ("BUILD_DIR", "PROJECT_ROOT"):
        root = os.environ.get(variable)
        if root and item.startswith(root.rstrip("/") + "/"):
            return "$" + variable + item[len(root.rstrip("/")):]
    return item


def main() -> int:
    if len(sys.argv) < 2:
        print("usage: flow_stamp.py STAMP [INPUT | NAME=VALUE] ...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()

    # Hash each input file by name and content, and each setting as text
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        digest.update(neutral(item).encode() + b"\0")
        if path.is_file():
            with path.open("rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        elif "=" not in item:
            print(f"flow_stamp: missing input {item}", file=sys.stderr)
            return 1

    # Rewrite the stamp only when the inputs changed, so make sees its old time
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"flow_stamp: {stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
