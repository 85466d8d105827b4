#!/bin/bash
# usage: tests/xcheck/bad_input.sh BUILD_DIR
# The reset check must fail on RTL whose L1 wake output has lost its reset.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
rm -rf "$build"
mkdir -p "$build/source"
cp -r "$root/rtl" "$build/source/"

# Reset of l1_wake removed
sed -i "/l1_wake <= 1'b0;/d" "$build/source/rtl/field_extract.sv"
if cmp -s "$root/rtl/field_extract.sv" "$build/source/rtl/field_extract.sv"; then
  echo "reset check test: FAIL (the bad input could not be made)"
  exit 1
fi

if "$root/tools/xcheck.sh" "$build/run" "$build/source" > "$build/run.log" 2>&1; then
  echo "reset check test: FAIL (the check passed on RTL without the l1_wake reset)"
  exit 1
fi
grep -m 3 "FAIL" "$build/run.log"
echo "reset check test: pass (the check fails on RTL without the l1_wake reset)"
