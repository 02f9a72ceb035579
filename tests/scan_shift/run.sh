#!/bin/bash
# Each broken copy must fail in exactly one chain, in the way its case predicts, and pass the rest.
set -u
folder=$SCAN_BUILD/broken
mkdir -p "$folder"
passed=0
failed=0

for case in open skipped; do
    python3 tests/scan_shift/break_chain.py "$case" "$SCAN_NETLIST" "$folder/$case.v" || exit 1
    scripts/scan_shift "$folder/$case.v" "$SCAN_CHAINS" "$folder/$case" $SCAN_MODELS > "$folder/$case.log" 2>&1
    status=$?
    failures=$(grep -c "^FAIL" "$folder/$case.log")
    passes=$(grep -c "^PASS" "$folder/$case.log")
    chains=$(grep -v -c "^#" "$SCAN_CHAINS")
    line=$(grep "^FAIL" "$folder/$case.log" | head -1)
    expected=0
    if [ "$case" = open ]; then
        [[ "$line" == *"never repeats scan_in"* ]] && expected=1
    elif [[ "$line" =~ after\ ([0-9]+)\ cycles,\ ([0-9]+)\ flops\ listed ]]; then
        [ $((BASH_REMATCH[1] + 1)) -eq "${BASH_REMATCH[2]}" ] && expected=1
    fi
    if [ $status -eq 1 ] && [ "$failures" -eq 1 ] && [ "$passes" -eq $((chains - 1)) ] && [ $expected -eq 1 ]; then
        echo "PASS $case: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $case: exit $status, $failures chains failed, $passes passed"
        grep -E "^(PASS|FAIL)|^scan_shift" "$folder/$case.log"
        failed=$((failed + 1))
    fi
done

echo "scan_shift test: $passed passed, $failed failed"
[ $failed -eq 0 ]
