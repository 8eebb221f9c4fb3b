#!/usr/bin/env python3
# Scan flush simulation

import argparse
import hashlib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
PROJECT_MODELS = sorted((ROOT / "sim" / "cells").glob("*.v")) + sorted((ROOT / "sim" / "macros").glob("*.v"))
CHAIN_COUNT = 16
MARGIN_CYCLES = 256
LIBRARY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


class FlushError(Exception):
    pass


def log(message):
    print(f"scan flush: {message}", flush=True)


def run(command, log_file, env=None):
    with open(log_file, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(log_file).read_text(errors="replace").splitlines()[-15:]
        raise FlushError(f"{command[0]} exited with {result.returncode}, see {log_file}:\n" + "\n".join(tail))


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Read the chain order file that the stitch step writes
def read_chains(path):
    if not path.is_file():
        raise FlushError(f"chain file {path} is missing")
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            _, index, scan_in, scan_out, clock, count = line.split()
            current = {"index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                       "clock": clock, "count": int(count), "flops": []}
            chains[current["index"]] = current
        elif current is not None:
            current["flops"].append(plain_name(line))
        else:
            raise FlushError(f"chain file {path}: flop before the first chain line")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise FlushError(f"chain file {path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain in chains.values():
        if chain["count"] != len(chain["flops"]) or chain["count"] == 0:
            raise FlushError(f"chain {chain['index']} claims {chain['count']} flops and lists {len(chain['flops'])}")
    return chains


# Write the netlist of a layout database, without taps, fillers and decaps
def write_netlist(layout_tool, database, netlist, build):
    if not database.is_file():
        raise FlushError(f"database {database} is missing")
    script = build / "write_netlist.tcl"
    script.write_text(
        "read_db $::env(ODB_FILE)\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    set name [$master getName]\n"
        "    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {\n"
        "      lappend physical $name\n"
        "    }\n"
        "  }\n"
        "}\n"
        "write_verilog -remove_cells $physical $::env(NETLIST_FILE)\n")
    env = dict(os.environ, ODB_FILE=str(database.resolve()), NETLIST_FILE=str(netlist.resolve()))
    netlist.unlink(missing_ok=True)
    run(shlex.split(layout_tool) + [str(script)], build / "write_netlist.log", env)
    if not netlist.is_file():
        raise FlushError(f"no netlist written from {database}")


# Parse the cell instances of the flat netlist
def read_instances(netlist):
    instances = {}
    for master, name, pins in INSTANCE.findall(netlist.read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain_name(name)] = (master, {pin: plain_name(net) for pin, net in PIN.findall(pins)})
    if not instances:
        raise FlushError(f"no cell instances found in {netlist}")
    return instances


# Tie the scan input of one flop low, in a scratch copy of the netlist
def cut_link(netlist, chains, chain_index, copy):
    chain = chains[chain_index]
    flop = chain["flops"][len(chain["flops"]) // 2]
    text = netlist.read_text()
    start = text.find("\\" + flop + " ")
    if start < 0:
        raise FlushError(f"cut link: flop {flop} not found in {netlist}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\((\\\S+\s|[^()\s]*)\s*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise FlushError(f"cut link: flop {flop} has no single SI pin")
    copy.write_text(text[:start] + statement + text[end:])
    log(f"cut link: chain {chain_index}, scan input of flop {len(chain['flops']) // 2 + 1} of {chain['count']} ({flop}) tied low")


# Follow each chain from its scan_in port, through buffers and inverters, and compare the order with the file
def trace_chains(instances, chains):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))

    def next_scan_inputs(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append(name)
                elif BUFFER_MASTER.match(master) and "Y" in pins:
                    pending.append(pins["Y"])
        return found, seen

    results = {}
    for index, chain in sorted(chains.items()):
        net = chain["scan_in"]
        order = []
        problem = ""
        while True:
            found, reached = next_scan_inputs(net)
            if len(found) > 1:
                problem = f"{net} reaches {len(found)} scan inputs"
                break
            if not found:
                if chain["scan_out"] not in reached:
                    problem = f"{net} reaches neither a scan input nor {chain['scan_out']}"
                break
            if len(order) > chain["count"] or found[0] in order:
                problem = f"loop or overlong chain at {found[0]}"
                break
            order.append(found[0])
            net = instances[found[0]][1].get("QN") or instances[found[0]][1].get("Q", "")
        if not problem and order != chain["flops"]:
            position = next((i for i, (a, b) in enumerate(zip(order, chain["flops"])) if a != b), min(len(order), chain["count"]))
            problem = f"order differs from the chain file at flop {position + 1} ({len(order)} flops traced)"
        results[index] = (len(order), problem)
    return results


# Check that every cell master has a model
def check_models(instances, model_files, build):
    defined = set()
    for path in model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    missing = sorted({master for master, _ in instances.values()} - defined)

    # The tree builder resizes the clock gates. Every ICG size and flavour gates
    # like ICGx1_ASAP7_75t_R, so each one used takes the project's model of it.
    gates = [master for master in missing if CLOCK_GATE.match(master)]
    if gates:
        gate_file = build / "clock_gates.v"
        gate_file.write_text("".join(
            f"module {gate} (output GCLK, input ENA, input SE, input CLK);\n"
            f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
            f"endmodule\n\n" for gate in gates))
        model_files.append(gate_file)
        missing = [master for master in missing if master not in gates]
    if missing:
        raise FlushError(f"no model for {len(missing)} cell masters: {' '.join(missing[:10])}")


def build_cell_models(build):
    library_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = [library_dir / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in ("LVT", "RVT", "SLVT") for group in LIBRARY_GROUPS]
    for library in libraries:
        if not library.is_file():
            raise FlushError(f"Liberty file {library} is missing")
    models = build / "cells.v"
    # The clock gate has a state table, which read_liberty cannot model, so it is
    # skipped here and taken from the project's own model.
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"], build / "cells.log")
    return models


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# Compile the testbench with the netlist, reusing an earlier build of the same inputs
def compile_model(sources, build, jobs):
    objects = build / "obj"
    binary = objects / "Vscan_flush_tb"
    stamp = objects / "inputs.sha256"
    key = digest(sources, f"verilator {jobs}")
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        log(f"model unchanged, reusing {binary}")
        return binary
    shutil.rmtree(objects, ignore_errors=True)
    log(f"compiling in Verilator, log in {build / 'compile.log'} (about 12 minutes at 170,000 cells)")
    # Keep the C++ optimisation low: the compile of 150,000 cells dominates, and the
    # shift needs only a few thousand cycles.
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_flush_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
         "-Mdir", str(objects)] + [str(source) for source in sources], build / "compile.log")
    stamp.write_text(key)
    return binary


def check_trace(chains, patterns, trace_file):
    samples = [int(line, 16) for line in trace_file.read_text().split()]
    if len(samples) != len(patterns) + 1:
        raise FlushError(f"trace holds {len(samples)} samples, {len(patterns) + 1} expected")

    def mismatches(bit, lag, inversion):
        return sum(1 for sample in range(max(lag, 1), len(samples))
                   if (samples[sample] >> bit & 1) != (patterns[sample - lag] >> bit & 1) ^ inversion)

    def reproduces(bit, lag, inversion):
        return all((samples[sample] >> bit & 1) == (patterns[sample - lag] >> bit & 1) ^ inversion
                   for sample in range(max(lag, 1), len(samples)))

    results = {}
    for index, chain in sorted(chains.items()):
        length = chain["count"]
        inversion = length & 1
        errors = mismatches(index, length, inversion)
        found = ""
        if errors:
            for lag in range(1, len(patterns) - 64):
                matches = [polarity for polarity in (0, 1) if reproduces(index, lag, polarity)]
                if matches:
                    found = f", the pattern comes out after {lag} shifts{' inverted' if matches[0] else ''}"
                    break
            else:
                found = ", no shift count reproduces the pattern"
        results[index] = (errors, found)
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or routed netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", type=Path, help="layout database to write the netlist from")
    source.add_argument("--netlist", type=Path, help="netlist written from a layout database")
    parser.add_argument("--layout-tool", help="command that runs the layout tool on a Tcl script")
    parser.add_argument("--chains", type=Path, required=True, help="chain order file of the stitch step")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--cut-link", type=int, metavar="CHAIN", help="tie one scan input of CHAIN low in a scratch copy, to see the check fail")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        longest = max(chain["count"] for chain in chains.values())
        log(f"{len(chains)} chains in {args.chains}, {sum(c['count'] for c in chains.values())} flops, longest {longest}")

        # Write the netlist
        if args.database:
            if not args.layout_tool:
                raise FlushError("--database needs --layout-tool")
            netlist = build / "netlist.v"
            log(f"writing the netlist of {args.database}")
            write_netlist(args.layout_tool, args.database, netlist, build)
        else:
            netlist = args.netlist
            if not netlist.is_file():
                raise FlushError(f"netlist {netlist} is missing")
        if args.cut_link is not None:
            if args.cut_link not in chains:
                raise FlushError(f"--cut-link {args.cut_link}: no such chain")
            build = build / "cut_link"
            build.mkdir(exist_ok=True)
            copy = build / "netlist.v"
            cut_link(netlist, chains, args.cut_link, copy)
            netlist = copy

        # Trace the chains in the netlist
        instances = read_instances(netlist)
        log(f"{len(instances)} cells in {netlist}, tracing the chains")
        traced = trace_chains(instances, chains)

        # Build the cell models and the testbench inputs
        log("building cell models from the Liberty files")
        model_files = [build_cell_models(build)] + PROJECT_MODELS
        check_models(instances, model_files, build)
        cycles = longest + MARGIN_CYCLES
        generator = random.Random(args.seed)
        patterns = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
        pattern_file = build / "patterns.hex"
        pattern_file.write_text("".join(f"{word:04x}\n" for word in patterns))

        # Compile and shift
        binary = compile_model(model_files + [netlist, TESTBENCH], build, args.jobs)
        trace_file = build / "trace.hex"
        trace_file.unlink(missing_ok=True)
        log(f"shifting {cycles} cycles at 10 ns with scan_en high, log in {build / 'run.log'}")
        run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
             f"+patterns={pattern_file}", f"+trace={trace_file}", f"+cycles={cycles}"], build / "run.log")
        if "shift cycles done" not in (build / "run.log").read_text():
            raise FlushError(f"the simulation stopped early, see {build / 'run.log'}")
        flushed = check_trace(chains, patterns, trace_file)
    except (FlushError, OSError, ValueError) as error:
        print(f"scan flush: FAIL ({error})", flush=True)
        return 1

    # Report each chain
    failed = []
    for index, chain in sorted(chains.items()):
        errors, found = flushed[index]
        traced_count, problem = traced[index]
        inversion = "inverting" if chain["count"] & 1 else "non-inverting"
        status = "pass" if not errors and not problem else "FAIL"
        detail = f"{errors} bits wrong{found}" if errors else "pattern out unchanged"
        if problem:
            detail += f", trace: {problem}"
        print(f"scan flush: chain {index:2d} {chain['clock']:8s} {chain['count']:5d} flops {inversion:13s} {status} ({detail})")
        if status != "pass":
            failed.append(str(index))
    log(f"took {time.time() - started:.0f} s")
    if failed:
        print(f"scan flush: FAIL (chains {' '.join(failed)})")
        return 1
    print("scan flush: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
