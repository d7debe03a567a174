#!/usr/bin/env bash
# Runs the unit testbenches of release 1.2's patched RTL in the simulator, one log each.
# With --faults it runs each on a copy with one expectation broken, and passes only where the copy misses there.
# UNIT_LOG_DIR moves the logs, so that runs side by side keep their own.
set -u
cd "$(dirname "$0")/.."

# The simulator's threads are pinned, so that runs repeat exactly.
threads=${UNIT_THREADS:-2}

out=${UNIT_LOG_DIR:-build/eco/unit}
mkdir -p "$out"

mode=tests
if [ "${1:-}" = --faults ]; then
  mode=faults
  shift
fi

# The patched copy is made by the build, as for the ECO's bench. The model
# writes the copy's cases on as many threads as the simulator gets.
if ! OMP_NUM_THREADS=$threads OPENBLAS_NUM_THREADS=$threads make --no-print-directory eco-src > "$out/eco_src.log" 2>&1; then
  echo "FAIL eco-src (see $out/eco_src.log)"
  echo "unit: 0 passed, 1 failed"
  exit 1
fi

simulate() {
  poppy sim -f "$1" --top "tb_$2" --seed 1 --threads "$threads" --build-threads "$threads" > "$3" 2>&1
}

# FAULTS
# Each row: test, fault, the edit of its copy, and a line that the copy must print.
faults=(
  "eco_reset_loss|flipped outcome|s/offset <= 0) expected = 1'b1;/offset <= 0) expected = (offset != -3);/|^offset -3 .*: expected 0, seen 1, miss\$"
  "eco_reset_loss|one descriptor short of full|/push_at(base + 60 + SPACING);/d|offset -*[0-9]* phase .*: the crossing FIFO is full at the loss\$"
  "eco_reset_loss|fall on a core edge|s/#(SMP_HALF_NS \/ 2.0);/@(posedge core_clk);/|offset -*[0-9]* phase .*: a core_clk edge meets the flip or the fall\$"
  "eco_loss_saturation|bound off by one|s/MAXIMUM      = 16'hFFFF;/MAXIMUM      = 16'hFFFE;/|^1000 further losses alone: expected 0xfffe, seen 0xffff, miss\$"
)

passed=0
failed=0

if [ "$mode" = faults ]; then
  for row in "${faults[@]}"; do
    IFS='|' read -r name fault edit line <<< "$row"
    if [ "$#" -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
      continue
    fi
    copy=$out/faults/$name-${fault// /_}
    log=$copy/$name.log
    rm -rf "$copy"
    mkdir -p "$copy"
    sed "$edit" "tests/unit/chip/eco/tb_$name.sv" > "$copy/tb_$name.sv"
    sed "s#tests/unit/chip/eco/tb_$name.sv#$copy/tb_$name.sv#" "tests/unit/chip/eco/$name.f" > "$copy/$name.f"

    # An edit that changes nothing, or a copy that stops short of its
    # closing line, proves nothing.
    if cmp -s "tests/unit/chip/eco/tb_$name.sv" "$copy/tb_$name.sv" || ! grep -q "$copy/tb_$name.sv" "$copy/$name.f"; then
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
  for list in tests/unit/chip/eco/*.f; do
    names+=("$(basename "$list" .f)")
  done
fi

# LISTED MISSES
# A testbench with a row unit-NAME in signoff/pending, whose reason starts with "N misses", is a known fault of the
# release. Its run counts as pending while it misses exactly N cases. Any other count fails, and so does a pass, so
# that the row goes once the fault is mended.
listed_misses() {
  awk -v key="unit-$1" '$1 == key { if ($3 ~ /^misses/ && $2 ~ /^[0-9]+$/) print $2; else print "unreadable"; exit }' \
    signoff/pending
}

pending=0
for name in "${names[@]}"; do
  log="$out/$name.log"
  start=$(date +%s)
  simulate "tests/unit/chip/eco/$name.f" "$name" "$log"
  seconds=$(( $(date +%s) - start ))
  listed=$(listed_misses "$name")
  misses=$(grep -c ', miss$' "$log")
  closing=$(grep -E "^tb_$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$closing" ]; then
    failed=$((failed + 1))
    echo "FAIL $name in $seconds s: no closing line (see $log)"
  elif [[ "$closing" == *" 0 failed" ]]; then
    if [ -n "$listed" ]; then
      failed=$((failed + 1))
      echo "FAIL $name in $seconds s: it passes, so its row unit-$name in signoff/pending must go"
    else
      passed=$((passed + 1))
      echo "PASS $name in $seconds s"
    fi
  elif [ -n "$listed" ] && [ "$listed" = "$misses" ] && [[ "$closing" == *" $misses failed" ]]; then
    pending=$((pending + 1))
    echo "PENDING $name in $seconds s: misses $misses, as its row unit-$name in signoff/pending lists:"
    grep ', miss$' "$log" | head -n 5
  else
    failed=$((failed + 1))
    echo "FAIL $name in $seconds s (see $log), misses $misses${listed:+, listed $listed}:"
    grep ', miss$' "$log" | head -n 10
  fi
done

echo "unit: $passed passed, $pending pending, $failed failed"
[ "$failed" -eq 0 ]
