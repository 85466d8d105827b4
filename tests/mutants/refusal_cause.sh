#!/bin/bash
# usage: tests/mutants/refusal_cause.sh BUILD_DIR [MUTANT ...]
# One-bit mutants of the release 2.1 refusal cause, each run through the patched bench run that holds its tests.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
shift
run_args=${RUN_ARGS:-+test=registers,reset_apb,reset_core,arm_check,arm_refusal}
rm -rf "$build"
mkdir -p "$build/source"

# PATCHED SOURCES
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$build/source/"
# Name order in the C locale, as the make rule sorts them
patches=$(LC_ALL=C ls "$root"/eco/*.patch 2> /dev/null)
if [ -z "$patches" ]; then
  echo "refusal cause probe: FAIL (no patch in $root/eco)"
  exit 1
fi
# -N refuses a patch that looks already applied, where patch would otherwise offer to reverse it
for patch in $patches; do
  if ! patch -s -p1 -N -d "$build/source" -i "$patch" > "$build/patch.log" 2>&1; then
    echo "refusal cause probe: FAIL (${patch#$root/} does not apply, see $build/patch.log)"
    exit 1
  fi
done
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
regs=apb_regs.sv

# Causes
mutant no_coreset_stuck0 $check 's/arm_causes.no_coreset = n_rb_unset;/arm_causes.no_coreset = 1'"'"'b0;/'
mutant no_dci_enabled_stuck1 $check 's/arm_causes.no_dci = any_enabled &&/arm_causes.no_dci = 1'"'"'b1 \&\&/'
mutant no_dci_payload_stuck0 $check 's/arm_causes.no_dci = any_enabled && payload_unset;/arm_causes.no_dci = any_enabled \&\& 1'"'"'b0;/'
mutant outside_stuck0 $check 's/arm_causes.outside = |outside;/arm_causes.outside = 1'"'"'b0;/'
mutant columns_enabled_stuck1 $check 's/arm_causes.columns = any_enabled &&/arm_causes.columns = 1'"'"'b1 \&\&/'
mutant columns_interleaved_stuck1 $check 's/any_enabled && settings.interleaved && columns_bad;/any_enabled \&\& 1'"'"'b1 \&\& columns_bad;/'
mutant columns_bad_stuck0 $check 's/any_enabled && settings.interleaved && columns_bad;/any_enabled \&\& settings.interleaved \&\& 1'"'"'b0;/'

# Load
mutant load_respond_stuck1 $regs 's/assign arm_refused = respond &&/assign arm_refused = 1'"'"'b1 \&\&/'
mutant load_write_stuck1 $regs 's/arm_refused = respond && apb_pwrite &&/arm_refused = respond \&\& 1'"'"'b1 \&\&/'
mutant load_arm_write_stuck1 $regs 's/apb_pwrite && arm_write && (busy || arm_bad);/apb_pwrite \&\& 1'"'"'b1 \&\& (busy || arm_bad);/'
mutant load_busy_stuck0 $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& (1'"'"'b0 || arm_bad);/'
mutant load_arm_bad_stuck0 $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& (busy || 1'"'"'b0);/'
mutant load_busy_and $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& (busy \&\& arm_bad);/'
# An accepted arm clears in its access phase what its setup loaded, so only a master that drops a transfer shows it
mutant load_refusal_stuck1 $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& 1'"'"'b1;/'

# Stored fields
mutant stored_refused_stuck0 $regs 's/arm_refusal.refused <= 1.b1;/arm_refusal.refused <= 1'"'"'b0;/'
mutant stored_occasion_stuck0 $regs 's/arm_refusal.occasion <= occasion_active;/arm_refusal.occasion <= 1'"'"'b0;/'
mutant stored_occasion_stuck1 $regs 's/arm_refusal.occasion <= occasion_active;/arm_refusal.occasion <= 1'"'"'b1;/'
mutant stored_handshake_core_stuck0 $regs 's/arm_refusal.handshake <= core_clear_pending |/arm_refusal.handshake <= 1'"'"'b0 |/'
mutant stored_handshake_apb_stuck0 $regs 's/arm_refusal.handshake <= core_clear_pending | apb_clear_pending;/arm_refusal.handshake <= core_clear_pending | 1'"'"'b0;/'
mutant stored_handshake_stuck1 $regs 's/arm_refusal.handshake <= core_clear_pending | apb_clear_pending;/arm_refusal.handshake <= 1'"'"'b1;/'
mutant stored_no_coreset_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b1110;/'
mutant stored_no_dci_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b1101;/'
mutant stored_outside_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b1011;/'
mutant stored_columns_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b0111;/'

# Reset and clear
# The first two take the line after the reset test, the last three the clear between the load and its zero
mutant reset_missing $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)arm_refusal <= .0;/\1arm_refusal <= arm_refusal;/}'
mutant reset_refused_set $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)arm_refusal <= .0;/\1arm_refusal <= 7'"'"'h01;/}'
mutant clear_strobe_stuck0 $regs '/arm_refusal.causes <= arm_causes;/,/arm_refusal <= .0;/s/if (write_strobe && arm_write)/if (1'"'"'b0 \&\& arm_write)/'
mutant clear_strobe_stuck1 $regs '/arm_refusal.causes <= arm_causes;/,/arm_refusal <= .0;/s/if (write_strobe && arm_write)/if (1'"'"'b1 \&\& arm_write)/'
mutant clear_arm_write_stuck1 $regs '/arm_refusal.causes <= arm_causes;/,/arm_refusal <= .0;/s/if (write_strobe && arm_write)/if (write_strobe \&\& 1'"'"'b1)/'

# Identification and decode
mutant id_bit5_stuck0 $regs 's/ID_VALUE = 32.h5755_5321;/ID_VALUE = 32'"'"'h5755_5301;/'
mutant mapped_end $regs 's/(word_address <= ADDR_ARM_REFUSAL)/(word_address < ADDR_ARM_REFUSAL)/'
mutant read_only_stuck0 $regs 's/ || (word_address == ADDR_ARM_REFUSAL);/ || 1'"'"'b0;/'

# Read data
mutant read_item_bit4 $regs 's/^\( *\)ADDR_ARM_REFUSAL: begin/\1ADDR_ARM_REFUSAL ^ 10'"'"'h010: begin/'
for bit in 0 1 2 3 4 5 6; do
  mutant read_bit${bit}_stuck0 $regs 's/read_data\[6:0\] = arm_refusal;/read_data[6:0] = arm_refusal \& 7'"'"'h'"$(printf %02X $((0x7F ^ (1 << bit))))"';/'
done

# KNOWN SURVIVORS
# Any survivor missing here fails the probe
declare -A known=(
  [load_refusal_stuck1]="loaded in an accepted arm's setup phase and cleared by its write strobe, so seen only by a master that drops a transfer"
)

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

for name in "$@"; do
  if [[ ! " ${names[*]} " =~ " $name " ]]; then
    echo "refusal cause probe: FAIL (no mutant named $name)"
    exit 1
  fi
done

if ! build_bench "$build/source/rtl" "$build/original"; then
  echo "refusal cause probe: FAIL (the patched original does not build, see $build/original.log)"
  exit 1
fi
if ! run_bench "$build/original"; then
  echo "refusal cause probe: FAIL (the patched original fails $run_args, see $build/original.run.log)"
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
unknown=()
: > "$build/table.txt"
for index in "${chosen[@]}"; do
  name=${names[$index]}
  verdict=${verdicts[$index]}
  case $verdict in
    caught) caught=$((caught + 1)) ;;
    survived)
      survived=$((survived + 1))
      if [ -z "${known[$name]:-}" ]; then
        unknown+=("$name")
      fi
      ;;
    *) broken=$((broken + 1)) ;;
  esac
  line=$(diff "$build/source/rtl/${files[$index]}" "$build/$name/rtl/${files[$index]}" | grep "^>" | sed 's/^> *//')
  printf "%-9s %-29s %-16s %s\n" "$verdict" "$name" "${files[$index]}" "$line" | tee -a "$build/table.txt"
done

for index in "${chosen[@]}"; do
  name=${names[$index]}
  if [ -n "${known[$name]:-}" ]; then
    echo "known survivor $name (${verdicts[$index]}): ${known[$name]}"
  fi
done
for name in "${unknown[@]}"; do
  echo "survivor not known: $name"
done

total=${#chosen[@]}
if [ "$total" -eq 0 ] || [ "${#unknown[@]}" -gt 0 ] || [ "$broken" -gt 0 ]; then
  verdict=FAIL
else
  verdict=PASS
fi
echo "refusal cause probe: $caught of $total caught, $survived survived ($((survived - ${#unknown[@]})) known," \
  "${#unknown[@]} not known, $broken not made or not built), $verdict"
[ "$verdict" = PASS ]
