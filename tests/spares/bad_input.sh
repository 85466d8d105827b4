#!/bin/bash
# usage: LAYOUT=COMMAND tests/spares/bad_input.sh BUILD_DIR SPARES_DB
# The floorplan check must fail on each bad copy of the spares database, for its own fault, and pass on the database.
set -u
folder=$1
good=$2
rm -rf "$folder"
mkdir -p "$folder"
status=0

while read -r fault item; do
  BAD_CASE=$fault BAD_SOURCE=$good BAD_DB=$folder/$fault.odb env $LAYOUT -log "$folder/$fault.copy.log" \
    tests/spares/bad_copy.tcl > /dev/null 2>&1
  if [ ! -s "$folder/$fault.odb" ]; then
    echo "FAIL $fault: no bad copy was written ($folder/$fault.copy.log)"
    status=1
    continue
  fi
  CHECK_DB=$folder/$fault.odb env $LAYOUT -log "$folder/$fault.log" flow/check_floorplan.tcl > /dev/null 2>&1
  result=$?
  failures=$(grep "^fail " "$folder/$fault.log")
  if [ $result -ne 0 ] && grep -q "^fail $item:" <<< "$failures"; then
    echo "pass $fault: the check fails ($(grep "^fail $item:" <<< "$failures"))"
  else
    echo "FAIL $fault: exit $result, expected a failure of '$item'${failures:+, got: $failures}"
    status=1
  fi
done <<'FAULTS'
removed spare mix
loaded spare outputs
floating spare inputs
scan_enable spare flops
lane_zone spare keep-outs
east_cluster spare reach
unheld spare dont_touch
FAULTS

CHECK_DB=$good env $LAYOUT -log "$folder/good.log" flow/check_floorplan.tcl > /dev/null 2>&1
result=$?
if [ $result -eq 0 ] && grep -q "^FLOORPLAN CHECK PASS" "$folder/good.log"; then
  echo "pass good: the check passes on $good"
else
  echo "FAIL good: exit $result on $good: $(grep "^fail " "$folder/good.log")"
  status=1
fi

echo "SPARES CHECK TEST $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
