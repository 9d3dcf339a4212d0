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

# lane outline, 2:1 east-west, for 48% utilization of the twolevel revision
LANE_OUTLINE = (124.0, 62.0)
LANE_MARGIN = 2.0
MACRO_CHANNEL = 2.0

# lane supply straps: M5 upright and M6 across, the M6 pair also the lane's supply pins
STRAP_PITCH = 5.4
M5_STRAP = {"width": 0.120, "spacing": 0.072, "offset": 1.5}
M6_STRAP = {"width": 0.288, "spacing": 0.096, "offset": 2.7}

# top: buffer strip, lane column, channels, top column
STRIP = 4.0
CHANNEL = 10.0
TOP_COLUMN = 55.0
TOP_MARGIN = 4.0
TOP_EAST_MARGIN = 2.0
TOP_CORE_MARGIN = 0.54
TOP_ROW_HALO = 0.5
ASSEMBLY_WIDTH = 16.0
RAM_GAP = 10.0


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

    # staging memories in one column at the west edge, pins facing east
    lower = (core_lx, snap(core_ly, MACRO_GRID, math.ceil), "MY")
    upper = (core_lx, snap(core_uy - REGFILE[1], MACRO_GRID, math.floor), "MY")
    keepout = (core_lx, core_ly, core_lx + REGFILE[0] + MACRO_CHANNEL, core_uy)

    return {
        "die": (0.0, 0.0, width, height),
        "core": (core_lx, core_ly, core_ux, core_uy),
        "macros": {"fakeregfile_64x64": [lower, upper]},
        "keepouts": [keepout],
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
    return {
        "die": (0.0, 0.0, width, height),
        "core": (core_lx, core_ly, core_ux, core_uy),
        "macros": {"fbc_lane": lanes, "fakeram_256x128": rams},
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
    for layer, strap in (("M5", M5_STRAP), ("M6", M6_STRAP)):
        lines.append(f"set ::floorplan_strap({layer}) {tcl_list([strap['width'], strap['spacing'], strap['offset']])}")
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


def main():
    parser = argparse.ArgumentParser(description="floorplan geometry of a level")
    parser.add_argument("level", choices=["fbc_lane", "fbc_top", "size"])
    parser.add_argument("target", help="output folder, or for size the placed area in um2")
    arguments = parser.parse_args()
    if arguments.level == "size":
        width, height = lane_outline(float(arguments.target))
        print(f"lane outline {width:.1f} x {height:.1f} um")
        return
    geometry = lane_geometry() if arguments.level == "fbc_lane" else top_geometry()
    write(geometry, pathlib.Path(arguments.target))


if __name__ == "__main__":
    main()
