#!/bin/bash
# The check must pass a layout against itself and fail copies with one macro moved, turned or
# left out.
set -u -o pipefail

reference=${MACRO_REFERENCE:?}
work=${MACRO_TEST_BUILD:-build/checks/macro_placement}
mkdir -p "$work"
failures=0

expect() {
    local expected=$1 name=$2 layout=$3
    scripts/macro_placement "$reference" "$layout" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "PASS $name: exit $status"
    else
        echo "FAIL $name: exit $status, expected $expected"
        tail -3 "$work/$name.log"
        failures=$((failures + 1))
    fi
}

expect 0 same "$reference"

# first macro of the COMPONENTS section, moved by one site, turned, and removed
macro=$(grep -m1 -E '^\s*- \S+ RM_IHPSG13_' "$reference" | awk '{print $2}')
[ -n "$macro" ] || { echo "FAIL no macro in $reference"; exit 1; }
python3 - "$reference" "$macro" "$work" <<'PYTHON'
import re, sys
reference, macro, work = sys.argv[1:]
text = open(reference).read()
entry = re.compile(r"(^\s*-\s+" + re.escape(macro) + r"\s+\S+.*?\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+)(\S+)", re.M | re.S)
found = entry.search(text)
moved = text[:found.start(2)] + str(int(found.group(2)) + 480) + text[found.end(2):]
turned = text[:found.start(4)] + ("FN" if found.group(4) != "FN" else "N") + text[found.end(4):]
line_start = text.rfind("\n", 0, found.start()) + 1
line_end = text.find(";", found.end()) + 1
removed = text[:line_start] + text[line_end:].lstrip("\n")
for name, content in (("moved", moved), ("turned", turned), ("removed", removed)):
    open(f"{work}/{name}.def", "w").write(content)
PYTHON
expect 1 moved "$work/moved.def"
expect 1 turned "$work/turned.def"
expect 1 removed "$work/removed.def"
printf 'VERSION 5.8 ;\n' > "$work/empty.def"
expect 2 unreadable "$work/empty.def"

[ "$failures" -eq 0 ]
