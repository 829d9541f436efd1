#!/usr/bin/env python3
"""Slack of the global-route estimate against extraction, by endpoint class."""

import argparse
import re
import statistics
import sys

ENDPOINT_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
LANE_LOOP = re.compile(r"^u_engine\.g_lane\[\d+\]\.u_lane\.(real|imag)_total\[")


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            match = ENDPOINT_LINE.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                slack = float(match.group(5))
                cell = match.group(2)
                if name not in slacks or slack < slacks[name][1]:
                    slacks[name] = (cell, slack)
    return slacks


def endpoint_class(name, cell, ports):
    if cell.startswith("fakeram"):
        return "SRAM inputs"
    if name in ports or "/" not in name:
        return "port registers"
    if LANE_LOOP.match(name):
        return "lane loops"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    ports = set()
    with open(f"{arguments.folder}/port_endpoints.txt") as stream:
        for line in stream:
            name = line.strip().replace("\\", "")
            if name.endswith("/D") or "/" not in name:
                ports.add(name)

    print(f"rc_compare: {arguments.label} at {arguments.corner}, extracted minus estimated slack in ps")
    print(f"{'check':6} {'class':15} {'ends':>6} {'mean':>7} {'stdev':>6} {'min':>7} {'max':>7} {'worst est':>9} {'worst ext':>9}")
    failed = False
    for delay, check in (("max", "setup"), ("min", "hold")):
        estimate = read_slacks(f"{arguments.folder}/estimate_{arguments.corner}.{delay}")
        extracted = read_slacks(f"{arguments.folder}/extracted_{arguments.corner}.{delay}")
        if not estimate or not extracted:
            print(f"rc_compare: FAIL, no endpoint lines for {check}")
            failed = True
            continue
        classes = {}
        for name, (cell, slack) in extracted.items():
            if name not in estimate:
                continue
            kind = endpoint_class(name, cell, ports)
            classes.setdefault(kind, []).append((slack - estimate[name][1], estimate[name][1], slack))
        for kind in ("SRAM inputs", "port registers", "lane loops", "other"):
            rows = classes.get(kind, [])
            if not rows:
                print(f"{check:6} {kind:15} {0:>6}")
                continue
            differences = [row[0] for row in rows]
            spread = statistics.pstdev(differences) if len(differences) > 1 else 0.0
            print(f"{check:6} {kind:15} {len(rows):>6} {statistics.mean(differences):>7.1f} {spread:>6.1f} "
                  f"{min(differences):>7.1f} {max(differences):>7.1f} {min(row[1] for row in rows):>9.1f} "
                  f"{min(row[2] for row in rows):>9.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
