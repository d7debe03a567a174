#!/usr/bin/env bash
# Runs one gate-level check in poppy, four-state, with the kit's cell models and no specify blocks.
# Usage: tools/run_gate.sh scan|bist|reset demod|chip [netlist|rtl], or tools/run_gate.sh capture chip
# GATE_DEMOD_NETLIST, GATE_CHIP_NETLIST, GATE_DEMOD_CHAINS and GATE_CHIP_CHAINS name the inputs, GATE_RTL_DIR
# replaces rtl/ and GATE_OUT moves the logs. GATE_DEMOD_UNCHAINED and GATE_CHIP_UNCHAINED name the lists of flops
# allowed off the chains (tests/gate/unchained_demod.txt and unchained_chip.txt). Capture takes its start from
# GATE_CAPTURE_START (ones or random:SEED), its counts of drawn and event patterns from GATE_CAPTURE_PATTERNS and
# GATE_CAPTURE_EVENTS and their seed from GATE_CAPTURE_SEED, and writes its unloaded bits to capture.txt beside its
# log.
set -u
cd "$(dirname "$0")/.."

check=${1:-}
level=${2:-}
source=${3:-netlist}
case "$check/$level/$source" in
  scan/demod/netlist | scan/chip/netlist) ;;
  bist/demod/netlist | bist/chip/netlist | bist/demod/rtl | bist/chip/rtl) ;;
  reset/demod/netlist | reset/chip/netlist | reset/demod/rtl | reset/chip/rtl) ;;
  capture/chip/netlist) ;;
  *) echo "usage: tools/run_gate.sh scan|bist|reset demod|chip [netlist|rtl], capture chip (scan and capture need a netlist)"
     exit 2 ;;
esac

demod_netlist=${GATE_DEMOD_NETLIST:-build/demod/final/brx_demod.v}
chip_netlist=${GATE_CHIP_NETLIST:-build/chip/final/brx_chip.v}
demod_chains=${GATE_DEMOD_CHAINS:-build/demod/reports/scan_chains.txt}
chip_chains=${GATE_CHIP_CHAINS:-build/chip/reports/scan_chains.txt}
rtl_dir=${GATE_RTL_DIR:-rtl}
top=tb_gate_${check}_${level}
name=$check-$level-$source
out=${GATE_OUT:-build/gate}/$name
mkdir -p "$out"
log=$out/run.log

fail() {
  echo "FAIL $name: $*"
  exit 1
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing $file"
  done
}

# FILES
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
list=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
} > "$list"
need $(tail -n +2 "$list")

if [ "$source" = rtl ]; then
  files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "designs/brx_$level.json") || fail "no file list in designs/brx_$level.json"
  for file in $files; do
    echo "$rtl_dir/${file#rtl/}"
  done >> "$list"
  need $(grep '\.sv$' "$list" | grep -v "^$kit")
else
  echo "+define+GATE_NETLIST" >> "$list"
  need "$demod_netlist"
  echo "$demod_netlist" >> "$list"
  if [ "$level" = chip ]; then
    need "$chip_netlist"
    echo "$chip_netlist" >> "$list"
  fi
fi

# The result packer stands at the top beside the partition, so a partition testbench takes it as RTL on either source.
if [ "$level" = demod ]; then
  for file in "$rtl_dir/common/brx_clk_gate.sv" "$rtl_dir/chip/brx_pack.sv"; do
    grep -qxF "$file" "$list" || echo "$file" >> "$list"
  done
  need "$rtl_dir/common/brx_clk_gate.sv" "$rtl_dir/chip/brx_pack.sv"
fi
[ "$level" = chip ] && echo tests/gate/gate_bondpad.sv >> "$list"
[ "$check" = scan ] && echo tests/gate/gate_scan_driver.sv >> "$list"
shifts=
[ "$check" = scan ] || [ "$check" = capture ] && shifts=1

# FLOP PROBES
# The scan testbenches read every chain flop's output by its name in the stitch reports.
# Every flop that no chain holds must match a row of the level's list of unchained flops.
if [ "$check" = scan ]; then
  need "$demod_chains"
  if [ "$level" = demod ]; then
    python3 tests/gate/make_scan_order.py --partition-chains "$demod_chains" --dut u_demod --out "$out/scan_order.svh" \
      || fail "no flop probes"
    python3 tests/gate/count_unchained.py --netlist "$demod_netlist" --partition-chains "$demod_chains" \
      --unchained "${GATE_DEMOD_UNCHAINED:-tests/gate/unchained_demod.txt}" || fail "flops off the chains"
  else
    need "$chip_chains"
    python3 tests/gate/make_scan_order.py --partition-chains "$demod_chains" --top-chains "$chip_chains" --dut u_chip \
      --out "$out/scan_order.svh" || fail "no flop probes"
    python3 tests/gate/count_unchained.py --netlist "$chip_netlist" --partition-chains "$demod_chains" \
      --top-chains "$chip_chains" --unchained "${GATE_CHIP_UNCHAINED:-tests/gate/unchained_chip.txt}" \
      || fail "flops off the chains"
  fi
  echo "+incdir+$out" >> "$list"
fi

# The capture testbench reads the chain flops only at its load and capture edges, and also the flops off the chains.
if [ "$check" = capture ]; then
  need "$demod_chains" "$chip_chains"
  python3 tests/gate/make_capture_probes.py --netlist "$chip_netlist" --partition-netlist "$demod_netlist" \
    --partition-chains "$demod_chains" --top-chains "$chip_chains" --holds tests/gate/capture_event_holds.txt \
    --dut u_chip --out "$out/capture_probes.svh" || fail "no flop probes"
  echo "+incdir+$out" >> "$list"
fi
[ "$check" = bist ] && echo tests/gate/gate_bist_guard.sv >> "$list"
echo "tests/gate/$top.sv" >> "$list"

# CHAIN LENGTHS
# The partition's stitch report gives each chain's length. The chip's gives the top's flops of each chain and the
# partition chains that it crosses, whose lengths come from the partition's report.
args=()
if [ -n "$shifts" ]; then
  need "$demod_chains"
  mapfile -t demod_lengths < <(awk '/^chain [0-9]+ length [0-9]+ / { print $2, $4 }' "$demod_chains")
  [ "${#demod_lengths[@]}" -eq 4 ] || fail "$demod_chains lists ${#demod_lengths[@]} chains, not 4"
  if [ "$level" = demod ]; then
    lengths=("${demod_lengths[@]}")
  else
    need "$chip_chains"
    mapfile -t lengths < <(awk -v partition="${demod_lengths[*]}" '
      BEGIN {
        count = split(partition, fields, " ")
        for (i = 1; i < count; i += 2) length_of[fields[i]] = fields[i + 1]
      }
      /^chain [0-9]+ .* top_flops [0-9]+$/ { chain = $2; total[chain] = $NF; order[++chains] = chain; next }
      /^  partition / {
        bit = $3
        gsub(/[^0-9]/, "", bit)
        if (!(bit in length_of)) { print "bad partition chain " $0; exit 1 }
        total[chain] += length_of[bit]
      }
      END { for (i = 1; i <= chains; i++) print order[i], total[order[i]] }' "$chip_chains")
    [ "${#lengths[@]}" -eq 8 ] || fail "$chip_chains lists ${#lengths[@]} chains, not 8"
  fi
  for entry in "${lengths[@]}"; do
    read -r chain length <<< "$entry"
    [[ "$chain" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ ]] || fail "unreadable chain entry: $entry"
    args+=("+length$chain=$length")
  done
fi

# CAPTURE START
# Every sequential cell starts from the simulator's -initreg, drawn from the seed by instance path, so that a flop
# that stands in both netlists starts alike in both. The memories' start is the testbench's own.
if [ "$check" = capture ]; then
  capture_start=${GATE_CAPTURE_START:-random:1}
  case "$capture_start" in
    ones) args+=(-initreg 1 +start_ones) ;;
    random:[0-9]*) args+=(-initreg "$capture_start" "+start_seed=${capture_start#random:}") ;;
    *) fail "GATE_CAPTURE_START=$capture_start is neither ones nor random:SEED" ;;
  esac
  rm -f "$out/capture.txt"
  args+=("+patterns=${GATE_CAPTURE_PATTERNS:-2}" "+event_patterns=${GATE_CAPTURE_EVENTS:-1}"
    "+pattern_seed=${GATE_CAPTURE_SEED:-1}" "+capture_out=$out/capture.txt")
fi

# RUN
start=$(date +%s)
timeout "${GATE_TIMEOUT:-900}" poppy sim -f "$list" --top "$top" -nospecify --seed 1 --threads 2 --build-threads 2 \
  "${args[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^$top: (chain|done|data|scan_out|BIST enable|start|QUEUE_OVERFLOWS|[0-9]+ patterns)" "$log"
[ "$status" -eq 124 ] && fail "no end within ${GATE_TIMEOUT:-900} s (see $log)"
summary=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
[ -n "$summary" ] || fail "no result line, exit $status (see $log)"
if [ "$status" -ne 0 ] || ! [[ "$summary" =~ ": "[1-9][0-9]*" passed, 0 failed" ]]; then
  grep -E "^ERROR|error:" "$log" | head -n 20
  fail "$summary, exit $status (see $log)"
fi
echo "PASS $name: ${summary#*: } in $seconds s"
