#!/bin/bash
# usage: proofs/decoder_gate/bad_input.sh BUILD_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
mkdir -p "$build"
status=0

run_bad() {
  local name=$1 file=$2 edit=$3 outcome=$4 check=$5
  mkdir -p "$build/$name"
  sed "$edit" "$root/rtl/$file" > "$build/$name/$file"
  if cmp -s "$root/rtl/$file" "$build/$name/$file"; then
    echo "gate proof test: FAIL (the bad copy $name could not be made)"
    status=1
    return
  fi
  "$root/proofs/decoder_gate/run.sh" "$build/$name" --source "$build/$name/$file" > "$build/$name/run.log" 2>&1
  local last
  last=$(tail -n 1 "$build/$name/run.log")
  case $last in
    "PROOF FAIL "*": $outcome at "*"$check"*)
      echo "gate proof test: pass ($name: ${last#*: })" ;;
    *)
      echo "gate proof test: FAIL ($name: expected $outcome at $check, got $last)"
      status=1 ;;
  esac
}

run_bad crc_feed_free_running decoder_crc_feed.sv "s/end else if (enable && steps != k) begin/end else if (steps != k) begin/" \
  "counterexample from reset" hold:u_crc_feed.steps
run_bad scan_free_running decoder_crc_feed.sv "s/end else if (enable) begin/end else begin/" \
  "undecided, the induction step fails" hold:u_crc_feed.entry
run_bad no_reset_enable polar_decoder.sv "s/assign unit_enable = !rst_n || start/assign unit_enable = start/" \
  "counterexample from reset" hold:
run_bad no_finish_settle polar_decoder.sv "s/settle <= !rst_n || (state == FINISH);/settle <= !rst_n;/" \
  "undecided, the induction step fails" hold:
exit $status
