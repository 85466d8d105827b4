#!/bin/bash
# usage: proofs/decoder_gate/bad_input.sh BUILD_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
mkdir -p "$build"
status=0

# The good RTL fails only at the queue invariant, so a bad copy must also break the checks proved with it assumed.
run_bad() {
  local name=$1 file=$2 edit=$3 expected=$4
  mkdir -p "$build/$name"
  sed "$edit" "$root/rtl/$file" > "$build/$name/$file"
  if cmp -s "$root/rtl/$file" "$build/$name/$file"; then
    echo "gate proof test: FAIL (the bad copy $name could not be made)"
    status=1
    return
  fi
  "$root/proofs/decoder_gate/run.sh" "$build/$name" --source "$build/$name/$file" > "$build/$name/run.log" 2>&1
  local last given
  last=$(tail -n 1 "$build/$name/run.log")
  given=$(sed -n 's/^every check with .* assumed: //p' "$build/$name/run.log")
  case $last:$given in
    "PROOF FAIL "*:"counterexample from reset at "*"$expected"* | "PROOF FAIL "*:"undecided, the induction step fails at "*"$expected"*)
      echo "gate proof test: pass ($name: $given)" ;;
    *)
      echo "gate proof test: FAIL ($name: ${given:-no result with the queue assumed}, $last)"
      status=1 ;;
  esac
}

run_bad no_finish_settle polar_decoder.sv "s/settle <= !rst_n || (state == FINISH);/settle <= !rst_n;/" hold:
run_bad no_reset_enable polar_decoder.sv "s/assign unit_enable = !rst_n || start/assign unit_enable = start/" hold:
run_bad steps_kept_on_start decoder_crc_feed.sv "s/steps <= '0;//" agree:u_crc_feed.steps
exit $status
