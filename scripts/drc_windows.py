import argparse
import glob
import json
import os
import sys

import klayout.db as db

# the sign-off's DRC writes each drawn window as a GDS of the shapes near it, but keeps long
# rails and straps whole, so the window is the grid cell that holds the median centre of the
# small shapes (cells' layers, vias, short wires), the outline layer left out
OUTLINE = (235, 0)
SMALL_UM = 2.0
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "PROPERTY",
               "XTALK", "NONDEFAULTRULE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Fault(Exception):
    pass


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    small = round(SMALL_UM / layout.dbu)
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() <= small and box.height() <= small:
                centre = box.center()
                xs.append(centre.x)
                ys.append(centre.y)
            shapes.next()
    if not xs:
        raise ValueError(f"{path}: no small shapes")
    xs.sort()
    ys.sort()
    centre_x, centre_y = xs[len(xs) // 2] * layout.dbu, ys[len(ys) // 2] * layout.dbu
    return int(centre_x // (width / columns)), int(centre_y // (height / rows))


def read_names(path):
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if len(words) > 1:
                raise Fault(f"{path}: line {number}: one net name a line, not '{line.strip()}'")
            if words and words[0] in names:
                raise Fault(f"{path}: line {number}: {words[0]} is listed twice")
            names += words
    if not names:
        raise Fault(f"{path} lists no net")
    return names


def read_point(tokens, index, previous, where):
    close = index + 3 if tokens[index + 3:index + 4] == [")"] else index + 4
    if tokens[close:close + 1] != [")"]:
        raise Fault(f"{where}: cannot parse the point '{' '.join(tokens[index:index + 5])}'")
    point = []
    for axis, value in enumerate(tokens[index + 1:index + 3]):
        if value == "*" and previous is not None:
            point.append(previous[axis])
        elif value.lstrip("-").isdigit():
            point.append(int(value))
        else:
            raise Fault(f"{where}: cannot parse the point '{' '.join(tokens[index:close + 1])}'")
    return tuple(point), close + 1


# boxes of one path in DEF units: each point (so each via), each segment between joined points,
# and each RECT; the path ends at NEW or at the next option
def read_path(tokens, index, boxes, where):
    length = len(tokens)
    if index == length or tokens[index] in ("(", "+", "NEW"):
        raise Fault(f"{where}: a path without its layer")
    layer = tokens[index]
    index += 1
    while index < length and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        index += 1 if tokens[index] == "TAPER" else 2
    previous = None
    joined = True
    while index < length and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, previous, where)
            boxes.append(point + point)
            if previous is not None and joined:
                boxes.append((min(previous[0], point[0]), min(previous[1], point[1]),
                              max(previous[0], point[0]), max(previous[1], point[1])))
            previous = point
            joined = True
        elif previous is None:
            raise Fault(f"{where}: '{token}' before the first point of a path on {layer}")
        elif token == "MASK":
            index += 2
        elif token == "VIRTUAL":
            joined = False
            index += 1
        elif token == "RECT":
            try:
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError
                left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            except (IndexError, ValueError):
                raise Fault(f"{where}: cannot parse '{' '.join(tokens[index:index + 7])}' on {layer}") from None
            x, y = previous
            boxes.append((x + min(left, right), y + min(bottom, top), x + max(left, right), y + max(bottom, top)))
            index += 7
        else:
            index += 1
            if index < length and tokens[index] in ORIENTATIONS:
                index += 1
    if previous is None:
        raise Fault(f"{where}: path on {layer} without a point")
    return index


def read_net(tokens, where):
    length = len(tokens)
    index = 2
    while index < length and tokens[index] == "(":
        try:
            index = tokens.index(")", index) + 1
        except ValueError:
            raise Fault(f"{where}: connection without ')'") from None
    boxes = []
    while index < length:
        if tokens[index] != "+" or index + 1 == length:
            raise Fault(f"{where}: '{tokens[index]}' where an option was expected")
        option = tokens[index + 1]
        if option in WIRING:
            index += 2
            index = read_path(tokens, index, boxes, where)
            while index < length and tokens[index] == "NEW":
                index = read_path(tokens, index + 1, boxes, where)
        elif option in NET_OPTIONS:
            index += 2
            while index < length and tokens[index] != "+":
                index += 1
        else:
            raise Fault(f"{where}: option + {option}, which this script does not read")
    return boxes


# the wiring boxes of the listed nets in the NETS section, in DEF units, with the units and die
def read_def(path, names):
    wanted = set(names)
    units = die = None
    boxes = {}
    section = None
    tokens = None
    start = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3:4] or not words[3].isdigit():
                        raise Fault(f"{path}: line {number}: cannot parse '{line.strip()}'")
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [word for word in words[1:] if word not in ("(", ")", ";")]
                    if len(values) < 4 or len(values) % 2 or not all(value.lstrip("-").isdigit() for value in values):
                        raise Fault(f"{path}: line {number}: cannot parse '{line.strip()}'")
                    xs, ys = [int(value) for value in values[0::2]], [int(value) for value in values[1::2]]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if tokens is None:
                if words == ["END", "NETS"]:
                    break
                if words[0] != "-" or len(words) < 2:
                    raise Fault(f"{path}: line {number}: '{line.strip()}' in the NETS section")
                tokens = [] if words[1] in wanted else None
                start = number
                if tokens is None:
                    if ";" not in words:
                        tokens = False
                    continue
            if tokens is False:
                if ";" in words:
                    tokens = None
                continue
            tokens += words
            if ";" in words:
                if tokens.index(";") != len(tokens) - 1:
                    raise Fault(f"{path}: line {start}: text after the ';' of net {tokens[1]}")
                name = tokens[1]
                if name in boxes:
                    raise Fault(f"{path}: line {start}: net {name} appears twice")
                boxes[name] = read_net(tokens[:-1], f"{path}: line {start}: net {name}")
                tokens = None
        else:
            if section is None:
                raise Fault(f"{path}: no NETS section")
            raise Fault(f"{path}: the file ends inside the NETS section")
    if units is None:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS before the NETS section")
    if die is None:
        raise Fault(f"{path}: no DIEAREA before the NETS section")
    return units, die, boxes


def net_windows(path, names, width, height, columns, rows):
    units, die, boxes = read_def(path, names)
    faults = []

    # the grid counts from the GDS origin, so the DEF's die must start there and have the size given
    size = (round(width * units), round(height * units))
    if die != (0, 0) + size:
        raise Fault(f"{path}: DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) at {units} units a micron is not "
                    f"the {width:g} x {height:g} um die from the origin")

    windows = {}
    for name in names:
        if name not in boxes:
            faults.append(f"net {name} is not in the NETS section of {path}")
            continue
        if not boxes[name]:
            faults.append(f"net {name} has no wiring in {path}")
            continue
        for left, bottom, right, top in boxes[name]:
            if left < 0 or bottom < 0 or right > size[0] or top > size[1]:
                faults.append(f"net {name} has wiring outside the die, at ( {left} {bottom} ) ( {right} {top} )")
                break
            for column in range(left * columns // size[0], min(right * columns // size[0], columns - 1) + 1):
                for row in range(bottom * rows // size[1], min(top * rows // size[1], rows - 1) + 1):
                    windows.setdefault((column, row), set()).add(name)
    return windows, faults


def main():
    parser = argparse.ArgumentParser(description="which DRC windows sign-off runs drew, and what they cover")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--json", help="write the windows of each run here")
    parser.add_argument("--def", dest="design", metavar="FINAL.def", help="routed DEF of a metal-only change")
    parser.add_argument("--nets", metavar="FILE", help="the change's nets, one name a line, which every run "
                                                       "together must have drawn the windows of")
    parser.add_argument("runs", nargs="*", help="sign-off output folders with a drc/ folder")
    arguments = parser.parse_args()
    if (arguments.design is None) != (arguments.nets is None):
        parser.error("--def and --nets go together")
    if not arguments.runs and arguments.design is None:
        parser.error("no sign-off output folder given")

    columns, rows = arguments.grid
    print("generated by scripts/drc_windows.py; window (column,row) counts from the die's lower left corner, "
          f"on a grid of {columns} x {rows} over {arguments.die[0]:g} x {arguments.die[1]:g} um")
    drawn = {}
    failed = False
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        report = os.path.join(run, "report.json")
        if not files or not os.path.exists(report):
            print(f"{run}: no windows or no report")
            failed = True
            continue
        with open(report) as stream:
            check = json.load(stream)["checks"].get("drc", {})
        windows = set()
        for path in files:
            try:
                windows.add(window_of(path, *arguments.die, columns, rows))
            except ValueError as error:
                print(error)
                failed = True
        new = len(windows - set().union(*map(set, drawn.values()))) if drawn else len(windows)
        name = os.path.basename(os.path.normpath(run))
        drawn[name] = sorted(windows)
        print(f"{name}: {len(windows)} windows drawn, {new} not drawn before, drc {check.get('status', 'missing')}")
        if check.get("status") != "pass" or len(windows) != len(files):
            failed = True

    covered = set().union(*map(set, drawn.values())) if drawn else set()
    every = {(column, row) for column in range(columns) for row in range(rows)}
    left = sorted(every - covered)
    if arguments.runs:
        print(f"covered {len(covered)} of {len(every)} windows; not drawn: " + (label(left) if left else "none"))
    summary = {"die": arguments.die, "grid": arguments.grid, "drawn": drawn, "not_drawn": left}

    # windows over the changed nets
    if arguments.design:
        try:
            names = read_names(arguments.nets)
            targets, faults = net_windows(arguments.design, names, *arguments.die, columns, rows)
        except (Fault, OSError, UnicodeDecodeError) as fault:
            print(f"fault: {fault}")
            return 1
        print(f"{len(names)} net{'' if len(names) == 1 else 's'} listed in {arguments.nets}, "
              f"read from {arguments.design}")
        for fault in faults:
            print(fault)
        if not arguments.runs:
            print("no sign-off output folder given, so no window was drawn")
        print(f"{len(targets)} windows over the changed nets")
        for window in sorted(targets):
            runs = [name for name, windows in drawn.items() if window in windows]
            print(f"  {label([window])}: " + (f"drawn by {' '.join(runs)}" if runs else "not drawn")
                  + f"; nets {' '.join(sorted(targets[window]))}")
        missed = sorted(set(targets) - covered)
        print(f"windows over the changed nets drawn: {len(targets) - len(missed)} of {len(targets)}; not drawn: "
              + (label(missed) if missed else "none"))
        summary["changed_nets"] = {"def": arguments.design, "nets": arguments.nets, "faults": faults,
                                   "windows": {label([window]): sorted(targets[window]) for window in sorted(targets)},
                                   "not_drawn": missed}
        failed = failed or bool(faults) or bool(missed)

    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump(summary, stream)
    return 1 if failed else 0


def label(windows):
    return " ".join(f"{column},{row}" for column, row in windows)


if __name__ == "__main__":
    sys.exit(main())
