#!/usr/bin/env bash
# Runs the chip testbench in poppy, four-state, one log a run.
# Usage: tools/run_bench.sh [-s SEED] [-c CASE_ROOT] [-r REVISION] [TEST...]; the default is every
# case, on the RTL of the work tree, or with -r on that commit's RTL. BENCH_RTL names another RTL folder (a
# scratch copy), BENCH_OUT another log folder, and BENCH_THREADS pins the simulator's threads (default 4).
set -u
cd "$(dirname "$0")/.."

seed=1
cases=tests/cases
revision=""
while [ "$#" -gt 1 ]; do
  case "$1" in
    -s) seed=$2; shift 2 ;;
    -c) cases=$2; shift 2 ;;
    -r) revision=$2; shift 2 ;;
    *) break ;;
  esac
done

out=${BENCH_OUT:-build/bench/poppy}
threads=${BENCH_THREADS:-4}
mkdir -p "$out"

# A commit's RTL is unpacked beside the logs, so edits in progress stay out.
rtl=${BENCH_RTL:-rtl}
if [ -n "$revision" ]; then
  rtl=$out/rtl_$(git rev-parse --short "$revision") || exit 1
  rm -rf "$rtl"
  mkdir -p "$rtl"
  git archive "$revision" rtl | tar -x -C "$rtl" --strip-components=1 || exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
list=$out/files.f
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  ls "$rtl"/common/*_pkg.sv "$rtl"/demod/*_pkg.sv "$rtl"/chip/*_pkg.sv 2>/dev/null
  ls "$rtl"/common/*.sv "$rtl"/demod/*.sv "$rtl"/chip/*.sv | grep -v '_pkg\.sv$'
  cat tb/bench.f
} > "$list"

if [ "$#" -gt 0 ]; then
  tests=("$@")
else
  tests=()
  for dir in "$cases"/*/; do
    [ -f "$dir/script.txt" ] && tests+=("$(basename "$dir")")
  done
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  poppy sim -f "$list" --top brx_chip_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
    "+test=$test" "+case=$cases/$test" \
    +period_ns=7.692 > "$log" 2> "$out/$test.err"
  status=$?
  seconds=$(awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { print now - start }')
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-12s %6.1f s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-12s %6.1f s (see %s and .err)\n" "$test" "$seconds" "$log"
  fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
