#!/bin/bash
# The check must pass the committed list on its own layout, and fail a list with one position
# changed, a layout with one signal pin moved by a track, and a layout without pins.
set -u -o pipefail

list=${PIN_ORDER:?}
layout=${PIN_ORDER_LAYOUT:?}
work=${PIN_ORDER_BUILD:-build/checks/pin_order}
python=${PYTHON:-python3}
mkdir -p "$work"
failures=0

expect() {
    local expected=$1 name=$2
    shift 2
    "$python" scripts/pin_order "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "PASS $name: exit $status"
    else
        echo "FAIL $name: exit $status, expected $expected"
        tail -5 "$work/$name.log"
        failures=$((failures + 1))
    fi
}

# layout cut down to the sections that the check reads
"$python" - "$layout" "$list" "$work" <<'PYTHON'
import re, sys
layout, listing, work = sys.argv[1:]
text = open(layout).read()
head = text[:text.find("\nCOMPONENTS ")]
pins = text[text.find("\nPINS "):text.find("\nEND PINS")] + "\nEND PINS\n"
special = text[text.find("\nSPECIALNETS "):text.find("\nEND SPECIALNETS")] + "\nEND SPECIALNETS\n"
reference = head + pins + special + "END DESIGN\n"
open(f"{work}/reference.def", "w").write(reference)

# first signal pin on Metal3 moved by two tracks along its edge
# (one pin's entry ends at its semicolon; the flow fixes the pins, an older layout places them)
entry = re.search(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL[^;]*?LAYER Metal3[^;]*?"
                  r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.M)
start = len(head) + entry.start(3)
end = len(head) + entry.end(3)
moved = reference[:start] + str(int(entry.group(3)) + 840) + reference[end:]
open(f"{work}/moved.def", "w").write(moved)
print(f"moved pin {entry.group(1)} by 0.84 um")

# the position of the first pin in the list changed
text = open(listing).read()
row = re.search(r"^\d+\s+``[^`]+``\s+\w+\s+Metal\d\s+[\d,]*\.(\d\d)", text, re.M)
changed = text[:row.start(1)] + "%02d" % ((int(row.group(1)) + 1) % 100) + text[row.end(1):]
open(f"{work}/changed.rst", "w").write(changed)

open(f"{work}/nopins.def", "w").write(head + special + "END DESIGN\n")
PYTHON
[ $? -eq 0 ] || { echo "FAIL could not make the test layouts from $layout"; exit 1; }

expect 0 same --check "$list" --frozen "$work/reference.def" "$work/reference.def"
expect 1 list_changed --check "$work/changed.rst" "$work/reference.def"
expect 1 pin_moved --frozen "$work/moved.def" "$work/reference.def"
expect 2 no_pins --check "$list" "$work/nopins.def"

[ "$failures" -eq 0 ]
