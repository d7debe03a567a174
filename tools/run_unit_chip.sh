#!/usr/bin/env bash
# Runs the chip top's unit testbenches in the simulator, one log each.
# UNIT_LOG_DIR moves the logs, so that runs side by side keep their own.
set -u
cd "$(dirname "$0")/.."

# The simulator's threads are pinned, so that runs repeat exactly.
threads=${UNIT_THREADS:-2}

out=${UNIT_LOG_DIR:-build/chip_rtl/unit}
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  names=("$@")
else
  names=()
  for list in tests/unit/chip/*.f; do
    names+=("$(basename "$list" .f)")
  done
fi

passed=0
failed=0
for name in "${names[@]}"; do
  log="$out/$name.log"
  if poppy sim -f "tests/unit/chip/$name.f" --top "tb_$name" --seed 1 --threads "$threads" --build-threads "$threads" > "$log" 2>&1 \
     && grep -q "^tb_$name: [0-9]* passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
