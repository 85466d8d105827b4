#!/bin/bash
# usage: tools/eqcheck.sh BUILD_DIR TOP
# Proves the placed netlist equal to the RTL in functional mode (scan_en low), in two steps: the RTL against the
# synthesized netlist with synthesis's hints, then that netlist against the placed one, register by register.
set -euo pipefail
build=$1
top=$2
synth=$(realpath "$build/synth")
place=$(realpath "$build/place")
eqcheck=${EQCHECK:-eqcheck}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$build")/equivalence/run
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$synth/$top.v" "$work/in/"
cp -r "$synth/hints" "$work/in/hints"

# Scan inputs are not stitched yet: tie them low in the copy, since scan_en is held low
python3 - "$place/$top.v" "$work/in/placed.v" <<'TIE'
import re, sys
text = open(sys.argv[1]).read()
def tie(match):
    cell = match.group(0)
    return cell if ".SI(" in cell else cell.replace("(", "(.SI(1'b0),\n    ", 1)
open(sys.argv[2], "w").write(re.sub(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*;", tie, text))
TIE

# An x or a full_case in the RTL lets either value pass
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$synth/reference.findings"; then
  golden_x=dont_care
fi

libs=""
for flavour in LVT RVT SLVT; do
  for group in SEQ_${flavour}_SS_nldm_220123.lib INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz; do
    libs="$libs'$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group', "
  done
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_64x256; do
  libs="$libs'$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib', "
done

common="verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
clock: ['core_clk', 'lane0_clk', 'lane1_clk', 'apb_clk']
control_rule: off
threads: 4
budget_wall_s: 600"

cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$top.v', 'in/reference.v.boxes']
$common
mode: replace
golden_x: $golden_x
coarse_cells: true
clock_gates: as_enables
hints: ['in/hints']
report_json: 'rtl.json'
log_file: 'rtl.log'
JOB

cat > "$work/placed.yaml" <<JOB
input_paths: ['in/$top.v', 'in/placed.v']
$common
registers: paired
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
report_json: 'placed.json'
log_file: 'placed.log'
JOB

cd "$work"
for job in rtl placed; do
  echo "$eqcheck --config $work/$job.yaml"
  $eqcheck --config $job.yaml > $job.out 2>&1 && status=0 || status=$?
  grep -m1 "Verdict" $job.out || tail -3 $job.out
  [ $status -eq 0 ] || exit $status
done
