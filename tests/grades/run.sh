#!/bin/bash
# The check must pass both grade files, and fail a grade file with another period, one whose
# bench differs, and one that cannot be read.
set -u -o pipefail

work=${GRADES_BUILD:-build/checks/grades}
python=${PYTHON:-python3}
mkdir -p "$work"
failures=0

expect() {
    local expected=$1 name=$2
    shift 2
    "$python" scripts/check_grades "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "PASS $name: exit $status"
    else
        echo "FAIL $name: exit $status, expected $expected"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}

expect 0 base design.json design-125.json 8.0
expect 0 eco eco/design.json eco/design-125.json 8.0

# bad copies
sed 's/"period_ns": 8.0/"period_ns": 8.5/' design-125.json > "$work/period.json"
sed 's/"seconds": 40/"seconds": 30/' design-125.json > "$work/bench.json"
head -c 200 design-125.json > "$work/cut.json"
expect 1 bad-period design.json "$work/period.json" 8.0
expect 1 bad-bench design.json "$work/bench.json" 8.0
expect 1 bad-file design.json "$work/cut.json" 8.0

exit $((failures > 0))
