#!/bin/bash
# Netlists with the ring filled to the limit must fail, one flop short of it must pass, and a
# netlist that cannot be read must fail.
set -u
folder=$RING_BUILD/bad
mkdir -p "$folder"
passed=0
failed=0

count() {
    $PYTHON scripts/ring_flops --liberty "$RING_LIBERTY" --top "$DESIGN_TOP" "$1" > "$2" 2>&1
}

# the limit and the real count, from the real netlists
declare -A room
for netlist in "$RING_NETLIST" $RING_PLACED; do
    count "$netlist" "$folder/real.log"
    line=$(grep "^PASS" "$folder/real.log")
    if [[ ! "$line" =~ holds\ ([0-9]+)\ flops,\ under\ ([0-9]+)$ ]]; then
        echo "FAIL: $netlist does not pass on its own, so no case can be built from it"
        cat "$folder/real.log"
        exit 1
    fi
    room[$netlist]=$((BASH_REMATCH[2] - BASH_REMATCH[1]))
done

check() {
    local case=$1 netlist=$2 expected_status=$3 expected=$4 kind=$5 extra=${6:-}
    $PYTHON tests/ring_flops/add_flops.py "$kind" "$netlist" "$folder/$case.${netlist##*.}" $extra || exit 1
    count "$folder/$case.${netlist##*.}" "$folder/$case.log"
    status=$?
    line=$(grep -E "^(PASS|FAIL)|^ring_flops: .*cannot" "$folder/$case.log" | tail -1)
    if [ $status -eq "$expected_status" ] && [[ "$line" == *"$expected"* ]]; then
        echo "PASS $case: exit $status, $line"
        passed=$((passed + 1))
    else
        echo "FAIL $case: exit $status, expected $expected_status and '$expected'"
        cat "$folder/$case.log"
        failed=$((failed + 1))
    fi
}

limit=$(grep -o "under [0-9]*" "$folder/real.log" | grep -o "[0-9]*")
check at_limit "$RING_NETLIST" 1 "holds $limit flops" extra "${room[$RING_NETLIST]}"
check below_limit "$RING_NETLIST" 0 "holds $((limit - 1)) flops" extra "$((room[$RING_NETLIST] - 1))"
for netlist in $RING_PLACED; do
    check placed_at_limit "$netlist" 1 "holds $limit flops" extra "${room[$netlist]}"
done
check garbled "$RING_NETLIST" 2 "cannot read statement 'this is not a netlist" garbled

echo "ring_flops test: $passed passed, $failed failed"
[ $failed -eq 0 ]
