#!/bin/bash
# Each bad copy of a layout must fail its own floorplan check and pass the others, on the placed
# and on the routed layout.
set -u
build=${FLOW_BUILD:-build/flow}
layouts=${CHECK_LAYOUTS:-"$build/5_place.def $build/9_final.def"}
global=$build/5_1_global_place.def
jobs=${CHECK_JOBS:-4}
cases="moved_pin cell_in_halo flipped_macro pin_on_top_metal open_scan_enable logic_before_plain_flop chain_from_logic overfull"
spare_cases="far_spare used_spare used_spare_flop open_used_spare no_spares"
folder=$build/floorplan_check
mkdir -p "$folder"

# The spare cases need a layout with spares, and the base gets them after timing repair on the
# global routes.
cases_of() {
    if grep -q -m1 -E '^\s*- spare_[0-9]+_' "$1"; then
        echo $cases $spare_cases
    else
        echo $cases
    fi
}

run_case() {
    local layout=$1 case=$2 label
    label=$(basename "$layout" .def)
    local log=$folder/$label.$case.log
    local bad=$folder/$label.$case.def
    local check_def=$layout check_global=$global
    if [ "$case" = overfull ]; then
        check_global=$bad
        python3 tests/floorplan_check/bad_inputs.py "$case" "$global" "$bad" > "$log" 2>&1
    else
        check_def=$bad
        python3 tests/floorplan_check/bad_inputs.py "$case" "$layout" "$bad" > "$log" 2>&1
    fi || { echo "Error: no bad copy of $layout for $case" >> "$log"; return; }
    local spares_used=0
    if [ "$case" = used_spare_flop ] || [ "$case" = open_used_spare ]; then
        spares_used=1
    fi
    CHECK_DEF=$check_def CHECK_GLOBAL_DEF=$check_global CHECK_SPARES_USED=$spares_used \
        openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl >> "$log" 2>&1
    echo "exit $?" >> "$log"
    rm -f "$bad"
}

# bad copies, four checks at a time
for layout in $layouts; do
    if [ ! -f "$layout" ]; then
        continue
    fi
    for case in $(cases_of "$layout"); do
        while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_case "$layout" "$case" &
    done
done
wait

# verdicts
passed=0
failed=0
not_run=0
for layout in $layouts; do
    label=$(basename "$layout" .def)
    if [ ! -f "$layout" ]; then
        echo "FAIL $label: $layout is missing"
        failed=$((failed + 1))
        continue
    fi
    run=$(cases_of "$layout")
    for case in $spare_cases; do
        if [[ " $run " != *" $case "* ]]; then
            echo "NOT RUN $label $case: the layout holds no spare cell"
            not_run=$((not_run + 1))
        fi
    done
    for case in $run; do
        check=$(python3 -c "import sys; sys.path.insert(0, 'tests/floorplan_check'); import bad_inputs; print(bad_inputs.CASES['$case'][1])")
        log=$folder/$label.$case.log
        status=$(sed -n 's/^exit //p' "$log")
        fails=$(grep -c "^FAIL" "$log")
        if [ "${status:-0}" -ne 0 ] && [ "$fails" -eq 1 ] && grep -q "^FAIL $check:" "$log"; then
            echo "PASS $label $case: $(grep -A1 "^FAIL $check:" "$log" | tail -1 | sed 's/^ *//')"
            passed=$((passed + 1))
        else
            echo "FAIL $label $case: expected only $check to fail, exit ${status:-none}"
            grep -E "^(PASS|FAIL)|^Error" "$log"
            failed=$((failed + 1))
        fi
    done
done

echo "floorplan_check: $passed passed, $failed failed, $not_run not run"
[ $failed -eq 0 ]
