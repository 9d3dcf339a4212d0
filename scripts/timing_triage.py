import argparse
import re


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        # the data path begins at the start point; with expanded clocks the tree comes first
        begin = re.search(rf"[\^v] {re.escape(start.group(1))}[/ ]", arrival)
        cells = re.findall(r"[\^v] (\S+)/\S+ \((\S+)\)", arrival[begin.start() if begin else 0:])
        logic = [name for name, cell in cells if name != start.group(1) and not cell.startswith(("SDFH", "DFF"))]
        yield {
            "slack": float(slack.group(1)),
            "start": start.group(1),
            "end": end.group(1),
            "depth": len(logic),
        }


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(ports)"


def main():
    parser = argparse.ArgumentParser(description="worst paths of a timing report, by start, end and logic depth")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    found = sorted(paths(open(arguments.report).read()), key=lambda path: path["slack"])
    print(f"{'slack ps':>9} {'depth':>5}  start -> end")
    for path in found[:arguments.count]:
        print(f"{path['slack']:9.1f} {path['depth']:5d}  {path['start']} -> {path['end']}")


main()
