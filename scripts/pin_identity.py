import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?[\d.]+)"
RECTANGLE = rf"\( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \)"


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


# pins of a DEF, each a set of (layer, rectangle) in database units on the die, with the outline
def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline = tuple(int(value) for value in re.search(rf"DIEAREA {RECTANGLE}", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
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
    return units, outline, pins


def read_lef(text):
    units = 1000
    text = text[text.index("MACRO"):]
    size = re.search(rf"SIZE {NUMBER} BY {NUMBER}", text)
    outline = (0, 0) + tuple(round(float(value) * units) for value in size.groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, flags=re.S | re.M):
        kind = " ".join(re.findall(r"\b(?:DIRECTION|USE) (\S+) ;", body))
        shapes = set()
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[-4:])
                shapes.add((layer, x0, y0, x1, y1))
        pins[name] = (kind, frozenset(shapes))
    return units, outline, pins


def read(path):
    text = Path(path).read_text()
    return read_lef(text) if path.endswith(".lef") else read_def(text)


def describe(pin, units):
    kind, shapes = pin
    return f"{kind}: " + ", ".join(f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})"
                                   for layer, x0, y0, x1, y1 in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="pins of two layouts of one level must be identical")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    for path in (arguments.first, arguments.second):
        if not Path(path).is_file():
            print(f"fault: {path} does not exist\npin identity FAIL")
            return 1
    units, outline, pins = read(arguments.first)
    other_units, other_outline, other_pins = read(arguments.second)

    differences = []
    if units != other_units:
        differences.append(f"units {units} and {other_units}")
    if outline != other_outline:
        differences.append(f"outline {outline} and {other_outline}")
    for name in sorted(set(pins) | set(other_pins)):
        if name not in other_pins:
            differences.append(f"{name} only in the first: {describe(pins[name], units)}")
        elif name not in pins:
            differences.append(f"{name} only in the second: {describe(other_pins[name], other_units)}")
        elif pins[name] != other_pins[name]:
            differences.append(f"{name}: {describe(pins[name], units)}; against {describe(other_pins[name], other_units)}")
    shapes = sum(len(shape_set) for _, shape_set in pins.values())
    print(f"{arguments.first}\n{arguments.second}\n{len(pins)} and {len(other_pins)} pins, {shapes} shapes in the first")
    for difference in differences:
        print(f"difference: {difference}")
    print("pin identity", "FAIL" if differences else "PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
