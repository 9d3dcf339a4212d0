"""Share of SLVT cells in final layouts, read from their DEF: every standard cell counts, fill
and taps aside; more than the specification's 32% at a level fails."""

import re
import sys

SLVT_SHARE = 32.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def share(path):
    text = open(path).read()
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise SystemExit(f"{path}: no COMPONENTS section")
    flavours = []
    for line in found.group(1).split("\n"):
        cell = CELL.match(line)
        if not cell or PHYSICAL.match(cell.group(1)):
            continue
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", cell.group(1))
        if flavour:
            flavours.append(flavour.group(1))
    if not flavours:
        raise SystemExit(f"{path}: no standard cell")
    return 100.0 * flavours.count("SL") / len(flavours), len(flavours)


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: vt_share.py DEF...")
    failed = False
    for path in sys.argv[1:]:
        percent, cells = share(path)
        verdict = "over" if percent > SLVT_SHARE else "within"
        print(f"{path}: SLVT {percent:.1f}% of {cells} cells, {verdict} {SLVT_SHARE:.0f}%")
        failed |= percent > SLVT_SHARE
    sys.exit(1 if failed else 0)


main()
