#!/bin/bash
# usage: tests/mutants/arm_check.sh BUILD_DIR [MUTANT ...]
# One-bit mutants of the arm check, each run through the bench run that holds the arm tests.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
shift
run_args=${RUN_ARGS:-+test=registers,reset_apb,reset_core,arm_check}
rm -rf "$build"
mkdir -p "$build/source"

# SOURCES
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$build/source/"
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$build/source/design.json")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$build/source/design.json")

# MUTANTS
# name, file under rtl/, sed expression that changes exactly one line
names=()
files=()
edits=()
mutant() {
  names+=("$1")
  files+=("$2")
  edits+=("$3")
}
check=apb_arm_check.sv
mutant n_rb_unset_inverted $check 's/(settings.n_rb == 6.d0)/(settings.n_rb != 6'"'"'d0)/'
mutant n_rb_unset_stuck0 $check 's/assign n_rb_unset = .*;/assign n_rb_unset = 1'"'"'b0;/'
mutant n_rb_unset_constant $check 's/(settings.n_rb == 6.d0)/(settings.n_rb == 6'"'"'d1)/'
mutant payload_unset_inverted $check 's/(settings.payload_size == 8.d0)/(settings.payload_size != 8'"'"'d0)/'
mutant payload_unset_stuck0 $check 's/assign payload_unset = .*;/assign payload_unset = 1'"'"'b0;/'
mutant payload_unset_constant $check 's/(settings.payload_size == 8.d0)/(settings.payload_size == 8'"'"'d1)/'
mutant any_enabled_stuck0 $check 's/assign any_enabled = .*;/assign any_enabled = 1'"'"'b0;/'
mutant any_enabled_stuck1 $check 's/assign any_enabled = .*;/assign any_enabled = 1'"'"'b1;/'
mutant any_enabled_and $check 's/assign any_enabled = |settings.cand_enable;/assign any_enabled = \&settings.cand_enable;/'
# Bits 1:0 of the CCE count are left alone: every candidate ends on a multiple of 4 CCEs, so they decide nothing
mutant coreset_cces_bit2_stuck0 $check 's/assign coreset_cces = settings.n_rb\[5:1\];/assign coreset_cces = settings.n_rb[5:1] \& 5'"'"'h1B;/'
mutant coreset_cces_bit4_stuck0 $check 's/assign coreset_cces = settings.n_rb\[5:1\];/assign coreset_cces = {1'"'"'b0, settings.n_rb[4:1]};/'
mutant al16_stuck0 $check 's/{settings.cand_al\[c\] == 2.d3,/{1'"'"'b0,/'
mutant al8_stuck0 $check 's/, settings.cand_al\[c\] == 2.d2,/, 1'"'"'b0,/'
mutant al4_stuck0 $check 's/, settings.cand_al\[c\] == 2.d1,/, 1'"'"'b0,/'
mutant al4_constant $check 's/settings.cand_al\[c\] == 2.d1/settings.cand_al[c] == 2'"'"'d0/'
mutant candidate_end_bit4_stuck0 $check 's/+ {1.b0, candidate_cces\[c\]};/+ {1'"'"'b0, candidate_cces[c]} \& 6'"'"'h2F;/'
mutant candidate_end_start_stuck0 $check 's/{2.b00, settings.cand_cce\[c\]} +/6'"'"'d0 +/'
mutant outside_enable_or $check 's/settings.cand_enable\[c\] \&\& (candidate_end/settings.cand_enable[c] || (candidate_end/'
mutant outside_enable_stuck1 $check 's/outside\[c\] = settings.cand_enable\[c\] \&\&/outside[c] = 1'"'"'b1 \&\&/'
mutant outside_greater_equal $check 's/(candidate_end\[c\] > /(candidate_end[c] >= /'
mutant outside_less $check 's/(candidate_end\[c\] > /(candidate_end[c] < /'
mutant bundle_select_inverted $check 's/assign bundle_count = settings.bundle6 ?/assign bundle_count = !settings.bundle6 ?/'
mutant bundle_third_constant $check 's/bundle_count % 6.d3;/bundle_count % 6'"'"'d2;/'
mutant bundle_odd_stuck0 $check 's/assign bundle_odd = bundle_count\[0\];/assign bundle_odd = 1'"'"'b0;/'
mutant bundle_odd_inverted $check 's/assign bundle_odd = bundle_count\[0\];/assign bundle_odd = !bundle_count[0];/'
mutant not_third_inverted $check 's/(bundle_third != 6.d0)/(bundle_third == 6'"'"'d0)/'
mutant not_third_constant $check 's/(bundle_third != 6.d0)/(bundle_third != 6'"'"'d1)/'
mutant r2_item_constant $check 's/      2.d0: columns_bad = bundle_odd;/      2'"'"'d2: columns_bad = bundle_odd;/'
mutant r3_item_constant $check 's/      2.d1: columns_bad = bundle_not_third;/      2'"'"'d3: columns_bad = bundle_not_third;/'
mutant r2_stuck0 $check 's/      2.d0: columns_bad = bundle_odd;/      2'"'"'d0: columns_bad = 1'"'"'b0;/'
mutant r3_stuck0 $check 's/      2.d1: columns_bad = bundle_not_third;/      2'"'"'d1: columns_bad = 1'"'"'b0;/'
mutant r6_and $check 's/default: columns_bad = bundle_odd || bundle_not_third;/default: columns_bad = bundle_odd \&\& bundle_not_third;/'
mutant r6_odd_stuck0 $check 's/default: columns_bad = bundle_odd || bundle_not_third;/default: columns_bad = 1'"'"'b0 || bundle_not_third;/'
mutant r6_third_stuck0 $check 's/default: columns_bad = bundle_odd || bundle_not_third;/default: columns_bad = bundle_odd || 1'"'"'b0;/'
mutant verdict_n_rb_and $check 's/assign arm_bad = n_rb_unset || (any_enabled/assign arm_bad = n_rb_unset \&\& (any_enabled/'
mutant verdict_enabled_or $check 's/(any_enabled \&\& (payload_unset/(any_enabled || (payload_unset/'
mutant verdict_payload_and $check 's/(payload_unset || (settings.interleaved/(payload_unset \&\& (settings.interleaved/'
mutant verdict_interleaved_or $check 's/(settings.interleaved \&\& columns_bad)/(settings.interleaved || columns_bad)/'
mutant verdict_interleaved_stuck1 $check 's/(settings.interleaved \&\& columns_bad)/(1'"'"'b1 \&\& columns_bad)/'
mutant verdict_outside_and $check 's/columns_bad))) || (|outside);/columns_bad))) || (\&outside);/'
mutant verdict_outside_stuck0 $check 's/columns_bad))) || (|outside);/columns_bad))) || 1'"'"'b0;/'
mutant write_error_busy_and apb_regs.sv 's/(arm_write \&\& (busy || arm_bad))/(arm_write \&\& (busy \&\& arm_bad))/'
mutant write_error_arm_bad_stuck0 apb_regs.sv 's/(arm_write \&\& (busy || arm_bad))/(arm_write \&\& (busy || 1'"'"'b0))/'
mutant write_error_arm_bad_stuck1 apb_regs.sv 's/(arm_write \&\& (busy || arm_bad))/(arm_write \&\& (busy || 1'"'"'b1))/'
mutant write_error_arm_write_or apb_regs.sv 's/(arm_write \&\& (busy || arm_bad))/(arm_write || (busy || arm_bad))/'

# BUILD AND RUN
# The bench builds without optimization, which is several times faster to build, and each mutant's run goes on
# while the next one builds, so that the probe keeps to four threads
build_bench() {
  local rtl=$1
  local obj=$2
  local sources=()
  for file in $design_files; do
    sources+=("$rtl/${file#rtl/}")
  done
  for file in $bench_files; do
    sources+=("$build/source/$file")
  done
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module wus_tb -Mdir "$obj" -o bench \
    "$rtl"/models/*.sv "${sources[@]}" > "$obj.log" 2>&1
}

# A run passes only on its last BENCH line
run_bench() {
  local obj=$1
  (cd "$root" && timeout 600 "$obj/bench" $run_args +period_ns=1.111) > "$obj.run.log" 2>&1
  [ "$(grep "^BENCH" "$obj.run.log" | tail -1)" = "BENCH PASS" ]
}

if ! build_bench "$build/source/rtl" "$build/original"; then
  echo "arm check probe: FAIL (the original does not build, see $build/original.log)"
  exit 1
fi
if ! run_bench "$build/original"; then
  echo "arm check probe: FAIL (the original fails $run_args, see $build/original.run.log)"
  exit 1
fi

verdicts=()
running=-1
collect() {
  if [ "$running" -ge 0 ]; then
    if wait "$run_pid"; then
      verdicts[$running]=survived
    else
      verdicts[$running]=caught
    fi
    running=-1
  fi
}

chosen=()
for index in "${!names[@]}"; do
  if [ $# -gt 0 ] && [[ ! " $* " =~ " ${names[$index]} " ]]; then
    continue
  fi
  chosen+=("$index")
  name=${names[$index]}
  mkdir -p "$build/$name"
  cp -r "$build/source/rtl" "$build/$name/"
  target="$build/$name/rtl/${files[$index]}"
  sed -i "${edits[$index]}" "$target"
  if [ "$(diff "$build/source/rtl/${files[$index]}" "$target" | grep -c "^>")" -ne 1 ]; then
    verdicts[$index]=broken
  elif ! build_bench "$build/$name/rtl" "$build/$name/obj"; then
    verdicts[$index]=broken
  else
    collect
    run_bench "$build/$name/obj" &
    run_pid=$!
    running=$index
  fi
done
collect

# TABLE
caught=0
survived=0
broken=0
: > "$build/table.txt"
for index in "${chosen[@]}"; do
  verdict=${verdicts[$index]}
  case $verdict in
    caught) caught=$((caught + 1)) ;;
    survived) survived=$((survived + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
  line=$(diff "$build/source/rtl/${files[$index]}" "$build/${names[$index]}/rtl/${files[$index]}" | grep "^>" | sed 's/^> *//')
  printf "%-9s %-28s %-16s %s\n" "$verdict" "${names[$index]}" "${files[$index]}" "$line" | tee -a "$build/table.txt"
done

total=${#chosen[@]}
echo "arm check probe: $caught of $total caught, $survived survived, $broken not made or not built"
if [ "$total" -eq 0 ] || [ "$survived" -gt 0 ] || [ "$broken" -gt 0 ]; then
  echo "arm check probe: FAIL"
  exit 1
fi
echo "arm check probe: PASS"
