#!/usr/bin/env python3
"""Content stamp for make: rewrites a hash file only when its inputs' content changes."""

import argparse
import hashlib
import pathlib
import sys


def digest(paths, texts):
    hasher = hashlib.sha256()
    for text in texts:
        hasher.update(b"text\0" + text.encode() + b"\0")
    for path in paths:
        data = pathlib.Path(path).read_bytes()
        hasher.update(b"file\0" + path.encode() + b"\0")
        hasher.update(hashlib.sha256(data).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="hash file that make depends on")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting whose value counts, such as a make variable")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit("stamp: missing input " + ", ".join(missing))

    stamp = pathlib.Path(args.stamp)
    value = digest(sorted(set(args.inputs)), args.text) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
