#!/usr/bin/env python3
# RTL file list from design.json

import json
import sys


def main():
    with open("design.json") as handle:
        design = json.load(handle)
    print(" ".join(design["files"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
