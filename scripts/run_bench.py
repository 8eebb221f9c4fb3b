#!/usr/bin/env python3
# Testbench runs in Verilator

import argparse
import glob
import json
import os
import pathlib
import subprocess
import sys
import time


def expand(patterns):
    names = []
    for pattern in patterns:
        names += sorted(glob.glob(pattern)) if "*" in pattern else [pattern]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the model and the logs")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--checks", nargs="*", default=[], help="checkers bound into the testbench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--only", help="run only the plusargs that contain this text")
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = expand(bench["files"])
    if not sources:
        print("bench: FAIL, no testbench source matches " + " ".join(bench["files"]))
        return 1
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Build the model once
    includes = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    defines = [f"-D{name}" for name in bench.get("defines", []) or []]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.jobs),
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "--top-module", bench["top"], "-Mdir", str(build / "model"), "-o", "bench"]
    command += includes + defines + args.models + design["files"] + sources + args.checks
    print("bench: building " + bench["top"], flush=True)
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"bench: FAIL, the build stopped; see {build / 'build.log'}")
            return 1

    # Run each plusargs entry with the first clock's period last
    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in bench["plusargs"]:
        if args.only and args.only not in plusargs:
            continue
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = build / f"{name}.log"
        started = time.time()
        try:
            result = subprocess.run([str(build / "model" / "bench")] + plusargs.split() + [f"+period_ns={period}"],
                                    capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            crashed = result.returncode != 0
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
            crashed = True
        log_path.write_text(output)
        # Pass over Verilator's own report at $finish, whose lines begin with a dash
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = (not crashed and lines and lines[-1].strip() == "BENCH PASS"
                  and "BENCH FAIL" not in output and "%Error" not in output)
        seconds = time.time() - started
        print(f"bench: {name:<24} {'PASS' if passed else 'FAIL'} {seconds:6.1f} s  {log_path}", flush=True)
        if not passed:
            failed.append(name)

    if failed:
        print("bench: FAIL " + " ".join(failed))
        return 1
    print("bench: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
