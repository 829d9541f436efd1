# Placement picture by unit

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Units, in legend order
# Registers, clock gates and SRAMs keep the hierarchy in their names. Port
# registers and port pins go with the unit that they serve.
UNITS = [
    ("banks", "cube banks and bank units", 0x1F77B4,
     [r"^u_engine\.g_bank\["]),
    ("load", "load control and load port", 0x9EC9E8,
     [r"^u_load_control\.", r"^ld_"]),
    ("crossbar", "crossbar", 0xFF7F0E,
     [r"^u_engine\.u_crossbar\."]),
    ("weight", "weight unit", 0xD62728,
     [r"^u_engine\.u_weight\."]),
    ("kernel", "kernel unit", 0xFF9896,
     [r"^u_engine\.u_kernel\."]),
    ("pass", "pass control", 0xE7BA52,
     [r"^u_engine\.(?!u_|g_)"]),
    ("request", "request queue, point generator, scheduler", 0x9467BD,
     [r"^u_request_queue\.", r"^u_point_generator\.", r"^u_scheduler\.", r"^req_"]),
    ("result", "result unit", 0xE377C2,
     [r"^u_engine\.u_result\.", r"^res_"]),
    ("register", "register unit and synchronisers", 0x8C564B,
     [r"^u_register_unit\.", r"^u_\w+_sync\.", r"^reg_"]),
]
# Legend texts of the small picture
SHORT_TEXTS = {"banks": "banks", "load": "load port", "crossbar": "crossbar", "weight": "weight",
               "kernel": "kernel", "pass": "pass control", "request": "requests", "result": "results",
               "register": "registers", "support": "buffers, taps"}
LANE_COLOURS = [0x1B5E20, 0x9CCC65, 0x00796B, 0xC0CA33, 0x004D40, 0x66BB6A, 0x827717, 0xE6EE9C]
LANE_PATTERN = re.compile(r"^u_engine\.g_lane\[(\d+)\]\.")
SUPPORT_COLOUR = 0xB4B4B4

# Spare cells, drawn as one marked square for each cluster
SPARE_PATTERN = re.compile(r"^spare_([a-z]+\d+)_")

# Cells drawn grey, whatever logic they sit in, and logic that reaches no unit
SUPPORT_PATTERNS = [r"^clkbuf_", r"^sram_clock_buffer_", r"^hold\d+$", r"^scan_en_", r"^scan_out_buffer_"]
# Pins that carry the clock, scan or reset rather than a unit's data
IGNORED_PINS = {"CLK", "SI", "SE", "clk"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the placed block with every unit in its own colour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    return parser.parse_args()


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "signal_boxes": []}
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
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    if masters[name]["pins"][pin]["use"] == "SIGNAL":
                        masters[name]["signal_boxes"].append([float(value) for value in words[1:5]])
    return masters


def read_def(path):
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": []}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                    if placed:
                        index = placed[0]
                        location = (int(words[index + 2]), int(words[index + 3]))
                        design["components"][name] = (words[2], location, words[index + 5])
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    design["pins"][current] = {"layer": None, "location": None, "direction": "INPUT"}
                if current is not None:
                    if "DIRECTION" in words:
                        design["pins"][current]["direction"] = words[words.index("DIRECTION") + 1]
                    if "LAYER" in words:
                        design["pins"][current]["layer"] = words[words.index("LAYER") + 1]
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in words:
                            index = words.index(keyword)
                            design["pins"][current]["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif section == "NETS":
                # Connections come before the first "+" of a net, the wiring after it.
                if words[0] == "-":
                    current = []
                    design["nets"].append(current)
                    words = words[2:]
                elif current is None:
                    continue
                for index, word in enumerate(words):
                    if word == "+" or word == ";":
                        current = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        current.append((words[index + 1].replace("\\", ""), words[index + 2]))
    return design


def name_unit(name):
    lane = LANE_PATTERN.match(name)
    if lane:
        return "lane%s" % lane.group(1)
    for key, _, _, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return key
    return None


def majority(labels):
    if not labels:
        return None
    counts = collections.Counter(labels)
    return max(sorted(counts), key=lambda label: counts[label])


def classify(design, masters):
    components = design["components"]
    units = {}
    for name in components:
        units[name] = None if SPARE_PATTERN.match(name) else name_unit(name)
    for name in design["pins"]:
        units["PIN " + name] = name_unit(name)

    # Connect drivers to sinks
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for connections in design["nets"]:
        net_drivers = []
        net_sinks = []
        for instance, pin in connections:
            if instance == "PIN":
                # A block input drives its net, a block output is driven.
                is_input = design["pins"].get(pin, {}).get("direction") == "INPUT"
                (net_drivers if is_input else net_sinks).append("PIN " + pin)
                continue
            if pin in IGNORED_PINS or instance not in components or SPARE_PATTERN.match(instance):
                continue
            master = masters.get(components[instance][0])
            direction = master["pins"].get(pin, {}).get("direction", "INPUT") if master else "INPUT"
            (net_drivers if direction == "OUTPUT" else net_sinks).append(instance)
        for driver in net_drivers:
            sinks[driver].extend(net_sinks)
            for sink in net_sinks:
                drivers[sink].append(driver)

    # Give unnamed logic the unit that it feeds, then the unit that feeds it
    # Synthesis flattens the design and names its gates by number, so a gate takes the unit of
    # most of the cells that it drives, repeated until nothing changes. Logic that drives no
    # register of a unit takes the unit of its drivers instead.
    by_name = sum(1 for name in components if units[name] is not None)
    open_cells = [name for name in components if units[name] is None and (name in sinks or name in drivers)]
    for neighbours in (sinks, drivers):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if units[name] is not None:
                    continue
                label = majority([units[other] for other in neighbours.get(name, []) if units.get(other)])
                if label is not None:
                    units[name] = label
                    changed = True
    by_connection = sum(1 for name in open_cells if units[name] is not None)
    return units, by_name, by_connection


def orientation_transform(orientation, size, location, dbu):
    codes = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
             "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
    rotation = codes[orientation]
    box = rotation * db.Box(0, 0, round(size[0] * dbu), round(size[1] * dbu))
    return db.Trans(db.Vector(location[0] - box.left, location[1] - box.bottom)) * rotation


def draw_text(shapes, text, x, y, height, dbu):
    region = db.TextGenerator.default_generator().text(text, 1.0 / dbu, 1.0)
    scale = height / max(region.bbox().height(), 1)
    region = region.transformed(db.ICplxTrans(scale, 0, False, 0, 0))
    box = region.bbox()
    shapes.insert(region.moved(x - box.left, y - box.bottom))


def main():
    arguments = parse_arguments()
    masters = read_lefs(arguments.lef)
    print("unit_image: %d masters from %d LEF files" % (len(masters), len(arguments.lef)))
    design = read_def(arguments.def_file)
    print("unit_image: %d components, %d pins, %d nets from %s" % (
        len(design["components"]), len(design["pins"]), len(design["nets"]), arguments.def_file))
    if not design["components"] or design["die"] is None:
        print("unit_image: FAIL, %s holds no placed components or no die area" % arguments.def_file)
        return 1
    units, by_name, by_connection = classify(design, masters)

    # Scale the type for a small picture
    # Below 800 px the legend takes short texts and every label grows, and each cell is drawn a
    # little larger, so that the units read as solid areas.
    compact = arguments.width < 800
    text_scale = max(1.0, 1000.0 / arguments.width)

    layout = db.Layout()
    dbu = design["units"]
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("dgr_units")
    layers = {}
    colours = {}
    order = []
    for key, _, colour, _ in UNITS:
        order.append(key)
        colours[key] = colour
        if key == "crossbar":
            for lane, lane_colour in enumerate(LANE_COLOURS):
                order.append("lane%d" % lane)
                colours["lane%d" % lane] = lane_colour
    order.append("support")
    colours["support"] = SUPPORT_COLOUR
    for index, key in enumerate(order):
        layers[key] = layout.layer(index + 1, 0)
    spare_layer = layout.layer(99, 0)
    macro_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)

    # Draw cells
    counts = collections.Counter()
    macros = []
    lane_cells = collections.defaultdict(list)
    spare_clusters = collections.defaultdict(db.Box)
    grow = round(0.2 * dbu) if compact else 0
    for name, (master_name, location, orientation) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            print("unit_image: FAIL, no LEF for %s of %s" % (master_name, name))
            return 1
        if master["class"].startswith("CORE SPACER") or master_name.startswith("FILLER"):
            continue
        transform = orientation_transform(orientation, master["size"], location, dbu)
        box = transform * db.Box(0, 0, round(master["size"][0] * dbu), round(master["size"][1] * dbu))
        if master["class"].startswith("BLOCK"):
            macros.append((name, box, transform, master))
            continue
        spare = SPARE_PATTERN.match(name)
        if spare:
            spare_clusters[spare.group(1)] += box
            counts["spare"] += 1
            continue
        if master["class"].startswith("CORE WELLTAP") or any(re.match(pattern, name) for pattern in SUPPORT_PATTERNS):
            key = "support"
        else:
            key = units.get(name) or "support"
        counts[key] += 1
        top.shapes(layers[key]).insert(box.enlarged(grow, grow))
        if key.startswith("lane"):
            lane_cells[key].append(box.center())
    print("unit_image: %d cells named by unit, %d more given the unit of their connections, %d grey" % (
        by_name, by_connection, counts["support"]))
    for key in order:
        print("unit_image:   %-10s %6d cells" % (key, counts[key]))

    # Mark each spare cluster with a white square in a black frame
    spare_half = round(1.1 * dbu)
    for cluster, box in sorted(spare_clusters.items()):
        centre = box.center()
        top.shapes(spare_layer).insert(db.Box(centre.x - spare_half, centre.y - spare_half,
                                              centre.x + spare_half, centre.y + spare_half))
    print("unit_image: %d spare cells in %d clusters" % (counts["spare"], len(spare_clusters)))

    # Name each lane at the median of its cells
    label_layer = layout.layer(103, 0)
    for key, centres in sorted(lane_cells.items()):
        x = sorted(point.x for point in centres)[len(centres) // 2]
        y = sorted(point.y for point in centres)[len(centres) // 2]
        label = "L" + key[4:]
        height = round(3.0 * text_scale * dbu)
        region = db.TextGenerator.default_generator().text(label, 1.0 / dbu, 1.0)
        width = round(region.bbox().width() * height / region.bbox().height())
        top.shapes(label_layer).insert(db.Box(x - width // 2, y - height // 2, x + width // 2, y + height // 2)
                                       .enlarged(round(0.6 * dbu), round(0.6 * dbu)))
        draw_text(top.shapes(ink_layer), label, x - width // 2, y - height // 2, height, dbu)

    # Outline and name the macros, with their pin edge
    die = db.Box(*design["die"])
    top.shapes(outline_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                             db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                             db.Point(die.left, die.bottom)], 150))
    for name, box, transform, master in macros:
        top.shapes(macro_layer).insert(box)
        bank = re.search(r"g_bank\[(\d+)\]", name)
        label = "B%s" % bank.group(1) if bank else ("K" if "u_kernel" in name else name)
        if master["signal_boxes"]:
            pins = db.Box()
            for left, bottom, right, upper in master["signal_boxes"]:
                pins += db.Box(round(left * dbu), round(bottom * dbu), round(right * dbu), round(upper * dbu))
            edge = (transform * pins).enlarged(round(0.8 * dbu), 0 if pins.height() > pins.width() else round(0.8 * dbu))
            top.shapes(ink_layer).insert(edge & box)
        height = 4 * text_scale * dbu
        region = db.TextGenerator.default_generator().text(label, 1.0 / dbu, 1.0)
        scale = height / max(region.bbox().height(), 1)
        width = region.bbox().width() * scale
        draw_text(top.shapes(ink_layer), label, box.center().x - width / 2, box.center().y - height / 2, height, dbu)
        print("unit_image: macro %s at %s, %s" % (label, box.to_dtype(layout.dbu), name))

    # Mark the pins outside the die edge, in the colour of their unit
    pin_depth = round(1.5 * dbu)
    pin_half_width = round(0.3 * dbu)
    for name, pin in design["pins"].items():
        if pin["location"] is None or pin["layer"] in ("M8", "M9"):
            continue
        key = units.get("PIN " + name) or "support"
        x, y = pin["location"]
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            mark = db.Box(die.left - pin_depth, y - pin_half_width, die.left, y + pin_half_width)
        elif edge == "east":
            mark = db.Box(die.right, y - pin_half_width, die.right + pin_depth, y + pin_half_width)
        elif edge == "south":
            mark = db.Box(x - pin_half_width, die.bottom - pin_depth, x + pin_half_width, die.bottom)
        else:
            mark = db.Box(x - pin_half_width, die.top, x + pin_half_width, die.top + pin_depth)
        top.shapes(layers[key]).insert(mark)

    # Legend below the die, in as many columns as its widest entry allows
    text_height = round(2.2 * text_scale * dbu)
    swatch = round(2.8 * text_scale * dbu)
    row_height = round(4.0 * text_scale * dbu)
    gap = round(1.0 * dbu)
    entries = []
    for key, text, _, _ in UNITS:
        entries.append(([key], SHORT_TEXTS[key] if compact else text))
        if key == "crossbar":
            entries.append((["lane%d" % lane for lane in range(len(LANE_COLOURS))],
                            "lanes L0 to L7" if compact else "lanes 0 to 7 (L0 to L7)"))
    entries.append((["support"], SHORT_TEXTS["support"] if compact else "clock, hold and scan buffers, taps"))
    entries.append(([None], "SRAM" if compact else "SRAM, its pin edge in black"))
    if spare_clusters:
        entries.append((["spare"], "spare cells" if compact else "spare cells, one square a cluster"))
    widest = 0
    for keys, text in entries:
        region = db.TextGenerator.default_generator().text(text, 1.0 / dbu, 1.0)
        text_width = region.bbox().width() * text_height / region.bbox().height()
        widest = max(widest, swatch * max(len(keys) // 2, 1) + gap + text_width)
    columns = max(1, int(die.width() // (widest + 2 * gap)))
    column_width = die.width() // columns
    rows = (len(entries) + columns - 1) // columns
    legend_top = die.bottom - pin_depth - round(2.5 * dbu)
    for index, (keys, text) in enumerate(entries):
        column = index // rows
        row = index % rows
        x = die.left + column * column_width
        y = legend_top - (row + 1) * row_height
        step = swatch // 2 if len(keys) > 1 else swatch
        for offset, key in enumerate(keys):
            if key is None:
                top.shapes(macro_layer).insert(db.Box(x, y, x + swatch, y + swatch))
                top.shapes(ink_layer).insert(db.Box(x, y, x + swatch // 4, y + swatch))
            elif key == "spare":
                top.shapes(spare_layer).insert(db.Box(x, y, x + swatch, y + swatch))
            else:
                top.shapes(layers[key]).insert(db.Box(x + offset * step, y, x + (offset + 1) * step, y + swatch))
        draw_text(top.shapes(ink_layer), text, x + step * len(keys) + gap, y + (swatch - text_height) // 2,
                  text_height, dbu)
    picture = die.enlarged(pin_depth, pin_depth) + db.Box(die.left, legend_top - rows * row_height - gap, die.right, die.top)
    picture = picture.enlarged(gap, gap)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key in order:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layers[key]).layer
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    for layer, fill, frame, width, dither in ((spare_layer, 0xFFFFFF, 0x000000, 2, 0),
                                               (macro_layer, 0xF4F4F4, 0x000000, 3, 0),
                                               (label_layer, 0xFFFFFF, 0x000000, 1, 0),
                                               (outline_layer, 0x000000, 0x000000, 1, 0),
                                               (ink_layer, 0x000000, 0x000000, 1, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = picture.to_dtype(layout.dbu)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, target, False)
    print("unit_image: wrote %s, %d x %d px" % (arguments.out, arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
