#!/usr/bin/env bash
# Shows that each gate-level check fails on a scratch copy of its input with one fault.
# Takes the same GATE_* variables as tools/run_gate.sh and writes the copies under GATE_OUT/faults.
set -u
cd "$(dirname "$0")/.."

demod_netlist=${GATE_DEMOD_NETLIST:-build/demod/final/brx_demod.v}
chip_netlist=${GATE_CHIP_NETLIST:-build/chip/final/brx_chip.v}
demod_chains=${GATE_DEMOD_CHAINS:-build/demod/reports/scan_chains.txt}
chip_chains=${GATE_CHIP_CHAINS:-build/chip/reports/scan_chains.txt}
scratch=${GATE_OUT:-build/gate}/faults
mkdir -p "$scratch"

caught=0
missed=0

# Runs one check on a faulty input. It must end on failed checks of its own, not on a missing file or a crash, and
# one of its errors must name the fault.
expect_fail() {
  local label=$1
  local sign=$2
  shift 2
  local output
  output=$(env GATE_OUT="$scratch/$label" "$@" 2>&1)
  local status=$?
  echo "$output" | sed 's/^/    /'
  if [ "$status" -ne 0 ] && echo "$output" | grep -qE "^FAIL .*: [0-9]+ passed, [1-9][0-9]* failed" \
     && echo "$output" | grep -qE "ERROR: .*$sign"; then
    caught=$((caught + 1))
    echo "CAUGHT $label"
  else
    missed=$((missed + 1))
    echo "MISSED $label (exit $status)"
  fi
}

make_fault() {
  python3 tests/gate/make_fault.py "$@" | sed 's/^/    /'
  [ "${PIPESTATUS[0]}" -eq 0 ]
}

# A flop's name from a stitch report, as the netlist spells it.
chain_member() {
  local report=$1 chain=$2 index=$3
  awk -v chain="$chain" -v index_="$index" '
    /^chain / { current = $2; count = 0; next }
    current == chain && /^  / && $1 != "port" && $1 != "partition" {
      if (++count == index_) { name = ($1 == "flop") ? $2 : $1; gsub(/\\/, "", name); print name; exit }
    }' "$report"
}

# BROKEN SCAN CHAINS
flop=$(chain_member "$demod_chains" 2 500)
if [ -n "$flop" ] && make_fault "$demod_netlist" "$scratch/demod_chain.v" --tie "$flop" SCD 0; then
  expect_fail scan-demod-broken "chain 2 gives" env GATE_DEMOD_NETLIST="$scratch/demod_chain.v" \
    tools/run_gate.sh scan demod
else
  missed=$((missed + 1))
  echo "MISSED scan-demod-broken: no scratch netlist"
fi

flop=$(chain_member "$chip_chains" 5 100)
if [ -n "$flop" ] && make_fault "$chip_netlist" "$scratch/chip_chain.v" --tie "$flop" SCD 0; then
  expect_fail scan-chip-broken "chain 5 gives" env GATE_CHIP_NETLIST="$scratch/chip_chain.v" \
    tools/run_gate.sh scan chip
else
  missed=$((missed + 1))
  echo "MISSED scan-chip-broken: no scratch netlist"
fi

# STITCH REPORTS WITH TWO NEIGHBOURING FLOPS SWAPPED
# The chains shift as before, so only the flop order check sees these.
swap_members() {
  local report=$1 chain=$2 index=$3
  awk -v chain="$chain" -v index_="$index" '
    /^chain / { current = $2; count = 0; print; next }
    current == chain && /^  / && $1 != "port" && $1 != "partition" {
      count++
      if (count == index_) { held = $0; next }
      if (count == index_ + 1) { print; print held; next }
    }
    { print }' "$report"
}

swap_members "$demod_chains" 1 100 > "$scratch/demod_chains_swapped.txt"
expect_fail scan-demod-order "chain 1 has 2 flops out of their place" \
  env GATE_DEMOD_CHAINS="$scratch/demod_chains_swapped.txt" tools/run_gate.sh scan demod

swap_members "$chip_chains" 3 50 > "$scratch/chip_chains_swapped.txt"
expect_fail scan-chip-order "chain 3 has 2 flops out of their place" \
  env GATE_CHIP_CHAINS="$scratch/chip_chains_swapped.txt" tools/run_gate.sh scan chip

# STUCK MEMORY OUTPUTS
if make_fault "$demod_netlist" "$scratch/demod_memory.v" --stuck u_acq.u_ring1.u_sram.u_macro A_DOUT 29 1; then
  expect_fail bist-demod-stuck "bist_fail is 1" env GATE_DEMOD_NETLIST="$scratch/demod_memory.v" \
    tools/run_gate.sh bist demod
else
  missed=$((missed + 1))
  echo "MISSED bist-demod-stuck: no scratch netlist"
fi

if make_fault "$chip_netlist" "$scratch/chip_memory.v" --stuck u_out_fifo.u_sram.u_macro A_DOUT 5 0; then
  expect_fail bist-chip-stuck "bist_fail is 1" env GATE_CHIP_NETLIST="$scratch/chip_memory.v" \
    tools/run_gate.sh bist chip
else
  missed=$((missed + 1))
  echo "MISSED bist-chip-stuck: no scratch netlist"
fi

# A BIST ENABLE THAT MOVES WITH THE MEMORY'S OPERATIONS
if make_fault "$demod_netlist" "$scratch/demod_enable.v" --short u_acq.u_ring0.u_sram.u_macro A_BIST_EN A_BIST_MEN; then
  expect_fail bist-demod-enable "operations next to a change" env GATE_DEMOD_NETLIST="$scratch/demod_enable.v" \
    tools/run_gate.sh bist demod
else
  missed=$((missed + 1))
  echo "MISSED bist-demod-enable: no scratch netlist"
fi

# CONTROL REGISTERS WITHOUT RESET
# The equalizing slot's valid and status flops drive pk_status_req through an AND. They load only as a burst moves
# through the slots, so in an idle partition nothing but their reset makes them known. Both lose their reset, because
# either one's reset alone holds the AND low. The SPI shift register drives spi_miso, and its clock stands still while
# SPI is idle.
if make_fault "$demod_netlist" "$scratch/demod_reset.v" --tie 'u_ctl.e_valid[*]$*' RESET_B 1 --every \
   && make_fault "$scratch/demod_reset.v" "$scratch/demod_reset.v" --tie 'u_ctl.e_status[*]$*' RESET_B 1 --every; then
  expect_fail reset-demod-netlist "pk_status_req unknown" env GATE_DEMOD_NETLIST="$scratch/demod_reset.v" \
    tools/run_gate.sh reset demod
else
  missed=$((missed + 1))
  echo "MISSED reset-demod-netlist: no scratch netlist"
fi

if make_fault "$chip_netlist" "$scratch/chip_reset.v" --tie 'u_spi.shift[47]$*' RESET_B 1; then
  expect_fail reset-chip-netlist "spi_miso unknown" env GATE_CHIP_NETLIST="$scratch/chip_reset.v" \
    tools/run_gate.sh reset chip
else
  missed=$((missed + 1))
  echo "MISSED reset-chip-netlist: no scratch netlist"
fi

rm -rf "$scratch/rtl"
cp -r rtl "$scratch/rtl"
if make_fault rtl/demod/brx_ctl.sv "$scratch/rtl/demod/brx_ctl.sv" \
     --replace '      a_valid   <= '"'"'0;\n      e_valid   <= '"'"'0;\n      e_status  <= '"'"'0;' '      a_valid   <= '"'"'0;'; then
  expect_fail reset-demod-rtl "pk_status_req unknown" env GATE_RTL_DIR="$scratch/rtl" tools/run_gate.sh reset demod rtl
else
  missed=$((missed + 1))
  echo "MISSED reset-demod-rtl: no scratch RTL"
fi
cp rtl/demod/brx_ctl.sv "$scratch/rtl/demod/brx_ctl.sv"

if make_fault rtl/chip/brx_spi.sv "$scratch/rtl/chip/brx_spi.sv" \
     --replace '      bit_count <= '"'"'0;\n      shift     <= '"'"'0;' '      bit_count <= '"'"'0;'; then
  expect_fail reset-chip-rtl "spi_miso unknown" env GATE_RTL_DIR="$scratch/rtl" tools/run_gate.sh reset chip rtl
else
  missed=$((missed + 1))
  echo "MISSED reset-chip-rtl: no scratch RTL"
fi

echo "gate faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
