#!/bin/bash
# Each bad copy of the placed design must fail its own floorplan check and pass the others.
set -u
build=${FLOW_BUILD:-build/flow}
placed=$build/5_place.def
global=$build/5_1_global_place.def
folder=$build/floorplan_check
mkdir -p "$folder"
passed=0
failed=0

for case in moved_pin cell_in_halo flipped_macro pin_on_top_metal open_scan_enable logic_before_plain_flop overfull; do
    check=$(python3 -c "import sys; sys.path.insert(0, 'tests/floorplan_check'); import bad_inputs; print(bad_inputs.CASES['$case'][1])")
    check_def=$placed
    check_global=$global
    if [ "$case" = overfull ]; then
        check_global=$folder/$case.def
        python3 tests/floorplan_check/bad_inputs.py "$case" "$global" "$check_global" || exit 1
    else
        check_def=$folder/$case.def
        python3 tests/floorplan_check/bad_inputs.py "$case" "$placed" "$check_def" || exit 1
    fi
    CHECK_DEF=$check_def CHECK_GLOBAL_DEF=$check_global \
        openroad -no_init -exit scripts/check_floorplan.tcl > "$folder/$case.log" 2>&1
    status=$?
    fails=$(grep -c "^FAIL" "$folder/$case.log")
    if [ $status -ne 0 ] && [ "$fails" -eq 1 ] && grep -q "^FAIL $check:" "$folder/$case.log"; then
        echo "PASS $case: $(grep -A1 "^FAIL $check:" "$folder/$case.log" | tail -1 | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "FAIL $case: expected only $check to fail, exit $status"
        grep -E "^(PASS|FAIL)|^Error" "$folder/$case.log"
        failed=$((failed + 1))
    fi
done

echo "floorplan_check: $passed passed, $failed failed"
[ $failed -eq 0 ]
