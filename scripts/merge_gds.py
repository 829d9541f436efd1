# GDS from the final DEF
import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# ASAP7 stream numbers
METALS = {"M1": 19, "M2": 20, **{f"M{n}": 10 * n for n in range(3, 10)}, "Pad": 96}
CUTS = {"V0": 18, "V1": 21, **{f"V{n}": 10 * n + 5 for n in range(2, 10)}}
DRAWN, LABEL, PIN, BOUNDARY = 0, 2, 251, 100


def layer_map():
    lines = [f"{name} : {number}/{DRAWN}" for name, number in {**METALS, **CUTS}.items()]
    for name, number in METALS.items():
        lines += [f"{name}.PIN : {number}/{PIN}", f"{name}.LABEL : {number}/{LABEL}"]
    return db.LayerMap.from_string("\n".join(lines))


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)[ \t]*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the library cells merged.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", required=True, help="library GDS files")
parser.add_argument("--abstract", action="append", default=[], help="macros that have no GDS, drawn as their outline")
parser.add_argument("--pin-datatype", type=int, help="also copy every top-level pin shape onto this datatype")
parser.add_argument("--top", default="dgr")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF
# The LEF files are named here with full paths, so the result does not depend on the folder
# that the DEF sits in.
config = db.LEFDEFReaderConfiguration()
config.dbu = 0.00025
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.layer_map = layer_map()
config.create_other_layers = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_fills = False
config.routing_datatype = DRAWN
config.special_routing_datatype = DRAWN
config.via_geometry_datatype = DRAWN
config.pins_datatype = PIN
config.labels_datatype = LABEL
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
tops = [layout.cell(index) for index in layout.each_top_cell()]
if len(tops) != 1 or tops[0].name != args.top:
    sys.exit(f"merge_gds: expected the single top cell {args.top}, found {[cell.name for cell in tops]}")
top = tops[0]
print(f"merge_gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

# Read the library cells
library, sources = {}, []
for path in args.gds:
    source = db.Layout()
    source.read(path)
    sources.append(source)
    for index in source.each_top_cell():
        library.setdefault(source.cell(index).name, source.cell(index))
print(f"merge_gds: {len(library)} library cells in {len(args.gds)} files")

# Put the library layouts in the cells
# Every cell that the DEF places is cleared of its LEF view, then gets the library's layout or,
# for a macro without one, its outline alone.
sizes = macro_sizes(args.lef)
merged, outlines, missing = 0, [], []
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name not in sizes:
        continue
    if name in library:
        cell.clear()
        cell.copy_tree(library[name])
        merged += 1
    elif any(re.fullmatch(pattern, name) for pattern in args.abstract):
        width, height = sizes[name]
        cell.clear()
        outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        cell.shapes(layout.layer(BOUNDARY, DRAWN)).insert(outline)
        outlines.append(name)
    else:
        missing.append(name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
print(f"merge_gds: {merged} cells from the library, outlines for {', '.join(sorted(outlines)) or 'none'}")

# Copy the pins to a second datatype
if args.pin_datatype is not None:
    for name, number in METALS.items():
        source = layout.find_layer(number, PIN)
        if source is not None:
            top.shapes(layout.layer(number, args.pin_datatype)).insert(top.shapes(source))

# Drop cells that nothing places
layout.cleanup()

# Write
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"merge_gds: wrote {args.out}")
