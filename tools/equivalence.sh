#!/bin/bash
set -u -o pipefail

tools=$(cd "$(dirname "$0")" && pwd)
flow_build=${FLOW_BUILD:-build/flow}
threads=${EQUIVALENCE_THREADS:-4}
wall=${EQUIVALENCE_WALL:-1200}
started=$SECONDS

fail() {
    echo "equivalence: $*" >&2
    exit 1
}

# netlist, by default the last one of the flow
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
    for candidate in "$flow_build/5_place.v" "$flow_build/5_place.def" "$flow_build/1_synth.v"; do
        if [ -f "$candidate" ]; then
            netlist=$candidate
            break
        fi
    done
    [ -n "$netlist" ] || fail "no netlist in $flow_build: run synthesis or give NETLIST"
    if [ -f "$flow_build/1_synth.v" ] && [ "$netlist" -ot "$flow_build/1_synth.v" ]; then
        fail "$netlist is older than $flow_build/1_synth.v: rerun the flow or give NETLIST"
    fi
fi
[ -f "$netlist" ] || fail "$netlist does not exist"

name=${EQUIVALENCE_NAME:-$(basename "${netlist%.*}")}
work=$(realpath -m "${EQUIVALENCE_BUILD:-build/equivalence}")/$name
rm -rf "$work/in" "$work/out" "$work/job.yaml" "$work/summary.txt" "$work/placed.v"
mkdir -p "$work/in" "$work/out"
echo "equivalence: $netlist against the RTL, in $work"

# The checker refuses paths through symbolic links, so every input is given by its real path.
liberty=()
for lib in $STDCELL_LIB $MACRO_LIBS; do
    [ -f "$lib" ] || fail "library $lib is missing"
    liberty+=("$(realpath "$lib")")
done

# placed layouts are read as DEF and written out as Verilog
if [ "${netlist##*.}" = def ]; then
    PLACED_DEF=$netlist PLACED_NETLIST=$work/placed.v \
        laypnr -threads "$threads" -no_splash -exit "$tools/../flow/netlist.tcl" > "$work/out/placed_netlist.log" 2>&1 \
        || fail "no netlist written from $netlist, see $work/out/placed_netlist.log"
    source_netlist=$work/placed.v
else
    source_netlist=$netlist
fi

# reference from the RTL, without the scan outputs
reference=(--top "$DESIGN_TOP" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for parameter in $DESIGN_PARAMETERS; do
    reference+=(-G "$parameter")
done
for folder in $RTL_INCLUDE; do
    reference+=(-I "$folder")
done
for lib in "${liberty[@]}"; do
    reference+=(--lib "$lib")
done
for port in $REMOVED_PORTS; do
    reference+=(--remove-port "$port")
done
gatesyn ref "${reference[@]}" $RTL_FILES > "$work/out/reference.log" 2>&1 \
    || fail "no reference written, see $work/out/reference.log"
if grep -q '^stop' "$work/in/ref.findings"; then
    fail "the reference was stopped: $(grep '^stop' "$work/in/ref.findings" | head -3)"
fi

# the netlist copy loses the same ports, and open pins are tied only where asked
copy=(-remove $REMOVED_PORTS)
read -r -a tied <<< "${TIED_PINS:-}"
if [ ${#tied[@]} -gt 0 ]; then
    copy+=(-tie "${tied[@]}")
fi
tclsh "$tools/checker_netlist.tcl" "$source_netlist" "$work/in/net.v" "${copy[@]}" > "$work/out/checker_netlist.log" 2>&1 \
    || fail "$(cat "$work/out/checker_netlist.log")"

# stages of the synthesis run that wrote the netlist guide the search
hints=""
if [ -n "${EQUIVALENCE_STAGES:-}" ]; then
    [ -f "$EQUIVALENCE_STAGES/hints.lec" ] || fail "no stages of synthesis in $EQUIVALENCE_STAGES"
    cp -rL "$EQUIVALENCE_STAGES" "$work/in/stages"
    hints="'in/stages'"
fi

# job
quote_list() {
    local item
    local joined=""
    for item in "$@"; do
        joined="$joined${joined:+, }'$item'"
    done
    echo "$joined"
}
constants=""
for pair in $HELD_INPUTS; do
    constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
sed -e "s|@TOP@|$DESIGN_TOP|g" \
    -e "s|@LIBERTY@|$(quote_list "${liberty[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$tools/equivalence_job.yaml" > "$work/job.yaml"

# The budget ends the search, and the outer time-out only catches a checker that hangs past it.
(cd "$work" && timeout $((wall + 300)) eqcheck --config job.yaml > out/eqcheck.out 2>&1)
status=$?

case $status in
    0) result="equivalent" ;;
    1) result="not equivalent" ;;
    2) result="no answer" ;;
    3) result="netlist refused" ;;
    4) result="job, library or reference refused" ;;
    5) result="checker could not run" ;;
    124) result="timed out" ;;
    *) result="checker ended with status $status" ;;
esac

# summary from the checker's report
report=$work/out/report.json
summary=$work/summary.txt
{
    echo "netlist: $netlist"
    echo "netlist sha256: $(sha256sum "$netlist" | cut -d' ' -f1)"
    echo "netlist copy: $(sed 's/^checker_netlist: //' "$work/out/checker_netlist.log")"
    echo "reference findings: $(grep -oE '^(x|z|undriven|latch|full_case|parallel_case|init)\b' "$work/in/ref.findings" | sort | uniq -c | xargs)"
    echo "result: $result"
    echo "exit status: $status"
    if [ -f "$report" ]; then
        python3 - "$report" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
resources = report.get("resources", {})
differences = report.get("comparison", {}).get("differences", [])
print(f"verdict: {report.get('verdict')}")
print(f"claim: {report.get('claim')}")
if report.get("why"):
    print(f"why: {report['why']}")
print(f"outputs compared: {counted.get('outputs_compared')}")
print(f"box pins compared: {counted.get('box_pins_compared')}")
print(f"registers: {counted.get('stores')}")
print(f"differences: {report.get('comparison', {}).get('differences_found')}")
if differences:
    print(f"first difference: {differences[0].get('golden')}")
for difference in differences[:8]:
    print(f"difference: {json.dumps(difference)[:300]}")
print(f"checker wall time: {resources.get('wall_s', 0):.1f} s")
print(f"checker cpu time: {resources.get('cpu_s', 0):.1f} s")
print(f"checker peak memory: {resources.get('peak_rss_mb')} MB")
print(f"threads: {resources.get('hardware_threads')}")
EOF
    else
        echo "verdict: no report"
    fi
    echo "total wall time: $((SECONDS - started)) s"
} > "$summary"
cat "$summary"

[ $status -eq 0 ] || fail "$result, see $work/out/eqcheck.out"
grep -qx "verdict: EQUIVALENT" "$summary" || fail "the checker exited 0 without an equivalent verdict in $report"
echo "equivalence: proved, $netlist"
