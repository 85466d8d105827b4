#!/bin/bash
# usage: tools/readback.sh VIEW LOG [NAME=VALUE ...]
# Reads a hand-off view back with flow/read_VIEW.tcl in the router, given the files as NAME=VALUE. The view fails on
# an error, on a warning not let pass below, and when the script does not reach its verdict.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
view=$1
log=$(realpath -m "$2")
shift 2
laypnr=${LAYPNR:-laypnr}
mkdir -p "$(dirname "$log")"

# WARNINGS LET PASS
# Fill and tap cells have no timing view
case $view in
  physical) allowed='^\[WARNING ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\w* has no liberty cell' ;;
  *) allowed='^$' ;;
esac

cd "$root"
rm -f "$log"
env "$@" "$laypnr" -exit -no_init -no_splash -threads 4 -log "$log" "flow/read_$view.tcl" > /dev/null 2>&1
status=$?

grep -E "^(pass|fail) " "$log"
problems=()
[ $status -eq 0 ] || problems+=("the session exited with $status$(grep -m1 -E "^Error" "$log" | sed 's/^/, /')")
grep -q "^READ BACK PASS $view" "$log" || problems+=("no passing verdict")
warnings=$(grep -E "^\[(WARNING|ERROR)" "$log" | grep -vE "$allowed")
[ -z "$warnings" ] || problems+=("$(echo "$warnings" | wc -l) warnings or errors, first: $(echo "$warnings" | head -1)")

if [ ${#problems[@]} -eq 0 ]; then
  echo "pass $view: read back ($log)"
  exit 0
fi
joined=$(printf '%s; ' "${problems[@]}")
echo "FAIL $view: ${joined%; } ($log)"
exit 1
