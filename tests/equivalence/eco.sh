#!/bin/bash
# Two bad inputs of the ECO check must each be found not equivalent.
set -u
netlist=${NETLIST:-build/eco/flow/9_final.def}
via=${VIA_NETLIST:-build/eco/flow/1_synth.v}
stages=${EQUIVALENCE_STAGES:-build/eco/flow/synth_stages}
folder=${EQUIVALENCE_BUILD:-build/eco/equivalence}
mkdir -p "$folder/mutants"
failures=0

# run NAME NETLIST STEP RESULT [MAKE ARGUMENTS]
# STEP names the summary that must hold RESULT, that of the check against the RTL or of the
# paired one.
run() {
    local name=$1
    local candidate=$2
    local step=$3
    local expected=$4
    shift 4
    local status
    local summary=$folder/$name/summary.txt
    [ "$step" = paired ] && summary=$folder/$name/paired/summary.txt
    ${MAKE:-make} eco-equivalence ECO_EQUIVALENCE_NETLIST="$candidate" ECO_EQUIVALENCE_VIA="$via" \
        ECO_EQUIVALENCE_STAGES="$stages" ECO_EQUIVALENCE_BUILD="$folder" EQUIVALENCE_NAME="$name" "$@" \
        > "$folder/mutants/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qx "result: $expected" "$summary" 2> /dev/null; then
        echo "PASS $name: $expected in the $step check"
        return 0
    fi
    echo "FAIL $name: expected $expected in the $step check, make exit $status"
    grep -hE '^(result|verdict|why):' "$folder/$name/summary.txt" "$folder/$name/paired/summary.txt" 2> /dev/null
    failures=$((failures + 1))
    return 1
}

# one gate of the patch in the routed layout: a layout ECO names its gates eco__*, and a
# metal-only ECO lists the spares that it used
# The difference found must lie in the fanout of that gate, so a difference elsewhere in the
# layout does not pass the case.
prefix=eco__
used=$(dirname "$netlist")/2_spares_used.txt
if [ -f "$used" ]; then
    prefix=$(awk '$2 == "sg13g2_and2_1" {print $1; exit}' "$used")
    [ -n "$prefix" ] || { echo "FAIL: $used lists no sg13g2_and2_1"; exit 1; }
fi
mutant=$folder/mutants/eco_routed.${netlist##*.}
changed=$(tclsh tests/equivalence/mutate.tcl "$netlist" "$mutant" "$prefix") || exit 1
echo "$changed"
instance=$(echo "$changed" | awk '{print $2}')
if run mutant_eco_routed "$mutant" paired "not equivalent"; then
    paired=$folder/mutant_eco_routed/paired
    copy=$paired/netlist.v
    [ -f "$copy" ] || copy=$mutant
    point=$(sed -n 's/^first difference: //p' "$paired/summary.txt")
    point=${point%%:*}
    if [ -n "$point" ] && python3 tests/equivalence/fanout.py "$copy" "$instance" > "$folder/mutants/fanout.txt" \
        && grep -qxF -e "$point" -e "${point%[*}" "$folder/mutants/fanout.txt"; then
        echo "PASS mutant_eco_routed: $point is in the fanout of $instance"
    else
        echo "FAIL mutant_eco_routed: the first difference ${point:-(none)} is not in the fanout of $instance"
        failures=$((failures + 1))
    fi
fi

# the base RTL as golden, which lacks the clip and the overflow flag
if run base_rtl "$netlist" RTL "not equivalent" \
    ECO_EQUIVALENCE_RTL="$BASE_RTL" ECO_EQUIVALENCE_INCLUDE="$BASE_INCLUDE"; then
    grep -h "^first difference:" "$folder/base_rtl/summary.txt"
fi

rm -f "$folder"/mutants/eco_routed.*
[ $failures -eq 0 ]
