import pathlib
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

LANE_UTILIZATION = 48.0
SLVT_SHARE = 32.0
CHAIN_LENGTH = 1000
CHAINS = {"fbc_lane": (0, 4), "fbc_top": (16, 8)}
CHANNEL = 12.0
PIN_LAYERS = {"fbc_lane": {"M4", "M6"}, "fbc_top": {"M4", "M5", "M6", "M7"}}
TOP_LAYER = {"fbc_lane": "M6", "fbc_top": "M7"}

faults = []


def fault(text):
    faults.append(text)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def planned_side(level, port):
    if level == "fbc_lane":
        return "west" if port.startswith("in_") else "east"
    if re.match(r"q\d_", port):
        return "west"
    if port in ("vclk", "rst_n", "scan_en") or port.startswith("scan_"):
        return "south"
    return "east"


def side_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_outline(level, block, geometry):
    die = block.getDieArea()
    planned = [round(value * block.getDbUnitsPerMicron()) for value in geometry["die"]]
    if [die.xMin(), die.yMin(), die.xMax(), die.yMax()] != planned:
        fault(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()} is not the planned outline {planned}")
    if level == "fbc_lane" and die.dx() != 2 * die.dy():
        fault(f"lane outline {microns(block, die.dx())} x {microns(block, die.dy())} um is not 2:1")


def check_utilization(level, block, geometry):
    physical = ("FILLER", "DECAP")
    area = sum(inst.getMaster().getArea() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(physical))
    lx, ly, ux, uy = (round(value * block.getDbUnitsPerMicron()) for value in geometry["core"])
    utilization = 100.0 * area / ((ux - lx) * (uy - ly))
    print(f"utilization {utilization:.1f}% (cells with taps and macros over the core)")
    if level == "fbc_lane" and utilization > LANE_UTILIZATION:
        fault(f"lane utilization {utilization:.1f}% over {LANE_UTILIZATION}%")


def check_flavours(block):
    flavours = [re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName()) for inst in block.getInsts()]
    flavours = [found.group(1) for found in flavours if found]
    share = 100.0 * flavours.count("SL") / len(flavours)
    print(f"SLVT {share:.1f}% of {len(flavours)} cells")
    if share > SLVT_SHARE:
        fault(f"SLVT share {share:.1f}% over {SLVT_SHARE}%")


def check_macros(block, geometry):
    scale = block.getDbUnitsPerMicron()
    for master, slots in geometry["macros"].items():
        instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                           key=lambda inst: inst.getName())
        if len(instances) != len(slots):
            fault(f"{len(instances)} instances of {master} for {len(slots)} slots")
            continue
        for inst, (x, y, orientation) in zip(instances, slots):
            box = inst.getBBox()
            if inst.getOrient() != orientation:
                fault(f"{inst.getName()} is {inst.getOrient()}, planned {orientation}")
            if abs(box.xMin() - x * scale) > scale or abs(box.yMin() - y * scale) > scale:
                fault(f"{inst.getName()} at {box.xMin() / scale} {box.yMin() / scale}, planned {x} {y}")
    for lx, ly, ux, uy in geometry["keepouts"]:
        inside = [inst.getName() for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")
                  and inst.getBBox().xMin() < ux * scale and inst.getBBox().xMax() > lx * scale
                  and inst.getBBox().yMin() < uy * scale and inst.getBBox().yMax() > ly * scale]
        if inside:
            fault(f"{len(inside)} cells in the keep-out {lx} {ly} {ux} {uy}, such as {inside[0]}")


def check_channels(block):
    lanes = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fbc_lane"),
                   key=lambda box: box.yMin())
    if len({box.xMin() for box in lanes}) != 1:
        fault("lanes are not in one column")
    for lower, upper in zip(lanes, lanes[1:]):
        channel = microns(block, upper.yMin() - lower.yMax())
        print(f"channel {channel:.3f} um")
        if channel > CHANNEL:
            fault(f"channel of {channel:.3f} um between lanes, over {CHANNEL} um")


def check_pins(level, block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fault(f"port {bterm.getName()} has no pin")
            continue
        box = pins[0].getBoxes()[0]
        side = side_of(block, box)
        if side != planned_side(level, bterm.getName()):
            fault(f"port {bterm.getName()} on the {side} edge")
        layer = box.getTechLayer().getName()
        if layer not in PIN_LAYERS[level]:
            fault(f"port {bterm.getName()} on {layer}")


def check_bumps(block, geometry):
    # the feed points that sign-off takes, which the floorplan's bumps must give
    configuration = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "fbc_top.toml"
    sources = tomllib.loads(configuration.read_text())["power"]["sources"]
    planned = floorplan.bump_sources(geometry)
    scale = block.getDbUnitsPerMicron()
    for net_name, points in sources.items():
        if sorted(map(tuple, points)) != sorted(planned[net_name]):
            fault(f"feed points of {net_name} in the sign-off configuration are not the floorplan's bumps")
        boxes = [box for wire in block.findNet(net_name).getSWires() for box in wire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == "M9"]
        for layer, x, y in points:
            if not any(box.xMin() <= x * scale <= box.xMax() and box.yMin() <= y * scale <= box.yMax()
                       for box in boxes):
                fault(f"no {layer} strap of {net_name} under the feed point {x} {y}")
        print(f"{net_name}: {len(points)} feed points on M9 straps")


def repeater(inst):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    name = inst.getMaster().getName()
    if name.startswith("BUF"):
        return 0
    if name.startswith("INV"):
        return 1
    return None


def source(net):
    """What drives a net through buffers and inverters alone, with the inversions on the way modulo 2:
    an input port's name, an (instance name, pin) pair, or None for an undriven net."""
    inverted = 0
    while True:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inverted
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, inverted
        kind = repeater(driver.getInst())
        if kind is None:
            return (driver.getInst().getName(), driver.getMTerm().getName()), inverted
        inverted ^= kind
        net = driver.getInst().findITerm("A").getNet()


def check_chains(level, block):
    # each scan input is traced back to what feeds it, so that a chain is a list of successors
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    successors = {}
    for inst in flops:
        key, _ = source(inst.findITerm("SI").getNet())
        successors.setdefault(key, []).append(inst.getName())
    for key, names in successors.items():
        if len(names) > 1:
            fault(f"{key} feeds {len(names)} scan inputs, such as {names[0]}")

    first, count = CHAINS[level]
    chained = 0
    for port in range(first, first + count):
        key = f"scan_in[{port}]"
        length = 0
        while len(successors.get(key, [])) == 1 and length <= len(flops):
            key = (successors[key][0], "QN")
            length += 1
        end, _ = source(block.findBTerm(f"scan_out[{port}]").getNet())
        if end != key:
            fault(f"chain {port} ends after {length} flip-flops at {key}, and scan_out[{port}] comes from {end}")
        print(f"chain {port}: {length} flip-flops")
        if length > CHAIN_LENGTH:
            fault(f"chain {port} of {length} flip-flops, over {CHAIN_LENGTH}")
        chained += length
    if chained != len(flops):
        fault(f"{chained} of {len(flops)} scan flip-flops on the chains")

    # the lanes' chains run from the top's ports to its ports through repeaters alone
    if level == "fbc_top":
        lane_chains = CHAINS["fbc_lane"][1]
        for port in range(4 * lane_chains):
            lane = f"u_lane{port // lane_chains}"
            bit = port % lane_chains
            found = source(block.findInst(lane).findITerm(f"scan_in[{bit}]").getNet())
            if found != (f"scan_in[{port}]", 0):
                fault(f"{lane}/scan_in[{bit}] comes from {found[0]}, not from scan_in[{port}] through repeaters")
            found = source(block.findBTerm(f"scan_out[{port}]").getNet())
            if found != ((lane, f"scan_out[{bit}]"), 0):
                fault(f"scan_out[{port}] comes from {found[0]}, not from {lane}/scan_out[{bit}] through repeaters")


def setting(level, name):
    """The last value that the level's settings or the shared ones give a flow variable."""
    folder = pathlib.Path(__file__).resolve().parent.parent / "flow"
    found = None
    for path in (folder / "common.mk", folder / f"{level}.mk"):
        for match in re.finditer(rf"^export {name}\s*=\s*(\S+)", path.read_text(), re.MULTILINE):
            found = match.group(1)
    return found


def check_settings(level):
    layer = setting(level, "MAX_ROUTING_LAYER")
    if layer != TOP_LAYER[level]:
        fault(f"routing ends at {layer or 'no layer'}, planned {TOP_LAYER[level]}")
    first, count = CHAINS[level]
    if setting(level, "SCAN_CHAINS") != str(count) or setting(level, "SCAN_FIRST_PORT") != str(first):
        fault(f"scan settings give chains from port {setting(level, 'SCAN_FIRST_PORT')}, "
              f"{setting(level, 'SCAN_CHAINS')} of them, planned {count} from port {first}")


def main():
    # run by OpenROAD's Python: openroad -python -exit scripts/check_placed.py LEVEL DEF LEF...
    level, definition, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(definition)
    block = design.getBlock()
    geometry = floorplan.lane_geometry() if level == "fbc_lane" else floorplan.top_geometry()

    check_outline(level, block, geometry)
    check_utilization(level, block, geometry)
    check_flavours(block)
    check_macros(block, geometry)
    if level == "fbc_top":
        check_channels(block)
        check_bumps(block, geometry)
    check_pins(level, block)
    check_chains(level, block)
    check_settings(level)

    for text in faults:
        print(f"fault: {text}")
    print("floorplan and scan targets " + ("missed" if faults else "met"))
    sys.exit(1 if faults else 0)


main()
