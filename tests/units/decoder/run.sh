#!/bin/bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/tmp/decoder_unit}
CASES=$ROOT/tests/cases/decoder
SOURCES="$ROOT/rtl/wus_pkg.sv $ROOT/rtl/lib/wus_clock_gate.sv $ROOT/rtl/lib/sram_64x256.sv $ROOT/rtl/models/fakeram7_64x256.sv
  $ROOT/rtl/models/ICGx8DC_ASAP7_75t_L.sv
  $ROOT/rtl/decoder_rank_rom.sv $ROOT/rtl/decoder_crc_rom.sv $ROOT/rtl/decoder_frozen_mask.sv
  $ROOT/rtl/decoder_crc_feed.sv $ROOT/rtl/decoder_selector.sv $ROOT/rtl/decoder_pe_array.sv
  $ROOT/rtl/polar_decoder.sv $ROOT/tests/units/decoder/tb_polar_decoder.sv"
[ -s "$CASES/list.txt" ] || { echo "FAIL: no cases in $CASES"; exit 1; }

# one size: build, then every case; the summary goes to its own file
run_size() {
  local pes=$1
  local out=$BUILD/pes$pes
  local runs=0
  mkdir -p "$out"
  if ! verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -GDECODER_PES=$pes --top-module tb_polar_decoder -Mdir "$out" -o tb $SOURCES > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL: build at DECODER_PES = $pes"
    return
  fi
  while read -r name; do
    [[ $name == \#* ]] && continue
    runs=$((runs + 1))
    if ! "$out/tb" +verilator+rand+reset+2 +verilator+seed+7 +case="$CASES/$name.hex" > "$out/$name.log" 2>&1; then
      echo "FAIL: $name ended with an error"
    fi
    grep -E "FAIL|cycles" "$out/$name.log" | sed "s|$CASES/||; s|^|DECODER_PES $pes |" || echo "FAIL: $name gave no result"
  done < "$CASES/list.txt"
  [ $runs -gt 0 ] || echo "FAIL: no case ran at DECODER_PES = $pes"
}

# both sizes side by side, two threads each
for pes in 4 2; do
  mkdir -p "$BUILD"
  run_size $pes > "$BUILD/summary$pes.txt" 2>&1 &
done
wait
cat "$BUILD/summary4.txt" "$BUILD/summary2.txt"
if grep -q FAIL "$BUILD/summary4.txt" "$BUILD/summary2.txt" || [ "$(grep -c cycles "$BUILD/summary4.txt" "$BUILD/summary2.txt" | awk -F: '{s += ($2 > 0)} END {print s}')" != 2 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
