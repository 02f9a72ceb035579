#!/bin/bash
# Each bad copy of a routed layout or of its router report must fail its own item of the route
# check and no other, and the good pair must pass.
set -u
layout=${ROUTES_DEF:?}
report=${ROUTES_DRC:?}
key=${ROUTES_PENDING_KEY:-router-violations}
cell_lef=${STDCELL_LEF:?}
check=${ROUTE_CHECK_LAYOUT:?}
hooks=${FLOW_HOOKS:?}
work=${ROUTE_CHECK_BUILD:-build/flow/route_check}
jobs=${ROUTE_CHECK_JOBS:-4}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.def "$work"/*.rpt "$work"/*.pending "$work"/nets.txt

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
# Three signal nets lose wire, each in its own copy: the first net of two or more pins all its
# routes, the first net of three or more instance pins the via onto one load pin, and the first
# port net of two pins the wire that starts on the port's shape. The last two keep the rest of
# their wire. Signals are routed on Metal2 and up, so the one Via1 inside the cell of a load
# that has no other pin on the net lands on that load's pin. The names go to nets.txt in this
# order. A further copy ends in the middle of the NETS section.
python3 - "$layout" "$cell_lef" "$work" <<'PYTHON' > "$work/nets.txt"
import re
import sys
source, lef, work = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"

# cell sizes and input pins, and the placed cells
sizes = {}
inputs = {}
for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(lef).read(), re.S | re.M):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    inputs[name] = set(re.findall(r"PIN (\S+)\s+DIRECTION INPUT", body))
cells = {}
for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) " + point, text[:start], re.M):
    cells[name] = (master, int(x), int(y))

# port shapes, in die coordinates
ports = {}
for name, body in re.findall(r"^\s+- (\S+) \+ NET \S+ (.*?);", text[:start], re.S | re.M):
    shape = re.search(r"\+ LAYER (\S+) " + point + r" " + point + r"\s+\+ (?:PLACED|FIXED) " + point + r" N\b", body)
    if shape:
        layer, x0, y0, x1, y1, x, y = shape.groups()
        x0, y0, x1, y1, x, y = map(int, (x0, y0, x1, y1, x, y))
        ports[name] = (layer, x + x0, y + y0, x + x1, y + y1)

net_pattern = re.compile(r"\n\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)\s+\+ USE SIGNAL(.*?)\s;", re.S)

chosen = {}

def write(case, found, removed):
    body = found.group(3)
    routes = body.index("+ ROUTED")
    lines = [line for number, line in enumerate(body[routes:].split("\n")) if number not in removed]
    if lines and not lines[0].startswith("+ ROUTED"):
        lines[0] = lines[0].replace("NEW", "+ ROUTED", 1)
    wire = "\n".join(lines)
    open(f"{work}/{case}.def", "w").write(text[:found.start(3)] + body[:routes] + wire + text[found.end(3):])
    chosen[case] = found.group(1)

def element(line):
    found = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) " + point + r"(.*)$", line)
    if found:
        layer, x, y, rest = found.groups()
        return layer, int(x), int(y), rest
    return None

for found in net_pattern.finditer(text, start, end):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
    body = found.group(3)
    if "+ ROUTED" not in body:
        continue
    lines = body[body.index("+ ROUTED"):].split("\n")

    if "unrouted_net" not in chosen and len(pins) >= 2:
        write("unrouted_net", found, set(range(len(lines))))

    elif "open_load_pin" not in chosen and len(pins) >= 3 and all(cell in cells for cell, pin in pins):
        users = [cell for cell, pin in pins]
        for cell, pin in pins:
            master, x, y = cells[cell]
            if pin not in inputs.get(master, ()) or users.count(cell) > 1:
                continue
            width, height = sizes[master]
            inside = [number for number, line in enumerate(lines)
                      if (parts := element(line)) and parts[0] == "Metal1" and parts[3].strip(" ;").startswith("Via1")
                      and x < parts[1] < x + width and y < parts[2] < y + height]
            if len(inside) == 1 and len(lines) > 2:
                write("open_load_pin", found, set(inside))
                break

    elif "open_port" not in chosen and len(pins) == 2 and any(cell == "PIN" for cell, pin in pins):
        port = [pin for cell, pin in pins if cell == "PIN"][0]
        if port not in ports:
            continue
        layer, x0, y0, x1, y1 = ports[port]
        touching = [number for number, line in enumerate(lines)
                    if (parts := element(line)) and parts[0] == layer and x0 <= parts[1] <= x1 and y0 <= parts[2] <= y1]
        if touching and len(touching) < len(lines) - 1:
            write("open_port", found, set(touching))
    if len(chosen) == 3:
        break
for case in ("unrouted_net", "open_load_pin", "open_port"):
    print(chosen.get(case, ""))
PYTHON
if [ "$(grep -c . "$work/nets.txt")" -ne 3 ]; then
    echo "FAIL $layout lacks one of the nets that the bad layouts need"
    echo "route_check: 0 passed, 1 failed"
    exit 1
fi
size=$(stat -c %s "$layout")
head -c $((size / 2)) "$layout" > "$work/truncated_layout.def"

# case layout report pending expected item
cases="
good $layout $report - pass -
unrouted_net $work/unrouted_net.def $work/clean.rpt $work/none.pending FAIL unrouted-nets
open_load_pin $work/open_load_pin.def $work/clean.rpt $work/none.pending FAIL open-nets
open_port $work/open_port.def $work/clean.rpt $work/none.pending FAIL open-nets
truncated_layout $work/truncated_layout.def $work/clean.rpt $work/none.pending FAIL routed-layout
no_wiring_check $layout $work/clean.rpt $work/none.pending FAIL open-nets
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
    # a hooks folder without the wiring check, which must fail rather than be left out
    local folder=$hooks
    [ "$name" = no_wiring_check ] && folder=$work
    if [ "$pending" = - ]; then
        ROUTES_DEF=$def ROUTES_DRC=$drc ROUTES_PENDING_KEY=$key FLOW_HOOKS=$folder \
            $check scripts/check_routes.tcl > "$log" 2>&1
    else
        ROUTES_DEF=$def ROUTES_DRC=$drc ROUTES_PENDING=$pending ROUTES_PENDING_KEY=$key FLOW_HOOKS=$folder \
            $check scripts/check_routes.tcl > "$log" 2>&1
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
rm -f "$work"/*.def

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
                case $name in
                    unrouted_net) grep -qF "    $(sed -n 1p "$work/nets.txt") (" "$log" ;;
                    open_load_pin) grep -qF "    $(sed -n 2p "$work/nets.txt"): " "$log" ;;
                    open_port) grep -qF "    $(sed -n 3p "$work/nets.txt"): " "$log" ;;
                esac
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
