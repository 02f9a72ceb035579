#!/bin/bash
# usage: run.sh NETLIST RTL_FILE...
# Each copy must fail, and only on the output whose flop lost its reset, in the phases that its
# case predicts. A run of the real RTL with its registers at 0 from the start must fail before
# reset.
set -u
netlist=$1
shift
folder=$RESET_X_BUILD/bad
mkdir -p "$folder"
passed=0
failed=0

# case, output, a phase that must fail, a phase that must pass
cases=(
    "out_valid out_valid|in reset, clocks stopped|after both releases"
    "ring_out ring_out|after both releases|"
    "netlist out_valid|in reset, clocks stopped|after both releases"
    "from_zero |before reset|in reset"
)

for entry in "${cases[@]}"; do
    case=${entry%% *}
    IFS='|' read -r output failing clean <<< "${entry#* }"
    simulate=$RESET_X_SIMULATE
    if [ "$case" = netlist ]; then
        sources=$($PYTHON tests/reset_x/remove_reset.py netlist "$folder/$case/netlist" "$netlist") || exit 1
    elif [ "$case" = from_zero ]; then
        sources="$*"
        simulate=$RESET_X_FROM_ZERO
    else
        sources=$($PYTHON tests/reset_x/remove_reset.py "$case" "$folder/$case/rtl" "$@") || exit 1
    fi
    RESET_X_SIMULATE=$simulate $PYTHON scripts/reset_x "$case" "$folder/$case" "$RESET_X_BENCH" $sources \
        $RESET_X_MODELS > "$folder/$case.log" 2>&1
    status=$?
    if [ -n "$output" ]; then
        others=$(grep "^  FAIL [0-9]* ps" "$folder/$case.log" | grep -v -c ": $output = x")
    else
        others=0
    fi
    expected=0
    grep -q "^  FAIL $failing: [0-9]* failures" "$folder/$case.log" && expected=1
    if [ -n "$clean" ] && grep -q "^  FAIL $clean:" "$folder/$case.log"; then
        expected=0
    fi
    if [ $status -eq 1 ] && [ "$others" -eq 0 ] && [ $expected -eq 1 ]; then
        echo "PASS $case: $(grep "^FAIL" "$folder/$case.log")"
        grep "^  FAIL [a-z]" "$folder/$case.log"
        passed=$((passed + 1))
    else
        echo "FAIL $case: exit $status, $others failures on other outputs"
        cat "$folder/$case.log"
        failed=$((failed + 1))
    fi
done

echo "reset_x test: $passed passed, $failed failed"
[ $failed -eq 0 ]
