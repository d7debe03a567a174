#!/usr/bin/env bash
# Lints the equalizer, slicer and derandomizer and runs their unit testbenches
# in the simulator over several seeds and lane counts, one log each.
set -u
cd "$(dirname "$0")/.."

out=${EQ_UNIT_OUT:-build/eq/unit}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2 (see $3)"
  fi
}

# LINT
for lanes in 1 2 3 4; do
  log="$out/lint_lanes$lanes.log"
  verilator --lint-only -Wall -DFUNCTIONAL -GLANES="$lanes" --top-module brx_eq \
    tests/unit/brx_eq_lint.vlt "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    rtl/common/brx_clk_gate.sv rtl/common/brx_sram_512x64.sv \
    rtl/demod/brx_eq_lane.sv rtl/demod/brx_slicer.sv rtl/demod/brx_eq.sv > "$log" 2>&1
  result $? "lint brx_eq LANES=$lanes" "$log"
done
log="$out/lint_descr.log"
verilator --lint-only -Wall --top-module brx_descr rtl/demod/brx_descr.sv > "$log" 2>&1
result $? "lint brx_descr" "$log"

# SIMULATION
run() {
  local name=$1
  local seed=$2
  local tag=$3
  shift 3
  local log="$out/${name}_$tag.log"
  poppy sim -f "tests/unit/$name.f" --top "tb_$name" --seed "$seed" "$@" > "$log" 2>&1 \
    && grep -q "^tb_$name: [0-9]* passed, 0 failed" "$log"
  result $? "$name $tag" "$log"
}

for seed in 1 2 3; do
  run brx_eq "$seed" "seed$seed"
done
for lanes in 1 3 4; do
  run brx_eq 1 "lanes$lanes" -G "LANES=$lanes"
done
run brx_slicer 1 seed1
run brx_descr 1 seed1
run brx_descr 2 seed2

echo "unit eq: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
