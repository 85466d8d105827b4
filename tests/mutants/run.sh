#!/bin/bash
# Usage: tests/mutants/run.sh [proof ...], where a proof is file:task, for example decoder:hold
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/mutants
BUILD=${BUILD:-/tmp/mutant_proofs}
LIMIT=${LIMIT:-1800}

# proof, expected outcome
PROOFS=(
  "frozen_mask:prove pass"
  "frozen_mask:reset_payload fail"
  "decoder:hold pass"
  "decoder:leaf pass"
  "decoder:query pass"
  "decoder:root pass"
  "decoder:hold_bad fail"
  "decoder:leaf_bad fail"
  "decoder:query_bad fail"
  "decoder:root_bad fail"
  "estimator:window pass"
  "estimator:lemma pass"
  "estimator:window_bad fail"
  "estimator:lemma_bad fail"
)
if [ $# -gt 0 ]; then
  SELECTED=()
  for wanted in "$@"; do
    for entry in "${PROOFS[@]}"; do
      [ "${entry%% *}" == "$wanted" ] && SELECTED+=("$entry")
    done
  done
  PROOFS=("${SELECTED[@]}")
fi

# WORK FOLDER
rm -rf "$BUILD"
mkdir -p "$BUILD"
cp "$ROOT"/rtl/*.sv "$HERE"/*.sv "$HERE"/*.sby "$BUILD"/

# The frozen mask's mutant is made here from the RTL, so that the proof follows it.
sed -e 's/^module decoder_frozen_mask (/module decoder_frozen_mask_mutant (/' \
    -e 's/any_below\[s\]\[b\] = any_below\[s - 1\]\[2 \* b\] |/any_below[s][b] = ((s == 1 \&\& b == 251) ? ~any_below[s - 1][2 * b] : any_below[s - 1][2 * b]) |/' \
    "$ROOT/rtl/decoder_frozen_mask.sv" > "$BUILD/decoder_frozen_mask_mutant.sv"
if [ "$(diff "$ROOT/rtl/decoder_frozen_mask.sv" "$BUILD/decoder_frozen_mask_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "FAIL: the frozen mask's OR no longer matches the mutation"
  exit 1
fi

# PROOFS
status=0
cd "$BUILD"
for entry in "${PROOFS[@]}"; do
  proof=${entry%% *}
  expected=${entry##* }
  file=${proof%%:*}
  task=${proof##*:}
  start=$(date +%s)
  timeout "$LIMIT" sby -f "$file.sby" "$task" > "${file}_$task.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  outcome=undecided
  grep -q "DONE (PASS" "${file}_$task.log" && outcome=pass
  grep -q "DONE (FAIL" "${file}_$task.log" && outcome=fail
  line="$proof: $outcome in $seconds s, expected $expected"
  failed=$(grep -o "failed assertion .*" "${file}_$task.log" | tail -1)
  [ -n "$failed" ] && line="$line ($failed)"
  if [ "$outcome" == "$expected" ]; then
    echo "PASS $line"
  else
    echo "FAIL $line"
    status=1
  fi
done
exit $status
