#!/bin/bash
# A copy of the netlist with one gate changed must be found not equivalent to the RTL.
set -u
build=${FLOW_BUILD:-build/flow}
netlist=${NETLIST:-$build/1_synth.v}
folder=${EQUIVALENCE_BUILD:-build/equivalence}/mutant
mkdir -p "$folder"

tclsh tests/equivalence/mutate.tcl "$netlist" "$folder/mutant.v" || exit 1
${MAKE:-make} equivalence NETLIST="$folder/mutant.v" EQUIVALENCE_NAME=mutant FLOW_BUILD="$build" \
    > "$folder/check.log" 2>&1
status=$?

summary=$folder/summary.txt
if [ $status -ne 0 ] && grep -qx "result: not equivalent" "$summary"; then
    echo "PASS mutant: not equivalent, first difference at $(grep -m1 "^first difference:" "$summary" | cut -c19-)"
    exit 0
fi
echo "FAIL mutant: expected the result not equivalent, make exit $status"
grep -E '^(result|verdict|why):' "$summary" 2>/dev/null
exit 1
