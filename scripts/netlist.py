import re
from dataclasses import dataclass, field


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expand(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [bit for part in text[1:-1].split(",") for bit in expand(part, widths)]
    select = re.fullmatch(r"\\?([^\s\[]+)\s*\[(\d+):(\d+)\]", text)
    if select:
        return bits(select.group(1), (int(select.group(2)), int(select.group(3))))
    name = net_name(text)
    return bits(name, widths.get(name))


def port_bits(module):
    return {direction: [bit for name, kind in module.ports.items() if kind == direction
                        for bit in bits(name, module.widths.get(name))]
            for direction in ("input", "output")}


# gate-level netlists as written by the layout flow: one declaration or instance a statement
def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                read_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = net_name(name)
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = kind
        return
    assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
    if assignment:
        target = expand(assignment.group(1), module.widths)
        source = expand(assignment.group(2), module.widths)
        module.assigns.extend(zip(target, source))
        return
    instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if instance:
        cell, name, body = instance.groups()
        pins = {pin: connection for pin, connection in
                re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body)}
        module.instances.append((cell, net_name(name), pins))


# ports of a module in source text, ANSI or not, with constant widths
def read_ports(text, name):
    text = strip_comments(text)
    match = re.search(rf"\bmodule\s+{re.escape(name)}\b(.*?)\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not match:
        raise ValueError(f"module {name} not found")
    header, body = match.group(2), match.group(3)
    if not re.search(r"\b(input|output)\b", header):
        header = re.sub(r"\b(function|task)\b.*?\bend(function|task)\b", " ", body, flags=re.S)
    module = Module(name)
    pattern = r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([\w\\$.\[\]]+)"
    for kind, msb, lsb, port in re.findall(pattern, header):
        port = net_name(port)
        module.ports[port] = kind
        if msb:
            module.widths[port] = (int(msb), int(lsb))
    return module
