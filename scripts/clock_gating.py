import argparse
import collections
import re
import sys


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Fault(Exception):
    pass


def read_activity(path):
    rates = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        # the values end where the file's own loop that applies them begins
        if line.startswith("foreach "):
            break
        found = ACTIVITY.match(line.strip())
        if not found:
            raise Fault(f"{path}:{number}: unparsed line")
        rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        raise Fault(f"{path}: no activity")
    return rates


# registers behind each clock gate, through the buffers and inverters of the tree below it
def registers_behind(path):
    text = open(path).read()
    masters, pins, loads = {}, {}, collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        masters[name] = master
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins[name].items():
            if pin not in ("Y", "GCLK", "QN", "Q") and net.strip():
                loads[net.strip()].append((name, pin))
    if not masters:
        raise Fault(f"{path}: no cells")
    gates = {}
    for name, master in masters.items():
        if not master.startswith("ICG"):
            continue
        count, nets = 0, [pins[name]["GCLK"]]
        while nets:
            for load, pin in loads[nets.pop()]:
                if re.match(r"(BUF|HB|INV|CKINV)", masters[load]) and pin == "A":
                    nets.append(pins[load]["Y"])
                elif pin == "CLK":
                    count += 1
        gates[name] = count
    registers = sum(1 for master in masters.values() if master.startswith(("SDFH", "DFF")))
    return gates, registers


def main():
    parser = argparse.ArgumentParser(description="clock gates: the share of cycles each is open on the workload")
    parser.add_argument("activity", help="activity.tcl of the sign-off's power run")
    parser.add_argument("netlist", help="final netlist of the level")
    arguments = parser.parse_args()
    try:
        rates = read_activity(arguments.activity)
        gates, registers = registers_behind(arguments.netlist)
        clock = rates.get("vclk")
        if not clock:
            raise Fault("no activity on vclk")
        rows, gated, clocked = [], 0, 0.0
        for name, count in sorted(gates.items()):
            if f"{name}.GCLK" not in rates:
                raise Fault(f"no activity on {name}.GCLK")
            share = rates[f"{name}.GCLK"] / clock
            rows.append((name, count, share))
            gated += count
            clocked += count * share
    except (Fault, OSError) as fault:
        print(f"fault: {fault}")
        return 1
    print(f"{'clock gate':70} {'registers':>9} {'open':>6}")
    for name, count, share in sorted(rows, key=lambda row: -row[1] * row[2]):
        print(f"{name:70} {count:9d} {100 * share:5.1f}%")
    free = registers - sum(count for _, count, _ in rows if count)
    print(f"registers {registers}, behind gates {gated}, always clocked {free}")
    print(f"register clock edges on the workload: {100 * (clocked + free) / registers:.1f}% of an ungated design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
