import argparse
import re
import sys
from collections import defaultdict

from netlist import expand, net_name

BUFFER = re.compile(r"^(BUF|HB\d)")
PLACES = ("scan shift", "function", "memory inputs", "output ports", "other")


class NetlistError(Exception):
    pass


# comments become blanks of the same lines, so that line numbers hold
def strip_comments(text):
    blank = lambda match: re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_module(path, text, match):
    module = Module(match.group(1))
    line = text.count("\n", 0, match.start(3)) + 1
    for statement in match.group(3).split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if statement and not read_statement(module, statement):
            raise NetlistError(f"{path}:{start}: cannot parse '{' '.join(statement.split())[:60]}'")
    return module


def read_statement(module, statement):
    declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^\[\]]+)", statement, flags=re.S)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = net_name(name)
            if not name:
                return False
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = kind
        return True
    assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
    if assignment:
        targets = expand(assignment.group(1), module.widths)
        sources = expand(assignment.group(2), module.widths)
        if len(targets) != len(sources):
            return False
        module.assigns.extend(zip(targets, sources))
        return True
    instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, flags=re.S)
    if instance:
        cell, name, body = instance.groups()
        pattern = r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)"
        if re.sub(pattern, "", body).replace(",", "").strip():
            return False
        pins = {pin: expand(connection, module.widths) for pin, connection in re.findall(pattern, body)}
        module.instances.append((cell, net_name(name), pins))
        return True
    return False


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as file:
                text = strip_comments(file.read())
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        found = list(re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S))
        if not found:
            raise NetlistError(f"{path}: no module")
        gaps = zip([0] + [match.end() for match in found], [match.start() for match in found] + [len(text)])
        for start, end in gaps:
            stray = re.search(r"\S", text[start:end])
            if stray:
                line = text.count("\n", 0, start + stray.start()) + 1
                raise NetlistError(f"{path}:{line}: text outside a module")
        for match in found:
            module = read_module(path, text, match)
            modules[module.name] = module
    return modules


def top_module(modules, name):
    if name:
        if name not in modules:
            raise NetlistError(f"module {name} not found")
        return modules[name]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [module for module in modules.values() if module.name not in used]
    if len(roots) != 1:
        raise NetlistError(f"{len(roots)} modules are instantiated nowhere: give --top")
    return roots[0]


# each hold buffer is placed by the pins that its output reaches, through further buffers
def count(module, hold_name, memory):
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for target, source in module.assigns:
        alias[find(target)] = find(source)

    outputs = {find(bit) for name, kind in module.ports.items() if kind == "output"
               for bit in expand(name, module.widths)}
    loads = defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                loads[find(net)].append((cell, name, label))

    holds = [(cell, name, pins) for cell, name, pins in module.instances if re.fullmatch(hold_name, name)]
    outputs_of = {name: pins.get("Y", []) for cell, name, pins in module.instances if BUFFER.match(cell)}
    table = {place: [0, set()] for place in PLACES}
    for cell, name, pins in holds:
        if not BUFFER.match(cell) or len(pins.get("Y", [])) != 1:
            raise NetlistError(f"hold buffer {name} is a {cell} without one output Y")
        places = set()
        ends = set()
        pending = [(find(pins["Y"][0]), name)]
        seen = set()
        while pending:
            net, driver = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                places.add("output ports")
                ends.add(("port", net))
            for load_cell, load_name, pin in loads[net]:
                if load_name == driver and pin == "Y":
                    continue
                if BUFFER.match(load_cell) and pin == "A" and len(outputs_of.get(load_name, [])) == 1:
                    pending.append((find(outputs_of[load_name][0]), load_name))
                    continue
                if pin == "SI" or pin.startswith("scan_in["):
                    places.add("scan shift")
                elif re.match(memory, load_cell):
                    places.add("memory inputs")
                else:
                    places.add("function")
                ends.add((load_name, pin))
        place = places.pop() if len(places) == 1 else "other"
        table[place][0] += 1
        table[place][1] |= ends
    return len(module.instances), table


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a netlist by where they sit")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", help="module to count in; the one instantiated nowhere by default")
    parser.add_argument("--name", default=r"hold\d+", help="pattern of the hold buffers' instance names")
    parser.add_argument("--memory", default=r"fake(ram|regfile)_", help="pattern of the memories' cells")
    args = parser.parse_args()

    try:
        module = top_module(read_netlists(args.netlists), args.top)
        cells, table = count(module, args.name, args.memory)
        if not cells:
            raise NetlistError(f"module {module.name} has no cells")
    except NetlistError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1

    print(f"{module.name}: {cells} cells")
    print(f"{'place':<16}{'buffers':>9}{'endpoints':>11}")
    for place in PLACES:
        buffers, ends = table[place]
        print(f"{place:<16}{buffers:>9}{len(ends):>11}")
    print(f"{'total':<16}{sum(buffers for buffers, _ in table.values()):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
