#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402
from floorplan import CHANNEL, MACRO_CHANNEL, MACRO_GRID, ROW_HEIGHT, SITE_WIDTH, STRIP, TOP_MARGIN  # noqa: E402
from floorplan import LANE_OUTLINE, TOP_CORE_MARGIN, TOP_EAST_MARGIN, TOP_ROW_HALO, WRITE_BUFFER_RAM  # noqa: E402
from floorplan import ASSEMBLY_WIDTH, RAM_GAP, snap  # noqa: E402

# release 2.1: the top column widened to the east for a second pair of write buffer memories.
# Pair 0 stands where release 2.0's memories stood, mirrored so that its pins face east; pair 1
# stands east of it with its pins facing west, and the buffer's read multiplexer, read register and
# both pairs' write bus sit in the channel between them. Both pairs keep release 2.0's rows, so
# the rows above, below and between them stay free of memories for the east-west buses. The
# column is sized by release 1.0's rule: the top's own cells, 5,024 um2 placed with taps on a 200 um
# trial die (twolevel), take about half of what the memories and their pin channels leave free,
# which needs 65.2 um (column below). Pair 1 stands against the core's east edge, so that no
# strip of logic too narrow for a spare island is left east of it, and the channel between the
# pairs takes the rest of the column.
TOP_COLUMN = 66.0

# release 2.0's geometry, from which the lanes, the strip and the south pins are kept
RELEASED_TOP = floorplan.top_geometry


def top_geometry():
    released = RELEASED_TOP()
    lane_width, lane_height = LANE_OUTLINE
    width = STRIP + lane_width + TOP_COLUMN + TOP_EAST_MARGIN
    height = 2 * TOP_MARGIN + 4 * lane_height + 3 * CHANNEL
    core_lx = snap(TOP_CORE_MARGIN, SITE_WIDTH, math.ceil)
    core_ly = snap(TOP_CORE_MARGIN, ROW_HEIGHT, math.ceil)
    core_ux = core_lx + snap(width - 2 * core_lx, SITE_WIDTH, math.floor)
    core_uy = core_ly + snap(height - 2 * core_ly, ROW_HEIGHT, math.floor)

    # memories in release 2.0's rows; bank 0 of each pair below, bank 1 above
    ram_width, ram_height = WRITE_BUFFER_RAM
    ram_low = snap((height - 2 * ram_height - RAM_GAP) / 2, MACRO_GRID)
    ram_high = snap((height - 2 * ram_height - RAM_GAP) / 2 + ram_height + RAM_GAP, MACRO_GRID)
    pair0_x = snap(STRIP + lane_width + ASSEMBLY_WIDTH, MACRO_GRID)
    pair1_x = snap(core_ux - TOP_ROW_HALO - ram_width, MACRO_GRID, math.floor)
    rams = [(pair0_x, ram_low, "MY"), (pair0_x, ram_high, "MY"), (pair1_x, ram_low, "R0"), (pair1_x, ram_high, "R0")]

    # Pin channel on the pin side and the row halo on the back. Pair 1 is kept out to the core's
    # edge and across the gap between its memories, a pocket of rows too far from any spare island.
    keepouts = []
    for x, y, orientation in rams[:2]:
        keepouts.append((x - TOP_ROW_HALO, y - MACRO_CHANNEL, x + ram_width + MACRO_CHANNEL, y + ram_height + MACRO_CHANNEL))
    keepouts.append((pair1_x - MACRO_CHANNEL, ram_low - MACRO_CHANNEL, core_ux, ram_high + ram_height + MACRO_CHANNEL))

    geometry = {
        "die": (0.0, 0.0, width, height),
        "core": (core_lx, core_ly, core_ux, core_uy),
        "macros": {"fbc_lane": released["macros"]["fbc_lane"], "fakeram_256x128": rams},
        "straps": released["straps"],
        "keepouts": keepouts,
        # south pins keep release 2.0's places from the west edge, which the chip keeps
        "pin_span": {"east": (2.0, height - 2.0), "south": released["pin_span"]["south"]},
    }
    geometry.update(bump_grid(width, height, core_lx))
    return geometry


def bump_grid(width, height, core_lx):
    """The chip's bumps over the wider die, on release 2.0's pitch and pad, and the M9 mesh under them."""
    columns = int(width // floorplan.BUMP_PITCH)
    rows = int(height // floorplan.BUMP_PITCH)
    first_x = (width - (columns - 1) * floorplan.BUMP_PITCH) / 2
    first_y = (height - (rows - 1) * floorplan.BUMP_PITCH) / 2
    strap = floorplan.M9_STRAP
    half_pair = (strap["width"] + strap["spacing"]) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, first_x + column * floorplan.BUMP_PITCH, first_y + row * floorplan.BUMP_PITCH))
    m9_pitch = floorplan.BUMP_PITCH / 4
    m9_offset = (first_x - half_pair - core_lx) % m9_pitch
    return {"bumps": bumps, "mesh": {"M9": (strap["width"], strap["spacing"], m9_pitch, m9_offset)}}


def column_width(placed_area):
    """The column at which the top's own placed cells take half of what the memories and their
    pin channels leave free, as release 1.0 sized it."""
    height = RELEASED_TOP()["die"][3]
    memories = sum((ux - lx) * (uy - ly) for lx, ly, ux, uy in top_geometry()["keepouts"])
    return (2 * placed_area + memories) / height


def main():
    parser = argparse.ArgumentParser(description="floorplan geometry of release 2.1's top")
    parser.add_argument("level", choices=["fbc_top", "column", "bumps"])
    parser.add_argument("target", nargs="?", help="output folder, or for column the placed area in um2")
    arguments = parser.parse_args()
    if arguments.level == "column":
        width = column_width(float(arguments.target))
        print(f"top column {width:.1f} um, die {STRIP + LANE_OUTLINE[0] + width + TOP_EAST_MARGIN:.1f} um wide")
        return
    if arguments.level == "bumps":
        for net, points in floorplan.bump_sources(top_geometry()).items():
            listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
            print(f"sources.{net} = [{listed}]")
        return
    floorplan.write(top_geometry(), pathlib.Path(arguments.target))


if __name__ == "__main__":
    main()
