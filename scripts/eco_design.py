#!/usr/bin/env python3
# Design description of the ECO revision

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the patched copy, relative to the project root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    root = pathlib.Path(args.source)
    with open(root / "design.json") as handle:
        design = json.load(handle)

    # Point every file of the copy's description at the copy
    design["files"] = [str(root / name) for name in design["files"]]
    design["inc"] = [str(root / name) for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [str(root / name) for name in bench["files"]]
    bench["inc"] = [str(root / name) for name in bench.get("inc", [])]
    bench["data"] = [str(root / name) for name in bench.get("data", [])]

    # Have the bench read the copy's cases, since it runs from the project root
    case_dir = f"{root / 'tests' / 'cases'}/"
    bench["plusargs"] = [f"{plusargs} +case_dir={case_dir}" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = str(root / design[key])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: wrote {args.output} for {root}")


if __name__ == "__main__":
    main()
