"""Worst setup paths of a timing report, each put in one group by its cause.

The report is the timer's full report with expanded clocks (report_checks -format
full_clock_expanded). For each path the launch and capture clock arrivals, the cells on the data
path and their delay are read, and the path goes to the first group that fits:

  reset input    starts at the reset port
  ports          starts or ends at another port
  memory access  starts or ends at a memory
  clock skew     the capture clock arrives at least --skew ps (40) before the launch clock
  logic depth    at least --depth (15) cells on the data path
  wire           the rest: few cells, so the time goes to wires and loads
"""

import argparse
import collections
import re
import sys

MEMORIES = ("fakeram", "fakeregfile")
# the last two figures before the edge are the point's delay and time
POINT = re.compile(r"(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def parse(block):
    start = re.search(r"^Startpoint: (\S+)\s+\(([^)]*)\)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)\s+\(([^)]*)\)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack):
        raise ValueError("a path without its start, end or slack:\n" + block[:400])
    lines = block.split("\n")
    edges = [i for i, line in enumerate(lines) if re.search(r"clock \S+ \((?:rise|fall) edge\)", line)]
    arrival = [i for i, line in enumerate(lines) if "data arrival time" in line]
    if len(edges) < 2 or not arrival:
        raise ValueError("a path without its two clock edges:\n" + block[:400])
    period = float(re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock", lines[edges[1]]).group(1))
    # the launch clock runs to the start's clock pin, or to the reference pin of a port's delay
    launch_at, data, started = 0.0, [], False
    for i in range(edges[0] + 1, arrival[0]):
        if "input external delay" in lines[i]:
            started = True
            continue
        point = POINT.search(lines[i])
        if not point:
            continue
        pin, delay, time = point.group(3), float(point.group(1)), float(point.group(2))
        if not started:
            launch_at = time
            if re.search(r"/(CLK|clk|vclk)$", pin):
                started = True
            continue
        data.append((pin, point.group(4), delay, time))
    capture_at = None
    for i in range(edges[1] + 1, len(lines)):
        if "clock uncertainty" in lines[i] or "output external delay" in lines[i]:
            break
        point = POINT.search(lines[i])
        if point:
            capture_at = float(point.group(2)) - period
    if capture_at is None:
        raise ValueError("a path without its capture clock:\n" + block[:400])
    return {
        "start": start.group(1), "start_kind": start.group(2), "end": end.group(1), "end_kind": end.group(2),
        "slack": float(slack.group(1)), "depth": len(data),
        "cell_delay": sum(point[2] for point in data), "skew": capture_at - launch_at,
    }


def cause(path, skew, depth):
    ends = (path["start"], path["end"])
    if path["start"] == "rst_n":
        return "reset input"
    if "port" in path["start_kind"] or "port" in path["end_kind"]:
        return "ports"
    if any(memory in name for name in ends for memory in MEMORIES):
        return "memory access"
    if path["skew"] <= -skew:
        return "clock skew"
    if path["depth"] >= depth:
        return "logic depth"
    return "wire"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--skew", type=float, default=40.0)
    parser.add_argument("--depth", type=int, default=15)
    arguments = parser.parse_args()
    text = open(arguments.report).read()
    found = [parse(block) for block in paths(text)]
    if not found:
        sys.exit(f"{arguments.report}: no path")
    found.sort(key=lambda path: path["slack"])
    groups = collections.Counter()
    print(f"{'slack ps':>8} {'depth':>5} {'cells ps':>8} {'skew ps':>7}  cause          start -> end")
    for path in found:
        group = cause(path, arguments.skew, arguments.depth)
        groups[group] += 1
        if arguments.count:
            print(f"{path['slack']:8.1f} {path['depth']:5d} {path['cell_delay']:8.1f} {path['skew']:7.1f}  "
                  f"{group:14s} {path['start']} -> {path['end']}")
            arguments.count -= 1
    worst = {}
    for path in found:
        worst.setdefault(cause(path, arguments.skew, arguments.depth), path["slack"])
    print("groups: " + ", ".join(f"{group} {groups[group]} (worst {worst[group]:.1f})" for group in sorted(worst, key=worst.get)))


if __name__ == "__main__":
    main()
