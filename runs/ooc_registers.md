# Out-of-context timing of the register block

The register block (`rtl/core/registers.sv` with `rtl/core/flash_port.sv`)
was placed and routed alone with `flow/ooc.sh registers 106 ...` against the
106 MHz out-of-context target for core_clk (80 MHz). `make ooc-registers`
repeats the run for both images on seeds 1 to 4 and fails unless every seed
meets 106 MHz. The ECP5 black boxes are read with the sources so that the
`USRMCLK` primitive is kept and placed.

## Synthesis before placement

The first version read every counter through a binary multiplexer tree.
Synthesis gave 3,053 LUT4s, of which the flash port took 530, and a
32-input, 32-bit binary multiplexer alone maps to 854 LUT4s without wide
LUTs. Every word read without side effects (58 counters, the weights and
the constants) was then made one input of an and-or tree behind a one-hot
select, decoded when the request is captured. Synthesis then gave 2,746
LUT4s.

## Run 1

With the and-or tree, seed 1 met the target with little margin. The flash
port's page buffer fed the SPI byte load straight from its block RAM, and
the worst path started at the block RAM output:

```
Info:   clk-to-q  4.10  4.10 Source u_flash.page_buffer.0.0.DOA8
Info: Max frequency for clock 'clk': 113.44 MHz (PASS at 106.00 MHz)
```

## Run 2

The page buffer byte and the read buffer word now pass through a fabric
register before any logic, so no block RAM output drives logic. A RELOAD in
the golden image also became a pending start in the boot domain, so that a
core_clk reset restarts an interrupted check. The worst path of the golden
image runs from the boot check's state through the answer's status into the
weight registers' enables:

```
Info: 1.84 ns logic, 6.52 ns routing
Info: Max frequency for clock 'clk': 119.75 MHz (PASS at 106.00 MHz)
```

Every seed of both images met the target.

## Run 3

The boot check's sequencer and the two domain reset counters were written
more compactly, with no change of structure. This is the committed version,
and `make ooc-registers` passed on all eight runs:

```
Info: 1.84 ns logic, 6.29 ns routing
Info: Max frequency for clock 'clk': 123.09 MHz (PASS at 106.00 MHz)
```

| Image, seed | Run 1 | Run 2 | Run 3 |
|---|---|---|---|
| golden, 1 | 113.44 MHz | 119.75 MHz | 123.09 MHz |
| golden, 2 | not run | 127.31 MHz | 126.28 MHz |
| golden, 3 | not run | 123.73 MHz | 133.32 MHz |
| golden, 4 | not run | 129.28 MHz | 123.32 MHz |
| update, 1 | not run | 119.06 MHz | 118.37 MHz |
| update, 2 | not run | 118.53 MHz | 121.86 MHz |
| update, 3 | not run | 120.26 MHz | 126.71 MHz |
| update, 4 | not run | 113.87 MHz | 116.84 MHz |

| Resource, golden image | Binary tree | Run 1 | Run 2 | Run 3 | Estimate |
|---|---|---|---|---|---|
| LUT4 | 3,053 | 2,746 | 2,784 | 2,752 | 2,500 |
| flip-flops | 1,084 | 1,169 | 1,209 | 1,209 | |
| DP16KD | 2 | 2 | 2 | 2 | 4 |

The update image needs 2,767 LUT4s and 1,222 flip-flops in run 3. The block stays
above the 2,500-LUT estimate because it reads 58 counters of 32 bits, about
1,400 LUT4s of and-or tree, which the estimate did not foresee for the
front's 20 frame and reject counters. The routed figures cover the block
alone, without the rest of the design around it. The block has not been
placed in the full design, and no timing exception is used.

## Run 4, boundaries registered

In the run of the whole design at eefcb0b the worst core_clk path of
seed 1 (12.5 ns, 13 LUT levels) was the one of run 2: from the boot check's
state through the flash start, the answer's status and `write_done` into
the enables of the weight registers. Those registers fan out to the
arbiter's credit reload, so they had been placed beside the arbiter, far
from the status logic. A WEIGHT or WINDOW write is never denied, so their
enables are now decoded from the answer and the select alone, and the
arbiter reads copies of the weights and the window registered in the top
level, so the block's own registers can stay beside its logic.

The block's inputs were then checked for their depth to the first register
on a synthesis of the block alone. The request was decoded as it was
taken, 8 LUT levels from `reg_req` (a register of the front) to the select
register, and a counter of another unit passed the and-or over all 100
sources, 6 to 7 levels, before the look-up register. The request is now
copied into registers and decoded in the next cycle, with `reg_req_ready`
a register one cycle later, and the look-up registers one word for each
group of 16 sources, which the answer combines. `reg_req` now meets no
logic before a register, the grant counters 3 levels and the link and
front counters 5. An access takes one cycle more from `reg_req_valid` to
`reg_resp_valid` (four cycles when idle). `test-registers` and
`test-registers-smoke` pass.

Seeds 1 and 2 were run for both images at commit 5733b27:

```
Info: 1.65 ns logic, 6.18 ns routing
update seed 1
clk                                        127.70 MHz  target   106.00 MHz  met
```

| Image, seed | Run 3 | Run 4 |
|---|---|---|
| golden, 1 | 123.09 MHz | 146.82 MHz |
| golden, 2 | 126.28 MHz | 137.23 MHz |
| update, 1 | 118.37 MHz | 127.70 MHz |
| update, 2 | 121.86 MHz | 141.56 MHz |

| Resource, golden image | Run 3 | Run 4 |
|---|---|---|
| LUT4 | 2,752 | 3,024 |
| flip-flops | 1,209 | 1,460 |

The update image needs 3,037 LUT4s and 1,473 flip-flops. The new
flip-flops are the request copy (49) and the group words (224, where the
single look-up word had 32). Seeds 3 and 4 were not run, and the block's port paths were not
run through the port-register wrapper.

## Run 5, enables without the status

Two more paths of the block showed in place-and-route runs of the whole
design (eefcb0b's RTL with the changes above, outside CI): from the
request data through the answer's status into the DOMAIN RESET registers,
which drive the clock unit and were placed beside it (12.14 ns), and from
the flash port through the status into the port's input registers beside
the flash pins (12.39 ns). The status decode reads the flash port and the
boot check, so every enable taken from it inherits their depth. The DOMAIN
RESET write and the flash port's host enables (command start, page write
and read, CRC clear) are now decoded as the DONE condition of their own
select, like the WEIGHT and WINDOW writes, and the clock unit takes copies
of the DOMAIN RESET requests registered in the top level. `test-registers`
and `test-registers-smoke` pass.

At commit d9aee00 the worst path of every run starts at the page buffer's
block RAM output, which a fabric register takes:

```
Info:   clk-to-q  4.10  4.10 Source u_flash.page_buffer.0.0.DOA11
Info: 4.64 ns logic, 2.18 ns routing
update seed 1
clk                                        146.71 MHz  target   106.00 MHz  met
```

| Image, seed | Run 4 | Run 5 |
|---|---|---|
| golden, 1 | 146.82 MHz | 153.44 MHz |
| golden, 2 | 137.23 MHz | 150.22 MHz |
| update, 1 | 127.70 MHz | 146.71 MHz |
| update, 2 | 141.56 MHz | 152.39 MHz |

The golden image needs 3,057 LUT4s and the update image 3,045, with the
flip-flop counts of run 4. Seeds 3 and 4 were not run.

## Run 6, the flash guard and BOOT CONFIRM mends

`make ooc-registers` from a clean export of 68acb49 (flash port of 7ccac21,
BOOT CONFIRM of 7eb2f31), seeds 1 to 4 of each image at 106 MHz, all met:

| Image | LUT4 | Flip-flops | CCU2C | DP16KD | Seeds 1 to 4 |
|---|---|---|---|---|---|
| golden | 2,843 | 1,461 | 120 | 2 | 149.30, 154.20, 153.78, 148.10 MHz |
| update | 2,900 | 1,532 | 129 | 2 | 144.22, 151.58, 151.03, 142.03 MHz |

The counts are yosys's after synthesis. An earlier form of the BOOT CONFIRM
mend gave the update image 121.9 MHz, so the RELOAD and BOOT CONFIRM keys
are compared when the request is taken and the record comparison is
registered.
