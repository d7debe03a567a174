#!/usr/bin/env bash
# Lints the partition and runs its unit testbenches in the simulator, one log each.
# UNIT_LOG_DIR moves the logs, so that runs side by side keep their own.
set -u
cd "$(dirname "$0")/.."

# The simulator's threads are pinned, so that runs repeat exactly.
threads=${UNIT_THREADS:-2}

out=${UNIT_LOG_DIR:-build/demod_rtl/unit}
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  names=("$@")
else
  names=(lint)
  for list in tests/unit/*.f; do
    name="$(basename "$list" .f)"
    [ -f "tests/unit/tb_$name.sv" ] && names+=("$name")
  done
fi

passed=0
failed=0
for name in "${names[@]}"; do
  log="$out/$name.log"
  if [ "$name" = lint ]; then
    verilator --lint-only -Wall --top-module brx_demod tests/unit/brx_demod_lint.vlt \
      -f tests/unit/brx_demod_rtl.f > "$log" 2>&1
    status=$?
  else
    poppy sim -f "tests/unit/$name.f" --top "tb_$name" --seed 1 --threads "$threads" --build-threads "$threads" > "$log" 2>&1 \
      && grep -q "^tb_$name: [0-9]* passed, 0 failed" "$log"
    status=$?
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
