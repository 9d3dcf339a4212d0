import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist import bits, expand, net_name, port_bits, read_netlist

FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
WALK = 8
RANDOM_BITS = 32


# scan paths of one module: what each net feeds, past buffers and inverters, up to a scan input
# of a flop or a lane or a scan output
class Paths:
    def __init__(self, modules, module):
        self.children = {}
        self.loads = {}
        for target, source in module.assigns:
            self.add(source, ("net", target, 0))
        for bit in port_bits(module)["output"]:
            if bit.startswith("scan_out["):
                self.add(bit, ("out", bit, 0))
        for cell, name, pins in module.instances:
            if FLOP.match(cell) and "SI" in pins:
                self.add(net_name(pins["SI"]), ("flop", name, net_name(pins.get("QN", ""))))
            elif BUFFER.match(cell) and "A" in pins:
                self.add(net_name(pins["A"]), ("net", net_name(pins.get("Y", "")), 1 if INVERTER.match(cell) else 0))
            elif cell in modules:
                child = modules[cell]
                connections = {}
                for pin, connection in pins.items():
                    if pin in child.ports:
                        connections.update(zip(bits(pin, child.widths.get(pin)), expand(connection, module.widths)))
                self.children[name] = (cell, connections)
                for port_bit in port_bits(child)["input"]:
                    if port_bit.startswith("scan_in[") and port_bit in connections:
                        self.add(connections[port_bit], ("down", name, port_bit))

    def add(self, wire, step):
        self.loads.setdefault(wire, []).append(step)

    # scan sinks of a net, each with the inversions on the way
    def sinks(self, wire, inversions=0, depth=0):
        found = []
        for kind, target, value in self.loads.get(wire, []):
            if kind == "net" and depth < 64:
                found += self.sinks(target, inversions + value, depth + 1)
            elif kind != "net":
                found.append((kind, target, value, inversions))
        return found


def trace(modules, paths, top, start):
    frames = [(top, "")]
    current = start
    flops = []
    visited = set()
    inversions = 0
    while True:
        module, prefix = frames[-1]
        if module not in paths:
            paths[module] = Paths(modules, modules[module])
        sinks = paths[module].sinks(current)
        if len(sinks) != 1:
            return None, f"net {prefix}{current} feeds {len(sinks)} scan inputs or ports: {sinks[:4]}"
        kind, target, value, steps = sinks[0]
        inversions += steps
        if kind == "flop":
            if prefix + target in visited:
                return None, f"chain returns to {prefix}{target}"
            visited.add(prefix + target)
            flops.append(prefix + target)
            inversions += 1
            current = value
        elif kind == "down":
            cell, _ = paths[module].children[target]
            frames.append((cell, f"{prefix}{target}/"))
            current = value
        elif len(frames) == 1:
            return (target, flops, inversions % 2), None
        else:
            frames.pop()
            parent, parent_prefix = frames[-1]
            instance = prefix[len(parent_prefix):-1]
            connections = paths[parent].children[instance][1]
            if target not in connections:
                return None, f"output {prefix}{target} is not connected"
            current = connections[target]


def count_flops(modules, name):
    total = 0
    for cell, _, _ in modules[name].instances:
        if FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += count_flops(modules, cell)
    return total


def pattern(chain):
    generator = random.Random(chain)
    walking_one = [1] + [0] * (WALK - 1)
    walking_zero = [0] + [1] * (WALK - 1)
    return walking_one + walking_zero + [generator.randint(0, 1) for _ in range(RANDOM_BITS)]


# the kit has behavioural models of its RVT cells only; the flavours share their function
def simulation_copy(source, target):
    text = Path(source).read_text()
    target.write_text(re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text))


def write_bench(path, top, module, width, cycles):
    ties = [name for name in module.ports if module.ports[name] == "input" and name not in ("vclk", "scan_in")]
    connections = [".vclk(vclk)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    connections += [f".{name}({'1' if name == 'scan_en' else '0'})" for name in ties]
    connections = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_bench;
  logic vclk = 0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];

  {top} dut (
    {connections}
  );

  initial begin
    $readmemb("stimulus.txt", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #5;
      $display("scan_out %b", scan_out);
      scan_in = stimulus[cycle];
      vclk = 1;
      #5;
      vclk = 0;
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    started = time.monotonic()
    arguments.work.mkdir(parents=True, exist_ok=True)

    modules = read_netlist(arguments.netlists)
    top = modules[arguments.top]
    width = top.widths["scan_in"][0] + 1
    faults = []

    # chains from the netlist
    paths = {}
    chains = {}
    for chain in range(width):
        found, fault = trace(modules, paths, arguments.top, f"scan_in[{chain}]")
        if fault:
            faults.append(f"chain {chain}: {fault}")
            continue
        end, flops, polarity = found
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}")
        chains[chain] = (len(flops), polarity, flops)
    on_chains = [flop for _, _, flops in chains.values() for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        faults.append("a flop stands on two chains")
    total = count_flops(modules, arguments.top)
    if len(on_chains) != total:
        faults.append(f"{total - len(on_chains)} of {total} scan flops are on no chain")

    # shift a walking pattern and a random one through every chain at once
    patterns = {chain: pattern(chain) for chain in range(width)}
    longest = max([length for length, _, _ in chains.values()] + [0])
    cycles = longest + len(patterns[0]) + 1
    rows = []
    for cycle in range(cycles):
        row = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for chain in range(width)]
        rows.append("".join(str(value) for value in reversed(row)))
    (arguments.work / "stimulus.txt").write_text("\n".join(rows) + "\n")
    write_bench(arguments.work / "scan_shift_bench.sv", arguments.top, top, width, cycles)
    files = list(arguments.models)
    for index, netlist in enumerate(arguments.netlists):
        copy = arguments.work / f"netlist_{index}.v"
        simulation_copy(netlist, copy)
        files.append(str(copy))
    files.append(str(arguments.work / "scan_shift_bench.sv"))
    (arguments.work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")

    command = shlex.split(os.environ["SIMULATE"].format(top="scan_shift_bench", files="files.f"))
    simulation_started = time.monotonic()
    run = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True)
    simulation_seconds = time.monotonic() - simulation_started
    (arguments.work / "simulation.log").write_text(run.stdout + run.stderr)
    samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("scan_out ")]
    if run.returncode or len(samples) != cycles:
        faults.append(f"simulation exit {run.returncode}, {len(samples)} of {cycles} cycles; see simulation.log")
        samples = []

    # flops start unknown, so a chain's first known output comes after exactly its length, and
    # then its pattern, inverted for an odd count of flops and inverters
    for chain, (length, polarity, _) in sorted(chains.items()):
        if not samples:
            break
        seen = [row[width - 1 - chain] for row in samples]
        known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        expected = "".join(str(value ^ polarity) for value in patterns[chain])
        shifted = "".join(seen[length:length + len(expected)])
        status = "pass"
        if known != length or shifted != expected:
            status = "FAIL"
            faults.append(f"chain {chain}: first known output at cycle {known}, expected {length}; "
                          f"got {shifted[:48]}, expected {expected[:48]}")
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if polarity else 'same polarity'}, {status}")

    print(f"{arguments.top}: {len(chains)} of {width} chains, {len(on_chains)} of {total} flops, "
          f"{cycles} shift cycles, simulation {simulation_seconds:.1f} s, total {time.monotonic() - started:.1f} s")
    for fault in faults:
        print(f"fault: {fault}")
    print("scan shift", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
