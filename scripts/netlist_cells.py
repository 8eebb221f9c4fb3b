#!/usr/bin/env python3
# Cell counts by unit and threshold

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return "macro"


def unit(instance):
    name = instance.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    # Collect the instances of the flat netlist
    counts = collections.defaultdict(collections.Counter)
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, instance = match.groups()
            kind = flavour(cell)
            counts[unit(instance)][kind] += 1
            if kind != "macro" and (cell.startswith("DFF") or cell.startswith("SDF")):
                counts[unit(instance)]["flops"] += 1

    # Print one row a unit
    columns = ["LVT", "RVT", "SLVT", "flops", "macro"]
    print(f"{'unit':<14}{'cells':>9}" + "".join(f"{c:>9}" for c in columns))
    total = collections.Counter()
    for name in sorted(counts):
        row = counts[name]
        cells = row["LVT"] + row["RVT"] + row["SLVT"]
        total.update(row)
        print(f"{name:<14}{cells:>9}" + "".join(f"{row[c]:>9}" for c in columns))
    cells = total["LVT"] + total["RVT"] + total["SLVT"]
    print(f"{'total':<14}{cells:>9}" + "".join(f"{total[c]:>9}" for c in columns))

    # Check the SLVT share of the standard cells
    share = 100.0 * total["SLVT"] / cells if cells else 0.0
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"SLVT share {share:.1f}% of {cells} cells, limit {args.max_slvt_pct:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
