#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build"

python3 "$here/cosine_table.py" "$build/estimator_cosine_table.sv" 2> /dev/null
if ! cmp -s "$build/estimator_cosine_table.sv" "$root/rtl/estimator_cosine_table.sv"; then
  echo "rtl/estimator_cosine_table.sv differs from its generator"
  echo "estimator unit: FAIL"
  exit 1
fi

python3 "$here/expected.py" "$build/cases" --seed "${SEED:-7}"

verilator --binary --timing -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY \
  --top-module tb_estimator -Mdir "$build/obj" -o tb_estimator \
  "$root/rtl/wus_pkg.sv" "$root/rtl/gold_sequence.sv" "$root"/rtl/estimator_*.sv "$root/rtl/pilot_estimator.sv" \
  "$root"/rtl/demodulator*.sv "$root/rtl/lib/sram_256x64.sv" "$root/rtl/models/fakeram_256x64.sv" \
  "$here/tb_estimator.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

failed=0
for case in "$build"/cases/*/; do
  name=$(basename "$case")
  if ! "$build/obj/tb_estimator" +case="$case" > "$build/$name.log" 2>&1; then
    failed=1
  fi
  grep -v '^- ' "$build/$name.log" || true
  grep -q "^PASS" "$build/$name.log" || failed=1
done
if [ "$failed" -ne 0 ]; then
  echo "estimator unit: FAIL"
  exit 1
fi
echo "estimator unit: PASS"
