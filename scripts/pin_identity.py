import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

NUMBER = r"(-?[\d.]+)"
RECTANGLE = rf"\( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \)"

# GDS property that carries a pin shape's net name
NET_PROPERTY = 1


class Fault(Exception):
    pass


def search(pattern, text, what, flags=0):
    found = re.search(pattern, text, flags)
    if found is None:
        raise Fault(f"no {what} found")
    return found


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


# pins of a DEF, each a set of (layer, rectangle) in database units on the die, with the outline
def read_def(text):
    units = int(search(r"UNITS DISTANCE MICRONS (\d+)", text, "DEF units").group(1))
    outline = tuple(int(value) for value in search(rf"DIEAREA {RECTANGLE}", text, "die area").groups())
    declared = search(r"^PINS (\d+) ;(.*?)^END PINS", text, "PINS section", re.S | re.M)
    pins = {}
    for entry in re.split(r"^\s*- ", declared.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        unread = re.search(r"\+ (POLYGON|VIA)\b", entry)
        if unread:
            raise Fault(f"pin {name} has a {unread.group(1)} shape, which this check does not read")
        kind = " ".join(re.findall(r"\+ (?:DIRECTION|USE) (\S+)", entry))
        shapes = set()
        for port in re.split(r"\+ PORT", entry):
            place = re.search(rf"\+ (?:PLACED|FIXED|COVER) \( {NUMBER} {NUMBER} \) (\S+)", port)
            for layer, *corners in re.findall(rf"\+ LAYER (\S+)[^(]*{RECTANGLE}", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                if place:
                    px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                    (x0, y0), (x1, y1) = orient(x0, y0, orientation), orient(x1, y1, orientation)
                    x0, x1, y0, y1 = x0 + px, x1 + px, y0 + py, y1 + py
                shapes.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = (kind, frozenset(shapes))
    if len(pins) != int(declared.group(1)):
        raise Fault(f"the PINS section declares {declared.group(1)} pins, {len(pins)} were read")
    return units, outline, pins


def read_lef(text):
    units = 1000
    if "MACRO" not in text:
        raise Fault("no MACRO found")
    text = text[text.index("MACRO"):]
    size = search(rf"SIZE {NUMBER} BY {NUMBER}", text, "macro size")
    outline = (0, 0) + tuple(round(float(value) * units) for value in size.groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, flags=re.S | re.M):
        kind = " ".join(re.findall(r"\b(?:DIRECTION|USE) (\S+) ;", body))
        shapes = set()
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            while words[:1] in (["PORT"], ["END"]):
                words = words[1:]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[-4:])
                shapes.add((layer, x0, y0, x1, y1))
            elif words[:1] in (["POLYGON"], ["VIA"], ["PATH"]):
                raise Fault(f"pin {name} has a {words[0]} shape, which this check does not read")
        pins[name] = (kind, frozenset(shapes))
    declared = len(re.findall(r"^\s*PIN \S+\s*$", text, flags=re.M))
    if len(pins) != declared:
        raise Fault(f"the macro has {declared} PIN statements, {len(pins)} pins were read")
    return units, outline, pins


# GDS layers of the pin shapes, the labels and the die area, as the flow's LEF/DEF layer map names them
def read_layer_map(path):
    if path is None:
        raise Fault("a GDS needs the flow's layer map (--layers)")
    if not Path(path).is_file():
        raise Fault(f"layer map {path} does not exist")
    entry = ElementTree.parse(path).getroot().find("reader-options/lefdef/layer-map")
    if entry is None or not entry.text:
        raise Fault(f"{path} has no LEF/DEF layer map")
    layers = {}
    for name, role, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", entry.text):
        layers[(int(layer), int(datatype))] = (name, role.lower())
    outline = re.search(r"'DIEAREA : (\d+)/(\d+)'", entry.text)
    if not layers or outline is None:
        raise Fault(f"{path} names no pin, label or die area layers")
    return layers, (int(outline.group(1)), int(outline.group(2)))


# pin shapes and labels of the GDS top cell; a label counts as a shape of no size at its origin
def read_gds(path, layer_map):
    try:
        import klayout.db as database
    except ImportError as error:
        raise Fault(f"the klayout module can't be imported by {sys.executable} ({error}); run the check with "
                    "the Python that has it (PYTHON_EXE)")
    layers, outline_layer = read_layer_map(layer_map)
    layout = database.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"can't be read as a GDS ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{len(tops)} top cells")
    top = tops[0]
    units = round(1 / layout.dbu)

    die = layout.find_layer(*outline_layer)
    if die is None or top.shapes(die).is_empty():
        raise Fault(f"no die area on {outline_layer[0]}/{outline_layer[1]}")
    box = database.Region(top.shapes(die)).bbox()
    outline = (box.left, box.bottom, box.right, box.top)

    labels = {}
    shapes = []
    for (layer, datatype), (metal, role) in sorted(layers.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if role == "label":
                if not shape.is_text():
                    raise Fault(f"a shape that is not a text on the label layer {layer}/{datatype}")
                labels.setdefault(metal, []).append((shape.text_string, shape.text_pos.x, shape.text_pos.y))
            elif shape.is_box():
                shapes.append((metal, shape.box, shape.property(NET_PROPERTY)))
            elif shape.is_polygon() and shape.polygon.is_box():
                shapes.append((metal, shape.polygon.bbox(), shape.property(NET_PROPERTY)))
            else:
                raise Fault(f"a pin shape that is not a rectangle on {layer}/{datatype}: {shape}")

    # a pin shape takes the name of the label on it, since its net name can differ from the pin's;
    # only shapes without a label (the other stripes of a supply pin) fall back to the net name
    pins = {}
    for metal, metal_labels in labels.items():
        for name, x, y in metal_labels:
            pins.setdefault(name, set()).add((f"{metal} label", x, y, x, y))
    for metal, box, net in shapes:
        names = {name for name, x, y in labels.get(metal, [])
                 if box.left <= x <= box.right and box.bottom <= y <= box.top}
        if len(names) > 1:
            raise Fault(f"the pin shape {metal} {box} carries the labels {', '.join(sorted(names))}")
        name = names.pop() if names else str(net or "(no name)")
        pins.setdefault(name, set()).add((metal, box.left, box.bottom, box.right, box.top))
    return units, outline, {name: ("", frozenset(pin_shapes)) for name, pin_shapes in pins.items()}


# a pin list written by --write from one of the views, so that a release's pins can be compared
# without its build
def read_list(text):
    try:
        record = json.loads(text)
        pins = {name: (kind, frozenset(tuple(shape) for shape in shapes)) for name, (kind, shapes) in record["pins"].items()}
        return record["units"], tuple(record["outline"]), pins
    except (ValueError, KeyError, TypeError) as error:
        raise Fault(f"not a pin list ({error})")


def write_list(path, source, units, outline, pins):
    # one pin a line, so that a later difference reads as a change of lines
    head = [f'"written by": {json.dumps(f"scripts/pin_identity.py --write from {source}")}',
            f'"units": {units}', f'"outline": {json.dumps(list(outline))}']
    entries = [f"{json.dumps(name)}: {json.dumps([kind, sorted(list(shape) for shape in shapes)])}"
               for name, (kind, shapes) in sorted(pins.items())]
    Path(path).write_text("{\n" + ",\n".join(head) + ',\n"pins": {\n' + ",\n".join(entries) + "\n}}\n")


def read(path, layer_map):
    if path.endswith(".pins"):
        return read_list(Path(path).read_text())
    if path.endswith(".gds"):
        return read_gds(path, layer_map)
    text = Path(path).read_text()
    if path.endswith(".lef"):
        return read_lef(text)
    if path.endswith(".def"):
        return read_def(text)
    raise Fault("not a DEF, LEF or GDS")


def describe(pin, units):
    kind, shapes = pin
    places = []
    for layer, x0, y0, x1, y1 in sorted(shapes):
        if (x0, y0) == (x1, y1):
            places.append(f"{layer} ({x0 / units:g} {y0 / units:g})")
        else:
            places.append(f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})")
    return (f"{kind}: " if kind else "") + ", ".join(places)


def east_moved(shapes, edge, shift):
    """A pin's shapes moved east with the edge, where the pin touches the east edge."""
    if not any(max(x0, x1) == edge for _, x0, _, x1, _ in shapes):
        return shapes
    return frozenset((layer, x0 + shift, y0, x1 + shift, y1) for layer, x0, y0, x1, y1 in shapes)


def straps_added(shapes, other_shapes, edge):
    """Shapes of the second that continue the first's stripes past the first's east edge, or None."""
    if not shapes < other_shapes:
        return None
    stripes = {(layer, y0, y1, x1 - x0) for layer, x0, y0, x1, y1 in shapes}
    added = other_shapes - shapes
    for layer, x0, y0, x1, y1 in added:
        if x1 <= edge or (layer, y0, y1, x1 - x0) not in stripes:
            return None
    return added


def main():
    parser = argparse.ArgumentParser(description="pins of two layouts of one level must be identical")
    parser.add_argument("--layers", help="the flow's KLayout technology file, for the GDS layer map")
    parser.add_argument("--write", metavar="LIST", help="write the pins of the one view given to a pin list (.pins)")
    parser.add_argument("--east-moved", action="store_true",
                        help="the second outline is wider to the east: pins on the first's east edge move with it")
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    arguments = parser.parse_args()
    if arguments.write:
        try:
            if arguments.second is not None or not arguments.write.endswith(".pins"):
                raise Fault("--write takes one view and a list named .pins")
            write_list(arguments.write, arguments.first, *read(arguments.first, arguments.layers))
        except Fault as fault:
            print(f"fault: {arguments.first}: {fault}")
            return 1
        print(f"pins of {arguments.first} written to {arguments.write}")
        return 0
    if arguments.second is None:
        parser.error("two views to compare, or --write and one view")
    views = []
    for path in (arguments.first, arguments.second):
        try:
            if not Path(path).is_file():
                raise Fault("does not exist")
            views.append(read(path, arguments.layers))
        except Fault as fault:
            print(f"fault: {path}: {fault}\npin identity FAIL")
            return 1
    (units, outline, pins), (other_units, other_outline, other_pins) = views

    differences = []
    if units != other_units:
        differences.append(f"units {units} and {other_units}")
    edge = outline[2]
    if arguments.east_moved:
        shift = other_outline[2] - outline[2]
        if shift <= 0 or outline[:2] + outline[3:] != other_outline[:2] + other_outline[3:]:
            differences.append(f"outline {outline} and {other_outline} differ other than by a wider east edge")
        else:
            pins = {name: (kind, east_moved(shapes, outline[2], shift)) for name, (kind, shapes) in pins.items()}
            outline = other_outline
            print(f"pins on the east edge of the first moved east by {shift / units:g} um")
    if outline != other_outline:
        differences.append(f"outline {outline} and {other_outline}")
    for name in sorted(set(pins) | set(other_pins)):
        if name not in other_pins:
            differences.append(f"{name} only in the first: {describe(pins[name], units)}")
        elif name not in pins:
            differences.append(f"{name} only in the second: {describe(other_pins[name], other_units)}")
        elif pins[name] != other_pins[name]:
            # a supply's stripes run across the die, so a wider die has more of them; the first's
            # stay where they were
            added = straps_added(pins[name][1], other_pins[name][1], edge) if arguments.east_moved else None
            if added and pins[name][0] == other_pins[name][0]:
                print(f"{name}: {len(added)} stripes added past the first's east edge")
                continue
            differences.append(f"{name}: {describe(pins[name], units)}; against {describe(other_pins[name], other_units)}")
    shapes = sum(len(shape_set) for _, shape_set in pins.values())
    print(f"{arguments.first}\n{arguments.second}\n{len(pins)} and {len(other_pins)} pins, {shapes} shapes in the first")
    for difference in differences:
        print(f"difference: {difference}")
    print("pin identity", "FAIL" if differences else "PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
