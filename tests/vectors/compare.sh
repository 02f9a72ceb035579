#!/bin/bash
# Every file that the list names must have its sum, and the folder may hold no other .core,
# .ring or .info file than those of the runs named after the folder, which came after the list.
set -u -o pipefail

sums=${1:?list of sums}
folder=${2:?vector folder}
shift 2
if [ ! -r "$sums" ] || [ ! -d "$folder" ]; then
    echo "FAIL $folder: cannot read $sums or the folder"
    exit 2
fi
list=$sums
sums=$(cd "$(dirname "$sums")" && pwd)/$(basename "$sums")

listed=$(grep -v '^#' "$sums" | awk '{print $2}' | LC_ALL=C sort)
present=$(cd "$folder" && ls -1 -- *.core *.ring *.info 2>/dev/null | LC_ALL=C sort)
for run in "$@"; do
    present=$(echo "$present" | grep -v -x -e "$run.core" -e "$run.ring" -e "$run.info")
done
if [ -z "$listed" ]; then
    echo "FAIL $folder: $list lists no file"
    exit 2
fi
if [ "$listed" != "$present" ]; then
    echo "FAIL $folder: the files differ from those that $list lists"
    diff <(echo "$listed") <(echo "$present") | grep '^[<>]'
    exit 1
fi

# --strict stops on a line of the list that is not a sum
if ! report=$(cd "$folder" && grep -v '^#' "$sums" | sha256sum --check --strict 2>&1); then
    echo "FAIL $folder: not the files of $list"
    echo "$report" | grep -v ': OK$'
    exit 1
fi
echo "PASS $folder: $(echo "$listed" | wc -l) files equal to $list"
