import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent.parent / "tests" / "stall" / "fbc_stall_tb.sv"
SUMMARY = re.compile(r"^(stall of|streams of|worst phase|q\d_ready|\d+ writes checked|CHECK FAILED|\d+ checks failed|  q\d: )")


def source_files(source):
    rtl = source / "rtl"
    files = [rtl / "fbc_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "fbc_pkg.sv")
    files += sorted((rtl / "macro_models").glob("*.sv")) + sorted((source / "tb" / "cells").glob("*.sv"))
    files += [source / "tb" / "fbc_model_pkg.sv", source / "tb" / "fbc_stimulus_pkg.sv", BENCH]
    return files


def main():
    parser = argparse.ArgumentParser(description="the write path held for a refresh stall at every phase")
    parser.add_argument("--source", required=True, type=Path, help="folder with rtl/ and tb/ of one release")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--patch", type=Path, help="change applied to a copy of the source first")
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()
    started = time.monotonic()
    arguments.work.mkdir(parents=True, exist_ok=True)

    source = arguments.source
    if arguments.patch:
        source = arguments.work / "source"
        shutil.rmtree(source, ignore_errors=True)
        shutil.copytree(arguments.source / "rtl", source / "rtl")
        shutil.copytree(arguments.source / "tb", source / "tb")
        applied = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(arguments.patch.resolve())])
        if applied.returncode:
            print(f"fault: {arguments.patch} does not apply to {arguments.source}\nSTALL FAIL")
            return 1

    files = source_files(source)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"fault: missing {' '.join(missing)}\nSTALL FAIL")
        return 1
    (arguments.work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    command = shlex.split(os.environ["SIMULATE"].format(top="fbc_stall_tb", files="files.f")) + arguments.plusargs
    run = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True)
    (arguments.work / "simulation.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if SUMMARY.match(line):
            print(line)
    verdict = lines[-1] if lines else ""
    print(f"{time.monotonic() - started:.1f} s, log in {arguments.work / 'simulation.log'}")
    if run.returncode or verdict != "STALL PASS":
        if verdict != "STALL FAIL":
            print(f"fault: simulation exit {run.returncode} without a verdict; see simulation.log")
        print("STALL FAIL")
        return 1
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
