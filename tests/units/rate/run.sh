#!/bin/bash
set -euo pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/units/rate}
SEEDS=${SEEDS:-3}
mkdir -p "$BUILD_DIR"

verilator --binary --timing -j 4 --x-assign unique --x-initial unique --top-module rate_recovery_tb \
  -Mdir "$BUILD_DIR/obj" -o rate_recovery_tb \
  "$RTL_DIR/wus_pkg.sv" "$RTL_DIR/gold_sequence.sv" "$RTL_DIR/lib/wus_clock_gate.sv" "$RTL_DIR/lib/sram_128x64.sv" \
  "$RTL_DIR/models/fakeram7_128x64.sv" "$RTL_DIR/models/ICGx8DC_ASAP7_75t_L.sv" "$RTL_DIR"/rate_*.sv "$HERE/rate_recovery_tb.sv" > "$BUILD_DIR/build.log" 2>&1 \
  || { tail -30 "$BUILD_DIR/build.log"; exit 1; }

# Each seed draws its own candidates and CCE-buffer contents
failed=0
for seed in $(seq 1 "$SEEDS"); do
  run_dir=$BUILD_DIR/seed$seed
  mkdir -p "$run_dir"
  if python3 "$HERE/rate_reference.py" --out "$run_dir" --seed "$seed" > "$run_dir/vectors.log" 2>&1 \
    && (cd "$run_dir" && timeout 60 "$BUILD_DIR/obj/rate_recovery_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      > sim.log 2>&1) \
    && grep -q "^PASS" "$run_dir/sim.log"; then
    echo "PASS seed $seed"
    grep -E "^cycles|^CCE reads|^decoder reads" "$run_dir/sim.log"
  else
    echo "FAIL seed $seed (logs in $run_dir)"
    cat "$run_dir/vectors.log"
    grep -m 20 -E "ERROR|FAIL|Error" "$run_dir/sim.log" 2>/dev/null || true
    failed=1
  fi
done
exit $failed
