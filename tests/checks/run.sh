#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
scratch=${1:-build/checks-test}
placed=${CHECKS_PLACED_DEF:-build/place/wus_top.def}
trees=${CHECKS_TREE_DEF:-build/cts/wus_top.def}
if [ -z "${CHECKS_TREE_DEF:-}" ] && [ ! -f "$trees" ]; then trees=build/final/wus_top.def; fi
mkdir -p "$scratch"
rm -f "$scratch"/*.result

# CASE RUNNER
# A case passes when the check exits as expected (pass or fail) and prints a line matching the pattern
run_case() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  "$@" --report "$scratch/$name" > "$scratch/$name.out" 2>&1
  local code=$?
  local verdict=ok
  if [ "$expect" = fail ] && [ $code -eq 0 ]; then verdict="exited 0"; fi
  if [ "$expect" = pass ] && [ $code -ne 0 ]; then verdict="exited $code"; fi
  if [ "$verdict" = ok ] && ! grep -qE "$pattern" "$scratch/$name.out"; then verdict="no line matching '$pattern'"; fi
  if [ "$verdict" = ok ]; then
    echo "pass $name: $(tail -1 "$scratch/$name.out")" > "$scratch/$name.result"
  else
    echo "FAIL $name: $verdict (see $scratch/$name.out)" > "$scratch/$name.result"
  fi
}

# Two timing sessions at a time, two threads each
in_background() {
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do wait -n; done
  "$@" &
}

missing() {
  echo "FAIL $1: $2 is missing, so the case cannot run" > "$scratch/$1.result"
}

timing="--corners slow --jobs 1 --threads 2"

# UTILIZATION
run_case utilization-missing fail "^fail layout: " checks/utilization "$scratch/none.def"
run_case utilization-made-up fail "^fail slvt: 6 of 10 " checks/utilization tests/cases/checks/slvt_heavy.def
if [ -f "$placed" ]; then
  run_case utilization-placed pass "^pass slvt: " checks/utilization "$placed"
  head -c 8000000 "$placed" > "$scratch/truncated.def"
  run_case utilization-truncated fail "^fail session: " checks/utilization "$scratch/truncated.def"
  python3 tests/checks/edit_def.py drop-nets "$placed" "$scratch/no_nets.def"
  run_case utilization-no-nets fail "^fail layout: no whole NETS section" checks/utilization "$scratch/no_nets.def"
else
  missing utilization-placed "$placed"
  missing utilization-truncated "$placed"
  missing utilization-no-nets "$placed"
fi

# SESSIONS THAT GO WRONG
# A stand-in for the layout tool that writes a stray line, stops early or hangs
mkdir -p "$scratch/tool"
cat > "$scratch/tool/openroad" <<'TOOL'
#!/bin/bash
case "$STAND_IN" in
  stray) printf 'pass layout: whole\nlayout looks fine\nend\n' > "$CHECK_ITEMS" ;;
  early) printf 'pass layout: whole\n' > "$CHECK_ITEMS" ;;
  hang) sleep 60 ;;
esac
TOOL
chmod +x "$scratch/tool/openroad"
made_up=tests/cases/checks/slvt_heavy.def
STAND_IN=stray PATH="$scratch/tool:$PATH" run_case session-stray fail "^fail session: unparsed line" checks/utilization $made_up
STAND_IN=early PATH="$scratch/tool:$PATH" run_case session-early fail "^fail session: the session stopped before its last item" \
  checks/utilization $made_up
STAND_IN=hang PATH="$scratch/tool:$PATH" run_case session-hang fail "^fail session: timed out" checks/utilization $made_up --timeout 3

# CLOCK SKEW AND LANE REPORT ON THE PLACED LAYOUT
# No tree yet, so both must fail on it, and for that reason
if [ -f "$placed" ]; then
  python3 tests/checks/edit_def.py cut-capture "$placed" "$scratch/cut_capture.def"
  in_background run_case skew-placed fail "^fail slow core_clk tree: no buffer" checks/clock_skew "$placed" $timing
  in_background run_case skew-no-constraints fail "^fail slow session: the session exited" \
    checks/clock_skew "$placed" $timing --sdc "$scratch/none.sdc"
  in_background run_case lane-placed fail "^fail slow lane0 tree: 6 capture flops hang" checks/lane_report "$placed" $timing
  in_background run_case lane-cut-capture fail "^fail slow lane0 capture flops: lane0_frame reaches 0 fall-edge" \
    checks/lane_report "$scratch/cut_capture.def" $timing
else
  for name in skew-placed skew-no-constraints lane-placed lane-cut-capture; do missing $name "$placed"; done
fi

# ALTERED TREES
# An SRAM clock pin moved to the root of the core tree, and a capture flop moved to its lane's clock pin. The copies
# lose their routing so that they time quickly on estimates.
if [ -f "$trees" ]; then
  python3 tests/checks/edit_def.py early-sram "$trees" "$scratch/early_sram.def" --unrouted
  python3 tests/checks/edit_def.py bare-capture "$trees" "$scratch/bare_capture.def" --unrouted
  in_background run_case skew-early-sram fail "^fail slow core_clk srams: .* before the registers' mean" \
    checks/clock_skew "$scratch/early_sram.def" $timing
  in_background run_case lane-bare-capture fail "^fail slow lane0 tree: 1 capture flops hang" \
    checks/lane_report "$scratch/bare_capture.def" $timing
else
  for name in skew-early-sram lane-bare-capture; do missing $name "$trees"; done
fi

wait

# LANE TABLE
# A lane report cut off after the slow corner's first lane
checks/lane_table tests/cases/checks/lane_report_short.txt --def tests/cases/checks/slvt_heavy.def \
  --table "$scratch/lane_table.rst" > "$scratch/lane-table-short.out" 2>&1
if [ $? -eq 0 ]; then
  echo "FAIL lane-table-short: exited 0 (see $scratch/lane-table-short.out)" > "$scratch/lane-table-short.result"
elif grep -q "^LANE TABLE FAIL: .* figures missing" "$scratch/lane-table-short.out"; then
  echo "pass lane-table-short: $(tail -1 "$scratch/lane-table-short.out")" > "$scratch/lane-table-short.result"
else
  echo "FAIL lane-table-short: no line matching 'LANE TABLE FAIL' (see $scratch/lane-table-short.out)" > "$scratch/lane-table-short.result"
fi

# HANDOFF TABLES
# A clock skew report cut off after the slow corner, and a scan shift in which chain 5 failed
handoff_case() {
  local name=$1 pattern=$2
  shift 2
  checks/handoff_tables "$@" --def tests/cases/checks/slvt_heavy.def --netlist tests/cases/checks/slvt_heavy.def \
    --clock-table "$scratch/$name-clocks.rst" --scan-table "$scratch/$name-scan.rst" > "$scratch/$name.out" 2>&1
  if [ $? -eq 0 ]; then
    echo "FAIL $name: exited 0 (see $scratch/$name.out)" > "$scratch/$name.result"
  elif grep -q "^HANDOFF TABLES FAIL" "$scratch/$name.out" && grep -q "$pattern" "$scratch/$name.out"; then
    echo "pass $name: $(grep -m 1 "$pattern" "$scratch/$name.out")" > "$scratch/$name.result"
  else
    echo "FAIL $name: no line matching '$pattern' (see $scratch/$name.out)" > "$scratch/$name.result"
  fi
}
handoff_case handoff-clock-short "^error: typical core_clk insertion missing" \
  --clock-report tests/cases/checks/clock_skew_slow_only.txt --scan-report tests/cases/checks/scan_shift_chain5_failed.txt
handoff_case handoff-chain-failed "^error: chain 5 did not pass the shift" \
  --clock-report tests/cases/checks/clock_skew_slow_only.txt --scan-report tests/cases/checks/scan_shift_chain5_failed.txt

# SUMMARY
cat "$scratch"/*.result
if grep -q "^FAIL" "$scratch"/*.result; then
  echo "CHECK TESTS FAIL"
  exit 1
fi
echo "CHECK TESTS PASS"
