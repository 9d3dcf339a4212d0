#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import expand, read_netlist

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
PARTS = ["internal", "switching", "leakage"]
FIGURES = ["power_mw"] + [f"{name}_power_mw" for name in PARTS + GROUPS]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01

# rows that go by the instance's own name, whatever it drives
NAMED_ROWS = [
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$"), "port buffers"),
]
SPECIAL_ROWS = ["memories", "clock tree", "hold buffers", "port buffers", "spare cells", "physical cells", "unattributed"]


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_file(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


# figures and instances as the sign-off wrote them
def read_power(folder):
    try:
        report = json.loads(read_file(folder / "report.json"))
    except json.JSONDecodeError as error:
        raise Failure(f"{folder / 'report.json'}: {error}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name]):
            raise Failure(f"{folder / 'report.json'} has no figure {name}")

    table = folder / "power" / "instances.tsv"
    lines = read_file(table).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{table}: the header is not {' '.join(COLUMNS)}")
    instances = {}
    parts = dict.fromkeys(PARTS, 0.0)
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or fields[0] in instances:
            raise Failure(f"{table} line {index} cannot be parsed: {line!r}")
        values = [number(text, f"{table} line {index}") for text in fields[2:]]
        if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-6, abs_tol=1e-12):
            raise Failure(f"{table} line {index}: the total is not internal plus switching plus leakage")
        instances[fields[0]] = (fields[1], values[3] * 1e3)
        for name, value in zip(PARTS, values):
            parts[name] += value * 1e3

    total = figures["power_mw"]
    groups = sum(figures[f"{name}_power_mw"] for name in GROUPS)
    if abs(groups - total) > TOLERANCE * total:
        raise Failure(f"{folder}: the groups add up to {groups:.3f} mW against a total of {total:.3f} mW")
    for name in PARTS:
        if abs(parts[name] - figures[f"{name}_power_mw"]) > TOLERANCE * total:
            raise Failure(f"{table}: the instances' {name} power is {parts[name]:.3f} mW, "
                          f"and report.json gives {figures[f'{name}_power_mw']:.3f} mW")

    # the sign-off adds a set figure to each memory, and to each partition the total of its own
    # run, outside the instance table and the internal, switching and leakage figures
    blocks = {master: float(value) for note in report.get("checks", {}).get("power", {}).get("notes", [])
              for master, value in re.findall(r"^each (\S+) counts with the ([\d.e+-]+) mW of its own run", note)}
    added = total - sum(parts.values())
    return {"name": report.get("name", folder.name), "top": report.get("top"), "figures": figures,
            "instances": instances, "added": added, "blocks": blocks}


# pin directions and signal pins of every master, from the abstracts that the sign-off read
def read_abstracts(folder):
    script = folder / "layout" / "export.tcl"
    listed = re.search(r"set ::so::lefs \[list (.*)\]", read_file(script))
    if not listed:
        raise Failure(f"{script} names no abstracts")
    masters = {}
    for name in re.findall(r'"([^"]+)"', listed.group(1)):
        path = script.parent / name
        master = pin = None
        for line in read_file(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}, "block": False})
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                master["block"] = True
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                master["pins"].setdefault(pin, words[1])
            elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                master["pins"].pop(pin, None)
            elif words[:2] == ["END", pin]:
                pin = None
    return masters


def unit_of(name):
    path = name.split(".")[:-1][:2]
    return ".".join(re.sub(r"\[\d+\]$|\d+$", lambda index: "[*]" if "[" in index.group() else "*", part)
                    for part in path)


def units(folder, run):
    top = run["top"]
    netlist = folder / "layout" / "final.v"
    read_file(netlist)
    module = read_netlist([netlist]).get(top)
    if module is None:
        raise Failure(f"{netlist} has no module {top}")
    masters = read_abstracts(folder)
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_file(folder / "power" / "clocks.log"), re.M)}
    alias = dict(module.assigns)

    # a unit holds registers; clock gates and memories outside one go to the level above
    registers = {unit_of(name) for name, group in groups.items() if group == "sequential"}

    def unit_for(name):
        return unit_of(name) if unit_of(name) in registers else unit_of(name).split(".")[0]

    drivers = {}
    inputs = defaultdict(list)
    cells = {}
    for master, name, pins in module.instances:
        if master not in masters:
            raise Failure(f"{folder}: no abstract gives the pins of {master}")
        if name not in run["instances"]:
            raise Failure(f"{folder}: {name} is in the netlist but not in the instance table")
        cells[name] = master
        for pin, connection in pins.items():
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise Failure(f"{folder}: {master} has no signal pin {pin}")
            for net in expand(connection, module.widths):
                net = alias.get(net, net)
                if direction == "OUTPUT":
                    drivers[net] = name
                else:
                    inputs[name].append(net)

    # rows by name: partitions, memories, the tree, buffers, and named logic
    row = {}
    anchor = {}
    for name, (master, _) in run["instances"].items():
        if name not in cells:
            if master not in masters or masters[master]["pins"]:
                raise Failure(f"{folder}: {name} is in the instance table but not in the netlist")
            row[name] = "physical cells"
        elif masters[master]["block"]:
            row[name] = name if "." not in name else "memories"
            if "." in name:
                anchor[name] = unit_for(name)
        elif groups.get(name) == "clock" and "." not in name:
            row[name] = "clock tree"
        elif named := next((label for pattern, label in NAMED_ROWS if pattern.search(name)), None):
            row[name] = named
        elif "." in name:
            row[name] = anchor[name] = unit_for(name)
        elif "$" in name:
            row[name] = anchor[name] = f"{top} (root)"

    # any other cell goes to the unit that its output reaches first, through logic and buffers,
    # and where several are reached at that depth, to the one with most cells there
    passing = {name for name in cells if name not in anchor and row.get(name) in (None, "hold buffers", "port buffers")}
    reached = dict(anchor)
    frontier = set(anchor)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver in passing and driver not in reached:
                    votes[driver][reached[name]] += 1
        for name, counts in votes.items():
            reached[name] = min(counts, key=lambda unit: (-counts[unit], unit))
        frontier = set(votes)

    # what reaches no unit (logic into the ports alone) goes to its drivers' unit
    pending = passing - reached.keys()
    while pending:
        found = {}
        for name in pending:
            counts = Counter(reached[drivers[net]] for net in inputs[name] if drivers.get(net) in reached)
            if counts:
                found[name] = min(counts, key=lambda unit: (-counts[unit], unit))
        if not found:
            break
        reached.update(found)
        pending -= found.keys()

    power = defaultdict(float)
    for name, (master, milliwatts) in run["instances"].items():
        power[row.get(name) or reached.get(name, "unattributed")] += milliwatts

    # the added macro power: partitions by their own run, the rest on the memories
    remainder = run["added"]
    for name, master in cells.items():
        if row.get(name) == name and master in run["blocks"]:
            power[name] += run["blocks"][master]
            remainder -= run["blocks"][master]
    if "memories" in power:
        power["memories"] += remainder
    total = sum(power.values())
    if abs(total - run["figures"]["power_mw"]) > TOLERANCE * run["figures"]["power_mw"]:
        raise Failure(f"{folder}: the instances add up to {total:.3f} mW against a reported total of "
                      f"{run['figures']['power_mw']:.3f} mW")
    return power


def group_rows(run):
    figures = run["figures"]
    rows = {name: figures[f"{name}_power_mw"] for name in GROUPS}
    rows["total"] = figures["power_mw"]
    rows["leakage, within the groups"] = figures["leakage_power_mw"]
    rows["macro beyond Liberty, within macro"] = run["added"]
    return rows


# partitions, the root, units, then rows by kind
def order(names, partitions):
    def key(name):
        if name in SPECIAL_ROWS:
            return 3, SPECIAL_ROWS.index(name), name
        return (0 if name in partitions else 1 if name.endswith("(root)") else 2), 0, name
    return sorted(names, key=key)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def change(before, after):
    if before == 0:
        return "new" if after else "0"
    return f"{round(100 * (after - before) / before, 1) + 0:+.1f}"


def table(title, first, tables, befores):
    names = list(tables[0])
    if first == "unit":
        partitions = {name for rows in tables + befores for name in rows.partitions}
        names = {name for rows in tables + befores for name, value in rows.items()
                 if name in partitions or name != "total" and round(value, 3)}
        names = order(names, partitions) + ["total"]
    if not befores:
        return list_table(title, [first] + [rows.label for rows in tables],
                          [[name] + [f"{rows.get(name, 0):.3f}" for rows in tables] for name in names])
    header = [first]
    for before, after in zip(befores, tables):
        header += [before.label, after.label, "change (mW)", "change (%)"]
    lines = []
    for name in names:
        cells = [name]
        for before, after in zip(befores, tables):
            old, new = before.get(name, 0), after.get(name, 0)
            cells += [f"{old:.3f}", f"{new:.3f}", f"{round(new - old, 3) + 0:+.3f}", change(old, new)]
        lines.append(cells)
    return list_table(title, header, lines)


class Rows(dict):
    label = ""
    partitions = ()


def collect(folders, with_units):
    groups, unit_tables = [], []
    for folder in folders:
        run = read_power(folder)
        groups.append(Rows(group_rows(run)))
        if with_units:
            power = Rows(units(folder, run))
            power.partitions = {name for name in power if name in run["instances"]}
            power["total"] = sum(power.values())
            unit_tables.append(power)
        for rows in groups[-1:] + unit_tables[-1:]:
            rows.label = run["name"]
    return groups, unit_tables


def main():
    parser = argparse.ArgumentParser(description="Power by group and by unit from the sign-off's power runs.")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders")
    parser.add_argument("--before", nargs="+", type=Path, default=[],
                        help="run folders to compare with, one for each run and in the same order")
    parser.add_argument("--groups-only", action="store_true", help="leave out the table by unit")
    arguments = parser.parse_args()
    if arguments.before and len(arguments.before) != len(arguments.runs):
        parser.error("--before needs one run folder for each run")

    try:
        groups, unit_tables = collect(arguments.runs, not arguments.groups_only)
        before_groups, before_units = collect(arguments.before, not arguments.groups_only)
    except Failure as failure:
        print(f"power_table: {failure}", file=sys.stderr)
        return 1

    print(table("Power by group (mW)", "group", groups, before_groups))
    if unit_tables:
        print(table("Power by unit (mW)", "unit", unit_tables, before_units))
    for rows in unit_tables + before_units:
        if empty := sorted(name for name in rows.partitions if not rows[name]):
            print(f".. note:: In {rows.label}, {', '.join(empty)} count 0 mW, since the sign-off found no run of their own.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
