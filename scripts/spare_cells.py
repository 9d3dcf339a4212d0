#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

REACH = 20.0

# what every island holds: kind, count, master
ISLAND = {
    "tielo": (1, "TIELOx1_ASAP7_75t_R"),
    "tiehi": (1, "TIEHIx1_ASAP7_75t_R"),
    "nand2": (2, "NAND2x1_ASAP7_75t_R"),
    "nor2": (2, "NOR2x1_ASAP7_75t_R"),
    "inv": (2, "INVx1_ASAP7_75t_R"),
    "aoi22": (1, "AOI22x1_ASAP7_75t_R"),
    "oai22": (1, "OAI22x1_ASAP7_75t_R"),
    "xor2": (1, "XOR2x1_ASAP7_75t_R"),
    "buf": (1, "BUFx2_ASAP7_75t_R"),
    "flop": (1, "SDFHx1_ASAP7_75t_R"),
}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

faults = []


def fault(text):
    faults.append(text)


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)", body)
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return masters


def read_def(path):
    """Design name and placed components (name, master, status, x, y, orientation) in um."""
    text = pathlib.Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        return None, None
    if not design or not units:
        fault("the DEF has no DESIGN or UNITS statement")
        return None, None
    scale = float(units.group(1))

    components = []
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fault(f"unparsed component statement: {' '.join(tokens)[:80]}")
            continue
        name, master = tokens[1], tokens[2]
        status, x, y, orientation = "UNPLACED", None, None, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index > 0 and tokens[index - 1] == "+":
                try:
                    x, y = float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale
                    orientation = tokens[index + 5]
                    status = token
                except (IndexError, ValueError):
                    fault(f"unparsed placement of {name}")
        components.append((name, master, status, x, y, orientation))
    if len(components) != int(section.group(1)):
        fault(f"COMPONENTS declares {section.group(1)} components and holds {len(components)}")
    return design.group(1), components


def area_west_edge(design):
    """West edge of the area that holds logic: east of what spans the core from south to north,
    and at the top east of the lane column."""
    if design == "fbc_lane":
        geometry = floorplan.lane_geometry()
    elif design == "fbc_top":
        geometry = floorplan.top_geometry()
    else:
        fault(f"design {design} is neither fbc_lane nor fbc_top")
        return None
    core_lx, core_ly, _, core_uy = geometry["core"]
    west = core_lx
    for lx, ly, ux, uy in geometry["keepouts"]:
        if ly <= core_ly and uy >= core_uy:
            west = max(west, ux)
    for x, _, _ in geometry["macros"].get("fbc_lane", []):
        west = max(west, x + floorplan.LANE_OUTLINE[0])
    return west


def centre(component, masters):
    name, master, _, x, y, orientation = component
    width, height, _ = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="spare cells of a placed or final DEF")
    parser.add_argument("definition", help="DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--csv", help="list of spare cells to write")
    parser.add_argument("--used", help="spare cells that a change took, a name and its use a line")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    design, components = read_def(arguments.definition)
    if components is None:
        fault("the DEF has no COMPONENTS section")
        return finish()
    west = area_west_edge(design)
    if west is None:
        return finish()

    for name, master, status, *_ in components:
        if master not in masters:
            fault(f"no LEF size for {master} of {name}")
        elif status == "UNPLACED" and not name.startswith("spare_"):
            fault(f"{name} is not placed")
    if faults:
        return finish()

    # spare cells by island
    spares = [component for component in components if component[0].startswith("spare_")]
    if not spares:
        fault("the DEF has no spare cell")
        return finish()
    islands = {}
    for component in spares:
        name, master, status = component[:3]
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in ISLAND:
            fault(f"{name} is not a spare cell name of a known kind")
            continue
        island, kind = int(found.group(1)), found.group(2)
        if status != "FIXED":
            fault(f"{name} is {status.lower()}, not fixed")
            continue
        if master != ISLAND[kind][1]:
            fault(f"{name} is {master}, planned {ISLAND[kind][1]}")
        islands.setdefault(island, []).append(component)
    for island, members in sorted(islands.items()):
        for kind, (count, _) in ISLAND.items():
            held = sum(1 for member in members if SPARE_NAME.match(member[0]).group(2) == kind)
            if held < count:
                fault(f"island {island} holds {held} {kind}, planned {count}")
    if not islands:
        return finish()

    # island centre: the middle of its cells' bounding box
    centres = {}
    for island, members in islands.items():
        boxes = []
        for member in members:
            width, height, _ = masters[member[1]]
            boxes.append((member[3], member[4], member[3] + width, member[4] + height))
        centres[island] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # distance from the centre of each logic cell in the area to the nearest island centre
    largest, worst, outside, counted = 0.0, None, 0, 0
    for component in components:
        name, master = component[:2]
        if name.startswith("spare_") or master.startswith(PHYSICAL) or masters[master][2] != "CORE":
            continue
        x, y = centre(component, masters)
        if x < west:
            outside += 1
            continue
        counted += 1
        nearest = min(math.hypot(x - island_x, y - island_y) for island_x, island_y in centres.values())
        if nearest > largest:
            largest, worst = nearest, (name, x, y)
    if not counted:
        fault("no logic cell in the area that the islands cover")
        return finish()

    print(f"design {design}: {len(islands)} spare islands, {len(spares)} spare cells")
    print(f"logic cells: {counted} east of x = {west:.3f} um, {outside} west of it not held to the reach")
    print(f"largest distance from a logic cell to an island: {largest:.2f} um ({worst[0]} at {worst[1]:.2f} {worst[2]:.2f})")
    if largest > REACH:
        fault(f"{worst[0]} at {worst[1]:.2f} {worst[2]:.2f} um is {largest:.2f} um from the nearest island, over {REACH} um")

    uses = {}
    if arguments.used:
        with open(arguments.used) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    fault(f"{arguments.used}: cannot read '{line.strip()}'")
                    continue
                if words[0] not in {spare[0] for spare in spares}:
                    fault(f"{arguments.used}: {words[0]} is not a spare cell of the DEF")
                uses[words[0]] = words[1]
        if not uses:
            fault(f"{arguments.used} names no spare cell")
        print(f"spare cells used: {len(uses)}, left: {len(spares) - len(uses)}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "master", "x", "y", "island"] + (["used_by"] if arguments.used else []))
            for island, members in sorted(islands.items()):
                for name, master, _, x, y, _ in sorted(members):
                    writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", island] +
                                    ([uses.get(name, "")] if arguments.used else []))
    return finish()


def finish():
    for text in faults:
        print(f"fault: {text}")
    print("spare cells " + ("missed" if faults else "met"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
