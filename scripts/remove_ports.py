#!/usr/bin/env python3
# Remove output ports from a netlist copy

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of the top module into plain wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="ustka_rfe")
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        print(f"remove ports: FAIL, no module {args.top} in {args.netlist}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    for port in args.port:
        if port not in names:
            print(f"remove ports: FAIL, {port} is not a port of {args.top}")
            return 1
        names.remove(port)

        # Keep the port's net as a wire, because cells still drive it
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            print(f"remove ports: FAIL, no output declaration of {port}")
            return 1
        print(f"remove ports: {port} is now a wire")

    text = text[:header.start()] + f"module {args.top}(" + ", ".join(names) + ");" + body
    pathlib.Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
