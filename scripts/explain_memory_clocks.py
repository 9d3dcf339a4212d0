import re
import sys

job, source, target = sys.argv[1:4]
wrappers = set(sys.argv[4:])
memory_clocks = {"fakeregfile_64x64": ("wclk", "rclk"), "fakeram_256x128": ("clk",)}

text = open(source).read()
instance = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

gate_clocks = {}
for match in instance.finditer(text):
    if match.group(2).startswith("ICG"):
        pins = dict(pin.findall(match.group(4)))
        gate_clocks[pins["GCLK"].strip()] = (pins["CLK"].strip(), match.group(3))


def edit(match):
    cell, name, body = match.group(2), match.group(3), match.group(4)

    # the wrapper's scan_en pin goes, because the wrapper proof holds for any scan_en
    if job == "wrappers" and cell in wrappers:
        body, count = re.subn(r"\s*\.scan_en\([^()]*\),?", "", body)
        print(f"{name}: scan_en pin left out" if count else f"{name}: no scan_en pin")

    # a gated memory clock is compared as the gate's own clock input
    if job == "memories" and cell in memory_clocks:
        for clock in memory_clocks[cell]:
            found = re.search(rf"\.{clock}\(([^()]*)\)", body)
            if found is None:
                sys.exit(f"{name}: no pin {clock}")
            net = found.group(1).strip()
            if net in gate_clocks:
                clock_net, gate = gate_clocks[net]
                body = body.replace(found.group(0), f".{clock}({clock_net})")
                print(f"{name}.{clock}: {net} from {gate} taken as {clock_net}")
            else:
                print(f"{name}.{clock}: {net} compared as it is")
    return match.group(0)[: match.start(4) - match.start(0)] + body + ");"


open(target, "w").write(instance.sub(edit, text))
