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
TOP = "fbc_deep_reserve_tb"
TIME_LIMIT = 600


def prepared_source(arguments):
    if not arguments.patch:
        return arguments.deep_source
    source = arguments.work / "source"
    shutil.rmtree(source, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(arguments.deep_source / part, source / part)
    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(arguments.patch.resolve())])
    if applied.returncode:
        sys.exit(f"fault: {arguments.patch} does not apply to {arguments.deep_source}\nRESERVE FAIL")
    return source


def file_list(arguments, source):
    rtl = source / "rtl"
    files = [rtl / "fbc_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "fbc_pkg.sv")
    files += sorted((rtl / "macro_models").glob("*.sv")) + sorted((source / "tb" / "cells").glob("*.sv"))
    files += [source / "tb" / "fbc_model_pkg.sv", source / "tb" / "fbc_stimulus_pkg.sv", BENCHES / "fbc_deep_env.sv",
              BENCHES / f"{TOP}.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"fault: missing {' '.join(missing)}\nRESERVE FAIL")
    listing = arguments.work / "files.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in files))
    return listing


def simulate(arguments, listing, phase):
    work = arguments.work / f"phase{phase}"
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(os.environ["SIMULATE"].format(top=TOP, files=listing.resolve())) + [f"+phase={phase}"] + arguments.plusargs
    log = work / "simulation.log"
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired as expired:
        log.write_text(shlex.join(command) + "\n" + (expired.stdout or b"").decode(errors="replace"))
        return False, [f"fault: phase {phase}: simulation still running after {TIME_LIMIT} s; see {log}"]
    log.write_text(shlex.join(command) + "\n" + run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    verdict = lines[-1] if lines else ""
    passed = run.returncode == 0 and verdict == "BENCH PASS"
    shown = [f"phase {phase}: {line}" for line in lines if line.startswith(("STALL ", "CHECK FAILED"))]
    if not passed and verdict != "BENCH FAIL":
        shown.append(f"fault: phase {phase}: simulation exit {run.returncode} without a verdict; see {log}")
    if not any(line.startswith("STALL ") for line in lines) and passed:
        passed = False
        shown.append(f"fault: phase {phase}: no stall was counted")
    return passed, shown


def main():
    parser = argparse.ArgumentParser(description="release 2.1's reserve test: segments taken in three long stalls")
    parser.add_argument("--deep-source", required=True, type=Path, help="release 2.1's folder with rtl/ and tb/")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--patch", type=Path, help="change applied to a copy of release 2.1's source first")
    parser.add_argument("--phases", default="0", help="stall phases, one simulation each")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_intermixed_args()
    started = time.monotonic()
    arguments.work.mkdir(parents=True, exist_ok=True)

    source = prepared_source(arguments)
    listing = file_list(arguments, source)
    phases = [int(phase) for phase in arguments.phases.split(",")]
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(phases)))) as pool:
        results = list(pool.map(lambda phase: simulate(arguments, listing, phase), phases))

    passed = all(result[0] for result in results)
    for result in results:
        for line in result[1][:60]:
            print(line)
    print(f"{time.monotonic() - started:.1f} s, logs in {arguments.work}")
    print(f"RESERVE {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
