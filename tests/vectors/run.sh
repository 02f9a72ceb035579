#!/bin/bash
# The comparison must pass an unchanged copy of the 9009 ps folder, and fail a copy with one
# vector line changed, a copy with one file missing and a copy with a file of another run.
set -u -o pipefail

sums=${RELEASE_SUMS:-tests/vectors/release_1.3.sha256}
folder=${RELEASE_VECTORS:-build/vectors/9009}
work=${RELEASE_BUILD:-build/checks/vectors_release}
python=${PYTHON:-python3}
# runs added since the release
later=${RELEASE_LATER_RUNS:-}
failures=0

expect() {
    local expected=$1 name=$2
    bash tests/vectors/compare.sh "$sums" "$work/$name" $later > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "PASS $name: exit $status, $(head -1 "$work/$name.log")"
    else
        echo "FAIL $name: exit $status, expected $expected"
        tail -5 "$work/$name.log"
        failures=$((failures + 1))
    fi
}

copy() {
    rm -rf "${work:?}/$1"
    mkdir -p "$work/$1"
    cp "$folder"/*.core "$folder"/*.ring "$folder"/*.info "$work/$1"/ || exit 1
}

copy same
expect 0 same

# the expected out_diff of line 1000 of the workload, its last field, one higher
copy changed_line
"$python" - "$folder/workload.core" "$work/changed_line/workload.core" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split("\n")
fields = lines[999].split(" ")
fields[-1] = f"{(int(fields[-1], 16) + 1) % 65536:04x}"
lines[999] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
PYTHON
cmp -s "$folder/workload.core" "$work/changed_line/workload.core" && { echo "FAIL the line was not changed"; exit 1; }
expect 1 changed_line

copy missing_file
rm "$work/missing_file/starts.info"
expect 1 missing_file

copy other_run
cp "$work/other_run/starts.info" "$work/other_run/spare.info"
expect 1 other_run

[ "$failures" -eq 0 ]
