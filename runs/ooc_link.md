# Link layer, out-of-context timing

`make ooc-link` synthesizes and places `link_core` with `flow/ooc.sh` at
133 MHz for seeds 1 to 4 side by side, then places each seed's netlist again
with core_clk at 106 MHz and rx_clk and tx_clk at 133 MHz, and checks every
clock with `scripts/check_timing.py`. `link_core` is the whole link layer
except its ECP5 I/O cells (ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F),
which live in `link_layer`. nextpnr cannot pack those cells without their
pins:

    ERROR: DELAYF 'dl' must be connected directly to top level input or output

`--freq` puts one target on every clock. Per-clock targets through an LPF
are refused out of context, because an LPF must also place every port:

    ERROR: IO 'tx_valid' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)

so the second placement sets the clocks with a `--pre-pack` script of
`ctx.addClock` calls instead, without the allow-unconstrained option.

## Result

Final run, the netlist of commit "Hold the forwarded clock low for 4 us after
a link loss", per-clock targets:

| Seed | core_clk (106) | rx_clk (133) | tx_clk (133) |
|---|---|---|---|
| 1 | 125.34 | 145.43 | 189.18 |
| 2 | 133.16 | 139.63 | 198.33 |
| 3 | 139.02 | 137.59 | 198.22 |
| 4 | 130.99 | 142.07 | 190.73 |

Every clock meets its target on all four seeds. The same figures came out of
`flow/ooc.sh` with all three clocks at 133 MHz, where core_clk misses 133 on
seeds 1 and 4, a target it does not have.

    seed 1
    core_clk                                   125.34 MHz  target   106.01 MHz  met
    rx_clk                                     145.43 MHz  target   133.01 MHz  met
    tx_clk                                     189.18 MHz  target   133.01 MHz  met
    Info:     Total LUT4s:      5805/83640     6%
    Info:                   DP16KD:      13/    208     6%

| Resource | Placed | Estimate |
|---|---|---|
| LUT4 (link_core, carry cells counted as two) | 5,805 | 4,000 |
| DP16KD | 13 | 12 |

The block RAMs are the 16 KiB retry buffer (8), its frame-start table
(1, 1,024 x 11) and the 1,024-word receive frame store (4). `make link-synth`
on the whole `link_layer`, I/O cells included, gives 4,459 LUT4, 559 CCU2C,
41 TRELLIS_DPR16X4, 3,267 flip-flops and the same 13 DP16KD.

The worst paths left are the transmit fifo level into the retry buffer's
read credit (core_clk, `link_retry.sv`) and the eye-run comparison of the
lane sweep (rx_clk, `link_rx_align.sv`), both about 7 ns with 4 to 5 ns of
routing. The clock-to-clock paths the report lists are single register hops
into the first synchronizer stage, 0.9 to 1.6 ns.

## After f71a705

`make ooc-link` on the working tree at f71a705, where link_retry reports the
kind of control frame it took and link_ack acts on it, beside the
whole-design place-and-route runs:

| Seed | core_clk (106) | rx_clk (133) | tx_clk (133) |
|---|---|---|---|
| 1 | 141.86 | 155.18 | 267.52 |
| 2 | 143.29 | 153.66 | 248.88 |
| 3 | 139.45 | 147.82 | 250.75 |
| 4 | 151.79 | 149.70 | 271.67 |

Every clock meets its target on all four seeds.

## How it got there

Achieved Fmax in MHz over the seeds of each run. The first four runs had
133 MHz on every clock (the first only seeds 1 to 3), the later ones the
per-clock targets.

| Run | Change | core_clk | rx_clk |
|---|---|---|---|
| 1 | first placement | 92 to 99 | 82 to 97 |
| 2 | transmit fifo credit, retry room and receive room registered, HCRC parameter part precomputed, deskew maximum taken one lane a cycle | 94 to 101 | 122 to 128 |
| 3 | retry buffer output registered before the frame length arithmetic, receive fifo level registered twice, marker compares registered | 102 to 106 | 130 to 139 |
| 4 | frame-start table output and training word compares registered | 132 to 134 | 138 to 143 |
| 5 | receive CRC step shared between the two halves of a word | 130 to 140 | 116 to 137 |
| 6 | frame store on core_clk behind a 16-word `async_fifo` and credits | 133 to 138 | 131 to 141 |
| 7 | room update registered before its adder | 131 to 139 | 134 to 143 |
| 8 | 4 us clock stop, relink on watch transitions, shorter eye search | 125 to 139 | 138 to 145 |
| 9 | align marker compares registered per lane, eye-run decisions registered before A_EVALUATE (seeds 1 and 2, `flow/ooc.sh` at 133 MHz only) | 142.6 to 147.6 | 150.2 to 151.2 |

Run 9 was made on commit 9e98c77 with `flow/ooc.sh link_core 133` for seeds
1 and 2 only (seed 1 rx_clk 151.24 MHz, seed 2 150.24 MHz). The second placement
with per-clock targets was not run for it.

The first run was held by block RAM clock-to-output (4.26 ns) feeding
arithmetic directly, and by `async_fifo`'s `wr_level` feeding compares. In
run 5 rx_clk's worst path moved into the 1,024-word `async_fifo` of the
receive buffer: its write-side full flag passes through the Gray-to-binary
chain of the read pointer (about nine LUT levels) into the block RAM write
enable:

    Info:      logic  0.18  6.64 Source u_rx_buffer.mem.0.2_WEA_LUT4_Z.F
    Info:    routing  1.74  8.38 Net u_rx_buffer.mem.0.2_WEA (71,45) -> (71,22)
    Info:      setup  0.20  8.59 Source u_rx_buffer.mem.0.0.ADA0

The common cell was left as it is. The deep store moved to core_clk, where
one clock writes and reads it, and only short fifos cross.

## Not checked here

Hold is not reported by nextpnr out of context. The I/O cells and the paths
from IDDRX2F and to ODDRX2F are placed only in context. The pin-plan probe
places the same cell arrangement on the frozen pins, but `link_layer` itself
was not placed with the board's constraints in this run.
