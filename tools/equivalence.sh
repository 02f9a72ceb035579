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
# The routed netlist is proved through the placed one, which is proved against the RTL.
netlist=${NETLIST:-}
via=${VIA_NETLIST:-}
if [ -z "$netlist" ]; then
    for candidate in "$flow_build/9_final.def" "$flow_build/5_place.def" "$flow_build/1_synth.v"; do
        if [ -f "$candidate" ]; then
            netlist=$candidate
            break
        fi
    done
    [ -n "$netlist" ] || fail "no netlist in $flow_build: run synthesis or give NETLIST"
    if [ -f "$flow_build/1_synth.v" ] && [ "$netlist" -ot "$flow_build/1_synth.v" ]; then
        fail "$netlist is older than $flow_build/1_synth.v: rerun the flow or give NETLIST"
    fi
    if [ "$netlist" = "$flow_build/9_final.def" ] && [ -z "$via" ]; then
        via=$flow_build/5_place.def
    fi
fi
[ -f "$netlist" ] || fail "$netlist does not exist"
if [ -n "$via" ]; then
    [ -f "$via" ] || fail "$via does not exist"
fi

# The hashes are taken before the checks, which can outlast a rerun of the flow.
declare -A hashes
for file in "$netlist" ${via:+"$via"}; do
    hashes[$file]=$(sha256sum "$file" | cut -d' ' -f1)
done

name=${EQUIVALENCE_NAME:-$(basename "${netlist%.*}")}
work=$(realpath -m "${EQUIVALENCE_BUILD:-build/equivalence}")/$name
rm -rf "$work/in" "$work/out" "$work/job.yaml" "$work/summary.txt" "$work/netlist.v" "$work/paired"
mkdir -p "$work/in" "$work/out"

# The checker refuses paths through symbolic links, so every input is given by its real path.
liberty=()
for lib in $STDCELL_LIB $MACRO_LIBS; do
    [ -f "$lib" ] || fail "library $lib is missing"
    liberty+=("$(realpath "$lib")")
done

# layouts are read as DEF and written out as Verilog
verilog_of() {
    local source=$1
    local target=$2
    if [ "${source##*.}" = def ]; then
        PLACED_DEF=$source PLACED_NETLIST=$target \
            laypnr -threads "$threads" -no_splash -exit "$tools/../flow/netlist.tcl" > "$target.log" 2>&1 \
            || fail "no netlist written from $source, see $target.log"
        echo "$target"
    else
        echo "$source"
    fi
}

quote_list() {
    local item
    local joined=""
    for item in "$@"; do
        joined="$joined${joined:+, }'$item'"
    done
    echo "$joined"
}

read -r -a tied <<< "${TIED_PINS:-}"
tie=()
if [ ${#tied[@]} -gt 0 ]; then
    tie=(-tie "${tied[@]}")
fi

# The budget ends the search, and the outer time-out only catches a checker that hangs past it.
# Each check leaves its result in the summary.txt of its folder.
check() {
    local folder=$1
    local golden=$2
    local candidate=$3
    local status
    local result
    (cd "$folder" && timeout $((wall + 300)) eqcheck --config job.yaml > out/eqcheck.out 2>&1)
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
    {
        echo "golden: $golden${hashes[$golden]:+, sha256 ${hashes[$golden]}}"
        echo "netlist: $candidate"
        echo "netlist sha256: ${hashes[$candidate]}"
        echo "netlist copy: $(sed 's/^checker_netlist: //' "$folder/out/checker_netlist.log")"
        echo "result: $result"
        echo "exit status: $status"
        if [ -f "$folder/out/report.json" ]; then
            python3 - "$folder/out/report.json" <<'EOF'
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
print(f"instances dropped: {counted.get('instances_dropped')}")
print(f"differences: {report.get('comparison', {}).get('differences_found')}")
if differences:
    print(f"first difference: {differences[0].get('golden')}")
for difference in differences[:8]:
    print(f"difference: {json.dumps(difference)[:300]}")
for suspect in report.get("diagnosis", {}).get("suspects", [])[:8]:
    print(f"suspect: {suspect.get('cell')} ({suspect.get('type')})")
print(f"checker wall time: {resources.get('wall_s', 0):.1f} s")
print(f"checker cpu time: {resources.get('cpu_s', 0):.1f} s")
print(f"checker peak memory: {resources.get('peak_rss_mb')} MB")
print(f"threads: {resources.get('hardware_threads')}")
EOF
        else
            echo "verdict: no report"
        fi
    } > "$folder/summary.txt"
    if [ $status -eq 0 ] && ! grep -qx "verdict: EQUIVALENT" "$folder/summary.txt"; then
        sed -i 's/^result: equivalent$/result: exit 0 without the verdict EQUIVALENT/' "$folder/summary.txt"
        return 1
    fi
    return $status
}

# netlist against the RTL, or the placed netlist first when the netlist is proved through it
if [ -n "$via" ]; then
    echo "equivalence: $via against the RTL, then $netlist against $via, in $work"
    rtl_netlist=$(verilog_of "$via" "$work/netlist.v") || exit 1
else
    echo "equivalence: $netlist against the RTL, in $work"
    rtl_netlist=$(verilog_of "$netlist" "$work/netlist.v") || exit 1
fi
mv "$work/netlist.v.log" "$work/out/netlist.log" 2> /dev/null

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
tclsh "$tools/checker_netlist.tcl" "$rtl_netlist" "$work/in/net.v" -remove $REMOVED_PORTS "${tie[@]}" \
    > "$work/out/checker_netlist.log" 2>&1 || fail "$(cat "$work/out/checker_netlist.log")"

# stages of the synthesis run that wrote the netlist guide the search
hints=""
if [ -n "${EQUIVALENCE_STAGES:-}" ]; then
    [ -f "$EQUIVALENCE_STAGES/hints.lec" ] || fail "no stages of synthesis in $EQUIVALENCE_STAGES"
    cp -rL "$EQUIVALENCE_STAGES" "$work/in/stages"
    hints="'in/stages'"
fi

constants_of() {
    local pair
    local joined=""
    for pair in "$@"; do
        joined="$joined${joined:+, }${pair%%=*}: ${pair#*=}"
    done
    echo "$joined"
}

constants=$(constants_of $HELD_INPUTS)
sed -e "s|@TOP@|$DESIGN_TOP|g" \
    -e "s|@LIBERTY@|$(quote_list "${liberty[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$tools/equivalence_job.yaml" > "$work/job.yaml"

check "$work" RTL "${via:-$netlist}"
rtl_status=$?
echo "reference findings: $(grep -oE '^(x|z|undriven|latch|full_case|parallel_case|init)\b' "$work/in/ref.findings" | sort | uniq -c | xargs)" >> "$work/summary.txt"
cat "$work/summary.txt"

# netlist against the netlist it is proved through
# Registers are paired by name, and PAIRED_RENAMES gives the new names of spare flops that a
# metal-only ECO used. Between the placed and routed netlists scan_en is free, so the
# scan chains and scan_out are compared too. A netlist without chains, such as a synthesized one,
# needs PAIRED_HELD and PAIRED_REMOVED as in the check against the RTL.
paired_status=0
if [ -n "$via" ]; then
    paired=$work/paired
    mkdir -p "$paired/in" "$paired/out"
    tclsh "$tools/checker_netlist.tcl" "$rtl_netlist" "$paired/in/golden.v" -remove ${PAIRED_REMOVED:-} "${tie[@]}" \
        > "$paired/out/checker_golden.log" 2>&1 || fail "$(cat "$paired/out/checker_golden.log")"
    netlist_verilog=$(verilog_of "$netlist" "$paired/netlist.v") || exit 1
    mv "$paired/netlist.v.log" "$paired/out/netlist.log" 2> /dev/null
    renames=()
    if [ -n "${PAIRED_RENAMES:-}" ]; then
        [ -f "$PAIRED_RENAMES" ] || fail "$PAIRED_RENAMES does not exist"
        renames=(-rename "$PAIRED_RENAMES")
    fi
    tclsh "$tools/checker_netlist.tcl" "$netlist_verilog" "$paired/in/net.v" -remove ${PAIRED_REMOVED:-} "${tie[@]}" \
        "${renames[@]}" > "$paired/out/checker_netlist.log" 2>&1 || fail "$(cat "$paired/out/checker_netlist.log")"
    paired_constants=$(constants_of ${PAIRED_HELD:-})
    if [ -n "$paired_constants" ]; then
        held="s|@CONSTANTS@|$paired_constants|"
    else
        held="/@CONSTANTS@/d"
    fi
    sed -e "s|@TOP@|$DESIGN_TOP|g" \
        -e "s|@LIBERTY@|$(quote_list "${liberty[@]}")|" \
        -e "s|@CLOCKS@|$(quote_list $CLOCKS)|" \
        -e "$held" \
        -e "s|@THREADS@|$threads|" \
        -e "s|@WALL@|$wall|" \
        "$tools/equivalence_paired_job.yaml" > "$paired/job.yaml"
    check "$paired" "$via" "$netlist"
    paired_status=$?
    echo
    cat "$paired/summary.txt"
fi

echo "total wall time: $((SECONDS - started)) s"
if [ $rtl_status -ne 0 ]; then
    echo "equivalence: $(grep '^result:' "$work/summary.txt" | cut -c9-) against the RTL, see $work/out/eqcheck.out" >&2
fi
if [ $paired_status -ne 0 ]; then
    echo "equivalence: $(grep '^result:' "$work/paired/summary.txt" | cut -c9-) against $via, see $work/paired/out/eqcheck.out" >&2
fi
[ $rtl_status -eq 0 ] && [ $paired_status -eq 0 ] || exit 1
echo "equivalence: proved, $netlist"
