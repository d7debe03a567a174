#!/usr/bin/env bash
set -euo pipefail

: "${MUT_TOP:?}" "${MUT_RTL:?}" "${MUT_FILE:?}" "${MUT_OLD:?}" "${MUT_NEW:?}" "${MUT_CLOCKS:?}" "${MUT_LIB:?}" "${MUT_OUT:?}"
tools=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tools/../.." && pwd)

mkdir -p "$MUT_OUT"
out=$(realpath "$MUT_OUT")
rm -rf "$out"
mkdir -p "$out/rtl"

# MUTATED COPY
# The unit's files are copied outside rtl/, and the one change is made in the copy of MUT_FILE, where its text must
# occur exactly once.
mutated=()
for file in $MUT_RTL; do
  mkdir -p "$out/rtl/$(dirname "$file")"
  if [ "$file" = "$MUT_FILE" ]; then
    python3 "$root/tests/gate/make_fault.py" "$root/$file" "$out/rtl/$file" --replace "$MUT_OLD" "$MUT_NEW"
  else
    cp "$root/$file" "$out/rtl/$file"
  fi
  mutated+=("$out/rtl/$file")
done
if cmp -s "$root/$MUT_FILE" "$out/rtl/$MUT_FILE"; then
  echo "$MUT_TOP: the mutation left $MUT_FILE as it was"
  exit 5
fi

# MUTANT NETLIST
# Registers keep their names and polarity, as in the flow's synthesis, so the proof can pair most of them.
lib_args=()
for lib in $MUT_LIB; do lib_args+=(--lib "$lib"); done
gatesyn --top "$MUT_TOP" "${lib_args[@]}" --registers keep --same-polarity --period 7692 --threads 2 \
  --stages "$out/stages" -o "$out/mutant.v" "${mutated[@]}" > "$out/synth.log" 2>&1 \
  || { tail -20 "$out/synth.log"; echo "$MUT_TOP: the mutant did not synthesize"; exit 4; }

# PROOFS
# The mutant's netlist is proved against the mutated copy, which shows that synthesis kept the change, and against the
# original RTL. Both must pass for the two RTL texts to count as equal at the unit's outputs from reset.
design="$out/clocks.json"
python3 -c 'import json, sys; json.dump({"clocks": [{"port": p} for p in sys.argv[2:]]}, open(sys.argv[1], "w"))' \
  "$design" $MUT_CLOCKS
original=$(for file in $MUT_RTL; do printf '%s ' "$root/$file"; done)
status=0
for side in mutant original; do
  if [ "$side" = mutant ]; then rtl="${mutated[*]}"; else rtl=$original; fi
  echo "against the $side RTL:"
  EQ_TOP=$MUT_TOP EQ_DESIGN=$design EQ_RTL="$rtl" EQ_NETLIST="$out/mutant.v" EQ_STAGES="$out/stages" \
    EQ_LIBS="$MUT_LIB" EQ_RESET="${MUT_RESET:-}" EQ_OUT="$out/$side" EQ_BUDGET_S=${MUT_BUDGET_S:-600} EQ_THREADS=${MUT_THREADS:-3} \
    "$tools/prove.sh" || status=$?
done
exit $status
