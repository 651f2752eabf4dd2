#!/usr/bin/env bash
# The hold fix on a probe with two hold misses: four flip-flops on a global clock, each hop
# between the spines of taps C13 and C31. The first run must miss on hold in the routed check, the
# fixed run must pass it, reload with nothing left to route and pack; a first run's routing that
# differs from the second's and a miss no detour can cover must each stop the fix. The release
# summary must pass the fixed seed as committed seed, and fail the first run as committed seed and
# a fixed seed whose first run had other setup figures.
# usage: flow/hold_fix_probe/run.sh OUTDIR
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
probe=flow/hold_fix_probe
lpf=$probe/hold_fix_probe.lpf
cells=$(yosys-config --datdir)/ecp5
rm -rf "$out"
mkdir -p "$out/pnr/seed1/unfixed"

TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_verilog -lib $cells/cells_ff.vh $cells/cells_io.vh; \
  read_slang -v $cells/cells_bb.v $probe/hold_fix_probe.sv --top hold_fix_probe; \
  synth_ecp5 -nowidelut -top hold_fix_probe -json $out/hold_fix_probe.json"

pnr=(nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/hold_fix_probe.json" --lpf "$lpf"
     --placer heap --router router2 --threads 1 --seed 1 --pre-place "$probe/place.py")
seed=$out/pnr/seed1
first=$seed/unfixed
set +e
"${pnr[@]}" --report "$first/report.json" --write "$first/routed.json" --sdf "$first/timaru.sdf" \
  --textcfg "$first/timaru.config" --log "$first/pnr.log" > /dev/null 2>&1
echo $? > "$first/exit_code"
flow/hold_fix.sh "$seed" --lpf "$lpf" -- "${pnr[@]}"
code=$?
set -e
fail() { echo "hold fix probe: $*"; exit 1; }
[ $code -eq 0 ] || fail "flow/hold_fix.sh exited $code"

grep -q "^  clk_global: 2 hold misses, worst -0.046 ns (other)" "$first/routed_timing.log" \
  || fail "the first run does not show the two hold misses of the other class"
grep -q "^fixed: 2 misses, 2 arcs lengthened on 2 nets" "$seed/hold_fix_state" \
  || fail "state: $(cat "$seed/hold_fix_state")"
scripts/routed_timing.py "$seed" --lpf "$lpf" > "$out/fixed_timing.log" \
  || fail "the fixed run fails the routed check: $(grep -A3 'NOT MET' "$out/fixed_timing.log")"
grep -A3 "^== hold by skew class" "$out/fixed_timing.log"

# the fixed routing, loaded again, leaves nothing to route, and packs
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$seed/routed.json" --lpf "$lpf" --no-pack --no-place \
  --router router2 --log "$out/reload.log" > /dev/null 2>&1 || fail "the fixed routing does not load again"
grep -q "Routing 0 arcs" "$out/reload.log" || fail "the fixed routing, loaded again, has arcs to route"
ecppack "$seed/timaru.config" "$seed/timaru.bit" || fail "the fixed configuration does not pack"
echo 0 > "$seed/ecppack_exit_code"

# the release summary: the fixed seed passes as committed seed; the first run (seed 2) and a fixed
# seed whose first run shows another setup slack (seed 4) fail
cp -r "$seed" "$out/pnr/seed3"
mkdir -p "$out/pnr/seed2"
for f in routed.json timaru.sdf report.json pnr.log exit_code; do cp "$first/$f" "$out/pnr/seed2/"; done
cp "$seed/timaru.bit" "$seed/ecppack_exit_code" "$out/pnr/seed2/"
echo "not fixed: the first run of seed 1" > "$out/pnr/seed2/hold_fix_state"
cp -r "$seed" "$out/pnr/seed4"
python3 - "$out/pnr/seed4/unfixed/routed_timing.json" <<'PY'
import json, sys
summary = json.load(open(sys.argv[1]))
summary["clocks"]["clk_global"]["setup_slack"] -= 0.1
json.dump(summary, open(sys.argv[1], "w"))
PY
summary() { scripts/pnr_summary.py --lpf "$lpf" "$out/pnr" "$@"; }
summary 1 1 3 > "$out/summary_fixed.log" || fail "summary of the fixed seed: $(tail -3 "$out/summary_fixed.log")"
grep -q "^committed seed 1: no hold miss" "$out/summary_fixed.log" || fail "summary: no hold line for seed 1"
if summary 2 2 3 > "$out/summary_first.log"; then fail "the summary passed the first run as committed seed"; fi
grep -q "^committed seed 2: 2 hold misses, the bound is none" "$out/summary_first.log" \
  || fail "summary of the first run: $(tail -3 "$out/summary_first.log")"
if summary 4 4 3 > "$out/summary_moved.log"; then fail "the summary passed a fix that moved a setup figure"; fi
grep -q "the hold fix moved a setup figure: clk_global setup slack" "$out/summary_moved.log" \
  || fail "summary of the moved figure: $(tail -3 "$out/summary_moved.log")"

# planted: a first run whose routing differs in one pip, then a miss that no detour covers
python3 - "$first/routed.json" "$out/altered.json" "$first/hold_fix_list.json" "$out/too_long.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
nets = next(iter(design["modules"].values()))["netnames"]
name = "stage[0]"
fields = nets[name]["attributes"]["ROUTING"].split(";")
fields[1::3] = [pip + "X" if pip else pip for pip in fields[1::3]]
nets[name]["attributes"]["ROUTING"] = ";".join(fields)
json.dump(design, open(sys.argv[2], "w"))
listing = json.load(open(sys.argv[3]))
for miss in listing["misses"]:
    miss["need_ps"] = 5000
json.dump(listing, open(sys.argv[4], "w"))
PY
if HOLD_FIX_LIST=$first/hold_fix_list.json HOLD_FIX_REFERENCE=$out/altered.json HOLD_FIX_REPORT=$out/altered_fix.json \
    "${pnr[@]}" --post-route flow/hold_fix.py --log "$out/altered.log" > /dev/null 2>&1; then
  fail "a first run routed otherwise was not caught"
fi
grep -q "is routed otherwise than in the first run" "$out/altered_fix.json" || fail "altered: $(cat "$out/altered_fix.json")"
if HOLD_FIX_LIST=$out/too_long.json HOLD_FIX_REFERENCE=$first/routed.json HOLD_FIX_REPORT=$out/too_long_fix.json \
    "${pnr[@]}" --post-route flow/hold_fix.py --log "$out/too_long.log" > /dev/null 2>&1; then
  fail "a miss of 5 ns was reported fixed"
fi
grep -q "no arc of its path could be lengthened by 5000 ps" "$out/too_long_fix.json" \
  || fail "too long: $(cat "$out/too_long_fix.json")"

# planted: the routing check on a fixed JSON whose pips do not drive their wires, and on a record
# naming a net that the fix left as it was
grep -q "routing check: .* 2 nets changed by the hold fix: met" "$seed/check_routing.log" \
  || fail "routing check: $(tail -1 "$seed/check_routing.log")"
if scripts/check_routing.py "$first/routed.json" "$out/altered.json" "$seed/hold_fix.json" > "$out/routing_altered.log"; then
  fail "the routing check passed a JSON whose pips do not drive their wires"
fi
grep -qF "net stage[0]: pip X22/Y30/0_0_Q0_SLICE->0_0_Q0X drives X22/Y30/Q0X, not X22/Y30/Q0" "$out/routing_altered.log" || fail "routing altered: $(tail -1 "$out/routing_altered.log")"
python3 - "$seed/hold_fix.json" "$out/extra_net.json" <<'PY'
import json, sys
record = json.load(open(sys.argv[1]))
record["nets"].append("stage[1]")
json.dump(record, open(sys.argv[2], "w"))
PY
if scripts/check_routing.py "$first/routed.json" "$seed/routed.json" "$out/extra_net.json" > "$out/routing_extra.log"; then
  fail "the routing check passed a record naming an unchanged net"
fi
grep -qF "net stage[1] is named by the hold fix and routed as in the first run" "$out/routing_extra.log" \
  || fail "routing extra: $(tail -1 "$out/routing_extra.log")"
echo "hold fix probe: 2 misses fixed and the routed check and release summary met; an altered first run and a 5 ns"
echo "miss each stopped the fix; the routing check failed pips that drive no wire of theirs and a net named but unchanged; the summary"
echo "failed the first run and a fix that moved a setup figure"
