# First routed full-size place and route

Commit c3137d2, synthesized with yosys 0.69 (`read_slang`, `synth_ecp5
-nowidelut`, 1,499 s) and placed and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA756 --speed 8`, the LPF as the only source of pins and
frequencies, `--timing-allow-fail`). The bitstream was written with
`ecppack --compress` (1,489,012 bytes, not kept). `make pnr` now runs these
options on four seeds.

## Which placer and router finish

Four runs of the same netlist went side by side:

| Run | Placer | Router | Result |
|---|---|---|---|
| seed 1 | heap | router2, 2 threads | routed, 32 min in all, router2 689 s, 221 iterations to no overuse |
| seed 1 | static | router1 | 148,035 of 289,843 arcs left after 2,169 s of routing, stopped |
| seed 1 | static | router2, 2 threads | 4,641 overused wires at iteration 19, stopped |
| seed 2 | static | router2, 2 threads | fell to 197 overused wires at iteration 43, then rose to 2,415 at iteration 117, stopped |

The static placer packs the design tighter (less wire, as for the single
units) but leaves regions that no router clears at 82% of the slices. The
heap placer spreads the cells enough for router2 to converge.

## Utilisation

From the routed run (nextpnr's counts):

| Resource | Used | Device | Estimate |
|---|---|---|---|
| LUT4 (logic 51,369, carry 10,608, RAM 2,160, RAMW 1,080) | 65,217 (77%) | 83,640 | 49,500 |
| TRELLIS_COMB after packing | 69,175 (82%) | 83,640 | |
| TRELLIS_FF | 35,984 (43%) | 83,640 | |
| DP16KD | 82 (39%) | 208 | 114 |
| TRELLIS_IO | 266 (72%) | 365 | about 330 |
| IOLOGIC, SIOLOGIC | 143, 99 | 224, 141 | |
| EHXPLLL | 2 | 4 | |

## Timing after routing

```
Info: Max frequency for clock '$glbnet$u_link.rx_clk': 107.31 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$u_link.tx_clk': 208.64 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock  '$glbnet$nand_dqs_clk': 156.18 MHz (PASS at 100.00 MHz)
Warning: Max frequency for clock     '$glbnet$sdram_clk': 97.40 MHz (FAIL at 133.33 MHz)
Warning: Max frequency for clock      '$glbnet$nand_clk': 68.80 MHz (FAIL at 100.00 MHz)
Warning: Max frequency for clock      '$glbnet$core_clk': 53.26 MHz (FAIL at 80.00 MHz)
```

nextpnr listed no hold (min delay) violation; it prints that list only when
it finds one. The crossings, from `scripts/pnr_summary.py` against the
clock plan's bounds:

| Crossing | Routed | Bound | |
|---|---|---|---|
| core_clk to nand_clk | 1.75 ns | 10.0 ns | met |
| nand_clk to core_clk | 2.65 ns | 10.0 ns | met |
| nand_clk to sdram_clk | 5.57 ns | 7.5 ns | met |
| sdram_clk to core_clk | 4.07 ns | 7.5 ns | met |
| sdram_clk to nand_clk | 1.31 ns | 7.5 ns | met |
| rx_clk to core_clk | 1.32 ns | 10.0 ns | met |
| rx_clk to tx_clk | 0.91 ns | 10.0 ns | met |
| tx_clk to core_clk | 1.02 ns | 12.5 ns | met |
| nand_clk to nand_dqs_clk | 1.39 ns | 1.5 ns | met |
| core_clk to sdram_clk | 1.69 ns | 7.5 ns | reset path |
| core_clk to tx_clk | 10.97 ns | 10.0 ns | reset path |

nextpnr reports one path per clock pair. For core_clk to sdram_clk and to
tx_clk that path ends at the asynchronous reset of a `reset_sync` chain,
which the clock plan does not time, so the data crossings of those two pairs
are not seen in this run. The summary script was seen to report NOT MET on a
copy of this report with the nand_clk to nand_dqs_clk path made 0.5 ns longer.

## Worst paths

Each worst path runs between units placed far apart, which the out-of-context
runs never timed, because nextpnr leaves the ports of an out-of-context
design untimed:

- core_clk, 18.78 ns (3.71 ns logic, 15.07 ns routing): from the back end's
  `nand_alive` synchronizer through its combinational `fail_any` and
  `die_done_valid` into the tag engine's event choice, about twenty LUT
  levels and two carry chains, into a register.
- nand_clk, 14.53 ns (3.63 ns logic, 10.90 ns routing): from one channel's
  done register through the back end's round robin over the eight channels,
  which sit near their pins on three sides of the die, into the done FIFO's
  write side.
- sdram_clk, 10.27 ns (2.02 ns logic, 8.25 ns routing): within port 5 of the
  SDRAM controller, from its write FIFO's flag to its load logic; the port's
  FIFO sits near its mover, far from the scheduler at the top edge.

## Placement

`placement.png` (seed 1, routed) shows one pixel block per tile, coloured by
the unit owning most of its cells: NAND back end red (63,925 cells), SDRAM
controller green (10,842), link yellow (8,714), arbiter blue (7,184),
transport front orange (5,027), tag engine purple (4,272), registers cyan
(1,332), grey for cells whose names lost their unit in flattening (5,009).
The top of the picture is the top edge of the die. The SDRAM controller's
cells spread into the back end's area, next to the movers its ports serve.
