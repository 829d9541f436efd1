# Spare cell report

import argparse
import collections
import os
import re
import sys

STAGES = ["3_place", "4_cts", "5_route", "6_final", "6_eco"]
# A metal-only change on the routed base is a stage 7_NAME, which may use spares; every stage
# before it must leave them free.
CHANGE_STAGE = re.compile(r"^7_[a-z0-9_]+$")
REGIONS = [("lane", "lane field"), ("weight", "weight unit"), ("result", "result unit"),
           ("register", "register unit"), ("field", "rest")]
# Functions in cluster order; AO22 stands in for the two-input mux that the library lacks.
FUNCTIONS = ["flop", "inv", "buf", "delay", "nand2", "nor2", "aoi21", "oai21", "xor2", "ao22", "tielo"]
NAME_PATTERN = re.compile(r"^spare_([a-z]+)(\d+)_([a-z0-9]+)$")


class ReportError(Exception):
    pass


def say(text):
    print("spare_report: " + text, flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the spare cells of each layout stage and check "
                                                 "that none is lost, moved, resized or ends a scan chain.")
    parser.add_argument("--layout", help="layout folder whose stage DEFs are read")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="STAGE=FILE, in place of a layout folder")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the summary and the spare list")
    return parser.parse_args()


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError("missing LEF %s" % path)
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
    return masters


def read_def(path):
    # Components with their place, and the connections of every net
    design = {"units": None, "components": {}, "nets": {}}
    section = None
    statement = []
    collecting = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    collecting = False
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
                collecting = True
            if not collecting:
                continue
            statement.extend(words)
            if section == "COMPONENTS":
                if words[-1] != ";":
                    continue
                name = statement[1].replace("\\", "")
                place = None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in statement:
                        index = statement.index(keyword)
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                design["components"][name] = (statement[2], place)
                collecting = False
            elif "+" in words or words[-1] == ";":
                # Connections come before the first "+" of a net, its wiring after it.
                end = min(index for index, word in enumerate(statement) if word in ("+", ";"))
                pins = []
                index = 2
                while index + 3 < end and statement[index] == "(":
                    pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                    index += 4
                design["nets"][statement[1].replace("\\", "")] = pins
                collecting = False
    if design["units"] is None or not design["components"]:
        raise ReportError("%s holds no units or no components" % path)
    return design


def cell_area(design, masters):
    total = 0.0
    spares = 0.0
    for name, (master_name, _) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            raise ReportError("no LEF for %s of %s" % (master_name, name))
        kind = master["class"]
        if not kind.startswith("CORE") or "WELLTAP" in kind or "SPACER" in kind:
            continue
        area = master["size"][0] * master["size"][1]
        total += area
        if name.startswith("spare_"):
            spares += area
    return total, spares


def spare_pins(design):
    # Net of each pin of each spare, and the other pins on it
    pins = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pins[instance][pin] = (net, [other for other in connections if other != (instance, pin)])
    return pins


def describe(design, masters):
    # Type, region, place, master, connections and use of every spare of a stage
    pins = spare_pins(design)
    spares = {}
    for name, (master_name, place) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = NAME_PATTERN.match(name)
        if not match or match.group(1) not in dict(REGIONS) or match.group(3) not in FUNCTIONS:
            raise ReportError("%s does not follow spare_<region><number>_<function>" % name)
        region, number, function = match.groups()
        connections = pins.get(name, {})
        outputs = masters[master_name]["outputs"] if master_name in masters else set()
        tie = "spare_%s%s_tie" % (region, number)
        if function == "tielo":
            used = None
        elif function == "flop":
            used = connections.get("D", (tie,))[0] != tie
        else:
            used = any(connections.get(pin, (None, []))[1] for pin in outputs)
        spares[name] = {"region": region, "cluster": region + number, "function": function,
                        "master": master_name, "place": place, "pins": connections, "used": used,
                        "tie": tie, "outputs": outputs}
    return spares


def place_text(place):
    if place is None:
        return "no place"
    return "(%d %d) %s" % place


def compare(stage, reference, spares):
    # Faults of one stage against the placed reference
    faults = []
    for name, base in sorted(reference.items()):
        spare = spares.get(name)
        if spare is None:
            faults.append("%s missing in %s" % (name, stage))
            continue
        if spare["master"] != base["master"]:
            faults.append("%s resized in %s from %s to %s" % (name, stage, base["master"], spare["master"]))
        if spare["place"] != base["place"]:
            faults.append("%s moved in %s from %s to %s" % (name, stage, place_text(base["place"]),
                                                            place_text(spare["place"])))
        if CHANGE_STAGE.match(stage):
            continue
        if spare["used"]:
            faults.append("%s used in %s, before the metal-only change" % (name, stage))
        if spare["function"] not in ("flop", "tielo"):
            for pin, (net, _) in spare["pins"].items():
                if pin not in spare["outputs"] and net != spare["tie"]:
                    faults.append("%s input %s rewired in %s to %s" % (name, pin, stage, net))
        for pin in base["pins"]:
            if pin not in spare["pins"]:
                faults.append("%s pin %s left unconnected in %s" % (name, pin, stage))
    for name in sorted(set(spares) - set(reference)):
        faults.append("%s in %s is not a spare of 3_place" % (name, stage))
    return faults


def chain_end_faults(stage, design, masters, spares):
    # Spare flops at a scan chain's end, traced through buffers, inverters and delay cells
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    pins_by_instance = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            pins_by_instance[instance].append(pin)

    def passes(instance):
        return instance in components and re.match(r"^(BUF|INV|HB)", components[instance][0])

    def pins_of(instance, outputs):
        master = masters.get(components[instance][0], {"outputs": set()})
        return [(instance, pin) for pin in pins_by_instance[instance] if (pin in master["outputs"]) == outputs]

    faults = []
    for name, spare in sorted(spares.items()):
        if spare["function"] != "flop":
            continue
        # Walk back from the scan input
        net = net_of.get((name, "SI"))
        for _ in range(100):
            if net is None:
                break
            drivers = [(instance, pin) for instance, pin in nets[net] if instance == "PIN" or
                       pin in masters.get(components.get(instance, ("",))[0], {"outputs": set()})["outputs"]]
            ports = [pin for instance, pin in drivers if instance == "PIN" and pin.startswith("scan_in")]
            if ports:
                faults.append("%s is the first flop of the chain from %s in %s" % (name, ports[0], stage))
                break
            cells = [instance for instance, _ in drivers if instance != "PIN" and passes(instance)]
            if not cells:
                break
            inputs = pins_of(cells[0], False)
            net = net_of.get(inputs[0]) if inputs else None
        # Walk forward from the scan output
        pending = [net_of.get((name, "QN"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    faults.append("%s is the last flop of the chain to %s in %s" % (name, pin, stage))
                elif instance != name and passes(instance):
                    pending.extend(net_of.get(output) for output in pins_of(instance, True))
    return faults


def region_table(spares):
    counts = collections.Counter((spare["function"], spare["region"]) for spare in spares.values())
    masters = {spare["function"]: spare["master"] for spare in spares.values()}
    header = "%-6s %-22s" % ("type", "master") + "".join(" %8s" % key for key, _ in REGIONS) + " %6s %5s %5s" % (
        "total", "used", "free")
    lines = [header]
    for function in FUNCTIONS:
        members = [spare for spare in spares.values() if spare["function"] == function]
        if not members:
            continue
        used = sum(1 for spare in members if spare["used"])
        free = "-" if function == "tielo" else str(len(members) - used)
        lines.append("%-6s %-22s" % (function, masters[function]) +
                     "".join(" %8d" % counts[(function, key)] for key, _ in REGIONS) +
                     " %6d %5s %5s" % (len(members), "-" if function == "tielo" else used, free))
    clusters = collections.Counter()
    for spare in spares.values():
        if spare["function"] == "tielo":
            clusters[spare["region"]] += 1
    lines.append("%-6s %-22s" % ("groups", "clusters") + "".join(" %8d" % clusters[key] for key, _ in REGIONS) +
                 " %6d" % sum(clusters.values()))
    lines.append("regions: " + ", ".join("%s = %s" % (key, text) for key, text in REGIONS))
    return lines


def main():
    arguments = parse_arguments()
    stages = []
    if arguments.defs:
        for entry in arguments.defs:
            stage, _, path = entry.partition("=")
            stages.append((stage, path))
    elif arguments.layout:
        changes = sorted(name[:-4] for name in os.listdir(arguments.layout)
                         if name.endswith(".def") and CHANGE_STAGE.match(name[:-4]))
        for stage in STAGES + changes:
            path = os.path.join(arguments.layout, stage + ".def")
            if os.path.isfile(path):
                stages.append((stage, path))
    else:
        raise ReportError("give --layout or --def")
    if not stages or stages[0][0] != "3_place":
        raise ReportError("no 3_place DEF to take the spares from")
    for stage, path in stages:
        if not os.path.isfile(path):
            raise ReportError("missing %s" % path)
    masters = read_lefs(arguments.lef)
    say("%d masters from %d LEF files" % (len(masters), len(arguments.lef)))

    # Read the placed reference
    reference = None
    rows = []
    faults = []
    last = None
    for stage, path in stages:
        say("reading %s" % path)
        design = read_def(path)
        spares = describe(design, masters)
        total_area, spare_area = cell_area(design, masters)
        if reference is None:
            reference = spares
            if not reference:
                raise ReportError("%s holds no spare cells" % path)
            clusters = collections.defaultdict(set)
            for spare in reference.values():
                clusters[spare["cluster"]].add(spare["function"])
            for cluster, functions in sorted(clusters.items()):
                if functions != set(FUNCTIONS):
                    faults.append("cluster %s lacks %s" % (cluster, ", ".join(sorted(set(FUNCTIONS) - functions))))
            say("3_place holds %d spares in %d clusters" % (len(reference), len(clusters)))
        stage_faults = compare(stage, reference, spares) + chain_end_faults(stage, design, masters, spares)
        faults.extend(stage_faults)
        used = sum(1 for spare in spares.values() if spare["used"])
        free = sum(1 for spare in spares.values() if spare["used"] is False)
        rows.append((stage, len(spares), used, free, spare_area, total_area, len(stage_faults)))
        say("%s: %d spares, %d used, %d free, %d faults" % (stage, len(spares), used, free, len(stage_faults)))
        last = (stage, spares, design["units"])

    # Write the summary
    lines = ["Spares by type and region, %s" % last[0]]
    lines += region_table(last[1])
    lines.append("")
    lines.append("%-8s %7s %5s %5s %11s %15s %7s %6s" % ("stage", "spares", "used", "free", "spare um2",
                                                        "std cell um2", "share", "faults"))
    for stage, count, used, free, spare_area, total_area, fault_count in rows:
        lines.append("%-8s %7d %5d %5d %11.1f %15.1f %6.2f%% %6d" % (
            stage, count, used, free, spare_area, total_area, 100.0 * spare_area / total_area, fault_count))
    os.makedirs(arguments.out, exist_ok=True)
    summary = os.path.join(arguments.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)

    # List every spare with the nets on its pins, for the metal-only change
    listing = os.path.join(arguments.out, "spares_%s.tsv" % last[0])
    with open(listing, "w") as handle:
        handle.write("name\tfunction\tregion\tmaster\tx_um\ty_um\torient\tused\tpins\n")
        units = float(last[2])
        for name, spare in sorted(last[1].items()):
            x, y, orient = spare["place"] if spare["place"] else (0, 0, "-")
            pins = " ".join("%s=%s" % (pin, net) for pin, (net, _) in sorted(spare["pins"].items()))
            handle.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n" % (
                name, spare["function"], spare["region"], spare["master"], x / units, y / units, orient,
                "-" if spare["used"] is None else int(spare["used"]), pins))
    say("wrote %s and %s" % (summary, listing))

    if faults:
        for fault in faults[:40]:
            say("FAULT " + fault)
        if len(faults) > 40:
            say("and %d more faults" % (len(faults) - 40))
        say("FAIL, %d faults: a spare of 3_place is missing, moved, resized, rewired or at a chain end" % len(faults))
        return 1
    say("PASS, %d spares kept in place and size through %s" % (len(reference), ", ".join(s for s, _ in stages)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        say("FAIL: %s" % error)
        sys.exit(1)
