#!/bin/bash
# A copy of the netlist with one gate changed must be found not equivalent.
set -u
build=${FLOW_BUILD:-build/flow}
if [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
    via=${EQUIVALENCE_VIA:-}
else
    netlist=$build/9_final.def
    via=${EQUIVALENCE_VIA:-$build/5_place.def}
fi
folder=${EQUIVALENCE_BUILD:-build/equivalence}
mkdir -p "$folder/mutants"
failures=0

# run NAME NETLIST VIA RESULT [RESULT AGAINST VIA]
run() {
    local name=$1
    local expected=$4
    local expected_paired=${5:-}
    local status
    local summary=$folder/$name/summary.txt
    local paired=$folder/$name/paired/summary.txt
    ${MAKE:-make} equivalence NETLIST="$2" EQUIVALENCE_VIA="$3" EQUIVALENCE_NAME="$name" \
        FLOW_BUILD="$build" > "$folder/mutants/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qx "result: $expected" "$summary" 2> /dev/null \
        && { [ -z "$expected_paired" ] || grep -qx "result: $expected_paired" "$paired" 2> /dev/null; }; then
        echo "PASS $name: $expected against the RTL${expected_paired:+, $expected_paired in the paired check}"
        grep -h "^first difference:" "$summary" "$paired" 2> /dev/null
        return
    fi
    echo "FAIL $name: expected $expected against the RTL${expected_paired:+ and $expected_paired in the paired check}, make exit $status"
    grep -hE '^(result|verdict|why):' "$summary" "$paired" 2> /dev/null
    failures=$((failures + 1))
}

if [ -n "$via" ]; then
    # one gate of the routed netlist, which only the check against the placed netlist can see
    mutant=$folder/mutants/routed.${netlist##*.}
    tclsh tests/equivalence/mutate.tcl "$netlist" "$mutant" || exit 1
    run mutant_routed "$mutant" "$via" "equivalent" "not equivalent"

    # one gate of the placed netlist, which both checks see
    mutant=$folder/mutants/placed.${via##*.}
    tclsh tests/equivalence/mutate.tcl "$via" "$mutant" || exit 1
    run mutant_placed "$netlist" "$mutant" "not equivalent" "not equivalent"
else
    mutant=$folder/mutants/netlist.${netlist##*.}
    tclsh tests/equivalence/mutate.tcl "$netlist" "$mutant" || exit 1
    run mutant "$mutant" "" "not equivalent"
fi

rm -f "$folder"/mutants/routed.* "$folder"/mutants/placed.* "$folder"/mutants/netlist.*
[ $failures -eq 0 ]
