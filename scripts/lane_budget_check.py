import argparse
import fnmatch
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) ([\d.]+) \[get_ports \{?([^}\]]+)\}?\]$")
ROW = re.compile(r"^(\S+)\s+(input|output)\s+(none|-?[\d.]+)\s+(-|-?[\d.]+)\s+(\S+)$")


class Fault(Exception):
    pass


def budgets(sdc):
    """Port budgets of the lane's constraints: (direction, bound, patterns, value) in order."""
    found = []
    for line in Path(sdc).read_text().splitlines():
        match = DELAY.match(line.strip())
        if match:
            direction, bound, value, ports = match.groups()
            found.append((direction, bound, ports.split(), float(value)))
    if not found:
        raise Fault(f"{sdc}: no port budget found")
    return found


def shares(report):
    """Rows of a lane-budgets report: port group, side, latest share, earliest share, worst pin."""
    lines = Path(report).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["port", "side", "outside_ps"]:
        raise Fault(f"{report}: not a lane-budgets report")
    rows = []
    for line in lines[1:]:
        match = ROW.match(line.strip())
        if not match:
            raise Fault(f"{report}: cannot read '{line}'")
        group, side, latest, earliest, pin = match.groups()
        rows.append((group, side, None if latest == "none" else float(latest),
                     None if earliest == "-" else float(earliest), pin))
    if not rows:
        raise Fault(f"{report}: no rows")
    return rows


def pending(path):
    """Misses listed as open: rows 'lane-budgets GROUP/BOUND ... reason' of the pending list."""
    listed = set()
    if path is None:
        return listed
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "lane-budgets":
            listed.update(word for word in words[1:] if re.fullmatch(r"\S+/(max|min)", word))
    return listed


def budget_of(table, direction, bound, group):
    name = group.rstrip("*")
    for entry_direction, entry_bound, patterns, value in table:
        if entry_direction == direction and entry_bound == bound and any(
                fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(name + "0", pattern) for pattern in patterns):
            return value
    return None


def main():
    parser = argparse.ArgumentParser(description="the top's shares of the lanes' edge against the lane's budgets")
    parser.add_argument("sdc", help="the lane's function-mode constraints")
    parser.add_argument("slow", help="lane-budgets report at the slow corner: latest shares")
    parser.add_argument("fast", help="lane-budgets report at the fast corner: earliest shares")
    parser.add_argument("--pending", help="the project's list of open items; a miss listed there is open")
    arguments = parser.parse_args()
    try:
        listed = pending(arguments.pending)
        table = budgets(arguments.sdc)
        checks = [(row, "max") for row in shares(arguments.slow)] + [(row, "min") for row in shares(arguments.fast)]
    except Fault as fault:
        print(f"fault: {fault}\nlane budgets FAIL")
        return 1

    misses = 0
    held = 0
    print(f"{'port':16} {'bound':5} {'share_ps':>9} {'budget_ps':>9} {'margin_ps':>9} pin")
    for (group, side, latest, earliest, pin), bound in checks:
        share = latest if bound == "max" else earliest
        if bound == "min" and side == "output":
            continue
        budget = budget_of(table, side, bound, group)
        if share is None:
            print(f"{group:16} {bound:5} {'none':>9} {'-' if budget is None else f'{budget:.1f}':>9} {'':>9} no path")
            continue
        if budget is None:
            print(f"fault: no {bound} budget for {side} {group} in {arguments.sdc}")
            misses += 1
            continue
        margin = budget - share if bound == "max" else share - budget
        flag = ""
        if margin < 0 and f"{group}/{bound}" in listed:
            flag = "  MISS, listed open"
            held += 1
        elif margin < 0:
            flag = "  MISS"
            misses += 1
        print(f"{group:16} {bound:5} {share:9.1f} {budget:9.1f} {margin:9.1f} {pin}{flag}")
    verdict = "FAIL" if misses else "OPEN" if held else "PASS"
    print(f"lane budgets {verdict}: {misses} over, {held} over and listed open")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
