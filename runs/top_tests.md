# Top-level tests against the connected design

The short tests (`smoke`, `frames`, `abort`, `reset`, `drift`) run in the
top-level bench (`tb/top/top_tb.sv`) against the reference model, with the
die model's tR, tPROG and tBERS shortened to 5, 20 and 40 us for CI. They
were first run on the top level as connected by the integration commit
"Connect every unit in the top level", while the back end, the SDRAM
controller and their models were still changing in the tree. Each figure
below names the state it was taken on.

## Build

The bench builds in 3 to 5 minutes with `-O1` for the generated C++. With
`OPT_FAST=-O2` gcc 12 stopped with an internal compiler error in the jump
threading pass on one of the largest generated files, after 11 minutes. Most
of the generated code is the back end's DQS-group PHY cell models, one set
per DQ bit of eight channels. A run goes at 11 to 55 us of simulated time per
second, so a test that waits for the 1.1 ms poison fill of the buffer takes
about two minutes.

## First runs

On the first connected top level the link trained and QUEUE STATE arrived
86.5 us after the board reset was released, the REGISTER read of ID returned
`0x544D5255`, and the grant, READY TO TRANSFER, DATA OUT and die command of
the smoke test's PROGRAM agreed with the model. The PROGRAM then ended with
DATA INTEGRITY ERROR and the read back with ERASED. The bench's page report
showed the cause:

```
1120638750 top_tb: buffer slot 1: 0 of 512 words differ from the page
1123198750 top_tb: die page register byte 0 holds 85, the page has 7a
1123198750 top_tb: die page register byte 1 holds c2, the page has 3d
1123198750 top_tb: die page register: 4094 of 4096 bytes differ from the page
```

The page was right in the SDRAM model but reached the die with every bit
inverted, so the mover's check (`done.crc 0955a912` against the page's
`b46d1688`) refused the confirm. The fault lies between the buffer's read
path and the mover. On the same state `abort` passed in 4.49 ms simulated
(390 s); `frames` and `reset` failed on the same program fault.

`drift` first ran the module's reference clock 200 ppm fast. The SDRAM model
then stopped the run with `clock period below tCK`, because 133.33 MHz is the
-75 part's limit and any fast oscillator exceeds it. The test now runs the
reference clock 150 ppm slow. The SDRAM budget should carry the oscillator's
tolerance.

`frames` read HEADER CRC ERRORS as 157 where the monitor counted 47 header
CRC failures. The module refused many frames for room while the buffer was
still being filled with the poison pattern (67 NAKs reached the host), and a
receiver hunts through a refused frame, while the monitor's receiver never
refuses. The test now reports the two counts and checks only that the
module's counts cover the damaged frames.

## State on the single-rate PHY

The SDRAM controller now starts its command register as INHIBIT, and the back
end has moved to the single-rate PHY. On that design (commit 531e391 and
later, the bench at e490e47) the bench builds and every test runs through:

| Test | Result | First failure |
| --- | --- | --- |
| `test-top-link-loop` | passes | |
| `test-top-link-pins` | passes | |
| `test-top-smoke` | fails | tag 1 (PROGRAM) ended with status 2 |
| `test-top-frames` | fails | the first PROGRAM of the traffic ended with status 2 |
| `test-top-abort` | passes, 3.10 ms simulated in 102 s | |
| `test-top-reset` | fails | tag 1 (PROGRAM) ended with status 2, then a die timing stop at the board reset |
| `test-top-drift` | fails | the first PROGRAM of the traffic ended with status 2 |
| `test-top-planted` | passes (the smoke run fails on the planted status) | |

Every PROGRAM ends with DATA INTEGRITY ERROR. A trace of the SDRAM pins
and ports placed the fault inside the SDRAM controller:

```
DBG 1183627813 model drives bb93c4d4fc7d3d7a, tb net bb93c4d4fc7d3d7a, phy pin bb93c4d4fc7d3d7a
DBG 1183700000 port 3 read word 0 446c3b2b0382c285
```

The page reaches the SDRAM and comes back on its pins unchanged, and the
mover's port (port 3, slot 1) delivers each word inverted, so the page
reaches the die inverted and the mover's check refuses the confirm.

The reset test's board reset, asserted while the dies are busy, then gives
die 19 a strobe pulse of 1.25 ns, which the die model refuses:

```
nand_die 19: tDQSH/tDQSL 1.250 ns, limit 4.000 ns at 1318664000
```

The drift test passed on the first run of this design, because it checked
no status. Its traffic now requires SUCCESS for every PROGRAM and ERASE and
SUCCESS or ERASED for every READ unless the test resets or aborts, and the
test fails on the first PROGRAM like the others. The planted check needs a
RESPONSE to reach the model and now runs through:

```
refmodel: error: RESPONSE qid 0 tag 1 ... payload 01 06 00 00 ..., expected RESPONSE qid=0 tag=1 status=0x02 crc=0xB46D1688 slot=0 opcode=0x02, differs in STATUS
```

Smoke, frames, reset and drift were listed in `tests/known_misses.txt` with
the inverted read. The cause was in the bench, not in the controller (next
section).

## Cause of the inverted read

The SDRAM model drives the bitwise inverse of each word outside its valid
window, so that a capture at the wrong time reads wrong data. The top-level
bench instantiated the model with no output delay, while the read capture is
timed for the SDRAM read budget's tCO and board traces (about 4 ns). The
valid window then ran from 8.2 to 13.3 ns after an sdram_clk edge and held
no capture edge, so every word was taken from the inverted filler. With
`OUT_DELAY` 4.0 ns, as the SDRAM unit bench uses, the window is 12.2 to
17.0 ns and the capture edge at 15 ns falls inside it (commit d22b2fa).

After that fix, on a clean clone of 886333b, `smoke`, `planted`,
`link-pins` and `link-loop` pass. `frames` passed on one build and failed
on a clean clone of the same tree (READ tag 142 on channel 4 ended with
DATA INTEGRITY ERROR), and `drift` failed on its first PROGRAM on channel 5.
Both were listed with the cause not yet found, and `reset` for the short
strobe at the board reset. The next two sections give the causes.

## Misdirected mover bursts

`frames` and `drift` failed on the same commands on every run of one binary
and on other commands after a rebuild. The bench did not seed its random
traffic, so each binary drew the same traffic from Verilator's default seed
and a rebuild could change it. The short tests now pass
`+verilator+seed+$(TOP_SEED)` (default 1), so a run repeats and another seed
gives other traffic.

The bench now reports each DATA INTEGRITY ERROR with the buffer slot's words
against the page, the time each word reached the SDRAM model and the port
requests of the slot. On commit c3137d2 every such error was a slot holding
words of another page or the poison pattern. The first error of `drift`:

```
1286383771 top_tb: buffer slot 68 word 448 holds ffffffffffffffff, written at 1241828862, the page has 2dc80e530ff2ba82
1286383771 top_tb: buffer slot 68: 64 of 512 words differ from the page
1286383771 top_tb: slot 68 request: 1190230405 port 0 write burst 7
1286383771 top_tb: slot 68 request: 1230225989 port 4 write burst 7
1286383771 top_tb: slot 68 request: 1265933129 port 4  read burst 0
```

The DATA OUT of the PROGRAM filled all eight bursts of slot 68 through port
0. Forty microseconds later mover port 4 wrote burst 7 of an erased page,
read from another die of channel 5, into slot 68, the slot of the PROGRAM
waiting on die 3. The mover then read that burst for the program, and its
page check refused the confirm. The failed READs were the same fault seen
from the other side: their DATA IN came from slots that their own bursts
had partly or never reached (READ tag 60 of `drift` read a slot of 512
words of `ff` written through port 2). The mover lane took its slot from the
channel's current job instead of the job that started it, so once a page
had left the bus and the channel moved on to another die, the lane's later
bursts followed that die's tag. The lane now takes its slot at start
(commit eaa045b, made with the back end's area work and covered by the
back-end bench). The SDRAM read capture and the NAND read capture, both
suspected, were not involved. The 112 words shown in the 28 reports of
the `frames`, `drift` and `reset` runs on c3137d2 differed from their pages
in 22 to 42 bits each, never in the few bits a capture error would give.

## Board reset in a data input

A board reset does not stop a die. A die taking a page goes on latching a
byte on each DQS edge while CE_n is low, so the rules for tDQSH and tDQSL
hold for every edge it sees, and the die model's check is right for this
case. The PHY cleared its DQ and DQS pin enables with the asynchronous
reset, so the strobe was released in the middle of a half cycle:

```
nand_die 12: tDQSH/tDQSL 1.250 ns, limit 4.000 ns at 1346204000
```

The pin enables now have no reset and follow registers that do. The strobe
finishes its half cycle and stops low at the next nand_dqs_clk rising edge,
and DQ is released at the next nand_clk edge, at least 2.5 ns after the last
strobe edge, against a tDH of 1 ns. CE_n rises at the same nand_clk edge.
The page register keeps its partial page, and the channel's start-up sends
RESET to every die once the ready line is high, which ends the data input
without a program. With that change the reset, which fell in a read this
time, stopped on RE_n:

```
nand_die 17: tRP 3.675 ns, limit 4.000 ns at 1346205000
```

The reset also loaded tap 0 into every delay line, so an RE_n edge still
inside the trained delay (1.325 ns) and the next edge without it came
3.675 ns apart. The taps now stay through a reset. The trainer loads tap 0
before its sweep, and no read runs before training (commit fbfcdf1).

The reset test now waits for a die's data input, asserts the board reset
3,001.25 ns into it (1.25 ns into a strobe half cycle) and fails if no die
takes data within 200 us. With the PHY as it was at commit 8f4fc12 it
stops on the strobe:

```
1349225000 top_tb: board reset asserted, channels in data input 01000000, in data output 00000000
nand_die 25: tDQSH/tDQSL 2.500 ns, limit 4.000 ns at 1349225000
```

The test also programmed row 0 of die 1 on channel 4 itself and then let
its traffic program the same row again. The die model ANDs a second program
into the page, as a die does, so a later read of the row could fail its
CRC. The traffic now starts that die at row 1.

## Results after these fixes

Seed 1 is the CI run: `make -j 5 test-top-smoke test-top-frames
test-top-abort test-top-reset test-top-drift test-top-planted` on a fresh
export of commit 5c99874, with its own build folder (build 314 s with five
jobs). Seed 2 ran the same design, the design of commit 8f4fc12 with the PHY
and bench of fbfcdf1 and 5c99874, from a build that differed only by one
unused probe wire. Both use the short die timing.

| Test | Seed 1 | Seed 2 |
| --- | --- | --- |
| `test-top-frames` | passes, 2,504.6 us simulated in 249 s | passes, 2,529.2 us in 163 s |
| `test-top-drift` | passes, 2,608.4 us in 315 s | passes, 2,600.4 us in 220 s |
| `test-top-reset` | passes, 2,876.3 us in 228 s, reset in channel 6's data input | passes, 2,956.7 us in 132 s, reset in channel 4's |
| `test-top-smoke` | passes, 1,293.9 us in 98 s | not run |
| `test-top-abort` | passes, 3,246.3 us in 171 s | not run |
| `test-top-planted` | the smoke run fails on the planted status, as required | not run |

The seed 1 runs gave the same simulated times on both builds. `make
test-nand` passed on the seed 2 tree. `test-top-link-loop` and
`test-top-link-pins` were not rerun, because nothing they build changed.

## Four-state run

`test-top-xcheck` synthesizes the whole design with `synth_ecp5 -nowidelut`
(18 minutes, with `-noflatten` 13 minutes), writes the netlist (100 MB, or
76 MB unflattened with 52,334 LUT4, 36,185 TRELLIS_FF and 5,221 CCU2C) and
simulates it in Icarus with the ECP5 cells of yosys and of `sim/cells`.
The netlist holds generic `$_TBUF_` cells for the bidirectional pins, so
yosys's `simcells.v` is read as well. Icarus did not finish elaborating
either netlist within 25 minutes, so the run was moved from CI to the
release targets and has not yet produced a result on the whole design. On
the top level before the units were connected it passed, and its planted
run (one output forced unknown for 10 ns) failed as required.

## Relink

`release-top-relink` ran once on the release build (the die model's assumed
tR 35 us, tPROG 350 us, tBERS 1.5 ms). The host's clock stopped 2,048 bytes
into a DATA OUT with 40 commands in flight:

```
relink: link down 1.04 us after the stop, module clock stopped 4.01 us, first frame accepted 84.8 us after the clock returned
```

The first frame after the relink was accepted 84.8 us after the clock's
return, against the limit of 2 ms and the specification's estimate of
68 us. The run still failed, on the PROGRAM statuses of its traffic; it ran before
the bench's SDRAM output delay was fixed and has not been repeated.

## Clean checkout

`scripts/run_tests.py` on a fresh export of commit 9d88e4b, with its own
build folder, ran `test-top-link-loop` (29 s), `test-top-link-pins` (26 s),
`test-top-planted` (500 s) and `test-top-abort` (547 s) side by side; all
four passed. The last two include the shared build of the bench, about six
minutes, which the first of them makes while the others wait on its lock.

## Share run

The share run keeps 248 tags busy over the 32 queues with READs of erased
pages, so it does not depend on the PROGRAM fault. In the short build the
design granted about 240 commands per millisecond of simulated time once
the buffer's poison fill had ended, the rate at which the four movers carry
a page each (20.5 us on the bus). At 14 us of simulated time per second of
run time, the test plan's 110,000 grants would take about 9 hours, so the
release run needs either a faster simulation or a shorter interval, which
the error bound of the arbiter part allows (at most `w + 1` grants of error
per queue).

## Not yet run

The throughput runs (`release-top-long-throughput-read`, `-mix`,
`-program`) and the coverage run are written but were not run, because no
PROGRAM completed on the design of the time. They have not been run since
the fixes above, and neither has the relink run.
