# First full-size place and route

The whole design was synthesized (yosys `read_slang`, `synth_ecp5
-nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k
--package CABGA756 --speed 8 --placer static`, the LPF as the only source of
pins and frequencies) on four seeds side by side, as `make pnr` does. The
tree was the working tree of 17:48, between commits 5574759 and 531e391: the
NAND back end already on its single-rate PHY, before the bus engine fixes of
531e391 (which changed a few tens of lines of `nand_bus.sv` and
`nand_channel.sv`). No run on a committed tree has finished yet.

## Utilisation

After packing (nextpnr's counts):

| Resource | Used | Device | Estimate |
|---|---|---|---|
| LUT4 before packing | 70,975 (55,627 logic, 13,068 carry, 2,280 RAM) | 83,640 | 49,500 |
| TRELLIS_COMB after packing | 76,263 (91%) | 83,640 | |
| TRELLIS_FF | 38,552 (46%) | 83,640 | |
| DP16KD | 82 (39%) | 208 | 114 |
| TRELLIS_IO | 266 | 365 | about 330 |
| EHXPLLL | 2 | 4 | |
| CLKDIVF, ECLKSYNCB | 2 each (link) | 4, 10 | |

The committed tree of 531e391 packs to 69,129 TRELLIS_COMB (83%) with the
same 82 block RAMs, by the back end's own pack-only run.

## Placement

Seed 1's placement (a `--no-route` run with the
same options) was drawn one pixel block per tile, coloured by the unit owning
most of its cells (the picture is no longer kept; `placement.png` shows the
first routed run of `pnr_full_routed.md`): NAND back end red (72,039 cells), SDRAM controller green
(10,886), link yellow (8,870), arbiter blue (6,405), transport front orange
(4,854), tag engine purple (4,262), registers cyan (2,134). The top of the
picture is the top edge of the die. The back end fills most of the device,
and the core units sit in a band near the top between it and the SDRAM.

## Timing after placement

nextpnr's estimate after placement, before routing, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 59.86 | 54.31 | 50.72 | 65.13 |
| nand_clk | 100 | 63.78 | 61.98 | 66.81 | 65.78 |
| sdram_clk | 133.33 | 95.32 | 91.69 | 85.70 | 97.81 |
| nand_dqs_clk | 100 | 126.10 | 142.86 | 155.23 | 99.01 |
| u_link.rx_clk | 100 | 122.93 | 133.07 | 116.12 | 112.63 |
| u_link.tx_clk | 100 | 153.75 | 137.97 | 230.73 | 186.05 |

```
Info: Max frequency for clock      '$glbnet$core_clk': 59.86 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock      '$glbnet$nand_clk': 63.78 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock     '$glbnet$sdram_clk': 95.32 MHz (FAIL at 133.33 MHz)
```

Every unit met its out-of-context target by a third or more, but the whole
device takes back far more than that: core_clk loses 40% to 55% against the
tag engine's and the front's own runs. The placement fills 91% of the
slices, and the units sit between I/O on every side of the die (SDRAM on the
top edge, link on the left and right, NAND on the left, right and bottom),
so the core logic is spread across the whole device.

## Routing

The router (router1, nextpnr's default) had not finished after 30 minutes
on any seed. Seed 1 still had 175,952 of 312,953 arcs to route after
1,848 s and was slowing, because rip-ups grew with the congestion:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     286000 |    57903     227683 |  246   748 |    175952|       6.90    1848.32|
```

Seeds 2 to 4 were stopped to free cores for CI. Seed 1 went on and still
had 103,485 arcs to route after 6,555 s. Two runs with `--router router2`
on the same netlist still had 13,406 and 9,852 overused wires after 17 and
22 iterations:

```
Info:     iter=22 wires=1359425 overused=9852 overuse=9962 archfail=NA
```

No routed result, hold figure, bitstream or cross-clock path delay exists
yet. The congestion, not the router, limits this run.

## What follows

The next runs must first bring the placement estimate near the clocks
before routing is worth its time. The causes to work on, from these
figures: the whole-design LUT count (84% before packing, against the
estimate's 59%), with the NAND back end about 11,000 LUT4 over its share;
the spread of the core logic between I/O on every side; and the lack of any
floorplan constraint to keep each unit near its pins.
