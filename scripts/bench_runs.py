import argparse
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design JSON whose bench section gives the top and the runs")
parser.add_argument("--work", required=True)
parser.add_argument("--period", help="clock period in ns, passed as +period_ns; the design's first clock by default")
parser.add_argument("--only", action="append", default=[], help="plusargs of one run, as the design names it")
parser.add_argument("--expect-assertion", help="the run must fail on this assertion")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
period = args.period or design["clocks"][0]["period_ns"]
runs = [plusargs for plusargs in bench["plusargs"] if not args.only or plusargs in args.only]
if not runs:
    sys.exit(f"no run of {args.design} is named {args.only}")

os.makedirs(args.work, exist_ok=True)
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as listing:
    listing.writelines(f"{name}\n" for name in args.files)
command = shlex.split(os.environ["SIMULATE"].format(top=bench["top"], files=file_list))

# the simulator names a failed assertion by its file and line; the line gives the property
failed_assertion = re.compile(r"^ERROR: (\S+?):(\d+): .*assertion failed")


def assertion_text(path, line):
    try:
        return open(path).read().splitlines()[int(line) - 1].strip()
    except (OSError, IndexError):
        return f"{path}:{line}"


passed = 0
fired = set()
for plusargs in runs:
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(args.work, name + ".log")
    words = command + shlex.split(plusargs) + [f"+period_ns={period}"]
    with open(os.path.join(args.work, name + ".cmd"), "w") as out:
        out.write(shlex.join(words) + "\n")
    with open(log, "w") as out:
        result = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(log) if line.strip()]

    assertions = {}
    for line in lines:
        found = failed_assertion.match(line)
        if found:
            text = assertion_text(*found.groups())
            assertions[text] = assertions.get(text, 0) + 1
    fired.update(assertions)
    ok = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and not assertions \
        and not any("BENCH FAIL" in line for line in lines)
    passed += ok

    summary = next((line for line in reversed(lines) if re.fullmatch(r"\d+ passed, \d+ failed", line)), "no count")
    print(f"{name}: {'pass' if ok else 'FAIL'} ({summary}, exit {result.returncode})")
    for text, count in assertions.items():
        print(f"  failed {count} times: {text}")

print(f"{len(runs)} runs at {period} ns")
print(f"{passed} passed, {len(runs) - passed} failed")

if args.expect_assertion:
    if not any(re.search(rf"\b{re.escape(args.expect_assertion)}\b", text) for text in fired):
        sys.exit(f"the assertion {args.expect_assertion} did not fail")
    print(f"the assertion {args.expect_assertion} failed as expected")
    sys.exit(0)
sys.exit(0 if passed == len(runs) else 1)
