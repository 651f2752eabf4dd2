# Read training over the tDQSRE range

The back end's sweep bench (`tb/nand/tb_nand_sweep.sv`, `mk/nand.mk`) trains
channel 0 once per point and then reads a stored page with its CRC on each of
the four dies. A point passes when training reports success and every read
ends SUCCESS with every byte. The die model takes a per-bit DQ delay and a
parameter page from `tests/cases/nand_param_page_onfi.hex`, laid out as a
real part's, with bit 7 set only in bytes 92 and 133 of the training window.

## Before the mend

`release-nand-sweep` on the RTL of 529535a, 1,232 points (every 0.1 ns from 0
to 25 ns and 25 ps steps in 3.4 to 4.2, 8.6 to 9.2 and 10.8 to 11.3 ns, in
four sets), 40 minutes with four jobs:

| Set | Failing tDQSRE |
|---|---|
| dies alike | none of 308 |
| DQ skew 400 - 50b ps | 1.0 to 1.2, 6.0 to 6.2, 10.925 to 11.25, 16.0 to 16.2, 21.0 to 21.2 ns (26 of 308) |
| dies 0 to 0.3 ns apart | 1.2, 6.2, 11.2, 16.5, 21.5 ns (5 of 308) |
| apart and skewed | 0.8 to 1.1, 5.8 to 6.1, 10.8 to 11.15, 16.1 to 16.4, 21.1 to 21.4 ns (31 of 308) |

At every failing point training failed and no read ended within 400 us. The
taps show the cause: at 11.0 ns with skew bits 0 and 1 sat near 250 taps and
bits 2 to 7 near 55 to 65, a beat apart, and no whole-beat move fits them
within 254 taps.

A second bench outside the tree, with DQ and DQS edge aligned and no output
skew (the case of the fault report), failed at every point tried from 3.5 to
20 ns on the RTL before the mend. The committed bench's no-skew sets did not fail on any
page layout tried, so the page behind the reported no-skew failures is not
covered by it.

## After the mend

5b1b838 adds a cycle flag to each bit's signature (set when the two samples
of one nand_clk cycle differ, which changes at every edge crossing because
the page sends each byte twice), takes an eye only from 50 points, moves bit
0's point a beat inward near the ends of the sweep and fails training when
the bits end more than half a beat apart.

| Run | Result |
|---|---|
| `test-nand-sweep-alike`, `-skew`, `-apart`, `-apart-skew` (89 points) | all pass; the planted damaged byte fails as it must |
| edge-aligned bench outside the tree, four sets, 0 to 25 ns at 0.1 ns and the three narrow bands at 25 ps (1,320 runs) | all pass |
| `test-nand` | passes, trained settings in the back end part |
| NAND channel out of context | 141.36 and 146.63 MHz on seeds 1 and 2, 2,546 LUT4 (145.20 MHz, 2,497 LUT4 before) |

Each half of the mend was needed: the new signature with the old trainer
still failed skew at 11 and 16 ns, and the old signature with the new trainer
failed edge-aligned at 4.06, 9 and 15 ns.

`release-nand-sweep` on a clean export of d9fd2c4 (RTL of 7f4bd7d, which
adds the registered verdict of 6ff8b79 to the mended trainer), six points
side by side, 36 minutes:

```
nand sweep alike: 0 of 308 points failed
nand sweep skew: 0 of 308 points failed
nand sweep apart: 0 of 308 points failed
nand sweep apart-skew: 0 of 308 points failed
```
