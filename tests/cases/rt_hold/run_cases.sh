#!/bin/sh
# the release 1.3 top must pass the bench, and each variant of its rt hold must fail at least one run
cd "$(dirname "$0")/../../.." || exit 2
cases=tests/cases/rt_hold
revision=${REVISION:-base}
work=build/rt_hold
status=0

make meco-source || exit 2
rm -rf "$work"

# a run passes the bench, or fails it on BENCH FAIL lines only
verdict() {
    python3 - "$1" <<'EOF'
import json
import sys

bench = json.load(open(sys.argv[1] + "/report.json"))["checks"]["bench"]
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] != "pass"]
for item in failed:
    print(f"  {item['name']}: {item['text'][:300]}")
if not runs or bench["status"] not in ("pass", "fail"):
    print("error")
elif bench["status"] == "pass" and not failed:
    print("pass")
elif all(item["status"] == "fail" and item["text"].startswith("BENCH FAIL") for item in failed):
    print("fail")
else:
    print("error")
EOF
}

# the variants named on the command line, else every one in the folder
set -- unchanged ${*:-$cases/*.patch}

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    folder=$work/$name
    mkdir -p "$folder/rtl"
    cp build/meco/source/rtl/fbc_top.sv "$folder/rtl/"
    if [ "$patch" != unchanged ] && ! patch -p1 -s -d "$folder" < "$patch"; then
        echo "FAIL: $patch does not apply"
        status=1
        continue
    fi
    sed "s#build/meco/source/rtl/fbc_top.sv#$folder/rtl/fbc_top.sv#" designs/fbc_top_meco-$revision.json > "$folder/design.json"
    sed "s#^design = .*#design = \"$folder/design.json\"#" signoff/fbc_top_meco.toml > "$folder/config.toml"

    signoff run "$folder/config.toml" -D revision="$revision" --only bench -j 3 --out "$folder/signoff" > "$folder/signoff.log" 2>&1
    result=$?
    report=$(verdict "$folder/signoff")
    outcome=$(echo "$report" | tail -n 1)
    if [ "$patch" = unchanged ] && [ "$result" -eq 0 ] && [ "$outcome" = pass ]; then
        echo "pass: the unchanged top"
    elif [ "$patch" != unchanged ] && [ "$result" -eq 1 ] && [ "$outcome" = fail ]; then
        echo "failed as expected: $name"
        echo "$report" | sed '$d'
    else
        echo "FAIL: $name gave exit $result and bench $outcome"
        echo "$report" | sed '$d'
        tail -n 5 "$folder/signoff.log"
        status=1
    fi
done
exit $status
