#!/usr/bin/env python3
# Cell area and density by floorplan field

import argparse
import collections
import re
import sys

from unit_image import classify, read_def, read_lefs

BANK_PATTERN = re.compile(r"bank\[([0-7])\]")
KERNEL_PATTERN = re.compile(r"^u_engine\.u_kernel\.")
FIELDS = ["request band", "under the array", "bank channels", "lane column", "above the kernel SRAM",
          "below the kernel SRAM"]
UNIT_ORDER = ["request", "result", "lanes", "crossbar", "weight", "kernel", "pass", "banks", "load",
              "register", "spares", "support"]
SPARE_PATTERN = re.compile(r"^spare_")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Report cell area and density by floorplan field.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around each SRAM, um")
    parser.add_argument("--out", help="table of fields by unit, tab separated")
    return parser.parse_args()


def read_rows(path, units):
    # Core extent from the rows: each row is "ROW name site x y orient DO nx BY ny STEP sx sy".
    boxes = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words and words[0] == "ROW" and "DO" in words and "STEP" in words:
                x, y = int(words[3]), int(words[4])
                count = int(words[words.index("DO") + 1])
                step = int(words[words.index("STEP") + 1])
                boxes.append((x, y, x + count * step))
    if not boxes:
        return None
    height = sorted(set(box[1] for box in boxes))
    pitch = height[1] - height[0] if len(height) > 1 else 0
    return (min(box[0] for box in boxes) / units, height[0] / units,
            max(box[2] for box in boxes) / units, (height[-1] + pitch) / units)


def free_area(box, keep_outs):
    # Cut the box at every keep-out edge and add up the pieces that no keep-out covers.
    xs = sorted(set([box[0], box[2]] + [min(max(k[i], box[0]), box[2]) for k in keep_outs for i in (0, 2)]))
    ys = sorted(set([box[1], box[3]] + [min(max(k[i], box[1]), box[3]) for k in keep_outs for i in (1, 3)]))
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            if not any(k[0] <= x <= k[2] and k[1] <= y <= k[3] for k in keep_outs):
                area += (x1 - x0) * (y1 - y0)
    return area


def unit_group(unit, name):
    if SPARE_PATTERN.match(name):
        return "spares"
    if unit is None:
        return "support"
    if unit.startswith("lane"):
        return "lanes"
    return unit


def main():
    arguments = parse_arguments()
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    if design["die"] is None or not design["components"]:
        print("field_report: FAIL, %s holds no die area or no placed components" % arguments.def_file)
        return 1
    core = read_rows(arguments.def_file, units)
    if core is None:
        print("field_report: FAIL, %s holds no rows" % arguments.def_file)
        return 1
    print("field_report: reading %s, core (%.2f, %.2f) to (%.2f, %.2f) um" % ((arguments.def_file,) + core))

    # Find the SRAMs
    banks = {}
    kernel = None
    cells = []
    for name, (master_name, location, orientation) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            print("field_report: FAIL, no LEF for %s of %s" % (master_name, name))
            return 1
        width, height = master["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (location[0] / units, location[1] / units, location[0] / units + width, location[1] / units + height)
        if master["class"].startswith("BLOCK"):
            bank = BANK_PATTERN.search(name)
            if bank:
                banks[int(bank.group(1))] = box
            elif KERNEL_PATTERN.match(name):
                kernel = box
            continue
        # Fill and decap cells take what the logic leaves, and taps are left out as in the targets.
        if master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cells.append((name, box, width * height))
    if len(banks) != 8 or kernel is None:
        print("field_report: FAIL, found %d bank SRAMs and %s kernel SRAM" % (len(banks), "a" if kernel else "no"))
        return 1

    # Draw the fields
    left, bottom, right, top = core
    array = (min(box[0] for box in banks.values()), min(box[1] for box in banks.values()),
             max(box[2] for box in banks.values()), max(box[3] for box in banks.values()))
    fields = collections.OrderedDict()
    fields["request band"] = [(left, array[3], array[2], top)]
    fields["under the array"] = [(left, bottom, array[2], array[1])]
    fields["bank channels"] = [array]
    fields["lane column"] = [(array[2], bottom, kernel[0], top)]
    fields["above the kernel SRAM"] = [(kernel[0], kernel[3], right, top)]
    fields["below the kernel SRAM"] = [(kernel[0], bottom, right, kernel[1])]
    halo = arguments.halo
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in list(banks.values()) + [kernel]]

    # Sum free area, cells and units
    label, _, _ = classify(design, masters)
    free = {}
    for field, boxes in fields.items():
        free[field] = sum(free_area(box, keep_outs) for box in boxes)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    outside = 0
    for name, box, area in cells:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        group = unit_group(label.get(name), name)
        home = None
        for field, boxes in fields.items():
            if any(field_box[0] <= x < field_box[2] and field_box[1] <= y < field_box[3] for field_box in boxes):
                home = field
                break
        if home is None:
            outside += 1
            continue
        by_unit[home][group] += area
        by_unit["whole core"][group] += area
    if outside:
        print("field_report: FAIL, %d cells lie in no field" % outside)
        return 1
    free["whole core"] = sum(free[field] for field in fields)

    # Print the tables
    print("field_report: %-22s %9s %9s %8s" % ("field", "free um2", "cells um2", "density"))
    for field in list(fields) + ["whole core"]:
        total = sum(by_unit[field].values())
        density = 100.0 * total / free[field] if free[field] > 0 else 0.0
        print("field_report: %-22s %9.1f %9.1f %7.1f%%" % (field, free[field], total, density))
    columns = [unit for unit in UNIT_ORDER if by_unit["whole core"].get(unit)]
    print("field_report: cell area by unit, um2")
    print("field_report: %-22s %s" % ("field", " ".join("%8s" % unit for unit in columns)))
    for field in list(fields) + ["whole core"]:
        print("field_report: %-22s %s" % (field, " ".join("%8.1f" % by_unit[field].get(unit, 0.0) for unit in columns)))
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write("field\tfree_um2\t" + "\t".join(columns) + "\n")
            for field in list(fields) + ["whole core"]:
                table.write("%s\t%.1f\t%s\n" % (field, free[field],
                                                 "\t".join("%.1f" % by_unit[field].get(unit, 0.0) for unit in columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
