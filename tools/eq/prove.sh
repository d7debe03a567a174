#!/usr/bin/env bash
set -euo pipefail
# Cell patterns are passed on as they stand.
set -f

: "${EQ_TOP:?}" "${EQ_DESIGN:?}" "${EQ_RTL:?}" "${EQ_NETLIST:?}" "${EQ_STAGES:?}" "${EQ_LIBS:?}" "${EQ_OUT:?}"
budget=${EQ_BUDGET_S:-900}
threads=${EQ_THREADS:-3}
tools=$(cd "$(dirname "$0")" && pwd)

for input in "$EQ_NETLIST" $EQ_RTL $EQ_LIBS ${EQ_PAD_LIB:-}; do
  [ -f "$input" ] || { echo "$EQ_TOP: missing input $input"; exit 5; }
done
[ -f "$EQ_STAGES/hints.lec" ] || { echo "$EQ_TOP: no synthesis stages in $EQ_STAGES"; exit 5; }

# The checker refuses a path through a symbolic link, and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$EQ_OUT"
out=$(realpath "$EQ_OUT")
rm -rf "$out"
mkdir -p "$out/in"

# PAD MODELS
pads=()
if [ -n "${EQ_PAD_LIB:-}" ]; then
  python3 "$tools/pad_models.py" --lib "$EQ_PAD_LIB" --cells "$EQ_PAD_CELLS" "$out/in/pads.v"
  pads=("$out/in/pads.v")
fi

# REFERENCE
ref_args=(--top "$EQ_TOP" -o "$out/ref_full.v" --findings "$out/findings.txt")
for lib in $EQ_LIBS; do ref_args+=(--lib "$lib"); done
for box in ${EQ_BOXES:-}; do ref_args+=(--blackbox "$box"); done
for port in ${EQ_SCAN_PORTS:-}; do ref_args+=(--remove-port "$port"); done
gatesyn ref "${ref_args[@]}" "${pads[@]}" $EQ_RTL > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; echo "$EQ_TOP: no reference"; exit 4; }
cp "$out/ref_full.v.boxes" "$out/in/ref.v.boxes"

pin_args=()
for pin in ${EQ_BOX_SCAN_PINS:-}; do pin_args+=(--pin "$pin"); done
python3 "$tools/prepare.py" --top "$EQ_TOP" "${pin_args[@]}" --boxes "$out/in/ref.v.boxes" \
  "$out/ref_full.v" "$out/in/ref.v"

# NETLIST
netlist_args=(--top "$EQ_TOP" "${pin_args[@]}" --boxes "$out/in/ref.v.boxes")
for port in ${EQ_SCAN_PORTS:-}; do netlist_args+=(--port "$port"); done
for cell in ${EQ_DROP_CELLS:-}; do netlist_args+=(--drop-cell "$cell"); done
python3 "$tools/prepare.py" "${netlist_args[@]}" "$EQ_NETLIST" "$out/in/net.v"
cp -r "$EQ_STAGES" "$out/in/stages"

# JOB
# Every clock of the design counts. An x of the RTL may take any value only where the reference reports one.
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$EQ_DESIGN")
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt"; then
  golden_x=dont_care
fi
constants=$(for port in ${EQ_HOLD_LOW:-}; do printf '%s: 0, ' "$port"; done)
netlist_inputs="'in/net.v', 'in/ref.v.boxes'${pads:+, 'in/pads.v'}"
libraries=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - [$netlist_inputs]"
  echo "verilog_design1_top: $EQ_TOP"
  echo "verilog_design2_top: $EQ_TOP"
  echo "liberty_files: [${libraries%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  # Registers that reset high hold their complement, since the kit's only flip-flop with a set is a scan cell
  # that synthesis may not use, and the pulse rule wants a partner of the same polarity for each of them.
  echo "control_rule: off"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  [ -z "$constants" ] || echo "constants: {${constants%, }}"
  # A named reset is held for one tick at the start, in both designs.
  [ -z "${EQ_RESET:-}" ] || printf 'reset: {%s}\nreset_cycles: 1\n' "$EQ_RESET"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
} > "$out/job.yaml"

# PROOF
# The outer time-out only catches a checker that overruns its own budget.
cd "$out"
start=$(date +%s)
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: .*' eqcheck.log 2>/dev/null | tail -1 | cut -c1-600 || true)
echo "$EQ_TOP: exit $status after $seconds s. ${verdict:-no verdict, see $out/eqcheck.out}"
exit "$status"
