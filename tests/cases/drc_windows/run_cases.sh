#!/bin/sh
# each case must give its exit code and its line of the report
cd "$(dirname "$0")/../../.." || exit 2
cases=tests/cases/drc_windows
python=${PYTHON_EXE:-python3}
status=0

check() {
    expected=$1 line=$2
    shift 2
    report=$("$python" scripts/drc_windows.py --die 30 20 --grid 3 2 "$@" 2>&1)
    result=$?
    if [ "$result" -eq "$expected" ] && echo "$report" | grep -q -x -F -- "$line"; then
        echo "exit $result as expected: $line"
    else
        echo "FAIL: drc_windows.py $* gave exit $result, not $expected with '$line'"
        echo "$report"
        status=1
    fi
}

nets="--def $cases/routed.def --nets $cases/nets.txt"
check 1 "windows over the changed nets drawn: 2 of 3; not drawn: 1,0" $nets $cases/run_ends
check 0 "windows over the changed nets drawn: 3 of 3; not drawn: none" $nets $cases/run_ends $cases/run_middle
check 1 "3 windows over the changed nets" $nets
check 1 "net frame_start is not in the NETS section of $cases/routed.def" \
    --def $cases/routed.def --nets $cases/nets_absent.txt $cases/run_ends $cases/run_middle
check 1 "net held_valid has no wiring in $cases/unrouted.def" \
    --def $cases/unrouted.def --nets $cases/nets.txt $cases/run_ends $cases/run_middle
check 0 "covered 2 of 6 windows; not drawn: 0,1 1,0 1,1 2,1" $cases/run_ends
exit $status
