#!/bin/bash
# A revision whose grid, cells or pins differ from the base's must fail the section check, and
# the base against itself must pass.
set -u
base=${1:?base DEF}
folder=${2:?work folder}
mkdir -p "$folder"
failed=0

python3 scripts/def_sections.py "$base" "$base" SPECIALNETS COMPONENTS PINS > "$folder/same.log" 2>&1 \
    || { echo "FAIL same: the base against itself"; failed=1; }

# one point of the first special wire moves by one database unit
awk 'BEGIN {done = 0} /^SPECIALNETS/ {inside = 1} inside && !done && /ROUTED/ && match($0, /\( -?[0-9]+ /) {
        value = substr($0, RSTART + 2, RLENGTH - 3) + 1
        $0 = substr($0, 1, RSTART + 1) value substr($0, RSTART + RLENGTH - 1); done = 1 } { print }' \
    "$base" > "$folder/moved_strap.def"
if python3 scripts/def_sections.py "$base" "$folder/moved_strap.def" SPECIALNETS > "$folder/moved_strap.log" 2>&1; then
    echo "FAIL moved_strap: a moved grid shape passed"
    failed=1
else
    echo "PASS moved_strap: $(grep '^FAIL' "$folder/moved_strap.log")"
fi
rm -f "$folder/moved_strap.def"
exit $failed
