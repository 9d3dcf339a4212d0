import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist import read_ports
from scan_shift import simulation_copy

CONTROL = re.compile(r"(valid|ready)$|^axi_wlast$|^sts_")


def write_bench(path, module, reset_cycles, cycles):
    inputs = [name for name, kind in module.ports.items() if kind == "input"]
    outputs = [name for name, kind in module.ports.items() if kind == "output"]
    watched = [name for name in outputs if CONTROL.search(name)]
    declarations = "\n".join("  logic [{}:{}] {};".format(*module.widths.get(name, (0, 0)), name)
                             for name in inputs + outputs)

    # idle inputs: valid low, ready high, everything else zero
    drives = "\n".join(f"    {name} = '{1 if name.endswith('_ready') else 0};" for name in inputs
                       if name not in ("vclk", "rst_n"))
    connections = ",\n    ".join(f".{name}({name})" for name in inputs + outputs)
    formats = " %b" * len(watched)
    values = "".join(f", {name}" for name in watched)
    path.write_text(f"""`timescale 1ns/1ps
module reset_bench;
{declarations}

  {module.name} dut (
    {connections}
  );

  initial begin
    vclk = 0;
    rst_n = 0;
{drives}
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #5;
      $display("cycle %0d{formats}", cycle{values});
      rst_n = cycle >= {reset_cycles};
      vclk = 1;
      #5;
      vclk = 0;
    end
    $finish;
  end
endmodule
""")
    return watched


def main():
    parser = argparse.ArgumentParser(description="control outputs after reset from an unknown start")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reset-cycles", type=int, default=5)
    parser.add_argument("--after", type=int, default=10)
    parser.add_argument("--netlist", nargs="*", default=[], help="gate-level files, with cells of every flavour")
    parser.add_argument("files", nargs="*", help="RTL and models")
    arguments = parser.parse_args()
    started = time.monotonic()
    arguments.work.mkdir(parents=True, exist_ok=True)

    files = [str(Path(name).resolve()) for name in arguments.files]
    for index, netlist in enumerate(arguments.netlist):
        copy = arguments.work / f"netlist_{index}.v"
        simulation_copy(netlist, copy)
        files.append(str(copy.resolve()))
    module = None
    for name in files:
        text = Path(name).read_text()
        if re.search(rf"\bmodule\s+{re.escape(arguments.top)}\b", text):
            module = read_ports(text, arguments.top)
    if module is None:
        print(f"fault: module {arguments.top} not found\nreset unknowns FAIL")
        return 1

    # reset is sampled low at edges 1 to reset_cycles, so the edge R of the specification is the next
    reset_end = arguments.reset_cycles + 1
    cycles = reset_end + arguments.after + 1
    watched = write_bench(arguments.work / "reset_bench.sv", module, arguments.reset_cycles, cycles)
    (arguments.work / "files.f").write_text("\n".join(files + [str((arguments.work / "reset_bench.sv").resolve())]) + "\n")
    command = shlex.split(os.environ["SIMULATE"].format(top="reset_bench", files="files.f"))
    simulation_started = time.monotonic()
    run = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True)
    simulation_seconds = time.monotonic() - simulation_started
    (arguments.work / "simulation.log").write_text(run.stdout + run.stderr)
    rows = [line.split()[2:] for line in run.stdout.splitlines() if line.startswith("cycle ")]

    faults = []
    if run.returncode or len(rows) != cycles:
        faults.append(f"simulation exit {run.returncode}, {len(rows)} of {cycles} cycles; see simulation.log")
    else:
        for index, name in enumerate(watched):
            values = [row[index] for row in rows]
            known = next((cycle for cycle in range(cycles) if re.fullmatch(r"[01]+", values[cycle])
                          and all(re.fullmatch(r"[01]+", value) for value in values[cycle:])), None)
            unknown = [cycle for cycle in range(reset_end, cycles) if not re.fullmatch(r"[01]+", values[cycle])]
            status = "FAIL" if unknown else "pass"
            print(f"{name:16s} known from edge {known}, {values[reset_end]} at edge {reset_end}: {status}")
            if unknown:
                faults.append(f"{name} is {values[unknown[0]]} at edge {unknown[0]}, after reset ended at edge {reset_end}")
    print(f"{arguments.top}: {len(watched)} control outputs, reset low at edges 1 to {arguments.reset_cycles}, "
          f"checked at edges {reset_end} to {cycles - 1}, simulation {simulation_seconds:.1f} s, "
          f"total {time.monotonic() - started:.1f} s")
    for fault in faults:
        print(f"fault: {fault}")
    print("reset unknowns", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
