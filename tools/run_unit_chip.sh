#!/usr/bin/env bash
# Runs the chip top's unit testbenches in the simulator, one log each.
# With --faults it runs some on a copy with one expectation broken, and passes only where the copy misses there.
# UNIT_LOG_DIR moves the logs, so that runs side by side keep their own.
set -u
cd "$(dirname "$0")/.."

# The simulator's threads are pinned, so that runs repeat exactly.
threads=${UNIT_THREADS:-2}

out=${UNIT_LOG_DIR:-build/chip_rtl/unit}
mkdir -p "$out"

simulate() {
  poppy sim -f "$1" --top "tb_$2" --seed 1 --threads "$threads" --build-threads "$threads" > "$3" 2>&1
}

passed=0
failed=0

# FAULTS
# Each row: test, fault, the edit of its copy, and a line that the copy must print.
faults=(
  "chip_reset_events|flipped outcome|s/offset <= 0) expected = 1'b1;/offset <= 0) expected = (offset != -3);/|^loss offset -3 .*: expected 0, seen 1, miss\$"
  "chip_reset_events|no sample reset|s/^        smp_rst_pad = 1'b0;/        smp_rst_pad = 1'b1;/|^crc offset  *1 .*: expected 0, seen 1, miss\$"
  "chip_reset_events|one descriptor short of full|/push_at(base + 60 + SPACING);/d|offset -*[0-9]* phase .*: the crossing FIFO is full at the loss\$"
  "chip_reset_events|fall on a core edge|s/#(SMP_HALF_NS \/ 2.0);/@(posedge core_clk);/|offset -*[0-9]* phase .*: a core_clk edge meets the flip or the fall\$"
  "chip_loss_saturation|bound off by one|s/MAXIMUM      = 16'hFFFF;/MAXIMUM      = 16'hFFFE;/|^1000 further losses alone: expected 0xfffe, seen 0xffff, miss\$"
)

if [ "${1:-}" = --faults ]; then
  shift
  for row in "${faults[@]}"; do
    IFS='|' read -r name fault edit line <<< "$row"
    if [ "$#" -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
      continue
    fi
    copy=$out/faults/$name-${fault// /_}
    log=$copy/$name.log
    rm -rf "$copy"
    mkdir -p "$copy"
    sed "$edit" "tests/unit/chip/tb_$name.sv" > "$copy/tb_$name.sv"
    sed "s#tests/unit/chip/tb_$name.sv#$copy/tb_$name.sv#" "tests/unit/chip/$name.f" > "$copy/$name.f"

    # An edit that changes nothing, or a copy that stops short of its
    # closing line, proves nothing.
    if cmp -s "tests/unit/chip/tb_$name.sv" "$copy/tb_$name.sv" || ! grep -q "$copy/tb_$name.sv" "$copy/$name.f"; then
      failed=$((failed + 1))
      echo "FAIL $name, $fault: the edit matched nothing"
      continue
    fi
    simulate "$copy/$name.f" "$name" "$log"
    if grep -q "^tb_$name: [0-9]* passed, [1-9][0-9]* failed" "$log" && grep -q "$line" "$log"; then
      passed=$((passed + 1))
      echo "PASS $name, $fault, caught: $(grep -m 1 -o "$line" "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL $name, $fault, not caught (see $log)"
    fi
  done
  echo "unit faults: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# TESTS
if [ "$#" -gt 0 ]; then
  names=("$@")
else
  names=()
  for list in tests/unit/chip/*.f; do
    names+=("$(basename "$list" .f)")
  done
fi

for name in "${names[@]}"; do
  log="$out/$name.log"
  if simulate "tests/unit/chip/$name.f" "$name" "$log" \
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
