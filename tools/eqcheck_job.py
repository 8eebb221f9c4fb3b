#!/usr/bin/env python3
# Equivalence job file

import argparse
import pathlib
import sys

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--top", default="ustka_rfe")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--wall-seconds", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Let an x of the reference take any value where the RTL leaves values open
    kinds = set()
    for line in pathlib.Path(args.findings).read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"
    print(f"eqcheck job: findings {sorted(kinds) or 'none'}, golden_x {golden_x}")

    # Keep the standard cells and memories as the netlist was built from them
    libraries = [line.strip() for line in pathlib.Path(args.libraries).read_text().splitlines() if line.strip()]
    boxes = args.reference + ".boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall_seconds}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    pathlib.Path(args.job).write_text("\n".join(lines) + "\n")
    print(f"eqcheck job: wrote {args.job}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
