#!/bin/bash
# ============================================================================
# run_search.sh    Builds and runs the search unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/search/unit}
lanes=${LANES:-4}
seeds=${SEEDS:-"1 2"}

mkdir -p "$work"
cd "$work"

# Sources
cat > files.f <<LIST
$root/rtl/psu_clock_gate.sv
$root/tb/models/ICGx1_ASAP7_75t_L.sv
$root/rtl/psu_log_table.sv
$root/rtl/psu_rate_table.sv
$root/rtl/psu_codebook.sv
$root/rtl/psu_quad_form.sv
$root/rtl/psu_prep.sv
$root/rtl/psu_lane.sv
$root/rtl/psu_select.sv
$root/rtl/psu_search.sv
$root/tests/unit/search/search_tb.sv
LIST

# Build
verilator --binary --timing -j 4 --assert -Wno-fatal --top-module search_tb \
  -GLANES="$lanes" -Mdir obj -f files.f > build.log 2>&1 || { tail -20 build.log; exit 1; }

# Runs: engine pace, then slots written at once so that the search sets the pace
status=0
for seed in $seeds; do
  python3 "$root/tests/unit/search/search_vectors.py" --out "vectors_$seed" --seed "$seed" \
    --batches 4 --pairs 16
  for interval in 256 0; do
    log="run_${seed}_${interval}.log"
    if obj/Vsearch_tb +vectors="vectors_$seed" +interval="$interval" +seed="$seed" > "$log" 2>&1 \
       && grep -q "^PASS" "$log"; then
      grep -E "^batch|^PASS" "$log"
    else
      grep -E "^batch|Error|FAIL|fatal" "$log" | head -20
      echo "FAIL seed $seed interval $interval"
      status=1
    fi
  done
done
exit $status
