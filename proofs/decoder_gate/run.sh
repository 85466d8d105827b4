#!/bin/bash
# usage: proofs/decoder_gate/run.sh BUILD_DIR [--source FILE]...
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/proofs/decoder_gate
[ $# -ge 1 ] || { echo "usage: $0 BUILD_DIR [--source FILE]..."; exit 2; }
build=$(realpath -m "$1")
shift
sources="rtl/wus_pkg.sv rtl/lib/wus_clock_gate.sv rtl/lib/sram_64x256.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv
  rtl/models/fakeram7_64x256.sv rtl/decoder_rank_rom.sv rtl/decoder_crc_rom.sv rtl/decoder_frozen_mask.sv
  rtl/decoder_crc_feed.sv rtl/decoder_pe_array.sv rtl/decoder_selector.sv rtl/polar_decoder.sv $here/invariants.sv"
replaced=""
while [ $# -gt 0 ]; do
  case $1 in
    --source)
      file=$(realpath -m "$2")
      name=$(basename "$file")
      echo "$sources" | grep -q "rtl/$name" || { echo "no RTL source $name"; exit 2; }
      sources=$(echo "$sources" | sed "s|rtl/$name|$file|")
      replaced="$replaced $name"
      shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
label="decoder_gate${replaced:+ with$replaced replaced}"

finish() {
  echo "wall time $(( $(date +%s) - started )) s"
  echo "PROOF $1 $label${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

started=$(date +%s)
for tool in yosys sby yosys-smtbmc yices-smt2 python3 timeout; do
  command -v $tool > /dev/null || finish FAIL "$tool is missing"
done
mkdir -p "$build"
rm -rf "$build"/sby "$build"/sby_*

# UNGATED READING
cd "$root"
yosys -q -l "$build/read.log" -p "
  read_slang -G DECODER_PES=4 --top polar_decoder --blackboxed-module wus_clock_gate --blackboxed-module sram_64x256 $(echo $sources)
  hierarchy -top polar_decoder
  proc
  flatten
  memory_map
  opt_clean
  dffunmap
  opt_clean
  write_rtlil $build/decoder.il
" > /dev/null 2>&1 || finish FAIL "the RTL could not be read, see $build/read.log"
python3 "$here/ungate.py" "$build/decoder.il" "$build/decoder_checked.il" --top polar_decoder \
  --gate wus_clock_gate --reset rst_n > "$build/ungate.txt" 2>&1 || finish FAIL "$(tail -n 1 "$build/ungate.txt")"
cat "$build/ungate.txt"

# PROOF
cp "$here/decoder_gate.sby" "$build/"
cd "$build"
timeout 1800 sby -f --prefix sby decoder_gate.sby > sby.out 2>&1
[ $? -eq 124 ] && finish FAIL "time-out"

result=$(sed -n 's/.*\[sby\] DONE (\([A-Z]*\), rc=.*/\1/p' sby.out | tail -n 1)
failed=$(sed -n 's/.*\[sby\] summary: *failed assertion polar_decoder\.\\\{0,1\}\(.*\) at .*/\1/p' sby.out \
  | sort -u | paste -s -d ' ')
case $result in
  PASS)
    induction=sby/engine_0/logfile_induction.txt
    grep -q "Temporal induction successful" $induction || finish FAIL "no induction in the log"
    finish PASS "every check proved, k-induction in $(grep -c "Trying induction in step" $induction) steps" ;;
  FAIL) finish FAIL "counterexample from reset at $failed" ;;
  UNKNOWN) finish FAIL "undecided, the induction step fails at $failed" ;;
  *) finish FAIL "${result:-no result}, see $build/sby" ;;
esac
