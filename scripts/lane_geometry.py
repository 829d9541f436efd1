# Lane placement report

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_image  # noqa: E402

ACCUMULATOR_PATTERN = re.compile(r"^u_engine\.g_lane\[(\d+)\]\.u_lane\.(real|imag)_total\[")
SEQUENTIAL_PATTERN = re.compile(r"^(SDF|DFF|ICG|fakeram)")
SPARE_PATTERN = re.compile(r"^spare_")


def say(text):
    print("lane_geometry: " + text, flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Measure where each lane and its accumulate loop are placed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--out", help="table of the figures, one lane a line")
    return parser.parse_args()


def centres(design, masters):
    units = design["units"]
    places = {}
    for name, (master_name, location, _) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            raise ValueError("no LEF for %s of %s" % (master_name, name))
        width, height = master["size"]
        places[name] = (location[0] / units + width / 2, location[1] / units + height / 2)
    return places


def spread(points):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    mean = sum(math.hypot(point[0] - x, point[1] - y) for point in points) / len(points)
    return x, y, mean


def middle_box(points, share=0.9):
    # Span of the middle share of the cells in each direction
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    low = int((1 - share) / 2 * len(points))
    high = min(len(points) - 1, int((1 + share) / 2 * len(points)))
    return xs[low], ys[low], xs[high], ys[high]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def loop_cells(design, masters, accumulators):
    # Cells that an accumulator output reaches and that reach an accumulator input, with
    # registers as the stops
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    components = design["components"]
    for connections in design["nets"]:
        drivers = []
        sinks = []
        for instance, pin in connections:
            if instance == "PIN" or instance not in components or pin in unit_image.IGNORED_PINS:
                continue
            master = masters[components[instance][0]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else sinks).append(instance)
        for driver in drivers:
            fanout[driver].update(sinks)
            for sink in sinks:
                fanin[sink].add(driver)

    def walk(starts, edges):
        seen = set()
        stack = [other for start in starts for other in edges[start]]
        while stack:
            name = stack.pop()
            if name in seen or name in starts:
                continue
            seen.add(name)
            if SEQUENTIAL_PATTERN.match(components[name][0]):
                continue
            stack.extend(edges[name])
        return {name for name in seen if not SEQUENTIAL_PATTERN.match(components[name][0])}

    return (walk(accumulators, fanout) & walk(accumulators, fanin)) | set(accumulators)


def net_length(connections, places, design):
    points = []
    units = design["units"]
    for instance, pin in connections:
        if instance == "PIN":
            location = design["pins"].get(pin, {}).get("location")
            if location:
                points.append((location[0] / units, location[1] / units))
        elif instance in places:
            points.append(places[instance])
    if len(points) < 2:
        return 0.0
    return (max(point[0] for point in points) - min(point[0] for point in points)
            + max(point[1] for point in points) - min(point[1] for point in points))


def main():
    arguments = parse_arguments()
    masters = unit_image.read_lefs(arguments.lef)
    design = unit_image.read_def(arguments.def_file)
    if not design["components"]:
        say("FAIL, %s holds no placed components" % arguments.def_file)
        return 1
    say("%d components from %s" % (len(design["components"]), arguments.def_file))
    units, _, _ = unit_image.classify(design, masters)
    places = centres(design, masters)
    spares = [places[name] for name in design["components"] if SPARE_PATTERN.match(name)]
    say("%d spare cells" % len(spares))

    # Gather each lane's cells, accumulators and nets
    lane_members = collections.defaultdict(list)
    accumulators = collections.defaultdict(list)
    for name in design["components"]:
        unit = units.get(name)
        if unit and unit.startswith("lane"):
            lane_members[int(unit[4:])].append(name)
        match = ACCUMULATOR_PATTERN.match(name)
        if match:
            accumulators[int(match.group(1))].append(name)
    if sorted(lane_members) != list(range(arguments.lanes)) or sorted(accumulators) != list(range(arguments.lanes)):
        say("FAIL, found cells of lanes %s and accumulators of lanes %s, %d built" % (
            sorted(lane_members), sorted(accumulators), arguments.lanes))
        return 1
    lane_of = {name: lane for lane, names in lane_members.items() for name in names}
    lane_wire = collections.Counter()
    loop_wire = collections.Counter()
    loops = {lane: loop_cells(design, masters, set(accumulators[lane])) for lane in accumulators}
    loop_of = {name: lane for lane, names in loops.items() for name in names}
    for connections in design["nets"]:
        driver = None
        for instance, pin in connections:
            if instance in design["components"] and pin not in unit_image.IGNORED_PINS:
                master = masters[design["components"][instance][0]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver = instance
                    break
        if driver in lane_of:
            length = net_length(connections, places, design)
            lane_wire[lane_of[driver]] += length
            if driver in loop_of and all(instance in loop_of for instance, _ in connections if instance != "PIN"):
                loop_wire[loop_of[driver]] += length

    # Measure each lane
    header = ["lane", "cells", "box_x0", "box_y0", "box_x1", "box_y1", "box_area", "middle_area",
              "centre_x", "centre_y", "cell_spread", "loop_cells", "loop_centre_x", "loop_centre_y",
              "loop_spread", "wire", "loop_wire", "spares_in_box", "spares_in_middle"]
    rows = []
    for lane in range(arguments.lanes):
        points = [places[name] for name in lane_members[lane]]
        box = (min(point[0] for point in points), min(point[1] for point in points),
               max(point[0] for point in points), max(point[1] for point in points))
        middle = middle_box(points)
        x, y, cell_spread = spread(points)
        loop_x, loop_y, loop_spread = spread([places[name] for name in loops[lane]])
        rows.append([lane, len(points), *box, (box[2] - box[0]) * (box[3] - box[1]),
                     (middle[2] - middle[0]) * (middle[3] - middle[1]), x, y, cell_spread, len(loops[lane]),
                     loop_x, loop_y, loop_spread, lane_wire[lane], loop_wire[lane],
                     sum(inside(point, box) for point in spares), sum(inside(point, middle) for point in spares)])

    # Print the table
    say("um and um2; middle is the span of the middle 90 % of the lane's cells in x and in y")
    say("lane cells  box (x0, y0, x1, y1)            area  middle  centre (x, y)   spread  loop cells  "
        "loop centre     loop spread  wire   loop wire  spares in box, middle")
    for row in rows:
        say("%4d %5d  (%5.1f, %5.1f, %5.1f, %5.1f) %6.0f %7.0f  (%5.1f, %5.1f) %6.2f %6d      (%5.1f, %5.1f) %7.2f"
            "   %6.0f %7.0f    %4d %4d" % tuple(row))
    totals = [sum(row[index] for row in rows) / len(rows) for index in (6, 7, 10, 14, 15, 16)]
    say("mean box area %.0f, middle area %.0f, cell spread %.2f, loop spread %.2f, lane wire %.0f, loop wire %.0f" %
        tuple(totals))
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write("\t".join(header) + "\n")
            for row in rows:
                table.write("\t".join("%.3f" % value if isinstance(value, float) else str(value) for value in row) + "\n")
        say("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
