#!/usr/bin/env bash
# Scan capture of a chip netlist against a reference netlist of the same chains, both with the same partition.
# Usage: tools/run_gate_capture.sh compare|fault
# compare runs tools/run_gate.sh capture on both netlists from each start of GATE_CAPTURE_STARTS and holds every
# unloaded bit equal. fault takes the test-mode hold-off out of a copy of the netlist (GATE_CAPTURE_HOLDOFF, the
# gate and pin tied to 0) and passes only if the first start then unloads a bit other than the reference's.
# GATE_CAPTURE_REFERENCE and GATE_CAPTURE_REFERENCE_CHAINS name the reference, GATE_CAPTURE_NETLIST and
# GATE_CAPTURE_CHAINS the netlist under test, GATE_DEMOD_NETLIST and GATE_DEMOD_CHAINS the partition.
set -u
cd "$(dirname "$0")/.."

mode=${1:-}
case "$mode" in
  compare | fault) ;;
  *) echo "usage: tools/run_gate_capture.sh compare|fault"; exit 2 ;;
esac

reference=${GATE_CAPTURE_REFERENCE:-build/chip/final/brx_chip.v}
reference_chains=${GATE_CAPTURE_REFERENCE_CHAINS:-build/chip/reports/scan_chains.txt}
netlist=${GATE_CAPTURE_NETLIST:-build/eco/final/brx_chip.v}
chains=${GATE_CAPTURE_CHAINS:-build/eco/reports/scan_chains.txt}
demod_netlist=${GATE_DEMOD_NETLIST:-build/demod/final/brx_demod.v}
demod_chains=${GATE_DEMOD_CHAINS:-build/demod/reports/scan_chains.txt}
starts=${GATE_CAPTURE_STARTS:-random:1 random:2 random:3 ones}
seed=${GATE_CAPTURE_SEED:-1}
holdoff=${GATE_CAPTURE_HOLDOFF:-spare_58_0_nor2_2 B}
out=${GATE_OUT:-build/gate}/capture-$mode
name=capture-$mode

fail() {
  echo "FAIL $name: $*"
  exit 1
}

for file in "$reference" "$reference_chains" "$netlist" "$chains" "$demod_netlist" "$demod_chains"; do
  [ -s "$file" ] || fail "missing $file"
done
read -r -a start_list <<< "$starts"
[ "${#start_list[@]}" -gt 0 ] || fail "no start in GATE_CAPTURE_STARTS"
rm -rf "$out"
mkdir -p "$out"

# FAULTY COPY
if [ "$mode" = fault ]; then
  read -r gate pin <<< "$holdoff"
  python3 tests/gate/make_fault.py "$netlist" "$out/brx_chip_no_holdoff.v" --tie "$gate" "$pin" 0 | sed 's/^/    /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "no copy without the hold-off"
  netlist=$out/brx_chip_no_holdoff.v
  start_list=("${start_list[0]}")
fi

# Each start runs the two netlists side by side, two simulator threads each. The pattern seed moves on with each
# start, so the starts also see different patterns.
begin=$(date +%s)
status=0
compared=0
for index in "${!start_list[@]}"; do
  start=${start_list[$index]}
  label=${start/:/}
  common=(GATE_DEMOD_NETLIST="$demod_netlist" GATE_DEMOD_CHAINS="$demod_chains" GATE_CAPTURE_START="$start"
          GATE_CAPTURE_SEED=$((seed + index)))
  mkdir -p "$out/$label"
  env "${common[@]}" GATE_OUT="$out/$label/reference" GATE_CHIP_NETLIST="$reference" \
    GATE_CHIP_CHAINS="$reference_chains" tools/run_gate.sh capture chip > "$out/$label/reference.txt" 2>&1 &
  first=$!
  env "${common[@]}" GATE_OUT="$out/$label/netlist" GATE_CHIP_NETLIST="$netlist" \
    GATE_CHIP_CHAINS="$chains" tools/run_gate.sh capture chip > "$out/$label/netlist.txt" 2>&1 &
  second=$!
  wait "$first"
  reference_status=$?
  wait "$second"
  netlist_status=$?
  # A run that fails shows all it printed, and one that passes its closing lines.
  for side in reference netlist; do
    if grep -q "^PASS " "$out/$label/$side.txt"; then
      grep -E "^(PASS |tb_gate_capture_chip: QUEUE_OVERFLOWS)" "$out/$label/$side.txt" | sed "s/^/  $start $side: /"
    else
      sed "s/^/  $start $side: /" "$out/$label/$side.txt"
    fi
  done
  if [ "$reference_status" -ne 0 ] || [ "$netlist_status" -ne 0 ]; then
    echo "FAIL $name: a run from start $start failed (see $out/$label)"
    status=1
    continue
  fi
  python3 tests/gate/compare_capture.py --reference "$out/$label/reference/capture-chip-netlist/capture.txt" \
    --netlist "$out/$label/netlist/capture-chip-netlist/capture.txt" --partition-chains "$demod_chains" \
    --reference-chains "$reference_chains" --top-chains "$chains" --label "capture $start" > "$out/$label/compare.txt"
  compare_status=$?
  cat "$out/$label/compare.txt"
  compared=$((compared + 1))
  if [ "$mode" = compare ] && [ "$compare_status" -ne 0 ]; then
    status=1
  fi
  if [ "$mode" = fault ]; then
    # The copy must fail on unloaded bits that differ, with both runs' own checks passing.
    if [ "$compare_status" -ne 0 ] && grep -qE "^capture $start: [0-9]+ patterns, [0-9]+ bits compared, [1-9][0-9]* differ, 0 unknown$" \
         "$out/$label/compare.txt"; then
      echo "CAUGHT $name: the copy without the hold-off unloads other bits"
    else
      echo "MISSED $name: the copy without the hold-off unloads the reference's bits (exit $compare_status)"
      status=1
    fi
  fi
done
seconds=$(( $(date +%s) - begin ))

if [ "$status" -ne 0 ]; then
  fail "after $seconds s (see $out)"
fi
echo "PASS $name: $compared of ${#start_list[@]} starts in $seconds s"
