import argparse
import sys


def fail(message):
    print(f"splice: {message}")
    sys.exit(1)


# the lines of a DEF and the span of each net in its NETS section
def net_spans(lines, path):
    spans = {}
    start = None
    inside = False
    for number, line in enumerate(lines):
        words = line.strip()
        if words.startswith("NETS "):
            inside = True
            continue
        if words.startswith("END NETS"):
            return spans
        if not inside:
            continue
        if words.startswith("- "):
            start = number
            name = words.split()[1]
        if start is not None and words.endswith(";"):
            spans[name] = (start, number + 1)
            start = None
    fail(f"{path}: no complete NETS section")


def connections(text):
    joined = " ".join(" ".join(text).split())
    cut = joined.find("+ ROUTED")
    return (joined[:cut] if cut >= 0 else joined).rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description="the routed wiring of the changed nets put into the patched DEF")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    if not changed:
        fail(f"{arguments.changed} lists no net")
    with open(arguments.patched) as stream:
        patched = stream.readlines()
    with open(arguments.routed) as stream:
        routed = stream.readlines()
    patched_spans = net_spans(patched, arguments.patched)
    routed_spans = net_spans(routed, arguments.routed)

    replacements = {}
    for name in changed:
        if name not in patched_spans:
            fail(f"{name} is not a net of {arguments.patched}")
        if name not in routed_spans:
            fail(f"{name} is not a regular net of {arguments.routed}")
        before = patched[slice(*patched_spans[name])]
        after = routed[slice(*routed_spans[name])]
        if connections(before) != connections(after):
            fail(f"{name} has other connections in {arguments.routed}")
        if "+ ROUTED" not in " ".join(after):
            fail(f"{name} has no wiring in {arguments.routed}")
        replacements[patched_spans[name][0]] = (patched_spans[name][1], after)

    output = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, lines = replacements[number]
            output += lines
            number = end
        else:
            output.append(patched[number])
            number += 1
    with open(arguments.out, "w") as stream:
        stream.writelines(output)
    print(f"splice: wiring of {len(changed)} nets put into {arguments.out}")


if __name__ == "__main__":
    main()
