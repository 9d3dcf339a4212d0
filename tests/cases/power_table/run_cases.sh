#!/bin/sh
# the good runs must pass and give expected.rst, and every bad_* run must fail with exit 1
cd "$(dirname "$0")/../../.." || exit 2
cases=tests/cases/power_table
status=0

for arguments in "$cases/good" "$cases/good_top $cases/good" "$cases/good --before $cases/good"; do
    if python3 scripts/power_table.py $arguments >/dev/null; then
        echo "pass: $arguments"
    else
        echo "FAIL: $arguments was refused"
        status=1
    fi
done

if ! python3 scripts/power_table.py "$cases/good_top" "$cases/good" | diff -u "$cases/expected.rst" -; then
    echo "FAIL: the tables of good_top and good differ from expected.rst"
    status=1
fi

for folder in "$cases"/bad_*; do
    message=$(python3 scripts/power_table.py "$folder" 2>&1 >/dev/null)
    result=$?
    if [ "$result" -eq 1 ] && [ "${message#power_table: }" != "$message" ]; then
        echo "refused as expected: $message"
    else
        echo "FAIL: $folder gave exit $result"
        status=1
    fi
done
exit $status
