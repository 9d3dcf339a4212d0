import argparse
import re
import sys


def fail(message):
    print(f"change netlist: {message}")
    sys.exit(1)


# the one module of a flat gate-level netlist: its ports by direction, wires and instances
def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one")
    name, header, body = modules[0]
    ports = {}
    for direction, port in re.findall(r"\b(input|output)\s+(\w+)", header):
        ports[port] = direction
    if not ports:
        fail(f"{path}: module {name} has no ports")
    wires = []
    cells = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"wire (\w+(?:\s*,\s*\w+)*)", statement)
        if match:
            wires += [wire.strip() for wire in match.group(1).split(",")]
            continue
        match = re.fullmatch(r"(\w+) (\w+) \((.*)\)", statement)
        if not match:
            fail(f"{path}: cannot parse '{statement}'")
        cell, instance, connections = match.groups()
        pins = re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", connections)
        if len(pins) != connections.count("."):
            fail(f"{path}: cannot parse the connections of {instance}")
        cells.append((instance, cell, pins))
    known = set(ports) | set(wires)
    for instance, cell, pins in cells:
        for pin, net in pins:
            if net not in known:
                fail(f"{path}: {instance}/{pin} is on {net}, which is neither a port nor a wire")
    return name, ports, wires, cells


def main():
    parser = argparse.ArgumentParser(description="the change netlist as Tcl lists for the layout stage")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    name, ports, wires, cells = read_netlist(arguments.netlist)
    with open(arguments.out, "w") as stream:
        stream.write(f"# written by scripts/meco_change.py from {arguments.netlist}\n")
        stream.write(f"set change_module {name}\n")
        stream.write("set change_inputs {%s}\n" % " ".join(p for p, d in ports.items() if d == "input"))
        stream.write("set change_outputs {%s}\n" % " ".join(p for p, d in ports.items() if d == "output"))
        stream.write("set change_wires {%s}\n" % " ".join(wires))
        stream.write("set change_cells {\n")
        for instance, cell, pins in cells:
            stream.write("  {%s %s {%s}}\n" % (instance, cell, " ".join(f"{pin} {net}" for pin, net in pins)))
        stream.write("}\n")
    print(f"change netlist: {name}, {len(cells)} cells, {len(ports)} ports, {len(wires)} wires")


if __name__ == "__main__":
    main()
