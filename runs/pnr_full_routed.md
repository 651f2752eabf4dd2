# Routed full-size place and route

## Hold fix on f71a705 (flow of 760dbb7)

The released update seed 4 of f71a705 missed hold in the routed check by
0.065 ns, more than the 0.048 ns that the releases before carried, because
the seed was chosen by setup slack alone and nothing in the flow acted on
hold. fc33a8c and 760dbb7 add the hold fix to `make pnr` (`doc/clocks.rst`,
section Hold fix).

What ran, on a new machine into an empty build folder: synthesis of both
images from the RTL of f71a705 (41,246 and 41,364 LUT4, as before); the
first runs of golden seeds 1 to 4 and 7 and update seeds 1 to 4 with the
flow's command, nine side by side in 17 minutes, which gave every nextpnr
Fmax of the section below to the hundredth; then `flow/hold_fix.sh` of
760dbb7 on all nine and `ecppack`, `scripts/pnr_summary.py`,
`check_boot_address.py`, `check_io_cells.py` and `io_budget.py` directly
on the results (the make targets are phony and would have placed again).
Earlier versions of the script ran on the same first runs while it was
written. The fix of fc33a8c met the routed check on the three seeds, but its
routed JSON still held the first run's ROUTING, because nextpnr writes those
attributes at the end of routing, before a post-route script: the routing
check, written then, found 0 of the 32 named nets of update seed 4 changed.
A routed full design could not be loaded back into nextpnr to route it again
(global router stopped on the nand_clk reset global, with or without the
fix). 760dbb7 therefore runs nextpnr's router again inside the second run.
The run of 760dbb7 gave the figures here, and its summary equals
that of the run before it line for line. Then `make -j10 pnr` ran from a
clean export of 2d48b25 into another empty build folder, synthesis, both
runs of every seed, packing and the summary in 34 min 33 s, and printed the
same summary line for line; it exits 2, because the golden image's summary
is NOT MET.

The fix ran on the three seeds that met every clock in nextpnr and missed
the routed check on hold alone; the other six miss setup in the routed
check or in nextpnr and were left as they were. Each fixed seed's second
run took about 15 minutes and routed its 112,716 or 113,009 nets exactly as
the first run did.

| Seed | First run: hold misses (worst) | Arcs lengthened | Added minimum delay, ps (least, median, most) | After: hold misses, worst hold slack |
|---|---|---|---|---|
| golden 7 | core_clk 10 (-0.048), nand_clk 13 (-0.046), sdram_clk 1 (-0.038) | 24 | 123, 344, 1,303 | 0, 0.006 ns |
| update 1 | core_clk 4 (-0.048), nand_clk 17 (-0.058) | 18 | 122, 284, 888 | 0, 0.006 ns |
| update 4 | core_clk 14 (-0.046), nand_clk 27 (-0.065) | 32 | 123, 157, 1,411 | 0, 0.006 ns |

A miss at a distributed RAM's write address or data (on update seed 4,
the four parts of three RAMs' write address, and three write data inputs)
was fixed on the one arc into the RAM's RAMW slice: the arc from the slice
to the parts runs on fixed wires and has no other route. Update seed 4's worst
miss, channel 4's status FIFO, took a detour of five pips in place of three:

```
Hold path for clock 'nand_clk' from 'nand_clk', other: slack -0.065 ns   (first run)
   clk-to-q  0.329   0.329 Source ...u_status_fifo.write_address_TRELLIS_FF_Q.Q
    routing  0.280   0.609 Net ...u_status_fifo.fetch_LUT4_Z_D[1] (103,55) -> (105,55)
      logic  0.000   0.609 ...u_status_fifo.mem.0.0$RAMW_SLICE.D0 -> WADO0
    routing  0.048   0.657 Net ...mem.0.0$RAMW_SLICE$conn$WADO0 (105,55) -> (105,55)
       hold -0.272   0.385 Sink ...u_status_fifo.mem.0.0$DPRAM_COMB3.WAD0
       skew -0.450  -0.065 clock skew, other (assumed)
hold_fix.json: fetch_LUT4_Z_D[1] into RAMW_SLICE.D0, 280/367 ps -> 622/765 ps (min/max),
  X103/Y55/Q0 -> V01S0000 -> H02E0601 -> V02N0601 -> X105/Y55/D4 -> D4_SLICE
```

Every setup slack, worst path and crossing figure of the fixed seeds equals
its first run's (`pnr_summary.py` compares them), so the setup figures of
the section below stand. nextpnr's router, run again after the detours,
found every arc routed and changed no net, and `check_routing.py` found
every changed net a tree, no wire in two nets, and exactly the named nets
(24, 18 and 32) changed. Update seed 4, fixed, still has 502 core_clk and
940 nand_clk checks that would miss with 0.45 ns on every check, as before
the fix; those are listed by the check and not failed.

```
== golden image
seed 7: hold fix fixed: 24 misses, 24 arcs lengthened on 24 nets, 112716 nets routed as in the first run
seed 7:   first run core_clk 10 hold misses, worst -0.048 ns, nand_clk 13 hold misses, worst -0.046 ns, sdram_clk 1 hold misses, worst -0.038 ns
seed 7: exit 0, routed yes, bitstream yes, routed timing met, met
committed seed 7: no hold miss
committed seed 7: met; other seeds met: none
release timing: NOT MET
== update image
seed 1: exit 0, routed yes, bitstream yes, routed timing met, met
seed 4: exit 0, routed yes, bitstream yes, routed timing met, met
committed seed 4: no hold miss
committed seed 4: met; other seeds met: 1
release timing: met
boot addresses: met (golden 0x400000, update 0)
```

The same summary on the first runs of update seeds 4 and 1, before the fix
(their unfixed folders, with a state that says so), fails on the released
seed's hold misses:

```
seed 4: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 4:   core_clk: 14 hold misses, worst -0.046 ns (other)
seed 4:   nand_clk: 27 hold misses, worst -0.065 ns (other)
committed seed 4: 41 hold misses, the bound is none
committed seed 4: NOT MET; other seeds met: none
release timing: NOT MET
```

The update image meets the release summary. The golden image does not,
because no golden seed other than 7 passes setup in the routed check (seeds
2 and 3 miss nand_clk and sdram_clk by 0.093 and 0.043 ns, seeds 1 and 4
miss in nextpnr; seeds 5, 6 and 8 were not run again and missed in the
section below). `check_io_cells.py` finds all 266 port bits on both fixed
released seeds, 242 with their registers in their I/O cells and 19 listed
exceptions, and `io_budget.py` ran on both; the fix changes no placement,
so `runs/placement.png` (golden seed 7) stands. A routed full design,
fixed or not, cannot be loaded back into nextpnr to be routed again: its
global router stops on the nand_clk reset global ("cannot route global from
X0/Y0/G_CLKO_TDCC0 to X0/Y0/G_ULPCLK0"), which is why the fix runs nextpnr a
second time instead.

## Both images on f71a705 (NAK kind reported by the retry unit)

f71a705 changes only the link layer's ACK and NAK bookkeeping: link_retry
reports the kind of control frame it took, and link_ack clears, holds and
counts a NAK only when a NAK left. `make -j10 pnr` ran from the working tree
at f71a705 into an empty build folder (heap placer, router2 with two
threads, eight runs side by side, with the long runs of the same commit
beside them). Golden seeds 5 to 8 ran after, on the same synthesis, because
no golden seed of 1 to 4 passed setup in the routed check. The floorplan is
that of 78a2ecc. Synthesis gave 41,246 LUT4 (golden) and 41,364 (update);
nextpnr counts 54,680 (65%) and 54,838, and 82 DP16KD (39%).

nextpnr Fmax in MHz (`pnr.log`, the last report of each run):

| Clock (target) | g1 | g2 | g3 | g4 | g5 | g6 | g7 | g8 | u1 | u2 | u3 | u4 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| core_clk (80) | 78.69 | 88.61 | 89.90 | 84.74 | 85.35 | 86.78 | 90.12 | 82.85 | 88.44 | 90.10 | 87.52 | 90.26 |
| nand_clk (100) | 104.83 | 103.70 | 106.64 | 99.94 | 103.44 | 95.52 | 107.50 | 113.29 | 109.58 | 102.91 | 101.62 | 106.51 |
| sdram_clk (133.33) | 141.30 | 138.54 | 140.98 | 147.62 | 142.71 | 143.91 | 148.70 | 149.86 | 142.41 | 148.35 | 150.11 | 143.04 |
| nand_dqs_clk (100) | 146.82 | 141.56 | 129.60 | 148.17 | 143.80 | 130.96 | 148.30 | 134.10 | 134.01 | 143.93 | 133.00 | 140.61 |
| rx_clk (100) | 110.96 | 138.72 | 120.98 | 107.49 | 106.17 | 128.78 | 111.56 | 122.55 | 133.58 | 118.22 | 137.42 | 123.90 |
| tx_clk (100) | 226.35 | 207.94 | 243.49 | 225.38 | 204.37 | 259.47 | 241.60 | 247.83 | 238.66 | 213.08 | 256.67 | 227.12 |

The golden image meets every clock in nextpnr on seeds 2, 3, 5, 7 and 8 and
the update image on seeds 1 to 4. The routed check's worst setup slack with
0.45 ns of assumed uncertainty, in ns:

| Seed | core_clk | nand_clk | sdram_clk | rx_clk |
|---|---|---|---|---|
| golden 2 | 0.764 | -0.093 | -0.168 | 2.341 |
| golden 3 | 0.926 | 0.173 | -0.043 | 1.284 |
| golden 5 | 0.333 | -0.117 | 0.043 | 0.131 |
| golden 7 | 0.954 | 0.248 | 0.325 | 0.586 |
| golden 8 | -0.020 | 0.723 | 0.377 | 1.390 |
| update 1 | 0.743 | 0.424 | 0.028 | 2.064 |
| update 2 | 0.951 | -0.167 | 0.309 | 1.091 |
| update 3 | 0.624 | -0.291 | 0.388 | 2.273 |
| update 4 | 0.971 | 0.161 | 0.059 | 1.479 |

Golden seed 7 and update seed 4 pass setup on every clock and are the
released seeds (update seed 1 passes too, with less slack). Golden seed 3,
released on 78a2ecc, misses sdram_clk by 0.043 ns on an SDRAM port's
write-buffer EBR output (4.26 ns clock to output) routed ten rows to its
stage register (2.83 ns). The released layouts' hold checks leave 24 misses
on golden seed 7 and 41 on update seed 4, all in the assumed "other" skew
class, the worst 0.048 and 0.065 ns; on any seed the worst is 0.067 ns
(golden seed 2). These hold misses are why `scripts/pnr_summary.py` reports
`release timing: NOT MET` for both images.

```
== golden image
seed 7: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 7:   core_clk: 10 hold misses, worst -0.048 ns (other)
seed 7:   nand_clk: 13 hold misses, worst -0.046 ns (other)
seed 7:   sdram_clk: 1 hold misses, worst -0.038 ns (other)
release timing: NOT MET
== update image
seed 4: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 4:   core_clk: 14 hold misses, worst -0.046 ns (other)
seed 4:   nand_clk: 27 hold misses, worst -0.065 ns (other)
release timing: NOT MET
boot addresses: met (golden 0x400000, update 0)
```

Every crossing of every seed of both images is within its bound; the
closest is nand_clk to nand_dqs_clk, 1.305 ns of 1.5 (update seed 1), and
the largest nand_clk to core_clk path 7.03 ns of 10 (golden seed 1).
`check_io_cells.py` finds all 266 port bits on both released seeds, 242
with their registers in their I/O cells and 19 listed exceptions, and
`io_budget.py` ran on both. `check_boot_address.py` reads BOOTADDR 0x400000
from the golden bitstream of seed 7 and none from the update bitstream of
seed 4. `runs/placement.png` is golden seed 7. No ECO or patch of the
layout of 78a2ecc was used.

## Both images on 7f4bd7d with the data-stage floorplan (78a2ecc)

`make pnr` from clean exports into empty build folders, both images, seeds
1 to 4, heap placer, router2 with two threads, eight runs side by side.
Three runs led to the released layout, each after the RTL or floorplan mend
that the one before called for. The last reused the synthesis of the second,
whose RTL is the same (7f4bd7d).

| Run | Change | Golden seeds met | Update seeds met |
|---|---|---|---|
| 6ff8b79 | SDRAM scheduler reset copies, trainer verdict registered | 3, 4 (1 and 2 stopped) | 3, 4 (1 and 2 stopped) |
| 7f1b5c4 | die command port close before a nand_clk DOMAIN RESET | 1 | 1, 2, 3, 4 |
| 7f4bd7d | die queues' pop values read a cycle ahead | 1, 2, 3 | 3 |
| 7f4bd7d, 78a2ecc | data stages of each channel without a region | 1, 3 | 1, 2, 3, 4 |

Seeds 1 and 2 of 6ff8b79 were stopped once the close was written; its
seeds 3 and 4 gave the same figures as the run of the same commit on the
machine before. Synthesis of 7f4bd7d gave 41,264 LUT4 (golden) and 41,320
(update). nextpnr counts 54,720 LUT4 (65%) and 54,770, 82 DP16KD (39%) and
266 of 365 I/O in both. Every seed of both images routed and packed.

nextpnr Fmax in MHz on 78a2ecc (`pnr.log`, the last report of each run):

| Clock (target) | golden 1 | golden 2 | golden 3 | golden 4 | update 1 | update 2 | update 3 | update 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (80) | 90.32 | 81.37 | 86.12 | 79.64 | 87.77 | 83.89 | 83.52 | 82.07 |
| nand_clk (100) | 101.13 | 102.06 | 110.01 | 109.12 | 104.79 | 105.29 | 111.61 | 106.18 |
| sdram_clk (133.33) | 150.74 | 135.81 | 152.84 | 147.10 | 134.01 | 150.72 | 138.87 | 139.82 |
| nand_dqs_clk (100) | 137.12 | 140.31 | 144.01 | 154.56 | 134.19 | 138.60 | 144.05 | 137.16 |
| rx_clk (100) | 130.92 | 95.96 | 123.89 | 118.67 | 118.04 | 121.46 | 133.00 | 109.83 |
| tx_clk (100) | 227.43 | 223.16 | 237.08 | 231.32 | 241.96 | 238.61 | 241.08 | 220.56 |

Both images meet every clock in nextpnr on their released seed and at
least one other: golden seeds 1 and 3, update seeds 1 to 4. The routed
check (0.45 ns assumed setup uncertainty) finds no setup miss on golden
seed 3 (worst core_clk 0.438 ns, nand_clk 0.460, sdram_clk 0.507, rx_clk
1.478) and update seed 2 (core_clk 0.129, nand_clk 0.052, sdram_clk 0.415,
rx_clk 1.317), which are the released seeds (`COMMITTED_SEED_golden`,
`COMMITTED_SEED_update`). Its hold check leaves 18 misses on golden seed 3
and 13 on update seed 2, each at most 0.048 ns and all in the assumed
"other" skew class; on the other seeds the worst is 0.059 ns.

```
== golden image
seed 3: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 3:   core_clk: 7 hold misses, worst -0.046 ns (other)
seed 3:   nand_clk: 9 hold misses, worst -0.048 ns (other)
seed 3:   rx_clk: 1 hold misses, worst -0.019 ns (other)
seed 3:   sdram_clk: 1 hold misses, worst -0.041 ns (other)
release timing: NOT MET
== update image
seed 2: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 2:   core_clk: 5 hold misses, worst -0.044 ns (other)
seed 2:   nand_clk: 7 hold misses, worst -0.046 ns (other)
seed 2:   sdram_clk: 1 hold misses, worst -0.044 ns (other)
release timing: NOT MET
boot addresses: met (golden 0x400000, update 0)
```

Every crossing of every seed of both images is within its bound of the
corrected crossing table; the closest is nand_clk to nand_dqs_clk, 1.309 ns
of 1.5 (update seed 2), and the largest nand_clk to core_clk path is 6.73 ns
of 10 (update seed 3). `check_io_cells.py` finds all 266 port bits on both
released seeds, 242 with their registers in their I/O cells and 19 listed
exceptions, and `check_boot_address.py` reads BOOTADDR 0x400000 from the
golden bitstream and none from the update bitstream.

The paths that missed, and what followed:

| Run, seed | Clock | Path | Levels | Then |
|---|---|---|---|---|
| 7f1b5c4 golden 4 | core_clk 12.70 ns | the S4 die through the tail multiplexer and the next-pointer memory into a die queue's head register | 10 | 7f4bd7d reads both a cycle ahead |
| 7f1b5c4 golden 3, 7f4bd7d golden 4 | nand_clk 10.24 and 10.76 ns | a mover lane's staging logic through its channel's write data stage, pinned in the channel region, and back | 9 and 10 | 78a2ecc frees the data stages |
| 7f1b5c4 golden 2 | nand_clk 10.92 ns | a channel's held command into its sequencer's die state | 8 | not changed |
| 7f4bd7d update 1, 4 | sdram_clk 8.32 and 7.86 ns | the scheduler's port state into its candidate registers | 8 and 7 | not changed |
| 7f4bd7d update 1 | core_clk 13.12 ns | the flash port into the register block | 12 | not changed |
| 7f4bd7d update 4 | rx_clk 10.97 ns | the framer's own state | 6 | not changed |
| 78a2ecc golden 2 | rx_clk 10.43 ns | the training detector into the framer | 6 | open |
| 78a2ecc golden 4 | core_clk 12.56 ns | the back end's report of a lost command into its report stage | 11 | open |

With the data stages free, nand_clk met on all eight seeds for the first
time (101.13 to 111.61 MHz, against 91.60 to 111.50 on 7f1b5c4). The
remaining misses are one routed path each, spread over units, as on every
run before (known issue 1). The placement picture (`runs/placement.png`) is
golden seed 3.

## Both images on 7eb2f31, four seeds each

`make pnr` from a clean export of 7eb2f31 into an empty build folder: the
golden image (`UPDATE_IMAGE=0`, packed with `--bootaddr 0x400000`) and the
update image (`UPDATE_IMAGE=1`, `--bootaddr 0`), seeds 1 to 4 each, heap
placer, router2 with two threads, eight runs side by side, about 25 minutes.
Synthesis gave 41,040 LUT4 (golden) and 41,205 (update). nextpnr counts
54,478 LUT4 (65%) for the golden image and 54,653 for the update image, 82
DP16KD (39%) and 266 of 365 I/O in both. Every seed of both images routed
and packed.

This run carries the RTL mends of the session before it: the read trainer
(5b1b838), the back end's start-up and done flush (43d8440, 8939cea), the
link's training loss and clock controls (1106aee, 4a75c7a), the flash guard
and BOOT CONFIRM (7ccac21, 7eb2f31), the front at a link loss (3ce6df9), and
the done round robin rewritten as two isolated lowest-bit picks (6bcaf8e).
The rewrite was made after seed 1 of 5875b98 (before these mends) missed
nand_clk at 98.10 MHz (golden) and 92.23 MHz (update) on the round robin's
12-level chain.

nextpnr Fmax in MHz (`pnr.log`, the last report of each run):

| Clock (target) | golden 1 | golden 2 | golden 3 | golden 4 | update 1 | update 2 | update 3 | update 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (80) | 78.90 | 89.12 | 84.83 | 85.49 | 83.62 | 82.64 | 85.76 | 81.24 |
| nand_clk (100) | 102.92 | 93.13 | 99.16 | 106.16 | 104.79 | 98.65 | 101.53 | 96.53 |
| sdram_clk (133.33) | 139.22 | 128.70 | 115.63 | 150.81 | 156.25 | 126.02 | 142.78 | 132.68 |
| nand_dqs_clk (100) | 128.40 | 122.29 | 142.88 | 128.68 | 130.41 | 131.08 | 148.57 | 125.30 |
| rx_clk (100) | 129.07 | 115.47 | 131.60 | 124.77 | 105.56 | 119.43 | 139.72 | 121.36 |
| tx_clk (100) | 193.95 | 223.86 | 227.69 | 246.43 | 251.57 | 210.00 | 211.33 | 238.27 |

nextpnr meets every clock on golden seed 4 and on update seeds 1 and 3. The
routed check (`scripts/routed_timing.py`, 0.45 ns assumed setup
uncertainty) passes setup on golden seed 4 (worst slack core_clk 0.353 ns,
nand_clk 0.130, sdram_clk 0.419) and update seed 1 (core_clk 0.091,
nand_clk 0.007, sdram_clk 0.650, rx_clk 0.077); its hold check leaves 30
misses on golden seed 4 and 21 on update seed 1, each at most 0.048 ns and
all in the assumed "other" skew class. These two seeds are the released
ones (`COMMITTED_SEED_golden`, `COMMITTED_SEED_update`).

```
seed 4: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 4:   core_clk: 11 hold misses, worst -0.048 ns (other)
seed 4:   nand_clk: 18 hold misses, worst -0.046 ns (other)
seed 4:   sdram_clk: 1 hold misses, worst -0.041 ns (other)
release timing: NOT MET
...
seed 1: exit 0, routed yes, bitstream yes, routed timing NOT MET, NOT MET
seed 1:   core_clk: 2 hold misses, worst -0.046 ns (other)
seed 1:   nand_clk: 19 hold misses, worst -0.048 ns (other)
release timing: NOT MET
boot addresses: met (golden 0x400000, update 0)
```

Every crossing of every seed of both images is within its bound; the
closest to its bound is core_clk to sdram_clk, 7.24 ns of 7.5 (update
seed 4), and the largest nand_clk to core_clk path is 6.64 ns of 10 (golden
seed 3). `check_io_cells.py` finds all 266 port bits
on both released seeds, 242 with their registers in their I/O cells and 19
listed exceptions, and `check_boot_address.py` reads BOOTADDR 0x400000 from
the golden bitstream and none from the update bitstream.

The paths that miss are spread over units, one or two per seed:

| Seed | Clock | Path | Levels |
|---|---|---|---|
| golden 1 | core_clk 12.68 ns | tag engine die command register into a channel's command stage in the back end | 11 |
| golden 2 | nand_clk 10.74 ns | mover lane `program_page` to `out_issued` | 6 |
| golden 2, 3; update 2 | sdram_clk 7.77 to 8.65 ns | the scheduler's port pick, and the sdram_clk reset's fan-out to the scheduler's flops | 1 to 6 |
| golden 3; update 3 | nand_clk 9.85 to 10.09 ns | a channel's ready/busy and count logic into the trainer's signature register | 11 |
| update 2 | nand_clk 10.14 ns | a channel's status FIFO into the bus engine's read data | 8 |
| update 4 | nand_clk 10.36 ns | the done round robin into its index register | 11 |

The round robin, which bounded nand_clk on every seed before, now meets on
six of the eight runs. The release criterion of the committed seed and one
other meeting every clock is met by the update image (seeds 1 and 3) and not
by the golden image (seed 4 only). The placement picture (`runs/placement.png`)
is golden seed 4.

## Release run of 6813ece, four seeds

`make release` from a clean checkout of 6813ece into an empty build folder,
without `--timing-allow-fail`. 6813ece adds to 0eb6129 the SDRAM reset
copies (ab0a140), the byte-lane copies of the DQ direction (003295d), the
register block's flash enables (d9aee00), the NAND channel, bus and mover
registers (91b8af6) and the link aligner's registered decisions (9e98c77).
Synthesis gave 40,871 LUT4, 4,235 CCU2C and 37,309 flip-flops; nextpnr
counts 54,147 LUT4 (64%), 57,405 TRELLIS_COMB (68%), 37,037 flip-flops and
82 DP16KD on seed 1. Every seed routed and packed to a bitstream.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 87.02 | 84.32 | 82.20 | 85.70 |
| nand_clk | 100 | 100.49 | 98.41 | 100.63 | 101.18 |
| sdram_clk | 133.33 | 138.79 | 139.00 | 131.25 | 123.84 |
| nand_dqs_clk | 100 | 133.80 | 133.73 | 129.60 | 140.06 |
| rx_clk | 100 | 118.89 | 124.16 | 121.46 | 117.15 |
| tx_clk | 100 | 246.73 | 217.49 | 221.43 | 237.87 |
| nextpnr exit | | 0 | 1 | 1 | 1 |

```
seed 1: Info: Max frequency for clock     '$glbnet$sdram_clk': 138.79 MHz (PASS at 133.33 MHz)
seed 1: Info: Max frequency for clock      '$glbnet$nand_clk': 100.49 MHz (PASS at 100.00 MHz)
seed 1: Info: Max frequency for clock      '$glbnet$core_clk': 87.02 MHz (PASS at 80.00 MHz)
seed 2: ERROR: Max frequency for clock      '$glbnet$nand_clk': 98.41 MHz (FAIL at 100.00 MHz)
seed 3: ERROR: Max frequency for clock     '$glbnet$sdram_clk': 131.25 MHz (FAIL at 133.33 MHz)
seed 4: ERROR: Max frequency for clock     '$glbnet$sdram_clk': 123.84 MHz (FAIL at 133.33 MHz)
```

nextpnr meets every clock on the committed seed 1 and on no other seed.
`scripts/pnr_summary.py` reports `release timing: NOT MET`: the routed
timing check charges 0.45 ns of assumed clock uncertainty to every setup
path, which leaves seed 1 at -0.401 ns on nand_clk and -0.155 ns on
sdram_clk, and its hold classes miss 2 core_clk, 12 nand_clk and 1 sdram_clk
checks by at most 0.048 ns, all in the class charged the assumed 0.45 ns
(neighbouring tiles on two spines). Every data crossing of every seed is
within its bound; on seed 1 the largest are nand_clk to core_clk 6.15 ns
(bound 10, with the assumed 4.0 ns insertion of the nand_clk reset global),
nand_clk to sdram_clk 5.85 ns (7.5) and core_clk to sdram_clk 4.53 ns (7.5).

The misses left, from the routed timing logs of each seed:

- nand_clk, seeds 2 and 3: the back end's done arbitration, from a
  channel's done register on one side of the die to the round-robin pick of
  the eight channels and its take registers (`done_pick`, `done_take` in
  `nand_backend.sv`), 0.6 ns over with the uncertainty.
- sdram_clk, seeds 3 and 4: inside the scheduler (`kill_next` and
  `pend_valid_next` to `pick_q`), whose cells spread along the 125-column
  SDRAM band, and a port FIFO's block RAM output (4.25 ns clock to output)
  into the write data stage.

`runs/placement.png` is seed 1: NAND back end red, register block green,
link yellow, SDRAM controller blue, front orange, tag engine purple, grey
for the rest. The arbiter's cells carry names of the register block's nets
and are drawn green. The top of the picture is the top edge of the die.

## Synthesis stop at c85361f

Whole-design synthesis of c85361f stopped in abc9:

```
5.46.21.3. Executing XAIGER backend.
ERROR: Visited AIG node more than once; this could be a combinatorial loop that has not been broken
```

yosys `scc` found no loop, before abc9 or with `-specify`. The cause was one
net: `cfg_dq[0]`, an inout pin driven straight from the flash port's
`spi_mosi` register, whose asynchronous reset makes abc9 wrap it as a box.
Until 46b7b45 synthesis had demoted the whole `cfg_dq` port to an output,
which hid it (and removed the flash reader, the fault 46b7b45 fixed). An
explicit `OB` on the pin fixed it (a7a8f02). A netlist mapped with plain
`abc` instead of abc9 was tried meanwhile: 47,895 LUT4 against abc9's
40,798, two of four seeds stopped with "Unable to find legal placement" for
a link cell in the first link region, and the run was stopped.

## Commit 0eb6129, four seeds, with the floorplan

Commit 0eb6129 holds the per-user synchronizers (c85361f), the registered
boundaries of the transport core (5733b27, ab5a2f4), the SDRAM port and FIFO
rework (2284fd9), the explicit buffers on the configuration flash pins
(46b7b45, a7a8f02) and one tristate register per SDRAM DQ pin (0eb6129). It
was placed with the edge floorplan of `constraints/floorplan.py` (link regions
as committed in b3329a2), heap placer and router2, two threads per seed.
Synthesis took 683 s (40,856 LUT4, 36,663 flip-flops); every seed routed.
Packed, seed 1 holds 57,414 TRELLIS_COMB (68%) and 36,391 flip-flops (43%).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 78.51 | 81.31 | 85.94 | 84.34 |
| nand_clk | 100 | 98.99 | 99.46 | 99.54 | 94.27 |
| sdram_clk | 133.33 | 103.85 | 110.27 | 100.40 | 124.60 |
| nand_dqs_clk | 100 | 143.66 | 142.82 | 133.32 | 131.04 |
| rx_clk | 100 | 112.22 | 97.00 | 103.62 | 104.32 |
| tx_clk | 100 | 225.38 | 202.31 | 254.19 | 221.09 |

`scripts/routed_timing.py` on each seed, which also charges 0.45 ns of
assumed clock uncertainty to setup, names the causes:

- sdram_clk, seeds 1 and 3: the release of sdram_rst_n from one
  synchronizer to the reset inputs of every port and the scheduler, about
  2.6 ns over. Fixed in ab0a140 (a reset copy per port and one for the
  controller).
- sdram_clk, seeds 2 and 4: the one beat register that fed the 64 new
  per-pin tristate registers along the top edge, 1.0 to 2.0 ns over. Fixed
  in 003295d (eight byte-lane copies registered a cycle ahead). The next
  sdram_clk path is inside the scheduler (`pend_valid_next` to `pick_q`,
  -0.50 ns with the uncertainty, seed 4).
- core_clk, seed 1 (-0.69 ns) and seed 2 (-0.25 ns): the register block's
  request data through the flash command's status decode into the answer
  and the flash port's registers, eleven LUT levels.
- nand_clk: inside channels (operation FIFO to the trainer's status marker,
  the `want_poll` and `want_done` scheduling) and in mover 3 (`out_burst` to
  `req_write`), up to -1.06 ns with the uncertainty.
- rx_clk, seed 2: the receive aligner's `tap` to `state`, -0.76 ns.

Hold by clock-tree class misses 2 to 5 core_clk checks, 9 to 22 nand_clk
checks and, on seed 2, one sdram_clk check, all in the class charged the
assumed 0.45 ns (neighbouring tiles on two spines), worst -0.069 ns. Every
data crossing is within its bound.

## Commit eefcb0b, four seeds

Commit eefcb0b puts the nand_clk domain reset on a global network through a
DCCA. The run used the same RTL from the working tree just before that
commit (synthesis 597 s). Seeds 1, 2 and 4 routed and gave bitstreams; seed 3
did not converge: router2 still had 1,569 overused wires at iteration 50,
rising since iteration 29, and the run was stopped after about 25 minutes of
routing. `make pnr` now stops a seed after an hour.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core_clk | 80 | 79.88 | 75.36 | 87.20 |
| nand_clk | 100 | 93.59 | 89.37 | 91.28 |
| sdram_clk | 133.33 | 110.30 | 112.51 | 112.74 |
| nand_dqs_clk | 100 | 133.80 | 132.29 | 143.62 |
| rx_clk | 100 | 108.68 | 109.36 | 108.47 |
| tx_clk | 100 | 134.10 | 134.68 | 173.91 |

nextpnr routed the reset on global 7, after the seven clocks, and no longer
shows it among the worst paths; it counts no delay on the global network
itself. Seed 1 used 53,353 LUT4 (63%), 56,439 TRELLIS_COMB (67%) and 34,121
flip-flops. Every measured crossing met its bound, and nextpnr listed no hold
violation.

The worst nand_clk path on every routed seed now starts at one SDRAM port's
`u_controller_up` synchronizer and ends in another port's logic (10.7 to
11.2 ns): synthesis merged the ports' identical synchronizers into one
flip-flop that feeds ports across the die. The worst core_clk paths run
from the register block or an SDRAM port's core_clk side into the arbiter
or the tag engine (11.5 to 13.3 ns).

`placement.png` is seed 1 of this run: NAND back end red, link green, arbiter
yellow, SDRAM controller blue, front orange, tag engine purple, registers
cyan, grey for cells whose names lost their unit. The top of the picture is
the top edge of the die.

## Commit eb04fee, four seeds

Commit eb04fee adds two nand_clk register stages each way between every mover
and its SDRAM port, registered copies per channel of the back end's
write_enable, core_in_reset and nand_alive (a15baf1), scheduler outputs to the
ports from flip-flops (eb04fee), registered flash port inputs (b9f4410) and the
tag engine's registered outputs (92ec3c0). Synthesis took 637 s; `make pnr`
routed every seed (router2 177 to 424 s) and wrote every bitstream.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 82.14 | 76.80 | 79.35 | 79.87 |
| nand_clk | 100 | 90.39 | 87.43 | 82.31 | 88.73 |
| sdram_clk | 133.33 | 107.83 | 104.28 | 95.90 | 116.37 |
| nand_dqs_clk | 100 | 156.45 | 161.26 | 142.90 | 163.53 |
| rx_clk | 100 | 113.22 | 109.66 | 103.75 | 103.66 |
| tx_clk | 100 | 168.58 | 162.02 | 188.25 | 186.57 |

Seed 1 used 53,435 LUT4 (63%; logic 40,693, carry 7,942, RAM 3,200, RAMW
1,600), 56,517 TRELLIS_COMB (67%) and 34,121 flip-flops. Every measured
crossing met its bound; the core_clk to nand_clk, sdram_clk and tx_clk paths
ended at reset synchronizers on some seeds. nextpnr listed no hold violation.

core_clk met on seed 1. The worst nand_clk path on every seed is now the
domain reset: from `nand_rst_n`'s synchronizer through the one LUT that
inverts it, over general routing to flip-flop LSR pins across the die (10.2
to 11.3 ns of routing). The worst core_clk paths run between the register
block and the arbiter or the configuration pins (12.2 to 13.0 ns), and the
worst sdram_clk paths stay inside a port's FIFO (8.6 to 10.4 ns).

## Commit 19905b6, four seeds

Commit 19905b6 registers the back end's crossings (430ca05: every channel's
done event, command and mover signals through a register stage, the done
report to the tag engine from a register) and the tag engine's event inputs
(c10a67c). It was synthesized in 597 s and run by `make pnr` as below, about
25 minutes a seed; every seed routed and gave a bitstream.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 79.66 | 79.88 | 78.34 | 73.14 |
| nand_clk | 100 | 91.24 | 75.44 | 82.88 | 87.55 |
| sdram_clk | 133.33 | 102.35 | 107.53 | 92.37 | 92.94 |
| nand_dqs_clk | 100 | 138.26 | 151.26 | 138.27 | 135.14 |
| rx_clk | 100 | 112.38 | 93.03 | 117.84 | 106.42 |
| tx_clk | 100 | 182.55 | 180.73 | 166.94 | 163.64 |

Seed 1 used 51,856 LUT4 (61%; logic 39,092, carry 7,964, RAM 3,200, RAMW
1,600), 54,958 TRELLIS_COMB after packing (65%), 31,834 flip-flops and 82
DP16KD. Every measured crossing met its bound; on every seed the reported
core_clk to tx_clk path, and on some the core_clk to nand_clk and sdram_clk
paths, ended at a reset synchronizer. nextpnr listed no hold violation.

The worst paths are now 2 to 3 ns of logic and 8 to 11 ns of routing, on
nets that cross the die:

| Clock | Seed | Path | Delay |
|---|---|---|---|
| core_clk | 4 | a top-level flop named after `nand_in_reset` into the registers' read data | 13.7 ns |
| core_clk | 3 | the tag engine's die choice into channel 0's command stage | 12.8 ns |
| core_clk | 1 | the back end's `nand_alive` into its report logic | 12.6 ns |
| nand_clk | 2 | the back end's `write_enable` into channel 0 | 13.3 ns |
| nand_clk | 3 | `nand_rst_n` as data into a trainer's delay load | 12.1 ns |
| nand_clk | 1, 4 | SDRAM port 5's nand_clk side, `held_write` into its write FIFO | 11.0 ns |
| sdram_clk | every seed | an SDRAM port's FIFO flags, whose FIFO sits towards its mover | 9.3 to 10.8 ns |
| rx_clk | 2 | inside the link's receive framer | 10.7 ns |

## Commit 5c99874, four seeds

After the back end's area work (eaa045b to 8f4fc12) and the PHY's reset fix
(fbfcdf1), commit 5c99874 was synthesized in 826 s and placed and routed by
`make pnr` (heap placer, router2 with two threads, `--timing-allow-fail`,
then `ecppack --compress`) on seeds 1 to 4 side by side, about 21 minutes
each. Every seed routed and gave a bitstream (1,306,258 to 1,311,548 bytes,
not kept).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 56.32 | 58.74 | 55.36 | 54.26 |
| nand_clk | 100 | 71.40 | 68.62 | 71.29 | 67.12 |
| sdram_clk | 133.33 | 103.53 | 100.50 | 101.47 | 99.10 |
| nand_dqs_clk | 100 | 171.20 | 164.45 | 146.43 | 156.40 |
| rx_clk | 100 | 108.27 | 110.30 | 116.58 | 105.65 |
| tx_clk | 100 | 160.26 | 156.59 | 136.04 | 140.63 |

Utilisation on seed 1, nextpnr's counts:

| Resource | Used | Device | Estimate |
|---|---|---|---|
| LUT4 (logic 37,996, carry 7,942, RAM 3,200, RAMW 1,600) | 50,738 (60%) | 83,640 | 49,500 |
| TRELLIS_COMB after packing | 53,816 (64%) | 83,640 | |
| TRELLIS_FF | 28,868 (34%) | 83,640 | |
| DP16KD | 82 (39%) | 208 | 114 |
| TRELLIS_IO | 266 (72%) | 365 | about 330 |

Every measured crossing met its bound (worst: nand_clk to sdram_clk 4.53 ns
of 7.5, nand_clk to nand_dqs_clk 1.13 ns of 1.5). The reported path of
core_clk to nand_clk, to sdram_clk and to tx_clk ended at a reset
synchronizer on some seeds, so those pairs' data paths were not seen there.
nextpnr listed no hold violation.

The worst paths are those of the first routed run below: the back end's
`nand_alive` and `fail_any` into the tag engine's event choice (core_clk,
17.8 ns on seed 1), the back end's shared done logic against channels and
movers on three sides of the die (nand_clk, 14.0 ns), and the SDRAM ports'
FIFO flags (sdram_clk, 9.7 ns).

In seed 1's placement the SDRAM controller's port logic spread down towards
the movers.

## First routed run, commit c3137d2

Commit c3137d2 was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5
-nowidelut`, 1,499 s) and placed and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA756 --speed 8`, the LPF as the only source of pins and
frequencies, `--timing-allow-fail`). The bitstream was written with
`ecppack --compress` (1,489,012 bytes, not kept). `make pnr` now runs these
options on four seeds.

### Which placer and router finish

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

### Utilisation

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

### Timing after routing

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

### Worst paths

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

Its placement (seed 1) had the NAND back end's 63,925 cells over most of
the die and the SDRAM controller's cells spread into the back end's area,
next to the movers its ports serve.
