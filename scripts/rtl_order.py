#!/usr/bin/env python3
# RTL file order for design.json

import argparse
import json
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def ordered(files):
    texts = {name: COMMENT.sub("", pathlib.Path(name).read_text()) for name in files}
    owner = {}
    for name, text in texts.items():
        for module in MODULE.findall(text) + PACKAGE.findall(text):
            owner[module] = name

    # Find which files each file instantiates or imports
    needs = {name: set() for name in files}
    for name, text in texts.items():
        for module, source in owner.items():
            if source == name:
                continue
            used = re.search(rf"\b{module}\b\s*(#\s*\(|\w+\s*\(|::)", text)
            if used:
                needs[name].add(source)

    # Packages first, then every file after the files it needs
    result = []
    pending = sorted(files, key=lambda name: (not PACKAGE.search(texts[name]), name))
    while pending:
        ready = [name for name in pending if needs[name] <= set(result)]
        if not ready:
            raise SystemExit("rtl order: a cycle among " + " ".join(pending))
        result.append(ready[0])
        pending.remove(ready[0])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="rewrite the file list of design.json")
    parser.add_argument("--check", action="store_true", help="fail if design.json lists other files")
    args = parser.parse_args()

    files = ordered(sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv")))
    design = json.loads(pathlib.Path("design.json").read_text())
    if args.check:
        if set(design["files"]) != set(files):
            missing = sorted(set(files) - set(design["files"]))
            extra = sorted(set(design["files"]) - set(files))
            print(f"rtl order: design.json lacks {missing or 'nothing'} and names {extra or 'nothing'} beyond rtl/")
            return 1
        print("rtl order: design.json lists every file of rtl/")
        return 0
    if args.write:
        design["files"] = files
        pathlib.Path("design.json").write_text(json.dumps(design, indent=2) + "\n")
        print(f"rtl order: design.json lists {len(files)} files")
        return 0
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
