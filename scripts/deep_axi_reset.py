import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = ROOT / "tests" / "deep"
TOP = "fbc_deep_axi_reset_tb"
TIME_LIMIT = 300


def prepared_source(arguments):
    if not arguments.patch:
        return arguments.deep_source
    source = arguments.work / "source"
    shutil.rmtree(source, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(arguments.deep_source / part, source / part)
    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(arguments.patch.resolve())])
    if applied.returncode:
        sys.exit(f"fault: {arguments.patch} does not apply to {arguments.deep_source}\nAXI RESET FAIL")
    return source


def file_list(arguments, source):
    rtl = source / "rtl"
    files = [rtl / "fbc_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "fbc_pkg.sv")
    files += sorted((rtl / "macro_models").glob("*.sv")) + sorted((source / "tb" / "cells").glob("*.sv"))
    files += [source / "tb" / "fbc_model_pkg.sv", source / "tb" / "fbc_stimulus_pkg.sv", BENCHES / "fbc_deep_env.sv",
              BENCHES / f"{TOP}.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"fault: missing {' '.join(missing)}\nAXI RESET FAIL")
    listing = arguments.work / "files.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in files))
    return listing


def simulate(arguments, listing, test):
    work = arguments.work / test
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(os.environ["SIMULATE"].format(top=TOP, files=listing.resolve())) + [f"+test={test}"] + arguments.plusargs
    log = work / "simulation.log"
    started = time.monotonic()
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired as expired:
        log.write_text(shlex.join(command) + "\n" + (expired.stdout or b"").decode(errors="replace"))
        return False, [f"fault: {test}: simulation still running after {TIME_LIMIT} s; see {log}"]
    seconds = time.monotonic() - started
    log.write_text(shlex.join(command) + "\n" + run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    resets = sum(1 for line in lines if line.startswith("RESET "))
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    shown = [f"{test}: {line}" for line in lines if line.startswith(("CHECK FAILED", "SWEEP ", "watchdog"))]
    if passed and resets == 0:
        passed = False
        shown.append(f"fault: {test}: no reset was judged")
    if not passed and "BENCH FAIL" not in lines:
        shown.append(f"fault: {test}: simulation exit {run.returncode} without a verdict; see {log}")
    shown.append(f"{test}: {resets} resets judged, {'BENCH PASS' if passed else 'BENCH FAIL'}, {seconds:.1f} s")
    return passed, shown


def main():
    parser = argparse.ArgumentParser(description="the AXI reset test: write valids low from edge A + 1")
    parser.add_argument("--deep-source", required=True, type=Path, help="the top's source folder with rtl/ and tb/")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--patch", type=Path, help="change applied to a copy of the source first")
    parser.add_argument("--tests", default="directed,sweep", help="bench tests, one simulation each")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_intermixed_args()
    started = time.monotonic()
    arguments.work.mkdir(parents=True, exist_ok=True)

    source = prepared_source(arguments)
    listing = file_list(arguments, source)
    tests = arguments.tests.split(",")
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(tests)))) as pool:
        results = list(pool.map(lambda test: simulate(arguments, listing, test), tests))

    passed = all(result[0] for result in results)
    for result in results:
        for line in result[1][:60]:
            print(line)
    print(f"{time.monotonic() - started:.1f} s, logs in {arguments.work}")
    print(f"AXI RESET {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
