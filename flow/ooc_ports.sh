#!/usr/bin/env bash
# out-of-context place and route of one unit with a register on every port
# usage: flow/ooc_ports.sh TOP FREQ_MHZ OUTDIR SEED FILE...
# The clock port is OOC_CLOCK (default clk). Every other port is registered,
# with the input registers at the left edge of the die and the output
# registers at the right edge.
set -euo pipefail

top=$1
freq=$2
out=$3
seed=$4
shift 4
clock=${OOC_CLOCK:-clk}
scripts=$(dirname "$0")/../scripts
mkdir -p "$out"

export TMPDIR=/tmp

# port list and wrapper
yosys -q -l "$out/ports.log" -p "read_slang $* --top $top; hierarchy -top $top; select -module $top; write_json -selected $out/ports.json"
python3 "$scripts/ooc_ports.py" "$out/ports.json" "$top" "$clock" > "$out/${top}_ports.v"

yosys -q -l "$out/synth.log" -p "read_slang $* --top $top; read_verilog $out/${top}_ports.v; synth_ecp5 -nowidelut -top ${top}_ports -json $out/${top}_ports.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/${top}_ports.json" --out-of-context --freq "$freq" \
  --placer static --seed "$seed" --pre-place "$scripts/ooc_ports_place.py" \
  --report "$out/report.json" --log "$out/pnr.log" > "$out/pnr.out" 2>&1 || echo "nextpnr exit $?, timing not met or run failed"

grep -E "registers placed at the" "$out/pnr.out"
grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 8
grep -E "Total LUT4s|TRELLIS_COMB|DP16KD|PDPW16KD" "$out/pnr.log" | head -n 4
