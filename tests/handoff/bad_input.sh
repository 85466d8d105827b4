#!/bin/bash
# usage: tests/handoff/bad_input.sh SCRATCH HANDOFF FINAL_DEF
# Each hand-off reader must fail on a damaged copy of its view, and for the reason that the damage gives.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(realpath -m "$1")
handoff=$(realpath "$2")
layout=$(realpath "$3")
top=wus_top
cd "$root"
rm -rf "$scratch"
mkdir -p "$scratch"

# CASE RUNNER
# A case passes when the reader exits non-zero and prints a line matching the pattern
run_case() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$scratch/$name.out" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the reader passed the bad input (see $scratch/$name.out)"
  elif ! grep -qE "$pattern" "$scratch/$name.out"; then
    echo "FAIL $name: no line matching '$pattern' (see $scratch/$name.out)"
  else
    echo "pass $name: $(grep -m1 -E "$pattern" "$scratch/$name.out")"
  fi
}

missing() {
  echo "FAIL $1: $2 is missing, so the case cannot run"
}

results=$scratch/results.txt
: > "$results"

# LEF CUT IN HALF
if [ -f "$handoff/$top.lef" ]; then
  head -c $(( $(stat -c %s "$handoff/$top.lef") / 2 )) "$handoff/$top.lef" > "$scratch/truncated.lef"
  run_case lef-truncated "^FAIL lef: " tools/readback.sh lef "$scratch/lef.log" TOP=$top \
    READ_LEF="$scratch/truncated.lef" READ_NETLIST="$handoff/$top.v" >> "$results"
else
  missing lef-truncated "$handoff/$top.lef" >> "$results"
fi

# SPEF WITHOUT ITS FIRST NET
if [ -f "$handoff/${top}_SS.spef" ]; then
  awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
    "$handoff/${top}_SS.spef" > "$scratch/missing_net.spef"
  run_case spef-missing-net "^fail annotation: .*with loads: " tools/readback.sh netlist "$scratch/netlist.log" TOP=$top \
    CORNER=SS READ_NETLIST="$handoff/$top.v" READ_SPEF="$scratch/missing_net.spef" >> "$results"
else
  missing spef-missing-net "$handoff/${top}_SS.spef" >> "$results"
fi

# LIBERTY CUT IN HALF
if [ -f "$handoff/${top}_SS.lib" ]; then
  head -c $(( $(stat -c %s "$handoff/${top}_SS.lib") / 2 )) "$handoff/${top}_SS.lib" > "$scratch/truncated.lib"
  mkdir -p "$scratch/liberty"
  run_case liberty-truncated "^FAIL liberty: " tools/readback.sh liberty "$scratch/liberty.log" TOP=$top \
    READ_LIBERTY="$scratch/truncated.lib" READ_LEF="$handoff/$top.lef" READ_NETLIST="$handoff/$top.v" READ_WORK="$scratch/liberty" \
    READ_DERATES="$handoff/func_model.sdc" BLOCK_FIGURES="$handoff/compare/SS.block" \
    MODEL_FIGURES="$scratch/liberty/SS.model" >> "$results"
else
  missing liberty-truncated "$handoff/${top}_SS.lib" >> "$results"
fi

# CONSTRAINTS THAT NAME A MISSING PIN
if [ -f "$handoff/${top}_func.sdc" ]; then
  cp "$handoff/${top}_func.sdc" "$scratch/stray_pin.sdc"
  echo "set_false_path -hold -to [get_pins {u_no_such_cell/D}]" >> "$scratch/stray_pin.sdc"
  run_case sdc-stray-pin "^FAIL constraints: .*WARNING" tools/readback.sh constraints "$scratch/constraints.log" \
    TOP=$top CORNER=SS READ_NETLIST="$handoff/$top.v" READ_SDC="$scratch/stray_pin.sdc" >> "$results"
else
  missing sdc-stray-pin "$handoff/${top}_func.sdc" >> "$results"
fi

# GDS CUT IN HALF
if [ -f "$handoff/$top.gds" ]; then
  head -c $(( $(stat -c %s "$handoff/$top.gds") / 2 )) "$handoff/$top.gds" > "$scratch/truncated.gds"
  run_case gds-truncated "^fail (stream|top cell|outline)" checks/read_gds "$scratch/truncated.gds" \
    --lef "$handoff/$top.lef" >> "$results"
  rm -f "$scratch/truncated.gds"
else
  missing gds-truncated "$handoff/$top.gds" >> "$results"
fi

# MODEL THAT HIDES HOLD
if [ -f "$handoff/compare/SS.block" ] && [ -f "$handoff/compare/SS.model" ]; then
  mkdir -p "$scratch/compare"
  cp "$handoff/compare/SS.block" "$scratch/compare/"
  awk '$1 == "figure" && $3 == "hold-fall" { $4 = sprintf("%.3f", $4 - 5) } { print }' \
    "$handoff/compare/SS.model" > "$scratch/compare/SS.model"
  run_case model-hides-hold "^fail SS lane0_data\[0\] hold-fall: " checks/model_compare "$scratch/compare" SS >> "$results"
else
  missing model-hides-hold "$handoff/compare/SS.model" >> "$results"
fi

# MODEL THAT HIDES SETUP
if [ -f "$handoff/compare/SS.block" ] && [ -f "$handoff/compare/SS.model" ]; then
  mkdir -p "$scratch/compare_setup"
  cp "$handoff/compare/SS.block" "$scratch/compare_setup/"
  awk '$1 == "figure" && $3 == "setup-rise" { $4 = sprintf("%.3f", $4 - 5) } { print }' \
    "$handoff/compare/SS.model" > "$scratch/compare_setup/SS.model"
  run_case model-hides-setup "^fail SS apb_pwdata\[0\] setup-rise: " checks/model_compare "$scratch/compare_setup" SS >> "$results"
else
  missing model-hides-setup "$handoff/compare/SS.model" >> "$results"
fi

# PINS OFF THEIR INTENT
# Copies of the layout up to its pins: l1_valid on the north edge, apb_psel on M4 and l1_wake moved off its point
if [ -f "$layout" ] && [ -f "$handoff/${top}_func.sdc" ]; then
  python3 - "$layout" "$scratch" <<'EDIT' || echo "FAIL pins: the bad layouts could not be made" >> "$results"
import pathlib, re, sys
layout, scratch = sys.argv[1:]
text = []
with open(layout) as lines:
    for line in lines:
        text.append(line)
        if line.startswith("END PINS"):
            break
text = "".join(text)
die_top = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M)[1])

def edit(pin, change):
    block = re.search(rf"^    - {re.escape(pin)} .*?;\n", text, re.M | re.S)
    if not block:
        sys.exit(f"no pin {pin}")
    return text[:block.start()] + change(block[0]) + text[block.end():]

cases = {
    "wrong_side": edit("l1_valid", lambda block: re.sub(r"((?:PLACED|FIXED) \( \d+) \d+ \) N", rf"\1 {die_top - 42} ) S", block)),
    "wrong_layer": edit("apb_psel", lambda block: block.replace("LAYER M5", "LAYER M4")),
    "off_point": edit("l1_wake", lambda block: re.sub(r"(PLACED|FIXED) \( \d+ ", r"\1 ( 150000 ", block)),
}
for name, changed in cases.items():
    if changed == text:
        sys.exit(f"{name}: nothing changed")
    pathlib.Path(scratch, f"{name}.def").write_text(changed)
EDIT
  run_case pin-wrong-side "^fail l1_valid: on the north side, south intended" \
    checks/pin_order "$scratch/wrong_side.def" --sdc "$handoff/${top}_func.sdc" --table "$scratch/pins.rst" >> "$results"
  run_case pin-wrong-layer "^fail apb_psel: on M4, M5 intended" \
    checks/pin_order "$scratch/wrong_layer.def" --sdc "$handoff/${top}_func.sdc" --table "$scratch/pins.rst" >> "$results"
  run_case pin-off-point "^fail l1_wake: at 150.000 um, [0-9.]+ intended" \
    checks/pin_order "$scratch/off_point.def" --sdc "$handoff/${top}_func.sdc" --table "$scratch/pins.rst" >> "$results"
  if [ -f "$scratch/pins.rst" ]; then
    echo "FAIL pins: a failing check wrote its table" >> "$results"
  fi
else
  missing pins "$layout or $handoff/${top}_func.sdc" >> "$results"
fi

# SUMMARY
cat "$results"
if grep -q "^FAIL" "$results"; then
  echo "HANDOFF TESTS FAIL"
  exit 1
fi
echo "HANDOFF TESTS PASS"
