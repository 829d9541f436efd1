#!/usr/bin/env python3
# Abstract footprint against a reference

import argparse
import collections
import decimal
import sys

LISTED_DIFFERENCES = 20
ORIGIN = (decimal.Decimal(0), decimal.Decimal(0))
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


class LefError(Exception):
    pass


def tokens_of(path):
    # Split into words, quoted strings and semicolons
    tokens = []
    with open(path) as stream:
        text = stream.read()
    index = 0
    while index < len(text):
        character = text[index]
        if character.isspace():
            index += 1
        elif character == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif character == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise LefError("unterminated string")
            tokens.append(text[index:end + 1])
            index = end + 1
        elif character == ";":
            tokens.append(";")
            index += 1
        else:
            end = index
            while end < len(text) and not text[end].isspace() and text[end] not in ';"':
                end += 1
            tokens.append(text[index:end])
            index = end
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def next(self, context):
        if self.position >= len(self.tokens):
            raise LefError(f"file ends inside {context}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, context):
        words = []
        while True:
            token = self.next(context)
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name, context):
        while True:
            if self.next(context) == "END" and self.next(context) == name:
                return

    def done(self):
        return self.position >= len(self.tokens)


def number(text, context):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"{context}: '{text}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"{context}: '{text}' is not a number")

    # Normalize so that 132.3 and 132.300 compare and sort as one value
    return value.normalize() if value else decimal.Decimal(0)


def number_or_word(text):
    try:
        return number(text, "")
    except LefError:
        return text


def shown(value):
    if isinstance(value, decimal.Decimal):
        return format(value, "f")
    return str(value)


def read_geometry(reader, context):
    # Read layer shapes up to the closing END
    shapes = []
    layer = None
    while True:
        words = [reader.next(context)]
        if words[0] == "END":
            return shapes
        if words[0] != ";":
            words += reader.statement(context)
        keyword = words[0].upper()
        if keyword == "LAYER":
            if len(words) < 2:
                raise LefError(f"{context}: LAYER without a name")
            layer = words[1]
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            continue
        if keyword == "VIA":
            shapes.append(("VIA", tuple(number_or_word(word) for word in words[1:])))
            continue
        if layer is None:
            raise LefError(f"{context}: {keyword} before any LAYER")
        values = words[1:]
        mask = ""
        if values and values[0].upper() == "MASK":
            mask = values[1] if len(values) > 1 else ""
            values = values[2:]
        if values and values[0].upper() == "ITERATE":
            raise LefError(f"{context}: {keyword} ITERATE is not supported")
        coordinates = [number(value, f"{context} {keyword}") for value in values]
        if keyword == "RECT":
            if len(coordinates) != 4:
                raise LefError(f"{context}: RECT with {len(coordinates)} numbers")
            x_low, x_high = sorted(coordinates[0::2])
            y_low, y_high = sorted(coordinates[1::2])
            coordinates = [x_low, y_low, x_high, y_high]
        shapes.append((layer, keyword, mask, tuple(coordinates)))


def closes(reader, keyword, context, name):
    # An END must name the block that it closes
    if keyword != "END":
        return False
    closing = reader.next(context)
    if closing != name:
        raise LefError(f"{context} closed by END {closing}")
    return True


def read_pin(reader, name):
    context = f"pin {name}"

    # Start from the LEF defaults, so that a USE SIGNAL left out is no difference
    pin = {"direction": "", "use": "SIGNAL", "ports": 0, "shapes": []}
    while True:
        token = reader.next(context)
        keyword = token.upper()
        if closes(reader, keyword, context, name):
            return pin
        if keyword == "PORT":
            pin["ports"] += 1
            pin["shapes"] += read_geometry(reader, f"{context} PORT")
            continue
        words = [token] + reader.statement(context) if token != ";" else []
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(word.upper() for word in words[1:])
        elif keyword == "USE":
            pin["use"] = " ".join(word.upper() for word in words[1:])


def read_macro(reader, name):
    context = f"macro {name}"
    macro = {"class": "", "origin": ORIGIN, "foreign": [], "size": None, "symmetry": "",
             "pins": {}, "obstructions": []}
    while True:
        token = reader.next(context)
        keyword = token.upper()
        if closes(reader, keyword, context, name):
            return macro
        if keyword == "PIN":
            pin_name = reader.next(context)
            if pin_name in macro["pins"]:
                raise LefError(f"{context}: pin {pin_name} defined twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if keyword == "OBS":
            macro["obstructions"] += read_geometry(reader, f"{context} OBS")
            continue
        if keyword == "DENSITY":
            read_geometry(reader, f"{context} DENSITY")
            continue
        words = [token] + reader.statement(context) if token != ";" else []
        if keyword == "CLASS":
            macro["class"] = " ".join(word.upper() for word in words[1:])
        elif keyword == "ORIGIN":
            if len(words) != 3:
                raise LefError(f"{context}: ORIGIN needs two numbers")
            macro["origin"] = tuple(number(value, f"{context} ORIGIN") for value in words[1:])
        elif keyword == "FOREIGN":
            if len(words) < 2:
                raise LefError(f"{context}: FOREIGN without a name")
            point = tuple(number(value, f"{context} FOREIGN") for value in words[2:4]) or ORIGIN
            orientation = words[4].upper() if len(words) > 4 else "N"
            macro["foreign"].append((words[1], point, orientation))
        elif keyword == "SIZE":
            if len(words) != 4 or words[2].upper() != "BY":
                raise LefError(f"{context}: SIZE is not 'SIZE width BY height'")
            macro["size"] = (number(words[1], f"{context} SIZE"), number(words[3], f"{context} SIZE"))
        elif keyword == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(word.upper() for word in words[1:]))


def read_lef(path, macro_name):
    # Walk the top level and keep only the asked macro
    reader = Reader(tokens_of(path))
    found = None
    while not reader.done():
        token = reader.next("the library")
        keyword = token.upper()
        if keyword == ";":
            continue
        if keyword == "END":
            closing = reader.next("the library")
            if closing.upper() == "LIBRARY":
                break
            raise LefError(f"unexpected END {closing} at the top level")
        if keyword == "MACRO":
            name = reader.next("the library")
            macro = read_macro(reader, name)
            if name == macro_name:
                found = macro
        elif keyword in NAMED_BLOCKS:
            name = reader.next("the library")
            reader.skip_to_end(name, f"{keyword} {name}")
        elif keyword in PLAIN_BLOCKS:
            reader.skip_to_end(keyword, keyword)
        elif keyword == "BEGINEXT":
            while reader.next("BEGINEXT").upper() != "ENDEXT":
                pass
        else:
            reader.statement(f"the {keyword} statement")
    if found is None:
        raise LefError(f"no macro {macro_name}")
    return found


def describe(shape):
    if shape[0] == "VIA":
        return "VIA " + " ".join(shown(value) for value in shape[1])
    layer, keyword, mask, coordinates = shape
    masked = f" MASK {mask}" if mask else ""
    return f"{keyword}{masked} " + " ".join(shown(value) for value in coordinates)


def shapes_by_layer(shapes):
    layers = {}
    for shape in shapes:
        layer = "via" if shape[0] == "VIA" else shape[0]
        layers.setdefault(layer, []).append(shape)
    return layers


def compare_shapes(name, reference, candidate, differences):
    # Compare each layer's shapes as a sorted list, so order in the file does not matter
    reference_layers = shapes_by_layer(reference)
    candidate_layers = shapes_by_layer(candidate)
    for layer in sorted(set(reference_layers) | set(candidate_layers)):
        expected = sorted(reference_layers.get(layer, []), key=repr)
        found = sorted(candidate_layers.get(layer, []), key=repr)
        if expected == found:
            continue
        missing = sorted((collections.Counter(expected) - collections.Counter(found)).elements(), key=repr)
        extra = sorted((collections.Counter(found) - collections.Counter(expected)).elements(), key=repr)
        reference_text = describe(missing[0]) if missing else "nothing more"
        candidate_text = describe(extra[0]) if extra else "nothing more"
        if len(missing) > 1 or len(extra) > 1:
            reference_text += f" ({len(missing)} shapes)"
            candidate_text += f" ({len(extra)} shapes)"
        differences.append(f"pin {name} shapes differ on {layer}: reference {reference_text}, lef {candidate_text}")


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def outline_text(macro):
    if macro["size"] is None:
        return "no SIZE"
    return f"{shown(macro['size'][0])} x {shown(macro['size'][1])} um"


def compare(reference, candidate, differences):
    # Compare the outline
    if reference["size"] != candidate["size"]:
        differences.append(f"outline {outline_text(candidate)}, reference {outline_text(reference)}")
    if reference["class"] != candidate["class"]:
        differences.append(f"CLASS {candidate['class'] or 'unset'}, reference {reference['class'] or 'unset'}")
    if reference["origin"] != candidate["origin"]:
        origin, expected = (" ".join(shown(value) for value in macro["origin"]) for macro in (candidate, reference))
        differences.append(f"ORIGIN {origin}, reference {expected}")
    if sorted(reference["foreign"]) != sorted(candidate["foreign"]):
        foreign, expected = (
            "; ".join(f"{name} {' '.join(shown(value) for value in point)} {orientation}"
                      for name, point, orientation in sorted(macro["foreign"])) or "none"
            for macro in (candidate, reference))
        differences.append(f"FOREIGN {foreign}, reference {expected}")
    if reference["symmetry"] != candidate["symmetry"]:
        differences.append(f"SYMMETRY {candidate['symmetry'] or 'none'}, reference {reference['symmetry'] or 'none'}")

    # Compare the pin names
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {name} of the reference is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {name} is not in the reference")

    # Compare direction, use and shapes of common pins
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        expected = reference_pins[name]
        found = candidate_pins[name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                differences.append(f"pin {name} {field.upper()} {found[field] or 'unset'}, "
                                   f"reference {expected[field] or 'unset'}")
        if expected["ports"] != found["ports"]:
            differences.append(f"pin {name} has {found['ports']} PORTs, reference {expected['ports']}")
        compare_shapes(name, expected["shapes"], found["shapes"], differences)


def supply_pins(macro):
    supplies = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = [shape for shape in pin["shapes"] if shape[0] == "M9"]
    return supplies


def main():
    parser = argparse.ArgumentParser(description="Compare the footprint of two LEF abstracts of one macro.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    # Read both abstracts
    macros = {}
    for role, path in (("reference", arguments.reference), ("lef", arguments.lef)):
        print(f"lef_footprint: reading {role} {path}")
        try:
            macros[role] = read_lef(path, arguments.macro)
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"lef_footprint: FAIL, {path}: {error}")
            return 1
        if not macros[role]["pins"]:
            print(f"lef_footprint: FAIL, macro {arguments.macro} in {path} has no pins")
            return 1
        if macros[role]["size"] is None:
            print(f"lef_footprint: FAIL, macro {arguments.macro} in {path} has no SIZE")
            return 1
    reference = macros["reference"]
    candidate = macros["lef"]

    # Report what is compared
    print(f"lef_footprint: outline {outline_text(candidate)}, reference {outline_text(reference)}")
    print(f"lef_footprint: {len(candidate['pins'])} pins, reference {len(reference['pins'])}")
    reference_supplies = supply_pins(reference)
    candidate_supplies = supply_pins(candidate)
    for name in sorted(set(reference_supplies) | set(candidate_supplies)):
        found = len(candidate_supplies.get(name, []))
        expected = len(reference_supplies.get(name, []))
        print(f"lef_footprint: supply pin {name} has {counted(found, 'shape')} on M9, reference {expected}")
    print(f"lef_footprint: obstructions not compared: {len(candidate['obstructions'])} shapes, "
          f"reference {len(reference['obstructions'])}")

    # Reject a reference without M9 supply shapes, as the comparison would then not cover them
    differences = []
    if not any(reference_supplies.values()):
        differences.append("the reference has no supply pin with shapes on M9")
    compare(reference, candidate, differences)

    for line in differences[:LISTED_DIFFERENCES]:
        print(f"lef_footprint: {line}")
    if len(differences) > LISTED_DIFFERENCES:
        print(f"lef_footprint: {len(differences) - LISTED_DIFFERENCES} more differences not listed")
    if differences:
        print(f"lef_footprint: FAIL, {counted(len(differences), 'difference')} between {arguments.lef} "
              f"and the reference {arguments.reference}")
        return 1
    print(f"lef_footprint: PASS, {len(candidate['pins'])} pins and the outline equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
