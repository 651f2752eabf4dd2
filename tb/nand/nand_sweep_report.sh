#!/bin/sh
# usage: nand_sweep_report.sh DIR SET POINT...
# Each point's log must end its run with exit 0 and a pass line; every other point is listed
# with its own FAIL line, or with the first error of a run that gave none.
dir=$1
set=$2
shift 2
failed=0
for point in "$@"; do
  log=$dir/$set/$point.log
  if grep -q "^exit 0$" "$log" 2>/dev/null && grep -q "^nand sweep .*: pass$" "$log"; then
    continue
  fi
  failed=$((failed + 1))
  grep -m 1 "^nand sweep .*: FAIL" "$log" 2>/dev/null ||
    echo "nand sweep $set, tDQSRE $point ps: no verdict: $(grep -s -m 1 -E "Fatal|Error|exit" "$log" || echo no log)"
done
echo "nand sweep $set: $failed of $# points failed"
[ "$failed" -eq 0 ]
