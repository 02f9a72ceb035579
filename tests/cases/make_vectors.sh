#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
period=${1:-9009}
vectors=$root/build/vectors/$period
stimulus=$vectors/stimulus
runs="workload accumulate lag_tracking lag_toggle back_to_back ring_update core_reset ring_reset drops delays starts still_lines copy_spacing scan_mode cut_inverted"
python=${PYTHON:-python3}

mkdir -p "$stimulus"
for run in $runs; do
  "$python" "$root/tests/cases/$run.py" --core-period-ps "$period" "$stimulus"
done
"$python" "$root/model/vectors.py" --core-period-ps "$period" "$stimulus" "$vectors" $runs
