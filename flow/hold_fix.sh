#!/usr/bin/env bash
# The hold fix stage of one place-and-route seed.
# usage: flow/hold_fix.sh SEED_DIR [--lpf LPF --crossings CSV] -- NEXTPNR_COMMAND...
#
# SEED_DIR/unfixed holds the first run of NEXTPNR_COMMAND (its routed.json, timaru.sdf,
# timaru.config, report.json, pnr.log and exit_code). The routed check of that run lists its hold
# misses; where the run routed, met nextpnr's clocks and misses in the routed check on hold alone,
# NEXTPNR_COMMAND runs again with flow/hold_fix.py after routing, writing into SEED_DIR. Otherwise
# the first run's outputs are copied to SEED_DIR unchanged. The fixed routing is then checked
# against the first run's (scripts/check_routing.py). SEED_DIR/hold_fix_state says which, and
# begins with "failed:" where the second run or that check failed.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(dirname "$here")

seed_dir=$1
shift
check_args=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  check_args+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "usage: flow/hold_fix.sh SEED_DIR [ROUTED_TIMING_ARGS] -- NEXTPNR_COMMAND..." >&2
  exit 2
fi
shift
first=$seed_dir/unfixed
state=$seed_dir/hold_fix_state
outputs="routed.json timaru.sdf timaru.config report.json pnr.log exit_code"

take_first() {
  for f in $outputs; do
    if [ -f "$first/$f" ]; then cp "$first/$f" "$seed_dir/$f"; else rm -f "$seed_dir/$f"; fi
  done
  echo "$1" > "$state"
  echo "hold fix: $1"
}

rm -f "$state" "$seed_dir/hold_fix.json"
if [ ! -f "$first/exit_code" ]; then
  echo "not fixed: the first run left no exit code" > "$state"
  exit 1
fi
code=$(cat "$first/exit_code")
if [ "$code" != 0 ]; then
  take_first "not fixed: the first run exited $code"
  exit 0
fi

rm -f "$first/hold_fix_list.json" "$first/routed_timing.json"
python3 "$repo/scripts/routed_timing.py" "$first" "${check_args[@]}" --summary "$first/routed_timing.json" \
  --hold-fix-list "$first/hold_fix_list.json" > "$first/routed_timing.log" 2>&1
if [ ! -f "$first/hold_fix_list.json" ] || [ ! -f "$first/routed_timing.json" ]; then
  take_first "not fixed: the routed check of the first run wrote no list (routed_timing.log)"
  exit 1
fi
verdict=$(python3 - "$first/routed_timing.json" "$first/hold_fix_list.json" <<'EOF'
import json, re, sys
summary, listing = (json.load(open(p)) for p in sys.argv[1:3])
other = [f for f in summary.get("failures", []) if not re.fullmatch(r"\S+: \d+ hold misses, worst -?[0-9.]+ ns \(.+\)", f)]
misses = len(listing["misses"])
if other:
    print(f"skip the routed check fails on more than hold, such as: {other[0]}")
elif misses == 0:
    print("skip no hold miss")
else:
    print(f"fix {misses}")
EOF
)
case "$verdict" in
  "skip "*) take_first "not fixed: ${verdict#skip }"; exit 0 ;;
  "fix "*) ;;
  *) take_first "not fixed: the list could not be read"; exit 1 ;;
esac

for f in $outputs; do rm -f "$seed_dir/$f"; done
HOLD_FIX_LIST=$first/hold_fix_list.json HOLD_FIX_REFERENCE=$first/routed.json \
  HOLD_FIX_REPORT=$seed_dir/hold_fix.json \
  "$@" --post-route "$here/hold_fix.py" --report "$seed_dir/report.json" --write "$seed_dir/routed.json" \
  --sdf "$seed_dir/timaru.sdf" --textcfg "$seed_dir/timaru.config" --log "$seed_dir/pnr.log" \
  > "$seed_dir/hold_fix_run.log" 2>&1
code=$?
echo $code > "$seed_dir/exit_code"
if [ $code -ne 0 ]; then
  echo "failed: the second run exited $code (hold_fix_run.log, hold_fix.json)" > "$state"
  cat "$state"
  exit 1
fi
if ! python3 "$repo/scripts/check_routing.py" "$first/routed.json" "$seed_dir/routed.json" "$seed_dir/hold_fix.json" \
    > "$seed_dir/check_routing.log" 2>&1; then
  echo "failed: the fixed routing fails its check (check_routing.log)" > "$state"
  cat "$state"
  exit 1
fi
python3 - "$seed_dir/hold_fix.json" "$state" <<'EOF'
import json, sys
record = json.load(open(sys.argv[1]))
text = (f"fixed: {len(record['arcs'])} misses, {record['lengthened']} arcs lengthened on {len(record['nets'])} nets, "
        f"{record['checked_nets']} nets routed as in the first run")
open(sys.argv[2], "w").write(text + "\n")
print("hold fix: " + text)
EOF
