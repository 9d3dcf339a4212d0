"""Cells of layouts by the step that put them there, and standard cells by threshold flavour, read
from their DEF: one column a DEF, so that the stages of a level can be set side by side."""

import re
import sys

CLASSES = (
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("timing repair", re.compile(r"^(rebuffer|split|gate_clone|rsz_)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("slew and load repair", re.compile(r"^(max_cap|max_length|max_slew|wire)\d")),
    ("spares", re.compile(r"^spare_")),
    ("taps and fill", None),
    ("logic", None),
)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(path):
    text = open(path).read()
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise SystemExit(f"{path}: no COMPONENTS section")
    classes = dict.fromkeys(name for name, _ in CLASSES)
    classes = {name: 0 for name in classes}
    flavours = {"L": 0, "R": 0, "SL": 0}
    for line in found.group(1).split("\n"):
        component = COMPONENT.match(line)
        if not component:
            continue
        name, master = component.group(1), component.group(2)
        if PHYSICAL.match(master):
            classes["taps and fill"] += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if flavour:
            flavours[flavour.group(1)] += 1
        for label, pattern in CLASSES:
            if pattern is not None and pattern.match(name):
                classes[label] += 1
                break
        else:
            classes["logic"] += 1
    cells = sum(flavours.values())
    if not cells:
        raise SystemExit(f"{path}: no standard cell")
    shares = {flavour: 100.0 * number / cells for flavour, number in flavours.items()}
    return classes, shares


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: cell_classes.py DEF...")
    columns = [count(path) for path in sys.argv[1:]]
    print("class".ljust(22) + "".join(f"{index + 1:>10}" for index in range(len(columns))))
    for label, _ in CLASSES:
        print(label.ljust(22) + "".join(f"{classes[label]:>10}" for classes, _ in columns))
    for flavour, text in (("SL", "SLVT %"), ("L", "LVT %"), ("R", "RVT %")):
        print(text.ljust(22) + "".join(f"{shares[flavour]:>10.1f}" for _, shares in columns))
    for index, path in enumerate(sys.argv[1:]):
        print(f"{index + 1}: {path}")


main()
