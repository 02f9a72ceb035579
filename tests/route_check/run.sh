#!/bin/bash
# Each bad copy of a routed layout or of its router report must fail its own item of the route
# check and no other, and the good pair must pass.
set -u
layout=${ROUTES_DEF:?}
report=${ROUTES_DRC:?}
key=${ROUTES_PENDING_KEY:-router-violations}
work=${ROUTE_CHECK_BUILD:-build/flow/route_check}
jobs=${ROUTE_CHECK_JOBS:-4}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.def "$work"/*.rpt "$work"/*.pending

for file in "$layout" "$report"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing"
        echo "route_check: 0 passed, 1 failed"
        exit 1
    fi
done

# bad reports
# The entry is written as the router writes one. An empty report is what the router leaves
# when no violation is left.
entry=$(printf 'violation type: Short\n\tsrcs: net:_000001_ net:_000002_\n\tbbox = (828.4950, 1430.4200) - (830.5000, 1430.6200) on Layer Metal2')
: > "$work/clean.rpt"
: > "$work/none.pending"
printf '%s   a router violation left open for this test\n' "$key" > "$work/listed.pending"
{ cat "$report"; echo "$entry"; } > "$work/added_violation.rpt"
{ cat "$report"; echo "$entry" | head -n 2; } > "$work/truncated_report.rpt"
{ cat "$report"; echo "violations left: 1"; } > "$work/unparsed_line.rpt"

# bad layouts
# The first signal net of two or more pins loses its routes, and a second copy ends in the
# middle of the NETS section.
net=$(python3 - "$layout" "$work/unrouted_net.def" <<'PYTHON'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
net = re.compile(r"\n\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)\s+\+ USE SIGNAL(.*?)\s;", re.S)
for found in net.finditer(text, start):
    pins = re.findall(r"\(", found.group(2))
    routes = found.group(3).find("+ ROUTED")
    if len(pins) >= 2 and routes >= 0:
        cut = found.start(3) + routes
        open(target, "w").write(text[:cut] + text[found.end(3):])
        print(found.group(1))
        break
PYTHON
)
if [ -z "$net" ]; then
    echo "FAIL no routed signal net of two or more pins in $layout"
    echo "route_check: 0 passed, 1 failed"
    exit 1
fi
size=$(stat -c %s "$layout")
head -c $((size / 2)) "$layout" > "$work/truncated_layout.def"

# case layout report pending expected item
cases="
good $layout $report - pass -
unrouted_net $work/unrouted_net.def $work/clean.rpt $work/none.pending FAIL unrouted-nets
truncated_layout $work/truncated_layout.def $work/clean.rpt $work/none.pending FAIL unrouted-nets
added_violation $layout $work/added_violation.rpt $work/none.pending FAIL router-violations
open_violation $layout $work/added_violation.rpt $work/listed.pending OPEN router-violations
stale_pending_row $layout $work/clean.rpt $work/listed.pending FAIL router-violations
truncated_report $layout $work/truncated_report.rpt $work/none.pending FAIL router-report
unparsed_line $layout $work/unparsed_line.rpt $work/none.pending FAIL router-report
missing_report $layout $work/missing.rpt $work/none.pending FAIL router-report
"

run_case() {
    local name=$1 def=$2 drc=$3 pending=$4
    local log=$work/$name.log
    if [ "$pending" = - ]; then
        ROUTES_DEF=$def ROUTES_DRC=$drc ROUTES_PENDING_KEY=$key \
            openroad -no_init -threads 1 -exit scripts/check_routes.tcl > "$log" 2>&1
    else
        ROUTES_DEF=$def ROUTES_DRC=$drc ROUTES_PENDING=$pending ROUTES_PENDING_KEY=$key \
            openroad -no_init -threads 1 -exit scripts/check_routes.tcl > "$log" 2>&1
    fi
    echo "exit $?" >> "$log"
}

# checks, four at a time
while read -r name def drc pending state item; do
    [ -n "$name" ] || continue
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_case "$name" "$def" "$drc" "$pending" &
done <<< "$cases"
wait
rm -f "$work/unrouted_net.def" "$work/truncated_layout.def"

# verdicts
passed=0
failed=0
while read -r name def drc pending state item; do
    [ -n "$name" ] || continue
    log=$work/$name.log
    status=$(sed -n 's/^exit //p' "$log")
    fails=$(grep -c "^FAIL" "$log")
    summary=$(grep "^check_routes:" "$log")
    case $state in
        pass)
            [ "${status:-1}" -eq 0 ] && [ "$fails" -eq 0 ] && [ -n "$summary" ]
            ;;
        OPEN)
            [ "${status:-1}" -eq 0 ] && [ "$fails" -eq 0 ] && grep -q "^OPEN $item:" "$log"
            ;;
        FAIL)
            [ "${status:-0}" -ne 0 ] && [ "$fails" -eq 1 ] && grep -q "^FAIL $item:" "$log" &&
                { [ "$name" != unrouted_net ] || grep -qF "    $net (" "$log"; }
            ;;
    esac
    if [ $? -eq 0 ]; then
        if [ "$state" = pass ]; then
            echo "PASS $name: $summary"
        else
            detail=$(grep -A1 -E "^$state $item:" "$log" | sed -n '2{/^    /s/^ *//p}' | cut -c1-120)
            if [ -z "$detail" ]; then
                detail=$(grep -E "^$state $item:" "$log" | head -1 | sed "s/^$state $item: //" | cut -c1-120)
            fi
            echo "PASS $name: $state $item${detail:+, $detail}"
        fi
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected $state $item, exit ${status:-none}"
        grep -E "^(PASS|FAIL|OPEN)|^Error|ERROR" "$log"
        failed=$((failed + 1))
    fi
done <<< "$cases"

echo "route_check: $passed passed, $failed failed"
[ $failed -eq 0 ]
