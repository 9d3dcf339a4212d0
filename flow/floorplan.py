#!/usr/bin/env python3
import argparse
import math
import pathlib

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# macro pins sit on the M4 tracks when the macro origin is on this grid
MACRO_GRID = 0.048

# pin tracks (offset, pitch) of the platform's track setup
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

REGFILE = (8.360, 28.000)
WRITE_BUFFER_RAM = (16.720, 84.000)

# lane outline, 2:1 east-west, for 48% utilization of the twolevel revision: the smallest outline
# on a 0.5 um step that the placed twolevel lane (2,528 um2 of cells, taps and memories) fills to
# no more than 48%, as the size command below gives it
LANE_OUTLINE = (110.0, 55.0)
LANE_MARGIN = 2.0
MACRO_CHANNEL = 2.0

# lane supply straps: M5 upright and M6 across, the M6 pair also the lane's supply pins
STRAP_PITCH = 5.4
M5_STRAP = {"width": 0.120, "spacing": 0.072, "offset": 1.5}
M6_STRAP = {"width": 0.288, "spacing": 0.096, "offset": 2.7}

# the lane's M6 straps are as wide as the kit allows, because the top's analysis draws each lane's
# 26 mA through them to one point
LANE_M6_STRAP = {"width": 0.544, "spacing": 0.096, "offset": 2.7}

# top: buffer strip, lane column, channels, top column; the column holds the top's own cells
# (3,900 um2 placed with taps) at about half of what its write buffer memories and their
# channels leave free, since every east port and the AXI data cross it
STRIP = 4.0
CHANNEL = 10.0
TOP_COLUMN = 46.0
TOP_MARGIN = 4.0
TOP_EAST_MARGIN = 2.0
TOP_CORE_MARGIN = 0.54
TOP_ROW_HALO = 0.5
ASSEMBLY_WIDTH = 16.0
RAM_GAP = 10.0

# the chip's bumps over the top, VDD and VSS alternating on a square grid, each a 16 um pad over a
# pair of M9 straps; the pad meets its own net's strap along its width. M8 and M9 straps stay under
# the 2 um that the kit allows them
BUMP_PITCH = 40.0
BUMP_PAD = 16.0
M9_STRAP = {"width": 1.8, "spacing": 1.6}


def snap(value, step, how=round):
    """The nearest multiple of step in the direction that how gives, free of rounding noise."""
    steps = value / step
    if how is math.ceil:
        steps -= 1e-6
    elif how is math.floor:
        steps += 1e-6
    return round(how(steps) * step, 6)


def number(value):
    return f"{round(value, 3):.3f}"


def lane_geometry():
    width, height = LANE_OUTLINE
    core_lx = snap(LANE_MARGIN, SITE_WIDTH, math.ceil)
    core_ly = snap(LANE_MARGIN, ROW_HEIGHT, math.ceil)
    core_ux = core_lx + snap(width - 2 * core_lx, SITE_WIDTH, math.floor)
    core_uy = core_ly + snap(height - 2 * core_ly, ROW_HEIGHT, math.floor)

    # staging memories at the west edge, pins facing east; the core is lower than the two of them
    # stacked, so the upper one stands a pin channel east of the lower one, and the corner west
    # of it, whose rows would be too short for taps, is kept out with the lower one's channel
    lower_x = core_lx
    lower_y = snap(core_ly, MACRO_GRID, math.ceil)
    upper_x = snap(lower_x + REGFILE[0] + MACRO_CHANNEL, SITE_WIDTH, math.ceil)
    upper_y = snap(core_uy - REGFILE[1], MACRO_GRID, math.floor)
    west_keepout = (core_lx, core_ly, upper_x, core_uy)
    upper_keepout = (upper_x, upper_y - MACRO_CHANNEL, upper_x + REGFILE[0] + MACRO_CHANNEL, core_uy)

    return {
        "die": (0.0, 0.0, width, height),
        "core": (core_lx, core_ly, core_ux, core_uy),
        "macros": {"fakeregfile_64x64": [(lower_x, lower_y, "MY"), (upper_x, upper_y, "MY")]},
        "keepouts": [west_keepout, upper_keepout],
        "straps": {"M5": M5_STRAP, "M6": LANE_M6_STRAP},
        "pin_span": {"west": (core_ly, core_uy), "east": (1.0, height - 1.0)},
    }


def top_geometry():
    lane_width, lane_height = LANE_OUTLINE
    width = STRIP + lane_width + TOP_COLUMN + TOP_EAST_MARGIN
    height = 2 * TOP_MARGIN + 4 * lane_height + 3 * CHANNEL
    core_lx = snap(TOP_CORE_MARGIN, SITE_WIDTH, math.ceil)
    core_ly = snap(TOP_CORE_MARGIN, ROW_HEIGHT, math.ceil)
    core_ux = core_lx + snap(width - 2 * core_lx, SITE_WIDTH, math.floor)
    core_uy = core_ly + snap(height - 2 * core_ly, ROW_HEIGHT, math.floor)

    # lanes on the 0.192 um grid that both pin layers share, lane 0 at the north
    pin_grid = 0.192
    lanes = []
    for index in range(4):
        y = height - TOP_MARGIN - lane_height - index * (lane_height + CHANNEL)
        lanes.append((STRIP, snap(y, pin_grid), "R0"))

    # write buffer memories east of segment assembly, stacked about the middle, pins facing west
    ram_x = STRIP + lane_width + ASSEMBLY_WIDTH
    ram_low = (height - 2 * WRITE_BUFFER_RAM[1] - RAM_GAP) / 2
    rams = [(ram_x, snap(ram_low, MACRO_GRID), "R0"),
            (ram_x, snap(ram_low + WRITE_BUFFER_RAM[1] + RAM_GAP, MACRO_GRID), "R0")]

    # bumps centred on the die, and a pair of M9 straps under each bump column and three more
    # between columns, VSS to the west of VDD
    columns = int(width // BUMP_PITCH)
    rows = int(height // BUMP_PITCH)
    first_x = (width - (columns - 1) * BUMP_PITCH) / 2
    first_y = (height - (rows - 1) * BUMP_PITCH) / 2
    half_pair = (M9_STRAP["width"] + M9_STRAP["spacing"]) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, first_x + column * BUMP_PITCH, first_y + row * BUMP_PITCH))
    m9_pitch = BUMP_PITCH / 4
    m9_offset = (first_x - half_pair - core_lx) % m9_pitch

    return {
        "die": (0.0, 0.0, width, height),
        "core": (core_lx, core_ly, core_ux, core_uy),
        "macros": {"fbc_lane": lanes, "fakeram_256x128": rams},
        "straps": {"M5": M5_STRAP, "M6": M6_STRAP},
        "bumps": bumps,
        "mesh": {"M9": (M9_STRAP["width"], M9_STRAP["spacing"], m9_pitch, m9_offset)},
        "keepouts": [(x - MACRO_CHANNEL, y - MACRO_CHANNEL, x + WRITE_BUFFER_RAM[0] + TOP_ROW_HALO,
                      y + WRITE_BUFFER_RAM[1] + MACRO_CHANNEL) for x, y, _ in rams],
        "pin_span": {"east": (2.0, height - 2.0), "south": (STRIP + lane_width, width - 2.0)},
    }


def tcl_list(values):
    return "{" + " ".join(number(v) if isinstance(v, float) else str(v) for v in values) + "}"


def write(geometry, folder):
    folder.mkdir(parents=True, exist_ok=True)
    die, core = geometry["die"], geometry["core"]
    lines = [
        f"set ::floorplan_die {tcl_list(die)}",
        f"set ::floorplan_core {tcl_list(core)}",
        "set ::floorplan_macros [dict create]",
    ]
    for master, places in geometry["macros"].items():
        slots = " ".join(tcl_list(place) for place in places)
        lines.append(f"dict set ::floorplan_macros {master} {{{slots}}}")
    lines.append("set ::floorplan_keepouts {" + " ".join(tcl_list(box) for box in geometry["keepouts"]) + "}")
    for edge, span in geometry["pin_span"].items():
        lines.append(f"set ::floorplan_pin_span({edge}) {tcl_list(span)}")
    lines.append(f"set ::floorplan_strap_pitch {number(STRAP_PITCH)}")
    for layer, strap in geometry["straps"].items():
        lines.append(f"set ::floorplan_strap({layer}) {tcl_list([strap['width'], strap['spacing'], strap['offset']])}")
    for layer, strap in geometry.get("mesh", {}).items():
        lines.append(f"set ::floorplan_mesh({layer}) {tcl_list(strap)}")
    for layer, (offset, pitch) in TRACKS.items():
        lines.append(f"set ::floorplan_track({layer}) {tcl_list([offset, pitch])}")
        lines.append(f"set ::floorplan_pin_width({layer}) {number(PIN_WIDTH[layer])}")
    (folder / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    settings = [
        f"export DIE_AREA = {' '.join(number(v) for v in die)}",
        f"export CORE_AREA = {' '.join(number(v) for v in core)}",
    ]
    (folder / "floorplan.mk").write_text("\n".join(settings) + "\n")


def lane_outline(placed_area, utilization=0.48):
    """The 2:1 outline at which cells with taps and macros fill the core to the utilization."""
    core_area = placed_area / utilization
    margin_x = 2 * snap(LANE_MARGIN, SITE_WIDTH, math.ceil)
    margin_y = 2 * snap(LANE_MARGIN, ROW_HEIGHT, math.ceil)
    # (2h - margin_x)(h - margin_y) = core_area
    a, b, c = 2.0, -(2 * margin_y + margin_x), margin_x * margin_y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    height = snap(height, 0.5, math.ceil)
    return 2 * height, height


def bump_sources(geometry):
    """Feed points of each supply net: three points along its strap under each of its bumps."""
    sources = {"VDD": [], "VSS": []}
    half_pair = (M9_STRAP["width"] + M9_STRAP["spacing"]) / 2
    step = BUMP_PAD / 2 - 2.0
    for net, x, y in geometry["bumps"]:
        strap_x = x + half_pair if net == "VDD" else x - half_pair
        for offset in (-step, 0.0, step):
            sources[net].append(("M9", round(strap_x, 3), round(y + offset, 3)))
    return sources


def main():
    parser = argparse.ArgumentParser(description="floorplan geometry of a level")
    parser.add_argument("level", choices=["fbc_lane", "fbc_top", "size", "bumps"])
    parser.add_argument("target", nargs="?", help="output folder, or for size the placed area in um2")
    arguments = parser.parse_args()
    if arguments.level == "size":
        width, height = lane_outline(float(arguments.target))
        print(f"lane outline {width:.1f} x {height:.1f} um")
        return
    if arguments.level == "bumps":
        for net, points in bump_sources(top_geometry()).items():
            listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
            print(f"sources.{net} = [{listed}]")
        return
    geometry = lane_geometry() if arguments.level == "fbc_lane" else top_geometry()
    write(geometry, pathlib.Path(arguments.target))


if __name__ == "__main__":
    main()
