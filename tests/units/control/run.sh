#!/bin/bash
set -euo pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/units/control}
SEEDS=${SEEDS:-8}
JOBS=${JOBS:-4}
PLUSARGS=${PLUSARGS:-}
mkdir -p "$BUILD_DIR"

# The synchronizer model replaces rtl/lib/wus_sync.sv. Release 2.1's RTL still joins the two blocks with arm_ack.
defines=()
if grep -q "arm_ack" "$RTL_DIR/occasion_control.sv"; then
  defines+=(+define+ARM_ACK_PORT)
fi
# From release 3.1 the core tells APB of L1's take in the status word
if grep -q "result_taken" "$RTL_DIR/occasion_control.sv"; then
  defines+=(+define+RESULT_TAKEN_PORT)
fi

# The testbench is compiled without optimization, which builds several times faster and still simulates in seconds
verilator --binary --timing -j "$JOBS" -Wall -Wno-fatal --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" \
  --top-module tb_control -Mdir "$BUILD_DIR/obj" -o tb_control \
  "$RTL_DIR/wus_pkg.sv" "$HERE/wus_sync_model.sv" "$RTL_DIR/lib/wus_reset_sync.sv" \
  "$RTL_DIR/apb_arm_check.sv" "$RTL_DIR/apb_regs.sv" "$RTL_DIR/occasion_control.sv" "$RTL_DIR/field_extract.sv" \
  "$HERE/tb_control.sv" > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 1; }

failed=0
run() {
  local name=$1
  shift
  if timeout 60 "$BUILD_DIR/obj/tb_control" "$@" $PLUSARGS > "$BUILD_DIR/$name.log" 2>&1 && grep -q "^PASS" "$BUILD_DIR/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (log $BUILD_DIR/$name.log)"
    grep -m 20 -E "FAIL|Error|error" "$BUILD_DIR/$name.log" || tail -5 "$BUILD_DIR/$name.log"
    failed=1
  fi
}

run directed +verilator+rand+reset+2 +verilator+seed+1
for seed in $(seq 1 "$SEEDS"); do
  for order in 0 1 2; do
    run "random${order}_seed$seed" +test=random$order +verilator+rand+reset+2 +verilator+seed+$seed
  done
  run "resets_seed$seed" +test=resets +verilator+rand+reset+2 +verilator+seed+$seed
done
exit $failed
