#!/usr/bin/env python3
# Slack of the last flow stage against the open items

import pathlib
import re
import sys

STAGES = ["3_place", "4_cts", "5_route", "5_repair", "5_fix", "6_final"]
LINE = re.compile(r"^(\w+): (ss|ff), setup WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps \((\d+) endpoints\), "
                  r"hold WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps \((\d+) endpoints\)")


def open_items(path):
    items = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                items.append(line.split()[0])
    return items


def listed(items, check):
    return any(item.startswith(f"ustka_rfe:{check}") or item.startswith(f"ustka_rfe-base:{check}") for item in items)


def main():
    build = pathlib.Path(sys.argv[1])
    items = open_items(pathlib.Path("signoff/pending"))
    reached = None
    for stage in STAGES:
        log = build / "logs" / f"{stage}.log"
        if log.exists() and (build / f"{stage}.odb").exists():
            reached = stage
    if reached is None:
        print("flow slack: FAIL, no placed stage in " + str(build))
        return 1

    # Read the stage's final report lines, the last of each corner
    figures = {}
    for line in (build / "logs" / f"{reached}.log").read_text().splitlines():
        match = LINE.match(line)
        if match:
            figures[match.group(2)] = match
    if "ss" not in figures or "ff" not in figures:
        print(f"flow slack: FAIL, {reached} gives no timing line for both corners")
        return 1
    setup = float(figures["ss"].group(3))
    hold = float(figures["ff"].group(6))
    print(f"flow slack: last stage {reached}, setup WNS {setup} ps at ss, hold WNS {hold} ps at ff")

    status = 0
    log_text = (build / "logs" / f"{reached}.log").read_text()

    # Router violations, once the design is routed: the last count of the
    # latest routing stage, the repair after routing or the routing itself
    if reached in ("5_route", "5_repair", "5_fix", "6_final"):
        counts = re.findall(r"^\w+: (\d+) router violations left", log_text, re.MULTILINE)
        for earlier in ("5_fix", "5_repair", "5_route"):
            route_log = build / "logs" / f"{earlier}.log"
            if not counts and route_log.exists() and (build / f"{earlier}.odb").exists():
                counts = re.findall(r"^\w+: (\d+) router violations left", route_log.read_text(), re.MULTILINE)
        if not counts:
            print("flow slack: FAIL, the routing log gives no violation count")
            return 1
        violations = int(counts[-1])
        print(f"flow slack: {violations} router violations")
        if violations > 0:
            if listed(items, "routing"):
                print("flow slack: router violations are listed in signoff/pending")
            else:
                print("flow slack: FAIL, router violations that signoff/pending does not list")
                status = 1
        if "extraction refused the layout" in log_text:
            print("flow slack: timing comes from the global routes, because extraction refused the layout")

    if setup < 0:
        if listed(items, "slack"):
            print("flow slack: negative setup slack is listed in signoff/pending")
        else:
            print("flow slack: FAIL, negative setup slack that signoff/pending does not list")
            status = 1
    # Hold means something only once the clock tree is built
    if reached != "3_place" and hold < 0:
        if listed(items, "slack"):
            print("flow slack: negative hold slack is listed in signoff/pending")
        else:
            print("flow slack: FAIL, negative hold slack that signoff/pending does not list")
            status = 1
    if status == 0:
        print("flow slack: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
