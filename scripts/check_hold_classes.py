#!/usr/bin/env python3
# Hold cells against the release's bars

import argparse
import re
import sys

FIRST_LINE = re.compile(r"^hold_classes: (\d+) hold buffers at (\S+)$")
HEADER = re.compile(r"^class\s+buffers\s+endpoints$")
ROW = re.compile(r"^([a-z_]+)\s+(\d+)\s+(\d+)$")
BARRED_CLASSES = ("between_clock_gates", "scan_between_groups")


class ReportError(Exception):
    pass


def read_table(path):
    # Find the first line and the class table below it
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    starts = [index for index, line in enumerate(lines) if FIRST_LINE.match(line)]
    if len(starts) != 1:
        raise ReportError(f"{path} has {len(starts)} lines 'hold_classes: N hold buffers at CORNER', not 1")
    first = starts[0]
    total, corner = FIRST_LINE.match(lines[first]).groups()
    if first + 1 >= len(lines) or not HEADER.match(lines[first + 1]):
        raise ReportError(f"{path} has no class table below its first line")

    # Read the rows up to the first line that is not one
    rows = {}
    for line in lines[first + 2:]:
        match = ROW.match(line)
        if not match:
            break
        name, buffers, _ = match.groups()
        if name in rows:
            raise ReportError(f"{path} lists class {name} twice")
        rows[name] = int(buffers)
    if any(line.startswith("hold_classes: no hold buffer matches") for line in lines):
        raise ReportError(f"{path} found no hold buffer, so its pattern matches none of the block's cells")
    return int(total), corner, rows


def read_pending(path, name):
    # Find the open items of this configuration's hold cells
    items = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split(None, 1)
                if not fields or fields[0].startswith("#"):
                    continue
                parts = fields[0].split(":")
                if len(parts) == 3 and parts[0] == "hold_classes" and parts[1] == name:
                    items[parts[2]] = fields[1].strip() if len(fields) > 1 else ""
    except FileNotFoundError:
        return {}
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    return items


def main():
    parser = argparse.ArgumentParser(description="Check the hold cells of a routed block against the bars.")
    parser.add_argument("--report", required=True, help="log of the hold class report")
    parser.add_argument("--between-clock-gates", type=int, default=60, help="most hold cells between clock gates")
    parser.add_argument("--scan-between-groups", type=int, default=60,
                        help="most hold cells on scan jumps between clock groups")
    parser.add_argument("--total", type=int, default=650, help="most hold cells in all")
    parser.add_argument("--pending", help="list of open items, whose rows hold_classes:NAME:FIGURE hold a miss open")
    parser.add_argument("--name", default="dgr", help="configuration name in the open items")
    arguments = parser.parse_args()

    print(f"check_hold_classes: reading {arguments.report}")
    try:
        total, corner, rows = read_table(arguments.report)
        missing = [name for name in BARRED_CLASSES if name not in rows]
        if missing:
            raise ReportError(f"{arguments.report} has no row for {' and '.join(missing)}")
        if sum(rows.values()) != total:
            raise ReportError(f"the rows of {arguments.report} add up to {sum(rows.values())}, "
                              f"not the {total} hold buffers of its first line")
    except ReportError as error:
        print(f"check_hold_classes: FAIL, {error}")
        return 1

    # Compare each figure with its bar
    figures = [
        ("between_clock_gates", rows["between_clock_gates"], arguments.between_clock_gates),
        ("scan_between_groups", rows["scan_between_groups"], arguments.scan_between_groups),
        ("total", total, arguments.total),
    ]
    summary = ", ".join(f"{name} {figure} (bar {bar})" for name, figure, bar in figures)
    over = [name for name, figure, bar in figures if figure > bar]
    try:
        pending = read_pending(arguments.pending, arguments.name) if arguments.pending else {}
    except ReportError as error:
        print(f"check_hold_classes: FAIL, {error}")
        return 1

    # Hold a listed miss open, and fail on a miss that no row lists or a row that nothing fails
    stale = [item for item in pending if item not in over]
    unlisted = [item for item in over if item not in pending]
    if stale:
        print(f"check_hold_classes: FAIL, {arguments.pending} holds {', '.join(stale)} open for "
              f"{arguments.name}, which meets its bar: {summary}")
        return 1
    if unlisted:
        print(f"check_hold_classes: FAIL at {corner}, {' and '.join(unlisted)} over the bar: {summary}")
        return 1
    if over:
        for item in over:
            print(f"check_hold_classes: open, {item} over its bar, pending: {pending[item]}")
        print(f"check_hold_classes: OPEN at {corner}, {summary}")
        return 0
    print(f"check_hold_classes: PASS at {corner}, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
