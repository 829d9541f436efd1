#!/usr/bin/env python3
"""Fan-in cone of registers in a flat gate-level netlist.

Writes, for each register whose instance name matches a pattern, the cells between its D pin and
the registers and ports that feed it: the count by cell type, the registers by name, the logic
depth, and the full adders and half adders with the longest run of adders in series. Run record
024 takes its tables of the scheduler's rank sum from this script.

    024_rank_cone.py --netlist final.v --liberty 'LIB_GLOB' [--liberty ...] --register 'u_scheduler.rank_q[11][1]' [--tree]

With --tree it lists each adder of the cone, numbered from the D pin back, with the expression of
registers, inverters (~), gates and other adders' outputs that drives each of its inputs.

A register is given by its instance name as the netlist writes it, without the backslash and
with or without the synthesis suffix ($_DFF_P_ and the like). The script fails when a pattern
matches no register, when a cell of the netlist has no Liberty description, or when a net of
the cone has no driver.
"""

import argparse
import collections
import glob
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(patterns):
    """Pin directions and sequential flags of every cell in the Liberty files."""
    cells = {}
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"rank_cone: no Liberty file matches {pattern}")
        files += found
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*(\w+)")
    seq_re = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b")
    for path in files:
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and pin is not None:
                    cells[cell]["pins"][pin] = match.group(1)
                    continue
                if seq_re.match(line):
                    cells[cell]["sequential"] = True
    return cells


def read_netlist(path):
    """Instances of the first module: {name: (cell, {pin: net})}, and its port names."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"rank_cone: no module in {path}")
    body = module.group(2)
    ports = set()
    for kind, names in re.findall(r"\b(input|output)\b([^;]*);", body):
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            name = re.sub(r"^\[[^\]]*\]\s*", "", name)
            if name:
                ports.add(name)
    name_token = r"(\\\S+|[A-Za-z_][\w$]*)"
    inst_re = re.compile(r"([A-Za-z_][\w$]*)\s+" + name_token + r"\s*\((.*?)\)\s*;", re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not match:
                sys.exit(f"rank_cone: unread statement: {statement[:80]}")
            assigns[normal(match.group(1))] = normal(match.group(2))
            continue
        match = inst_re.match(statement + ";")
        if not match:
            sys.exit(f"rank_cone: unread statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {pin: normal(net) for pin, net in pin_re.findall(pins) if net}
        instances[name.lstrip("\\")] = (cell, connections)
    return instances, ports, assigns


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.replace(" ", "")


def base_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


def trace(target, instances, liberty, ports, assigns):
    """Walk back from the target's D pin to registers and ports."""
    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell not in liberty:
            continue
        for pin, net in connections.items():
            if liberty[cell]["pins"].get(pin) == "output":
                drivers[net] = name
    cell, connections = instances[target]
    if "D" not in connections:
        sys.exit(f"rank_cone: {target} ({cell}) has no D pin")
    start = connections["D"]
    seen_nets = set()
    cone = {}
    sources = set()
    depth = {}
    adders = {}

    def net_depth(net):
        """Cells of logic from a register or port to this net, and the adders in series."""
        while net in assigns:
            net = assigns[net]
        if net in depth:
            return depth[net]
        if net in ("1'b0", "1'b1") or net.startswith(("1'b", "1'h")):
            depth[net] = (0, 0)
            return depth[net]
        driver = drivers.get(net)
        if driver is None:
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                sources.add("port " + net)
                depth[net] = (0, 0)
                return depth[net]
            sys.exit(f"rank_cone: net {net} in the cone of {target} has no driver")
        cell, connections = instances[driver]
        if cell not in liberty:
            sys.exit(f"rank_cone: cell {cell} of {driver} has no Liberty description")
        if liberty[cell]["sequential"]:
            sources.add(base_name(driver))
            depth[net] = (0, 0)
            return depth[net]
        cone[driver] = cell
        levels, series = 0, 0
        for pin, input_net in connections.items():
            if liberty[cell]["pins"].get(pin) != "input":
                continue
            below = net_depth(input_net)
            levels = max(levels, below[0])
            series = max(series, below[1])
        is_adder = cell.startswith(("FAx", "HAx"))
        if is_adder:
            adders[driver] = cell
        depth[net] = (levels + 1, series + (1 if is_adder else 0))
        return depth[net]

    sys.setrecursionlimit(100000)
    levels, series = net_depth(start)
    return cone, sources, levels, series, adders, drivers


def describe(net, instances, liberty, drivers, assigns, adder_names):
    """A net as an expression of registers, ports and adder outputs, inverters shown as ~."""
    while net in assigns:
        net = assigns[net]
    driver = drivers.get(net)
    if driver is None:
        return net
    cell, connections = instances[driver]
    if liberty[cell]["sequential"]:
        short = re.sub(r"^u_scheduler\.", "", base_name(driver))
        short = re.sub(r"g_slot\[(\d+)\]\.g_age\[(\d+)\]\.g_pair\.earlier_q", r"earlier[\1,\2]", short)
        output = [pin for pin, n in connections.items() if n == net][0]
        return ("~" if output.startswith("QN") else "") + short
    if driver in adder_names:
        output = [pin for pin, n in connections.items() if n == net][0]
        return f"{adder_names[driver]}.{output}"
    kind = re.sub(r"x[\dp]+_ASAP7_75t_\w+$", "", cell)
    inputs = [describe(n, instances, liberty, drivers, assigns, adder_names)
              for pin, n in sorted(connections.items()) if liberty[cell]["pins"].get(pin) == "input"]
    if kind in ("INV",) and len(inputs) == 1:
        inner = inputs[0]
        return inner[1:] if inner.startswith("~") else "~" + inner
    if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
        return inputs[0]
    return f"{kind}({', '.join(inputs)})"


def adder_tree(target, adders, instances, liberty, drivers, assigns):
    """Each adder with what drives its inputs, numbered from the D pin back."""
    order = []
    names = {}
    queue = [instances[target][1]["D"]]
    while queue:
        net = queue.pop(0)
        while net in assigns:
            net = assigns[net]
        driver = drivers.get(net)
        if driver is None or liberty[instances[driver][0]]["sequential"]:
            continue
        if driver in adders and driver not in names:
            names[driver] = f"A{len(order) + 1}"
            order.append(driver)
        cell, connections = instances[driver]
        for pin, input_net in sorted(connections.items()):
            if liberty[cell]["pins"].get(pin) == "input":
                queue.append(input_net)
    lines = [f"D = {describe(instances[target][1]['D'], instances, liberty, drivers, assigns, names)}"]
    for driver in order:
        cell, connections = instances[driver]
        inputs = [f"{pin}={describe(n, instances, liberty, drivers, assigns, names)}"
                  for pin, n in sorted(connections.items()) if liberty[cell]["pins"].get(pin) == "input"]
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        lines.append(f"{names[driver]} {kind}: " + ", ".join(inputs))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--tree", action="store_true", help="list each adder and what drives it")
    args = parser.parse_args()
    liberty = read_liberty(args.liberty)
    instances, ports, assigns = read_netlist(args.netlist)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in liberty})
    if unknown:
        sys.exit(f"rank_cone: {len(unknown)} cell types of {args.netlist} have no Liberty description, "
                 f"such as {', '.join(unknown[:3])}")
    registers = {base_name(name): name for name, (cell, _) in instances.items()
                 if cell in liberty and liberty[cell]["sequential"]}
    for pattern in args.register:
        target = registers.get(pattern)
        if target is None:
            sys.exit(f"rank_cone: no register {pattern} in {args.netlist}")
        cone, sources, levels, series, adders, drivers = trace(target, instances, liberty, ports, assigns)
        kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in cone.values())
        groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name) for name in sources)
        print(f"register {pattern} ({instances[target][0]})")
        print(f"  cone cells {len(cone)}, logic depth {levels}, adders {len(adders)}, "
              f"adders in series at most {series}")
        print("  cells by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        print(f"  source registers {len(sources)}: "
              + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
        for name in sorted(sources):
            print(f"    {name}")
        if args.tree:
            for line in adder_tree(target, adders, instances, liberty, drivers, assigns):
                print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
