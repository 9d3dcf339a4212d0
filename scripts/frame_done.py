import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent.parent / "tests" / "status" / "fbc_frame_done_tb.sv"
SUMMARY = re.compile(r"^(quadrant \d alone|\d+ tiles taken|writes by plane|sts_frame_done|\d+ cycles simulated|CHECK FAILED|\d+ checks failed)")
TIME_LIMIT = 4 * 3600


def source_files(source):
    rtl = source / "rtl"
    files = [rtl / "fbc_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "fbc_pkg.sv")
    files += sorted((rtl / "macro_models").glob("*.sv")) + sorted((source / "tb" / "cells").glob("*.sv"))
    return files + [source / "tb" / "fbc_model_pkg.sv", BENCH]


def main():
    parser = argparse.ArgumentParser(description="one long frame of quadrant 1 and its sts_frame_done")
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
            print(f"fault: {arguments.patch} does not apply to {arguments.source}\nBENCH FAIL")
            return 1

    files = source_files(source)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"fault: missing {' '.join(missing)}\nBENCH FAIL")
        return 1
    (arguments.work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    if "SIMULATE" not in os.environ:
        print("fault: SIMULATE, the simulator's command, is not set\nBENCH FAIL")
        return 1
    command = shlex.split(os.environ["SIMULATE"].format(top="fbc_frame_done_tb", files="files.f")) + arguments.plusargs
    log = arguments.work / "simulation.log"
    try:
        run = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired as expired:
        log.write_text(shlex.join(command) + "\n" + (expired.stdout or b"").decode(errors="replace"))
        print(f"fault: simulation still running after {TIME_LIMIT} s\nBENCH FAIL")
        return 1
    except OSError as error:
        print(f"fault: the simulator did not start: {error}\nBENCH FAIL")
        return 1
    log.write_text(shlex.join(command) + "\n" + run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if SUMMARY.match(line):
            print(line)
    verdict = lines[-1] if lines else ""
    print(f"{time.monotonic() - started:.1f} s, log in {log}")
    if run.returncode or verdict != "BENCH PASS":
        if verdict != "BENCH FAIL":
            print(f"fault: simulation exit {run.returncode} without a verdict; see {log}")
        print("BENCH FAIL")
        return 1
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
