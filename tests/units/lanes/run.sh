#!/bin/bash
# Lane receiver and RE buffer benches under Verilator; BUILD sets the build folder.
set -euo pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
RTL=$(cd "$HERE/../../../rtl" && pwd)
BUILD=${BUILD:-${TMPDIR:-/tmp}/lanes_units}
mkdir -p "$BUILD"
rm -f "$BUILD"/*.log
FLAGS=(--binary --timing --timescale 1ps/100fs -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique --x-assign unique
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT)

# The synchronizer model stands in for rtl/lib/wus_sync.sv: with +sync_exact it is the plain two-flop
# synchronizer, otherwise a bit that changed within 1000 ps of the edge resolves either way.
SYNC="$HERE/skew/wus_sync.sv"
LANE=("$HERE/lane_driver.sv" "$RTL/lane_capture.sv" "$RTL/lane_fifo.sv" "$RTL/lane_rx.sv")
BUFFER=("$RTL/lib/wus_clock_gate.sv" "$RTL/lib/sram_256x64.sv" "$RTL/models/fakeram_256x64.sv" "$RTL/models/ICGx8DC_ASAP7_75t_L.sv"
        "$RTL/re_buffer.sv")

# build NAME TOP JOBS FILES...
build() {
  local name=$1 top=$2 jobs=$3
  shift 3
  verilator "${FLAGS[@]}" -j "$jobs" --top-module "$top" --Mdir "$BUILD/$name" -o "$name" \
    "$RTL/wus_pkg.sv" "$SYNC" "$RTL/lib/wus_reset_sync.sv" "$@" > "$BUILD/$name.build.log" 2>&1
}

# run NAME SEED [PLUSARG]
run() {
  local name=$1 seed=$2 extra=${3:-}
  timeout 120 "$BUILD/$name/$name" +verilator+seed+$seed +verilator+rand+reset+2 $extra \
    > "$BUILD/$name.$seed.log" 2>&1 || true
}

# Four threads in all: each bench runs two seeds at a time as soon as it is built
(
  build tb_lane_rx tb_lane_rx 2 "${LANE[@]}" "$HERE/tb_lane_rx.sv" || exit 1
  run tb_lane_rx 1 +sync_exact &
  run tb_lane_rx 2 &
  wait
  run tb_lane_rx 3 &
  run tb_lane_rx 4 &
  wait
  run tb_lane_rx 11
) &
(
  build tb_re_buffer tb_re_buffer 2 "${LANE[@]}" "${BUFFER[@]}" "$HERE/tb_re_buffer.sv" || exit 1
  run tb_re_buffer 7 &
  run tb_re_buffer 8 +sync_exact &
  wait
) &
for job in $(jobs -p); do
  wait "$job" || { tail -n 20 "$BUILD"/*.build.log; echo "FAIL build"; exit 1; }
done

status=0
for name in tb_lane_rx.1 tb_lane_rx.2 tb_lane_rx.3 tb_lane_rx.4 tb_lane_rx.11 tb_re_buffer.7 tb_re_buffer.8; do
  log="$BUILD/$name.log"
  if [ -f "$log" ] && grep -q "PASSED" "$log"; then
    echo "PASS $name: $(grep -h 'checked' "$log" | tail -1)"
  else
    [ -f "$log" ] && { grep -h "ERROR\|FAILED\|Fatal\|timed out" "$log" | head -12 || true; }
    echo "FAIL $name"
    status=1
  fi
done
exit $status
