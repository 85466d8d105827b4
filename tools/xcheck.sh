#!/bin/bash
# usage: [XCHECK_PLUSARGS=...] tools/xcheck.sh BUILD_DIR [SOURCE_ROOT]
# Simulates wus_top from reset and fails if an L1, APB or scan output is unknown after reset. The runs start
# from every flop and memory word unknown, then from random two-state values. SOURCE_ROOT supplies rtl/, and its
# design.json the file list where it has one (a patched copy).
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
source_root=$(realpath "${2:-$root}")
poppy=${POPPY:-poppy}
mkdir -p "$build"

# Design files as design.json lists them, the macros' models and the testbench
design=$root/design.json
[ -f "$source_root/design.json" ] && design=$source_root/design.json
python3 - "$design" "$source_root" "$root/tests/xcheck/wus_xcheck_tb.sv" > "$build/files.f" <<'LIST' || exit 1
import glob, json, os, sys
design, source_root, bench = sys.argv[1:]
files = [os.path.join(source_root, name) for name in json.load(open(design))["files"]]
files += sorted(glob.glob(os.path.join(source_root, "rtl/models/*.sv"))) + [bench]
missing = [name for name in files if not os.path.isfile(name)]
if missing or len(files) < 3:
    sys.exit(f"{len(missing)} sources missing, such as {missing[0] if missing else 'the design list'}")
print("\n".join(files))
LIST

failed=0
run() {
  local name=$1
  shift
  local log=$build/$name.log
  timeout 20 "$poppy" sim -f "$build/files.f" --timescale 1ps/1ps --top wus_xcheck_tb --threads 4 "$@" ${XCHECK_PLUSARGS:-} > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log"; then
    echo "pass $name: $(grep -m1 '^checked' "$log")"
    return
  fi
  echo "FAIL $name (exit $status, log $log)"
  grep -m 8 -E "^FAIL|^XCHECK|rror|FATAL" "$log" || tail -5 "$log"
  failed=1

  # A run that never reached its end check stops the whole check, since the others would go the same way
  if ! grep -q "^checked" "$log"; then
    exit 1
  fi
}

# A start state may change no output at any checked cycle, so each random start must repeat the trace
# of the all-unknown run with the same clock phases. Seeds 3 and 4 release the core after APB.
for seed in 1 2 3 4; do
  order=""
  if [ "$seed" -gt 2 ]; then
    order=+core_reset_cycles=120
  fi
  run unknown_start_$seed --seed "$seed" $order
  reference=$(grep -m1 "^trace" "$build/unknown_start_$seed.log" || echo "no trace")
  for start in 1 2 3; do
    name=random_start_${seed}_$start
    run "$name" --seed "$seed" $order --two-state=random:$((seed * 100 + start)) --two-state-module wus_top
    trace=$(grep -m1 "^trace" "$build/$name.log" || echo "no trace")
    if [ "$trace" != "$reference" ]; then
      echo "FAIL $name: outputs differ from the all-unknown start ($trace against $reference)"
      failed=1
    fi
  done
done
exit $failed
