#!/usr/bin/env python3
# RTL file list from design.json

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="tree that holds design.json, such as a patched copy")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    with open(root / "design.json") as handle:
        design = json.load(handle)
    print(" ".join(str(root / name) for name in design["files"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
