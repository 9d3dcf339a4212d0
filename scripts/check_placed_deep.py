import pathlib
import sys
import tomllib
import types

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402
import floorplan_deep  # noqa: E402

# the derivative's chip floorplan gives the top at most 200 x 258 um
OUTLINE_LIMIT = (200.0, 258.0)

# the top keeps 8 chains of its own flops, so that its scan ports stay release 2.0's, and the
# 256-entry write queue lengthens them to about 1,060 flops
CHAIN_LENGTH = 1100

# release 2.0's placed check, whose script runs its checks as it is read: loaded here without that
# last call, so that its geometry and feed points can be the derivative's
RELEASED_CHECK = pathlib.Path(__file__).resolve().parent / "check_placed.py"
check_placed = types.ModuleType("check_placed")
check_placed.__file__ = str(RELEASED_CHECK)
released_source = RELEASED_CHECK.read_text()
if not released_source.rstrip().endswith("\nmain()"):
    print("fault: scripts/check_placed.py no longer ends with its call of main()\nfloorplan and scan targets missed")
    sys.exit(1)
exec(compile(released_source.rstrip()[:-len("main()")], str(RELEASED_CHECK), "exec"), check_placed.__dict__)


def check_bumps(block, geometry):
    # the feed points of release 2.1's sign-off configuration, which the wider die's bumps must give
    configuration = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "fbc_top_deep.toml"
    sources = tomllib.loads(configuration.read_text())["power"]["sources"]
    planned = floorplan.bump_sources(geometry)
    scale = block.getDbUnitsPerMicron()
    for net_name, points in sources.items():
        if sorted(map(tuple, points)) != sorted(planned[net_name]):
            check_placed.fault(f"feed points of {net_name} in the sign-off configuration are not the floorplan's bumps")
        boxes = [box for wire in block.findNet(net_name).getSWires() for box in wire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == "M9"]
        for layer, x, y in points:
            if not any(box.xMin() <= x * scale <= box.xMax() and box.yMin() <= y * scale <= box.yMax()
                       for box in boxes):
                check_placed.fault(f"no {layer} strap of {net_name} under the feed point {x} {y}")
        print(f"{net_name}: {len(points)} feed points on M9 straps")


def check_outline_limit(block):
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    width, height = die.dx() / scale, die.dy() / scale
    print(f"outline {width:g} x {height:g} um, {width * height:g} um2")
    if width > OUTLINE_LIMIT[0] or height > OUTLINE_LIMIT[1]:
        check_placed.fault(f"outline {width:g} x {height:g} um over {OUTLINE_LIMIT[0]:g} x {OUTLINE_LIMIT[1]:g} um")


def check_released_outline():
    # the lanes' column, their places and the west strip are release 2.0's
    released = floorplan_deep.RELEASED_TOP()
    derived = floorplan_deep.top_geometry()
    if derived["macros"]["fbc_lane"] != released["macros"]["fbc_lane"] or derived["die"][3] != released["die"][3]:
        check_placed.fault("lanes or height differ from release 2.0's floorplan")


def main():
    # run by OpenROAD's Python: openroad -python -exit scripts/check_placed_deep.py fbc_top DEF LEF...
    if sys.argv[1] != "fbc_top":
        print("fault: release 2.1 changes only the top\nfloorplan and scan targets missed")
        sys.exit(1)
    floorplan.top_geometry = floorplan_deep.top_geometry
    check_placed.CHAIN_LENGTH = CHAIN_LENGTH
    check_placed.check_bumps = check_bumps
    check_released_outline()
    original_outline = check_placed.check_outline

    def check_outline(level, block, geometry):
        original_outline(level, block, geometry)
        check_outline_limit(block)

    check_placed.check_outline = check_outline
    check_placed.main()


if __name__ == "__main__":
    main()
