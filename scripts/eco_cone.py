import argparse
import re
import sys
from collections import defaultdict

from netlist import read_netlist

CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


# output pins of the macros, from their abstracts
def macro_outputs(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                    outputs[macro].add(pin)
    return outputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", required=True, help="name of the changed register, up to its type suffix")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    module = read_netlist([arguments.netlist])[arguments.top]
    macros = macro_outputs(arguments.lef)
    if module.assigns:
        sys.exit(f"fault: {len(module.assigns)} assignments in the netlist, which the cone copy does not take")

    drivers = {}
    cells = {}
    for master, name, pins in module.instances:
        cells[name] = (master, pins)
        outputs = macros.get(master, CELL_OUTPUTS)
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net.lstrip("\\").strip()] = (name, pin)

    registers = [name for name, (master, _) in cells.items()
                 if SEQUENTIAL.match(master) and name.split("$")[0] == arguments.register]
    if len(registers) != 1:
        sys.exit(f"fault: {len(registers)} registers named {arguments.register}")
    register = registers[0]
    start = cells[register][1]["D"].lstrip("\\").strip()

    # combinational fan-in of D, up to registers, macros and ports
    inputs = {name for name, kind in module.ports.items() if kind == "input"}
    cone = []
    boundary = {}
    seen = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if SEQUENTIAL.match(master) or master in macros:
                boundary[net] = ("pin", name, pin)
                continue
            cone.append(name)
            for other, other_net in pins.items():
                if other not in CELL_OUTPUTS and other_net:
                    pending.append(other_net.lstrip("\\").strip())
        elif net.split("[")[0] in inputs:
            boundary[net] = ("port", net)
        else:
            sys.exit(f"fault: net {net} in the cone has no driver")

    with open(arguments.out, "w") as file:
        file.write(f"set eco_register {tcl_word(register)}\n")
        file.write(f"set eco_output {tcl_word(start)}\n")
        file.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {tcl_word(net.lstrip(chr(92)).strip())}" for pin, net in sorted(pins.items()) if net)
            file.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        file.write("}\n")
        file.write("set eco_boundary {\n")
        for net in sorted(boundary):
            file.write(f"  {{{tcl_word(net)} {' '.join(tcl_word(word) for word in boundary[net])}}}\n")
        file.write("}\n")

    masters = defaultdict(int)
    for name in cone:
        masters[cells[name][0]] += 1
    print(f"register {register}, D net {start}")
    print(f"cone: {len(cone)} cells, {len(boundary)} boundary nets "
          f"({sum(1 for value in boundary.values() if value[0] == 'port')} ports)")
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
