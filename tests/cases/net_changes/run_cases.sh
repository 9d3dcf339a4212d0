#!/bin/sh
# the good pairs must pass, and each bad one must fail with exit 1 and its own message
cd "$(dirname "$0")/../../.." || exit 2
cases=tests/cases/net_changes
lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef/asap7_tech_1x_201209.lef
frozen=M4,M5,M6,M7,V3,V4,V5,V6
scratch=$(mktemp -d) || exit 2
trap 'rm -rf "$scratch"' EXIT
status=0

check() {
    final=$1 expected=$2 message=$3
    report=$(python3 scripts/net_changes.py "$cases/start.def" "$final" --lef "$lef" --expect "$cases/$expected" \
        --frozen-layers "$frozen" --write "$scratch/changed")
    result=$?
    verdict=$(echo "$report" | tail -n 1)
    if [ -z "$message" ]; then
        if [ "$result" -eq 0 ] && [ "$verdict" = "net changes PASS" ]; then
            echo "pass: $final with $expected"
        else
            echo "FAIL: $final with $expected was refused"
            echo "$report"
            status=1
        fi
    elif [ "$result" -eq 1 ] && [ "$verdict" = "net changes FAIL" ] && echo "$report" | grep -q -F -- "$message"; then
        echo "refused as expected: $final: $message"
    else
        echo "FAIL: $final with $expected gave exit $result, not a failure with '$message'"
        echo "$report"
        status=1
    fi
}

check "$cases/start.def" empty.expect ""
check "$cases/good.def" good.expect ""
if ! grep -v '^#' "$cases/good.expect" | diff -u - "$scratch/changed"; then
    echo "FAIL: the net list written for good.def differs from good.expect"
    status=1
fi
check "$cases/good_reordered.def" good.expect ""

check "$cases/unlisted_rewired.def" good.expect "changed but not in the expected list: d"
check "$cases/good.def" listed_unchanged.expect "in the expected list but unchanged: d"
check "$cases/connection_moved.def" good.expect "changed but not in the expected list: c d"
if ! echo "$report" | grep -q -F "changed net d: connections (gained u_sink B)"; then
    echo "FAIL: connection_moved.def was not seen as a moved connection"
    status=1
fi
check "$cases/component_moved.def" good.expect "component u_sink differs"
check "$cases/frozen_via.def" good.expect "frozen layer V3 changed"
check "$cases/unknown_via.def" good.expect "unknown via VIA23_FAT"
check "$cases/garbled_point.def" good.expect "cannot parse the point '( * 1l25 )'"
check "$cases/truncated.def" good.expect "the file ends inside the NETS section"
check "$cases/special_changed.def" good.expect "changed special net VDD: wiring"
check "$cases/no_components.def" good.expect "no COMPONENTS section"
check "$cases/no_nets.def" good.expect "no NETS section"
check "$cases/absent.def" good.expect "absent.def does not exist"
exit $status
