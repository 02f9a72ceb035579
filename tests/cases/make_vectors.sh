#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
stimulus=$root/build/vectors/stimulus
runs="workload accumulate lag_tracking lag_toggle back_to_back ring_update core_reset ring_reset drops delays starts"
python=${PYTHON:-python3}

mkdir -p "$stimulus"
for run in $runs; do
  "$python" "$root/tests/cases/$run.py" "$stimulus"
done
"$python" "$root/model/vectors.py" "$stimulus" "$root/build/vectors" $runs
