# Clock structure picture

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Clock regions, in legend order
REGIONS = [("banks", 0x1F77B4), ("lanes", 0x2CA02C), ("weights", 0xD62728), ("control", 0x9467BD)]
CONFIGURATION_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0xDCDCDC

TRUNK_DRIVER = re.compile(r"^clk_trunk_driver_(\w+)$")
TRUNK_REPEATER = re.compile(r"^clk_trunk_repeater_(\w+)$")
TRUNK_PAD = re.compile(r"^clk_trunk_pad_([a-z]+)_(\d+)$")
TRUNK_ROOT = "clk_trunk_root"
TRUNK_NET_PREFIX = "clk_trunk_"
CLOCK_PINS = ("CLK", "clk")
CLOCK_PORT = "clk"
CONFIGURATION_PORT = "cfg_clk"


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the clock trunk and the registers of each clock region.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    return parser.parse_args()


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and name is None:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and len(words) > 1 and words[1] == site:
                        site = None
                elif words[0] == "MACRO" and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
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
    return masters, sites


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "routes": {}}
    section = None
    current = None
    connections = None
    routing = None
    complete = False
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
                elif words[0] == "ROW":
                    step = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    complete = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                    if placed:
                        index = placed[0]
                        location = (int(words[index + 2]), int(words[index + 3]))
                        design["components"][words[1].replace("\\", "")] = (words[2], location, words[index + 5])
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    design["pins"][current] = {"location": None, "direction": "INPUT"}
                if current is not None:
                    if "DIRECTION" in words:
                        design["pins"][current]["direction"] = words[words.index("DIRECTION") + 1]
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in words:
                            index = words.index(keyword)
                            design["pins"][current]["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif section == "NETS":
                # Connections come before the first "+" of a net, the wiring after it.
                # Only the trunk nets keep their wiring.
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    connections = []
                    design["nets"][current] = connections
                    routing = [] if current.startswith(TRUNK_NET_PREFIX) else None
                    if routing is not None:
                        design["routes"][current] = routing
                    words = words[2:]
                elif connections is None and routing is None:
                    continue
                for index, word in enumerate(words):
                    if connections is None:
                        if routing is not None:
                            routing.extend(words[index:])
                        break
                    if word == "+" or word == ";":
                        connections = None
                        continue
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
    if not complete:
        raise Failure("%s ends before END DESIGN, so it is incomplete or still being written" % path)
    if design["die"] is None or not design["components"]:
        raise Failure("%s holds no die area or no placed components" % path)
    return design


def read_wires(words):
    wires = []
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            previous = None
            index = words.index(")", index) + 1
            continue
        if word == "(":
            x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
            if previous is not None and (x, y) != previous:
                wires.append((layer, previous, (x, y)))
            previous = (x, y)
            index = words.index(")", index) + 1
            continue
        index += 1
    return wires


def connect(design, masters):
    driver_of = {}
    net_at = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            net_at[(instance, pin)] = net
            component = design["components"].get(instance)
            master = masters.get(component[0]) if component else None
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (instance, pin)
    return driver_of, net_at


def clock_input(master_name, master):
    if master_name.startswith("ICG"):
        return "CLK"
    inputs = [pin for pin, info in master["pins"].items()
              if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
    outputs = [pin for pin, info in master["pins"].items() if info["direction"] == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0]
    return None


def find_source(net, design, masters, driver_of, net_at, sources):
    # Walk up through buffers, inverters and clock gates
    visited = []
    source = None
    while source is None:
        if net in sources:
            source = sources[net]
            break
        if net in visited:
            source = "a loop at net %s" % net
            break
        visited.append(net)
        driver = driver_of.get(net)
        if driver is None:
            source = "undriven net %s" % net
            break
        instance, pin = driver
        if instance == "PIN":
            source = "cfg_clk" if pin == CONFIGURATION_PORT else "port %s" % pin
            break
        region = TRUNK_DRIVER.match(instance)
        if region:
            source = region.group(1)
            break
        if instance.startswith(TRUNK_NET_PREFIX):
            source = "trunk cell %s" % instance
            break
        master_name = design["components"][instance][0]
        input_pin = clock_input(master_name, masters[master_name])
        if input_pin is None:
            source = "cell %s (%s)" % (instance, master_name)
            break
        net = net_at.get((instance, input_pin))
        if net is None:
            source = "unconnected pin %s/%s" % (instance, input_pin)
            break
    for name in visited:
        sources[name] = source
    return source


def cell_box(component, master, dbu):
    master_name, location, orientation = component
    codes = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
             "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
    box = codes[orientation] * db.Box(0, 0, round(master["size"][0] * dbu), round(master["size"][1] * dbu))
    return box.moved(location[0] - box.left, location[1] - box.bottom)


def text_region(text, height, dbu):
    region = db.TextGenerator.default_generator().text(text, 1.0 / dbu, 1.0)
    scale = height / max(region.bbox().height(), 1)
    return region.transformed(db.ICplxTrans(scale, 0, False, 0, 0))


def draw_text(shapes, text, x, y, height, dbu):
    region = text_region(text, height, dbu)
    box = region.bbox()
    shapes.insert(region.moved(x - box.left, y - box.bottom))
    return box.width()


def square(centre, half):
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def diamond(centre, half):
    return db.Polygon([db.Point(centre.x - half, centre.y), db.Point(centre.x, centre.y + half),
                       db.Point(centre.x + half, centre.y), db.Point(centre.x, centre.y - half)])


def circle(centre, radius):
    return db.Polygon.ellipse(square(centre, radius), 24)


def main():
    try:
        arguments = parse_arguments()
    except SystemExit as stop:
        return 1 if stop.code else 0
    try:
        return draw(arguments)
    except (OSError, ValueError, IndexError, KeyError, Failure) as error:
        print("clock_image: FAIL, %s" % error)
        return 1


def draw(arguments):
    masters, sites = read_lefs(arguments.lef)
    print("clock_image: %d masters from %d LEF files" % (len(masters), len(arguments.lef)))
    design = read_def(arguments.def_file)
    print("clock_image: %d components, %d pins, %d nets from %s" % (
        len(design["components"]), len(design["pins"]), len(design["nets"]), arguments.def_file))
    components = design["components"]
    for name, (master_name, _, _) in components.items():
        if master_name not in masters:
            raise Failure("no LEF for %s of %s" % (master_name, name))
    dbu = design["units"]

    # Find the trunk
    if TRUNK_ROOT not in components:
        raise Failure("no %s in %s, so the block has no clock trunk" % (TRUNK_ROOT, arguments.def_file))
    drivers = {}
    repeaters = {}
    pads = {}
    for name in components:
        for pattern, cells in ((TRUNK_DRIVER, drivers), (TRUNK_REPEATER, repeaters), (TRUNK_PAD, pads)):
            match = pattern.match(name)
            if match:
                cells[name] = match.group(1)
    colours = dict(REGIONS)
    for name, region in sorted(drivers.items()):
        if region not in colours:
            raise Failure("%s drives region %s, which has no colour" % (name, region))
    wires = []
    for words in design["routes"].values():
        wires.extend(read_wires(words))
    trunk_length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _, start, end in wires) / dbu
    print("clock_image: trunk of %d cells on %d nets, %d routed segments" % (
        1 + len(repeaters) + len(drivers) + len(pads), len(design["routes"]), len(wires)))
    if not wires:
        raise Failure("the trunk nets hold no routed wire")

    # Give every register the region of its trunk driver
    driver_of, net_at = connect(design, masters)
    sources = {}
    registers = collections.defaultdict(list)
    orphans = []
    for name, component in components.items():
        master_name = component[0]
        master = masters[master_name]
        if master_name.startswith("ICG"):
            continue
        pins = [pin for pin in CLOCK_PINS if master["pins"].get(pin, {}).get("direction") == "INPUT"]
        if not pins:
            continue
        net = net_at.get((name, pins[0]))
        source = find_source(net, design, masters, driver_of, net_at, sources) if net else "no clock net"
        if source == "cfg_clk" or source in colours:
            registers[source].append(name)
        else:
            orphans.append((name, source))
    print("clock_image: %d clk registers, %d cfg_clk registers" % (
        sum(len(registers[region]) for region, _ in REGIONS), len(registers["cfg_clk"])))
    if orphans:
        print("clock_image: FAIL, %d registers hang below no trunk driver, the first:" % len(orphans))
        for name, source in orphans[:5]:
            print("clock_image:   %s, its clock comes from %s" % (name, source))
        return 1

    # Report each region and the trunk
    for region, _ in REGIONS:
        driver = "clk_trunk_driver_" + region
        if driver in components:
            x, y = components[driver][1]
            place = "driver at (%.2f, %.2f) um" % (x / dbu, y / dbu)
        else:
            place = "no driver"
        print("clock_image: region %-8s %5d registers, %s" % (region, len(registers[region]), place))
    print("clock_image: trunk %d cells (1 root, %d repeaters, %d drivers, %d pads), %.1f um of routed wire" % (
        1 + len(repeaters) + len(drivers) + len(pads), len(repeaters), len(drivers), len(pads), trunk_length))
    empty = [region for region, _ in REGIONS if not registers[region]]
    if empty:
        raise Failure("no registers in region %s" % ", ".join(empty))

    # Scale the type and the markers to the picture
    text_scale = max(1.0, 1100.0 / arguments.width)
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("dgr_clock")
    layer_number = iter(range(1, 100))
    region_layers = {region: layout.layer(next(layer_number), 0) for region, _ in REGIONS}
    configuration_layer = layout.layer(next(layer_number), 0)
    macro_layer = layout.layer(next(layer_number), 0)
    core_layer = layout.layer(next(layer_number), 0)
    wire_layer = layout.layer(next(layer_number), 0)
    marker_layers = {region: layout.layer(next(layer_number), 0) for region, _ in REGIONS}
    white_marker_layer = layout.layer(next(layer_number), 0)
    black_marker_layer = layout.layer(next(layer_number), 0)
    white_pad_layer = layout.layer(next(layer_number), 0)
    black_pad_layer = layout.layer(next(layer_number), 0)
    label_layer = layout.layer(next(layer_number), 0)
    ink_layer = layout.layer(next(layer_number), 0)
    grey_ink_layer = layout.layer(next(layer_number), 0)

    # Draw the die, the core and the SRAMs
    die = db.Box(*design["die"])
    outline_width = round(0.3 * dbu)
    top.shapes(ink_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                          db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                          db.Point(die.left, die.bottom)], outline_width))
    core = db.Box()
    for site, x, y, count, step in design["rows"]:
        size = sites.get(site, (0.0, 0.0))
        core += db.Box(x, y, x + count * step, y + round(size[1] * dbu))
    if not core.empty():
        top.shapes(core_layer).insert(db.Path([db.Point(core.left, core.bottom), db.Point(core.left, core.top),
                                               db.Point(core.right, core.top), db.Point(core.right, core.bottom),
                                               db.Point(core.left, core.bottom)], round(0.15 * dbu)))
    macro_text = round(2.6 * text_scale * dbu)
    for name, component in sorted(components.items()):
        master = masters[component[0]]
        if not master["class"].startswith("BLOCK"):
            continue
        box = cell_box(component, master, dbu)
        top.shapes(macro_layer).insert(box)
        bank = re.search(r"g_bank\[(\d+)\]", name)
        label = "B%s" % bank.group(1) if bank else ("K" if "u_kernel" in name else "")
        width = text_region(label, macro_text, dbu).bbox().width() if label else 0
        if label:
            draw_text(top.shapes(grey_ink_layer), label, box.center().x - width // 2,
                      box.top - round(0.25 * box.height()), macro_text, dbu)

    # Draw the registers as dots
    dot = round(0.45 * dbu)
    for source, names in registers.items():
        layer = configuration_layer if source == "cfg_clk" else region_layers[source]
        for name in names:
            centre = cell_box(components[name], masters[components[name][0]], dbu).center()
            top.shapes(layer).insert(square(centre, dot) if masters[components[name][0]]["class"].startswith("CORE")
                                     else square(centre, 3 * dot))

    # Draw the routed trunk
    wire_width = round(0.7 * dbu)
    for _, start, end in wires:
        top.shapes(wire_layer).insert(db.Path([db.Point(*start), db.Point(*end)], wire_width,
                                              wire_width // 2, wire_width // 2))

    # Mark the trunk cells and name each driver by its region
    marker = round(1.8 * text_scale * dbu)
    label_height = round(2.4 * text_scale * dbu)
    margin = round(0.5 * dbu)

    def centre_of(name):
        return cell_box(components[name], masters[components[name][0]], dbu).center()

    for name in sorted(repeaters):
        top.shapes(black_marker_layer).insert(diamond(centre_of(name), round(1.3 * marker)))
        top.shapes(white_marker_layer).insert(diamond(centre_of(name), round(0.6 * marker)))
    root = centre_of(TRUNK_ROOT)
    top.shapes(black_marker_layer).insert(square(root, marker))
    for name, region in sorted(drivers.items()):
        centre = centre_of(name)
        top.shapes(black_marker_layer).insert(square(centre, marker + margin))
        top.shapes(marker_layers[region]).insert(square(centre, marker))
        width = text_region(region, label_height, dbu).bbox().width()
        x = centre.x + marker + 3 * margin
        if x + width + margin > die.right:
            x = centre.x - marker - 3 * margin - width
        y = centre.y - label_height // 2
        top.shapes(label_layer).insert(db.Box(x - margin, y - margin, x + width + margin, y + label_height + margin))
        draw_text(top.shapes(ink_layer), region, x, y, label_height, dbu)
    for name in sorted(pads):
        top.shapes(black_pad_layer).insert(circle(centre_of(name), round(0.6 * marker)))
        top.shapes(white_pad_layer).insert(circle(centre_of(name), round(0.35 * marker)))

    # Mark the clock pin below the die edge
    pin_depth = round(2.0 * dbu)
    pin = design["pins"].get(CLOCK_PORT, {}).get("location")
    if pin is not None:
        top.shapes(black_marker_layer).insert(db.Box(pin[0] - round(0.5 * dbu), die.bottom - pin_depth,
                                                     pin[0] + round(0.5 * dbu), die.bottom))

    # Lay out the legend below the die, in as many columns as its widest entry allows
    text_height = round(2.2 * text_scale * dbu)
    swatch = round(2.8 * text_scale * dbu)
    row_height = round(4.0 * text_scale * dbu)
    gap = round(1.0 * dbu)
    entries = [(region, "%s, driver and %d registers" % (region, len(registers[region]))) for region, _ in REGIONS]
    entries.append(("cfg_clk", "cfg_clk registers, %d" % len(registers["cfg_clk"])))
    entries.append(("root", "trunk root beside the clk pin"))
    entries.append(("repeater", "trunk repeater, %d" % len(repeaters)))
    entries.append(("pad", "trunk pad cell, %d" % len(pads)))
    entries.append(("wire", "routed trunk, %.0f um" % trunk_length))
    entries.append(("macro", "SRAM, its clock region's colour"))
    widest = max(swatch + gap + text_region(text, text_height, dbu).bbox().width() for _, text in entries)
    columns = max(1, int(die.width() // (widest + 3 * gap)))
    column_width = die.width() // columns
    rows = (len(entries) + columns - 1) // columns
    legend_top = die.bottom - pin_depth - round(2.5 * dbu)
    for index, (key, text) in enumerate(entries):
        x = die.left + (index // rows) * column_width
        y = legend_top - (index % rows + 1) * row_height
        box = db.Box(x, y, x + swatch, y + swatch)
        centre = box.center()
        if key in colours:
            top.shapes(black_marker_layer).insert(box)
            top.shapes(marker_layers[key]).insert(box.enlarged(-margin, -margin))
        elif key == "cfg_clk":
            top.shapes(configuration_layer).insert(square(centre, swatch // 3))
        elif key == "root":
            top.shapes(black_marker_layer).insert(square(centre, swatch // 2 - margin))
        elif key == "repeater":
            top.shapes(black_marker_layer).insert(diamond(centre, swatch // 2 + margin))
            top.shapes(white_marker_layer).insert(diamond(centre, swatch // 4))
        elif key == "pad":
            top.shapes(black_pad_layer).insert(circle(centre, swatch // 3))
            top.shapes(white_pad_layer).insert(circle(centre, swatch // 5))
        elif key == "wire":
            top.shapes(wire_layer).insert(db.Box(x, centre.y - wire_width // 2, x + swatch, centre.y + wire_width // 2))
        else:
            top.shapes(macro_layer).insert(box)
        draw_text(top.shapes(ink_layer), text, x + swatch + gap, y + (swatch - text_height) // 2, text_height, dbu)
    picture = die.enlarged(pin_depth, pin_depth) + db.Box(die.left, legend_top - rows * row_height - gap,
                                                          die.right, die.top)
    picture = picture.enlarged(gap, gap)

    # Render with the later layers on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(macro_layer, MACRO_COLOUR, 0x8C8C8C, 1), (core_layer, 0xA0A0A0, 0xA0A0A0, 1),
              (grey_ink_layer, 0x787878, 0x787878, 1), (configuration_layer, CONFIGURATION_COLOUR, CONFIGURATION_COLOUR, 1)]
    styles += [(region_layers[region], colour, colour, 1) for region, colour in REGIONS]
    styles += [(wire_layer, 0x000000, 0x000000, 1), (black_marker_layer, 0x000000, 0x000000, 1),
               (white_marker_layer, 0xFFFFFF, 0xFFFFFF, 1)]
    styles += [(marker_layers[region], colour, colour, 1) for region, colour in REGIONS]
    styles += [(black_pad_layer, 0x000000, 0x000000, 1), (white_pad_layer, 0xFFFFFF, 0xFFFFFF, 1)]
    styles += [(label_layer, 0xFFFFFF, 0x000000, 1), (ink_layer, 0x000000, 0x000000, 1)]
    for layer, fill, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = picture.to_dtype(layout.dbu)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, target, False)
    print("clock_image: wrote %s, %d x %d px" % (arguments.out, arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
