import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCHES = Path(__file__).resolve().parent.parent / "tests" / "deep"
TOPS = {"compare": "fbc_deep_compare_tb", "stall": "fbc_deep_stall_tb"}
VERDICTS = {"compare": "COMPARE", "stall": "DEEP"}
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)
PHASES = 96
CLEAR_GAPS = 4
TIME_LIMIT = 1800
ASSERTION = re.compile(r"^ERROR: .*assertion failed")


def source_files(source):
    rtl = source / "rtl"
    files = [rtl / "fbc_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "fbc_pkg.sv")
    return files + sorted((rtl / "macro_models").glob("*.sv")) + sorted((source / "tb" / "cells").glob("*.sv"))


def renamed_copy(source, folder, prefix):
    """Release 2.0's RTL with every module and package renamed, so that it elaborates beside release 2.1's."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    files = source_files(source)
    texts = {path: path.read_text() for path in files}
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)}, key=len, reverse=True)
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    copies = []
    for index, (path, text) in enumerate(texts.items()):
        copy = folder / f"{index:02d}_{path.name}"
        copy.write_text(pattern.sub(lambda found: prefix + found.group(1), text))
        copies.append(copy)
    return copies


def prepared_source(arguments):
    if not arguments.patch:
        return arguments.deep_source
    source = arguments.work / "source"
    shutil.rmtree(source, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(arguments.deep_source / part, source / part)
    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(arguments.patch.resolve())])
    if applied.returncode:
        sys.exit(f"fault: {arguments.patch} does not apply to {arguments.deep_source}\nDEEP FAIL")
    return source


def file_list(arguments, bench, source):
    files = source_files(source)
    if bench == "compare":
        files += renamed_copy(arguments.hs_source, arguments.work / "hs_renamed", "hs_")
    files += [source / "tb" / "fbc_model_pkg.sv", source / "tb" / "fbc_stimulus_pkg.sv", BENCHES / "fbc_deep_env.sv",
              BENCHES / f"fbc_deep_{bench}_tb.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"fault: missing {' '.join(missing)}\n{VERDICTS[bench]} FAIL")
    listing = arguments.work / "files.f"
    listing.write_text(f"+incdir+{BENCHES}\n" + "".join(f"{path.resolve()}\n" for path in files))
    return listing


def plusarg(plusargs, name, default):
    for word in plusargs:
        if word.startswith(f"+{name}="):
            return word.split("=", 1)[1]
    return default


def parts(plusargs, jobs):
    """Each simulation's own plusargs: the phases, or the positions, shared out."""
    positions = plusarg(plusargs, "positions", None)
    if positions is not None:
        values = positions.split(",")
        groups = [values[i::jobs] for i in range(min(jobs, len(values)))]
        return [[f"+positions={','.join(group)}"] for group in groups]
    first = int(plusarg(plusargs, "phase_first", 0))
    last = int(plusarg(plusargs, "phase_last", PHASES - 1))
    count = last - first + 1
    jobs = max(1, min(jobs, count))
    bounds = [first + count * i // jobs for i in range(jobs + 1)]
    return [[f"+phase_first={bounds[i]}", f"+phase_last={bounds[i + 1] - 1}"] for i in range(jobs)]


def simulate(arguments, bench, listing, plusargs, tag):
    command = shlex.split(os.environ["SIMULATE"].format(top=TOPS[bench], files=listing.name)) + plusargs
    log = arguments.work / f"simulation{tag}.log"
    try:
        run = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired as expired:
        log.write_text(shlex.join(command) + "\n" + (expired.stdout or b"").decode(errors="replace"))
        return False, [f"fault: simulation still running after {TIME_LIMIT} s; see {log}"]
    log.write_text(shlex.join(command) + "\n" + run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    verdict = lines[-1] if lines else ""
    passed = run.returncode == 0 and verdict == f"{VERDICTS[bench]} PASS"
    assertions = [line for line in (run.stdout + run.stderr).splitlines() if ASSERTION.match(line)]
    if assertions:
        lines.append(f"fault: {len(assertions)} assertion failures, the first: {assertions[0]}")
    if not passed and verdict != f"{VERDICTS[bench]} FAIL":
        lines.append(f"fault: simulation exit {run.returncode} without a verdict; see {log}")
    return passed, lines


def run_parts(arguments, bench, listing, plusargs, jobs, groups=None):
    groups = groups or parts(plusargs, jobs)
    with ThreadPoolExecutor(max_workers=len(groups)) as pool:
        results = list(pool.map(lambda item: simulate(arguments, bench, listing, item[1] + plusargs, f"-{item[0]}"),
                                enumerate(groups)))
    passed = all(result[0] for result in results)
    lines = [line for result in results for line in result[1]]
    return passed, lines


def trials(lines):
    found = []
    for line in lines:
        if line.startswith("TRIAL "):
            words = line.split()
            record = {"kind": words[1]}
            for index in range(2, len(words) - 1, 2):
                record[words[index]] = words[index + 1]
            found.append(record)
    return found


def show_problems(lines):
    shown = 0
    for line in lines:
        if line.startswith(("CHECK FAILED", "fault:", "  release")) and shown < 40:
            print(line)
            shown += 1


def report_compare(records, period):
    print("stall  trials  events  first event (edges into the stall, phase, lanes)  last event  fewest identical edges")
    for length in sorted({int(record["length"]) for record in records}):
        group = [record for record in records if int(record["length"]) == length]
        events = [record for record in group if int(record["event"]) >= 0]
        first = min(events, key=lambda record: int(record["event"])) if events else None
        last = max(int(record["event"]) for record in events) if events else -1
        fewest = min(int(record["identical"]) for record in group)
        text = f"{first['event']:>5} at phase {first['phase']:>2}, lanes {first['lanes']}" if first else "none"
        print(f"{length:5d}  {len(group):6d}  {len(events):6d}  {text:47}  {last:10d}  {fewest:8d}")
    checked = sum(int(record["writes"]) for record in records)
    print(f"{len(records)} trials, {checked} writes checked in release 2.1")


def report_sweep(records, period):
    falls = [record for record in records if int(record["fall"]) >= 0]
    worst = min(falls, key=lambda record: int(record["fall"])) if falls else None
    longest = max(records, key=lambda record: int(record["longest"]))
    print(f"{len(records)} phases, stall of {records[0]['stall']} edges: qK_ready fell in {len(falls)}")
    if worst:
        print(f"first fall {worst['fall']} edges into the stall ({int(worst['fall']) * period:.1f} ns), phase {worst['phase']}")
    print(f"longest qK_ready low run {longest['longest']} cycles ({int(longest['longest']) * period:.1f} ns), phase {longest['phase']}")
    print(f"highest slot read {max(int(record['highest']) for record in records)}, "
          f"most unanswered segments of a lane {max(int(record['peak']) for record in records)}")


def report_frame_start(records, period):
    report_table(records, [("position", "position"), ("start", "frame start beat after the stall"),
                           ("wait", "frame start wait"), ("after", "longest low after"), ("total", "low cycles after")])
    worst = max(records, key=lambda record: int(record["after"]))
    wait = max(records, key=lambda record: int(record["wait"]))
    print(f"longest qK_ready low after the stall {worst['after']} cycles ({int(worst['after']) * period:.1f} ns), "
          f"frame start beat {worst['start']} edges after the stall")
    print(f"longest frame start wait at the top {wait['wait']} edges ({int(wait['wait']) * period:.1f} ns)")


def report_table(records, columns):
    """One row a trial, with the columns named as in the bench's TRIAL lines."""
    print("  ".join(f"{title:>{len(title)}}" for _, title in columns))
    for record in sorted(records, key=lambda record: (int(record.get("stall", 0)), int(record["position"]))):
        print("  ".join(f"{int(record[key]):>{len(title)}d}" for key, title in columns))


def report_frames(records):
    report_table(records, [("position", "position"), ("stall", "stall"), ("fall", "first fall"), ("longest", "longest low"),
                           ("highest", "highest slot"), ("peak", "most unanswered")])


def report_frame_end(records):
    report_table(records, [("position", "position"), ("stall", "stall"), ("fall", "first fall"), ("longest", "longest low"),
                           ("highest", "highest slot"), ("ends", "lanes ending in pair 1")])


def switch_counts(lines):
    first = second = None
    for line in lines:
        found = re.match(r"reads switching pair within two edges: (\d+) from pair 0 to pair 1, (\d+) from pair 1 to pair 0", line)
        if found:
            first = (first or 0) + int(found.group(1))
            second = (second or 0) + int(found.group(2))
    return first, second


def cover_search(arguments, listing, plusargs, jobs, period):
    """The shortest stall at which some qK_ready falls, at any phase, by bisection between bounds."""
    phases = int(plusarg(plusargs, "phase_last", PHASES - 1)) - int(plusarg(plusargs, "phase_first", 0)) + 1

    def falls(length):
        passed, lines = run_parts(arguments, "stall", listing, [f"+stall_cycles={length}"] + plusargs, jobs)
        found = trials(lines)
        if not passed or len(found) != phases:
            show_problems(lines)
            sys.exit(f"fault: the sweep at {length} edges did not complete ({len(found)} phases)\nDEEP FAIL")
        hits = [record for record in found if int(record["longest"]) > 0]
        return (min(hits, key=lambda record: int(record["fall"])) if hits else None)

    low, high = arguments.cover_from, arguments.cover_to
    if falls(low) is not None:
        sys.exit(f"qK_ready falls at a stall of {low} edges already\nDEEP FAIL")
    top = falls(high)
    first = top
    if top is None:
        sys.exit(f"no qK_ready falls at a stall of {high} edges\nDEEP FAIL")
    while high - low > 1:
        middle = (low + high) // 2
        hit = falls(middle)
        if hit is None:
            low = middle
        else:
            high, top = middle, hit
    print(f"at {arguments.cover_to} edges a qK_ready first falls {first['fall']} edges into the stall, phase {first['phase']}")
    print(f"cover: a stall of {low} edges ({low * period:.1f} ns) drops no qK_ready at any phase; "
          f"{high} edges drop one at phase {top['phase']}")
    return low


def report_frame_gap(records, period):
    falls = [record for record in records if int(record["longest"]) > 0]
    print(f"{len(records)} phases, q0's frame start beat {records[0]['gap']} edges after the stall: qK_ready fell in {len(falls)}")
    if falls:
        worst = max(falls, key=lambda record: (int(record["longest"]), -int(record["fall"])))
        print(f"longest qK_ready low run {worst['longest']} cycles ({int(worst['longest']) * period:.1f} ns), q{worst['quadrant']} "
              f"at phase {worst['phase']} (blanking {worst['blanking']}), first fall {worst['fall']} edges after the stall")


# each gap puts the stall at another phase of the round, so the figure is not monotonic edge by edge:
# bisection over full phase sweeps, then every gap near it with no blanking (the worst blanking
# wherever seen), then full sweeps until CLEAR_GAPS gaps in a row drop no qK_ready.
def gap_search(arguments, listing, plusargs, jobs, period):
    phases = int(plusarg(plusargs, "phase_last", PHASES - 1)) - int(plusarg(plusargs, "phase_first", 0)) + 1
    last_fall = None

    def run(gaps, extra, groups, count):
        nonlocal last_fall
        passed, lines = run_parts(arguments, "stall", listing, [f"+gaps={','.join(map(str, gaps))}"] + extra + plusargs, jobs,
                                  groups)
        found = [record for record in trials(lines) if int(record["failures"]) == 0]
        if not passed or len(found) != count:
            show_problems(lines)
            sys.exit(f"fault: the trials at gaps {gaps[0]} to {gaps[-1]} did not complete ({len(found)} of {count})\nDEEP FAIL")
        hits = [record for record in found if int(record["longest"]) > 0]
        for record in hits:
            if last_fall is None or (int(record["gap"]), int(record["longest"])) > (int(last_fall["gap"]), int(last_fall["longest"])):
                last_fall = record
        return hits

    def falls(gap):
        hits = run([gap], [], None, phases)
        return max(hits, key=lambda record: int(record["longest"])) if hits else None

    low, high = arguments.gap_from, arguments.gap_to
    first = falls(low)
    if first is None:
        sys.exit(f"no qK_ready falls at a gap of {low} edges already\nDEEP FAIL")
    if falls(high) is not None:
        sys.exit(f"a qK_ready still falls at a gap of {high} edges\nDEEP FAIL")
    while high - low > 1:
        middle = (low + high) // 2
        if falls(middle) is None:
            high = middle
        else:
            low = middle
    bisected = high

    # no blanking, split over the jobs by gap
    gaps = list(range(max(arguments.gap_from, high - PHASES), high + 2 * PHASES))
    groups = [[f"+gaps={','.join(map(str, gaps[i::jobs]))}"] for i in range(jobs)]
    hits = run(gaps, ["+blanking=0"], groups, len(gaps))
    if hits:
        high = max(high, max(int(record["gap"]) for record in hits) + 1)
    if high >= gaps[-1]:
        sys.exit(f"a qK_ready falls with no blanking at a gap of {gaps[-1]} edges\nDEEP FAIL")

    clear = 0
    gap = high
    while clear < CLEAR_GAPS:
        if falls(gap) is None:
            clear += 1
        else:
            clear = 0
            high = gap + 1
        gap += 1

    print(f"at a gap of {arguments.gap_from} edges qK_ready is low for up to {first['longest']} cycles, q{first['quadrant']} "
          f"at phase {first['phase']}")
    print(f"bisection: {bisected} edges; with no blanking {len(hits)} of the gaps {gaps[0]} to {gaps[-1]} drop a qK_ready; "
          f"every phase clear from {high} to {gap - 1} edges")
    print(f"frame gap: from {high} edges ({high * period:.1f} ns) between the stall's end and q0's frame start beat no "
          f"qK_ready falls at any phase; the last fall, at {last_fall['gap']} edges, holds q{last_fall['quadrant']} low for "
          f"{last_fall['longest']} cycles at phase {last_fall['phase']} (blanking {last_fall['blanking']}), "
          f"{last_fall['fall']} edges after the stall")
    return high


def main():
    parser = argparse.ArgumentParser(description="release 2.1's benches: the comparison with release 2.0, and the stalls")
    parser.add_argument("bench", choices=["compare", "stall", "cover", "gap"])
    parser.add_argument("--deep-source", required=True, type=Path, help="release 2.1's folder with rtl/ and tb/")
    parser.add_argument("--hs-source", type=Path, help="release 2.0's folder with rtl/, for the comparison")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--patch", type=Path, help="change applied to a copy of release 2.1's source first")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once")
    parser.add_argument("--need-switches", action="store_true", help="fail unless reads switch pairs in both orders")
    parser.add_argument("--need-end-pair1", action="store_true", help="fail unless some frame ends on a segment in pair 1")
    parser.add_argument("--need-flight", type=int, help="fail unless some lane had this many segments unanswered")
    parser.add_argument("--cover-from", type=int, default=1100)
    parser.add_argument("--cover-to", type=int, default=2600)
    parser.add_argument("--cover-min", type=int)
    parser.add_argument("--cover-max", type=int)
    parser.add_argument("--gap-from", type=int, default=2000)
    parser.add_argument("--gap-to", type=int, default=4000)
    parser.add_argument("--gap-min", type=int)
    parser.add_argument("--gap-max", type=int)
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_intermixed_args()
    started = time.monotonic()
    arguments.work.mkdir(parents=True, exist_ok=True)
    bench = "stall" if arguments.bench in ("cover", "gap") else arguments.bench
    if bench == "compare" and not arguments.hs_source:
        parser.error("the comparison needs --hs-source")
    period = float(plusarg(arguments.plusargs, "period_ns", 0.909))

    source = prepared_source(arguments)
    listing = file_list(arguments, bench, source)
    verdict = VERDICTS[bench]

    if arguments.bench == "cover":
        cover = cover_search(arguments, listing, arguments.plusargs, arguments.jobs, period)
        print(f"{time.monotonic() - started:.1f} s, logs in {arguments.work}")
        if arguments.cover_min is not None and not arguments.cover_min <= cover <= arguments.cover_max:
            print(f"cover of {cover} edges, {arguments.cover_min} to {arguments.cover_max} expected")
            print(f"{verdict} FAIL")
            return 1
        print(f"{verdict} PASS")
        return 0

    if arguments.bench == "gap":
        gap = gap_search(arguments, listing, arguments.plusargs, arguments.jobs, period)
        print(f"{time.monotonic() - started:.1f} s, logs in {arguments.work}")
        if arguments.gap_min is not None and not arguments.gap_min <= gap <= arguments.gap_max:
            print(f"frame gap of {gap} edges, {arguments.gap_min} to {arguments.gap_max} expected")
            print(f"{verdict} FAIL")
            return 1
        print(f"{verdict} PASS")
        return 0

    passed, lines = run_parts(arguments, bench, listing, arguments.plusargs, arguments.jobs)
    headers = [re.sub(r", phases \d+ to \d+", "", line) for line in lines if line.startswith(("release 2.0 against", "test ", "streams of"))]
    for line in dict.fromkeys(headers):
        print(line)
    show_problems(lines)
    records = trials(lines)
    if not records:
        passed = False
        print("fault: no trial reported")
    elif bench == "compare":
        report_compare(records, period)
    elif records[0]["kind"] == "sweep":
        report_sweep(records, period)
    elif records[0]["kind"] == "frame_start":
        report_frame_start(records, period)
    elif records[0]["kind"] == "frame_gap":
        report_frame_gap(records, period)
    elif records[0]["kind"] == "frame_end":
        report_frame_end(records)
        ends = sum(int(record["ends"]) for record in records)
        if arguments.need_end_pair1 and ends == 0:
            passed = False
            print("no frame ended on a segment in pair 1")
    else:
        report_frames(records)
    modes = [list(map(int, found.group(1).split())) for found in map(re.compile(r"words by mode.*: ([\d ]+)$").match, lines) if found]
    if modes:
        print("words by mode 0 to 3:", " ".join(str(sum(column)) for column in zip(*modes)))
    if arguments.need_flight and bench == "stall":
        peak = max((int(record.get("peak", 0)) for record in records), default=0)
        if peak < arguments.need_flight:
            passed = False
            print(f"no lane had {arguments.need_flight} segments unanswered (at most {peak})")
    if bench == "stall":
        first, second = switch_counts(lines)
        if first is None:
            passed = False
            print("fault: no count of pair switches")
        else:
            print(f"reads switching pair within two edges: {first} from pair 0 to pair 1, {second} from pair 1 to pair 0")
            if arguments.need_switches and (first == 0 or second == 0):
                passed = False
                print("no back-to-back reads from different pairs in one order or both")
    print(f"{time.monotonic() - started:.1f} s, logs in {arguments.work}")
    print(f"{verdict} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
