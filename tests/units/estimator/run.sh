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

units=("$root/rtl/wus_pkg.sv" "$root/rtl/gold_sequence.sv" "$root"/rtl/estimator_*.sv "$root/rtl/pilot_estimator.sv"
       "$root/rtl/demodulator_combiner.sv" "$root/rtl/demodulator_packer.sv" "$root/rtl/demodulator.sv"
       "$root/rtl/lib/wus_clock_gate.sv" "$root/rtl/lib/sram_256x64.sv")

# BUILD ON THE RTL
verilator --binary --timing -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY \
  --top-module tb_estimator -Mdir "$build/obj" -o tb_estimator \
  "${units[@]}" "$root/rtl/models/fakeram_256x64.sv" "$root/rtl/models/ICGx8DC_ASAP7_75t_L.sv" \
  "$here/tb_estimator.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# BUILD ON THE YOSYS READING
# The same cases run on both units as Yosys reads them and writes them back, because the
# mutation runs simulate that netlist and a construct read differently there breaks them.
(cd "$build" && yosys -q -p "read_verilog -sv -lib $root/rtl/models/fakeram_256x64.sv $root/rtl/models/ICGx8DC_ASAP7_75t_L.sv;
  read_slang --top pilot_estimator --top demodulator --ignore-assertions ${units[*]};
  proc; opt_clean; pmuxtree; bwmuxmap; write_verilog -noattr $build/units_yosys.v") > "$build/yosys.log" 2>&1 \
  || { tail -40 "$build/yosys.log"; exit 1; }
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_estimator -Mdir "$build/obj_yosys" \
  -o tb_estimator "$root/rtl/wus_pkg.sv" "$build/units_yosys.v" "$root/rtl/models/fakeram_256x64.sv" "$root/rtl/models/ICGx8DC_ASAP7_75t_L.sv" \
  "$here/tb_estimator.sv" > "$build/build_yosys.log" 2>&1 || { tail -40 "$build/build_yosys.log"; exit 1; }

# CASES
failed=0
for reading in obj obj_yosys; do
  for case in "$build"/cases/*/; do
    name=$(basename "$case")
    log="$build/$reading.$name.log"
    if ! "$build/$reading/tb_estimator" +case="$case" > "$log" 2>&1; then
      failed=1
    fi
    echo "$reading: $(grep -v '^- ' "$log" | tail -1)"
    grep -q "^PASS" "$log" || { failed=1; grep -v '^- ' "$log" | head -5; }
  done
done
if [ "$failed" -ne 0 ]; then
  echo "estimator unit: FAIL"
  exit 1
fi
echo "estimator unit: PASS"
