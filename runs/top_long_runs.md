# Top-level long runs

The throughput and relink runs use the top-level bench built for the
release (`make top-release-build`), with the die model's assumed tR of
35 us, tPROG of 350 us and tBERS of 1.5 ms. The share run, the coverage run
and the netlist smoke test use the short build's die timing (tR 5 us,
tPROG 20 us, tBERS 40 us), which their tests were written for.

## Results

| Run | Commit | Result |
|---|---|---|
| `release-top-relink` | 4dadb15 | passes: link down 1.04 us after the host's clock stops, the module's clock stopped 4.01 us, first frame accepted 84.8 us after the clock returned (2 ms limit), 113 s of run time |
| `release-top-long-throughput-mix` | eb04fee with the die model of 6687a94 | passes: 447.4 MB/s of payload over 50 ms after 2 ms of warm-up, 128 commands in flight at the peak, 63.5 minutes of run time |
| `release-top-long-throughput-read` | 6687a94 | passes: 377.7 MB/s of payload over 50 ms after 2 ms of warm-up, 128 in flight at the peak, 55 minutes of run time |
| `release-top-long-throughput-program` | 6687a94 | 312.4 MB/s of payload over 50 ms, 128 in flight at the peak; the run holds all-program traffic to no rate, since 32 dies at the assumed tPROG cannot reach 340 MB/s (`doc/budgets.rst`), 40 minutes of run time |
| `release-top-long-share` | 4fdab6e | passes: 100,031 grants measured after 10,000 of warm-up, every queue's share within 0.07% of its weight share, every queue backlogged at every grant, 32 in flight at the peak, 287.9 ms simulated in 107.6 minutes of run time on a loaded machine, 5.9 minutes of build before it |
| `release-top-coverage` | 4fdab6e | passes: 93.0% of the lines of `rtl/` (4,009 of 4,309), every test passing, 44.7 minutes with the bench's build and two tests at a time |
| `release-top-netlist-smoke` | 863c555 | passes: `smoke` ends at 1,302.5 us on the synthesized netlist; 40.0 minutes in all (synthesis 10.5, netlist bench build 24.6 with two jobs, run 4.2) |

## Release run of 6813ece

`make release` from a clean checkout of 6813ece ran the long runs side by
side with the out-of-context runs and four place-and-route seeds, on a
machine loaded to 10 to 35 on 15 cores.

| Run | Result | Run time |
|---|---|---|
| `release-top-long-throughput-read` | passes: 376.8 MB/s of payload over 50 ms after 2 ms of warm-up, 128 in flight at the peak | 66.6 minutes |
| `release-top-long-throughput-mix` | passes: 447.1 MB/s | 70.5 minutes |
| `release-top-long-throughput-program` | 306.7 MB/s, held to no rate | 48.1 minutes |
| `release-top-relink` | passes: link down 1.05 us after the host's clock stops, first frame accepted 84.7 us after the clock returned | 2.3 minutes |
| `release-top-coverage` | passes: 93.1% of the lines of `rtl/` (4,051 of 4,351) | |
| `release-top-netlist-smoke` | passes, `smoke` ends at 1,302.5 us | |
| `release-top-long-share` | passes: 100,003 grants measured after 10,000 of warm-up, every share within 0.08% of its weight share, every queue backlogged at every grant, 32 in flight at the peak, 288.9 ms simulated | 100.4 minutes |

## Runs after the release

The throughput, relink and netlist smoke runs were repeated from clean
exports of 3bc8836 (the RTL of a4b06a9, without the tag engine's
`source_busy` flags) and of 2601e0e (with the link layer's alignment watch),
each with `make -k -j6` into an empty build folder, beside other jobs on a
machine loaded to 15 to 28. c11b0de, which turns a reset of one link part
into a link loss, came after them and changes nothing these runs reach.

| Run | 3bc8836 | 2601e0e |
|---|---|---|
| `release-top-long-throughput-read` | passes, 377.7 MB/s (103 minutes) | passes, 377.7 MB/s (104 minutes) |
| `release-top-long-throughput-mix` | passes, 449.7 MB/s (106 minutes) | passes, 449.7 MB/s (110 minutes) |
| `release-top-long-throughput-program` | 306.7 MB/s (73 minutes) | 306.7 MB/s (83 minutes) |
| `release-top-relink` | passes, first frame 84.7 us after the clock returned | the same |
| `release-top-netlist-smoke` | passes, `smoke` ends at 1,302.5 us | the same |

```
top_tb: long_throughput_read: 377.7 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: long_throughput_mix: 449.7 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: long_throughput_program: 306.7 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: relink: link down 1.05 us after the stop, module clock stopped 4.01 us, first frame accepted 84.7 us after the clock returned
```

The mix gains 2.6 MB/s over the release run of 6813ece (447.1) and the
reads 0.9 (376.8), with die commands leaving two cycles sooner after the
flags' removal; the two designs of this table give the same figures to the
tenth, since the watch only counts words. The release build of 2601e0e's
bench took 60 minutes, almost all of it gcc on one coroutine of 132,000
lines holding every test, which 3a1b129 split into one initial block per
test and area.

## Runs on f71a705

The throughput, relink, soak and netlist smoke runs were repeated from a
clean export of f71a705, where the link layer sends a NAK requested in the
cycle an ACK is chosen behind that ACK and counts NAKS SENT only for NAKs
that left (`make -k -j6` into an empty build folder, beside eight
place-and-route runs).

| Run | d9fd2c4 | f71a705 |
|---|---|---|
| `release-top-long-throughput-read` | 377.7 MB/s | passes, 377.7 MB/s |
| `release-top-long-throughput-mix` | 451.4 MB/s | passes, 451.4 MB/s |
| `release-top-long-throughput-program` | 314.2 MB/s | 314.2 MB/s |
| `release-top-relink` | 84.6 us | passes, 84.6 us (module clock stopped 4.03 us) |
| `release-top-long-soak` | fails, one error | fails, the same error |
| `release-top-netlist-smoke` | passes, 1,302.8 us | passes, 1,302.8 us |

```
top_tb: relink: link down 1.04 us after the stop, module clock stopped 4.03 us, first frame accepted 84.6 us after the clock returned
top_tb: soak: 2712 commands sent, 2712 ended: SUCCESS 2478, ABORTED 63, DATA INTEGRITY ERROR 13, ERASED 132, PROGRAM FAIL 2, ERASE FAIL 0, READ FAIL 5, without status 19
top_tb: test long_soak FAILED with 1 errors, first: 14219091750 top_tb: error: no REGISTER RESPONSE for address 0010
```

The soak's one error comes at the same time with the same counts as on
d9fd2c4, so the NAK mend does not account for the slow host frames behind
it. Whether the soak met a NAK in an ACK's choosing cycle at all was not
looked at.

## Runs on 7f1b5c4

The throughput, relink and soak runs were repeated from a clean export of
7f1b5c4, which adds BOOT CONFIRM's record check, the SDRAM scheduler's reset
copies, the trainer's registered verdict and the die command port close to
5aef76a (`make -k -j5` into an empty build folder, beside place-and-route
runs and CI). 7f4bd7d, which reads the die queues' pop values a cycle ahead,
came after; its smoke, abort and reset logs are identical to 7f1b5c4's.

| Run | 5aef76a | 7f1b5c4 |
|---|---|---|
| `release-top-long-throughput-read` | 377.7 MB/s | passes, 377.7 MB/s |
| `release-top-long-throughput-mix` | 449.8 MB/s | passes, 451.4 MB/s |
| `release-top-long-throughput-program` | 316.9 MB/s | 314.2 MB/s |
| `release-top-relink` | 84.6 us | passes, 84.6 us |
| `release-top-long-soak` | passes | fails, one error |

```
top_tb: long_throughput_mix: 451.4 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: long_throughput_program: 314.2 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: soak: 2712 commands sent, 2712 ended: SUCCESS 2478, ABORTED 63, DATA INTEGRITY ERROR 13, ERASED 132, PROGRAM FAIL 2, ERASE FAIL 0, READ FAIL 5, without status 19
top_tb: test long_soak FAILED with 1 errors, first: 14219091750 top_tb: error: no REGISTER RESPONSE for address 0010
```

The soak's one error is its second WINDOW write, whose REGISTER RESPONSE
came 275 us after the host sent the frame (14,014.1 and 14,289.4 us),
against the bench's 200 us wait. The interface sets no bound on a register
access. A rerun with frame prints showed the write sent 2.02 ms after the
first WINDOW write, the soak's whole 2 ms wait for the host's queue of
unsent frames to fall to two, so the frame went out behind COMMAND and DATA
OUT frames the host could not yet send, and the module sent RESPONSE, READY
TO TRANSFER and DATA IN frames throughout the 275 us. Why the host's frames
moved that slowly was not traced. Every command
ended once with an allowed status, and no other check failed. The run sent
2,712 commands where 5aef76a's sent 2,489, since the RTL changes between
the two moved its traffic.

The same five runs on a clean export of d9fd2c4 (RTL of 7f4bd7d, the
`die_cmd` rule bound) gave the same figures: reads 377.7, mix 451.4 and
programs 314.2 MB/s, relink 84.6 us, and the soak's one error at the same
time with the same counts. `release-top-reset-nand-alone` and
`release-top-netlist-smoke` pass there.

## Runs on 5aef76a

The throughput, relink and soak runs were repeated from a clean export of
5aef76a, which holds the read trainer, the back end's start-up gate and done
flush, the link's training-loss and clock-control mends and the front's
link-loss mend (`make -k -j6` into an empty build folder, beside eight
place-and-route runs). The register mend of 7eb2f31 came after and touches
only BOOT CONFIRM. The netlist smoke test was not run.

| Run | 2601e0e | 5aef76a |
|---|---|---|
| `release-top-long-throughput-read` | 377.7 MB/s | passes, 377.7 MB/s |
| `release-top-long-throughput-mix` | 449.7 MB/s | passes, 449.8 MB/s |
| `release-top-long-throughput-program` | 306.7 MB/s | 316.9 MB/s |
| `release-top-relink` | 84.7 us | passes, 84.6 us |
| `release-top-long-soak` | fails (on 1f5c47a) | passes |

```
top_tb: long_throughput_read: 377.7 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: long_throughput_mix: 449.8 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: long_throughput_program: 316.9 MB/s of payload over 50000 us after 2000 us of warm-up, inflight peak 128
top_tb: relink: link down 1.04 us after the stop, module clock stopped 4.03 us, first frame accepted 84.6 us after the clock returned
```

The all-program figure rose by 10.2 MB/s; the cause was not traced. It
stays below 340 MB/s (known issue 4).

## The tRR stop

At 4dadb15 the mix run stopped at 3.266 ms and the program run at 11.65 ms
on the die model's tRR check (ready to the first RE_n of an output, 20 ns).
A trace of channel 3 showed a READ STATUS (70h) sent 200 ns before die 0's
tR ended, and the status burst's first RE_n 1.325 ns after the die turned
ready. ONFI defines tRR for data output only; a status output after 70h is
timed by tWHR, which the channel met (201 ns against 80 ns). The channel
starts a data output only after a status read has shown the die ready. The
model now applies tRR to data output alone (6687a94), and the PHY bench
checks both cases: a status burst inside tRR reads E0h, and a data output
planted at the same moment is stopped by the model.

## Share run

The share run was first written with READs of erased pages. On the short
build of 3570585 it granted about 250 commands per millisecond, the rate at
which the four movers carry a page each, and simulated 18.5 us per second,
so 110,000 grants would have taken about 6.6 hours. A count of the
simulator's time steps over 10 us at 2 ms gave 65,083 steps, about 53,000
of them at the die model's randomized data-output settle times, which the
page output sets bit by bit. A profile (perf, 60 s) had 28% of the time in
Verilator's trigger evaluation, 27% in the active region's code, 11% in the
timing scheduler and 7% in the non-blocking region. Only the last is split
by `--threads`, and the bench's DPI calls to the reference model took no
visible share of the profile. A build with `--threads 2` (at 863c555)
reached 2.80 ms of the share run in 150 s on two cores, where the
single-threaded build reached 4.89 ms, so the builds stay single-threaded.

An ERASE moves no page. With ERASEs the design granted about 580 commands
per millisecond, and the simulation ran at 58 us of simulated time per
second when the machine was less loaded and 43 us on average. The full run on
bfa5f2b (window 128, 248 tags) measured 100,017 grants after 10,000 of
warm-up in 72.8 minutes, with every share within 1.9% of its target, and
failed:

```
share: queue 19 weight 7 grants   6553 share 0.06552 target 0.06667 error -1.72%
share: queue 31 weight 7 grants   6542 share 0.06541 target 0.06667 error -1.89%
share run: 100017 grants measured after 10000 of warm-up
error: a queue was not backlogged at 54394 grants of the interval, first queue 19
```

With four commands per die on average and dies chosen at random, a die's
queue and with it a command's latency varied severalfold, and a weight-7
queue receives five of its eight grants per round in a burst at the
round's end, so its 12 tags were at times all granted or on their way
back. The 256 tags leave no room to give such a queue many more. A
discrete-event model written for this question (the arbiter's credit
rounds, the window, 32 dies of 48 us with fixed, spread or exponential
erase times, a 3 to 30 us return path; not kept in the repository) lost
the backlog in six of twelve runs of 110,000 grants at a window of 64 and
in none of 32 runs at a window of 32. In the three window-32 runs whose SQ
depths were recorded no SQ fell below two commands. The run now sets the
window to 32.

| Set-up | Commit | Grants per ms | Simulated per s | Run time | Result |
|---|---|---|---|---|---|
| READs, window 128 | 3570585 | about 250 | 18.5 us | about 6.6 h (estimated) | not run to its end |
| ERASEs, window 128 | bfa5f2b | about 580 | 43 us | 72.8 min | shares within 1.9%, backlog lost at 54,394 grants |
| ERASEs, window 32 | 4fdab6e | about 383 | 45 us | 107.6 min | passes, shares within 0.07% |

The run times were taken on a machine shared with other jobs, with a load
average of 10 to 35 on 15 cores during the window-32 run. At the 58 us per
second seen with less load the same run takes about 83 minutes. What bounds
it is the dies: with 32 commands in flight over 32 dies chosen at random,
some dies hold two or three erases while others idle, and each erase costs
tBERS and its status polls. After the run the measured interval was made to
count from the grant total at the end of the warm-up rather than from the
nominal 10,000, so it can no longer fall a few grants short of 100,000.

```
share: queue  0 weight 0 grants    833 share 0.00833 target 0.00833 error -0.07%
share: queue  3 weight 7 grants   6668 share 0.06666 target 0.06667 error -0.01%
share run: 100031 grants measured after 10000 of warm-up, inflight peak 32
test long_share passed at 287929.3 us
```

## Coverage run

`release-top-coverage` builds the short bench with `--coverage-line` and
runs every short and long test, the throughput runs cut to 2 ms after 2 ms
of warm-up and the share run to 5,000 grants after 1,000. Coverage cost
7% of run time (`smoke` 65 s against 61 s). The first attempt, with 1 ms
after 0.5 ms, stopped on the 70/30 mix's own rate check at 327.7 MB/s;
with 2 ms each it measured 440.3 MB/s. On 4fdab6e every test passed and
the lines of `rtl/` reached 93.0%:

```
  70.7%    140 of   198  rtl/core/flash_port.sv
  86.7%    241 of   278  rtl/core/ingress.sv
  70.2%    233 of   332  rtl/core/registers.sv
  94.3%    427 of   453  rtl/core/tag_engine.sv
   0.0%      0 of     8  rtl/core/transport_front_crc32c.sv
  93.0%   4009 of  4309  rtl/ in all, bar 90%
```

| Test | Simulated | Run time |
|---|---|---|
| `smoke` | 1,294.4 us | 101 s |
| `frames` | 2,422.2 us | 262 s |
| `abort` | 3,253.1 us | 195 s |
| `reset` | 2,904.0 us | 228 s |
| `drift` | 2,606.1 us | 355 s |
| `long_throughput_read` | 6,255.3 us | 610 s |
| `long_throughput_mix` | 6,184.9 us | 686 s |
| `long_throughput_program` | 6,931.0 us | 593 s |
| `long_share` | 17,597.7 us | 644 s |
| `relink` | 1,549.0 us | 142 s |

The tests take 63.6 minutes one after another. The flash port's PROGRAM,
ERASE and guard paths and the register block's boot check with a record
present are run only by the register bench, and the ingress lines left
are refusals (SQ FULL, CQ FULL, TAG OPEN) and DATA OUT corner cases that
no top-level test sends. `transport_front_crc32c.sv` holds a constant
function that is evaluated during elaboration, so its lines never run.

## Netlist smoke test

`release-top-netlist-smoke` writes the netlist from the synthesis JSON
(`write_verilog -noattr`), builds the top-level bench around it in
Verilator with the yosys ECP5 logic cells and the project's I/O and clock
primitives, and runs `smoke`. The tag engine's handshakes do not survive
synthesis under their names, so the netlist's probe turns the reference
model off and the test rests on its own checks.

| Netlist | Bench | Result |
|---|---|---|
| 3570585 | bfa5f2b without the flash read | passes at 1,294.3 us, run 193 s, build 16.5 min with four jobs |
| 3570585 | bfa5f2b | fails as it must: `FLASH DATA word 0 reads 00000000, the flash holds 35107f5a`, since synthesis had turned the configuration flash's data input into an output (fixed in 46b7b45) |
| bfa5f2b | bfa5f2b | not built: synthesis stopped in abc9 on a combinational loop (`Visited AIG node more than once`), fixed by a7a8f02 |
| bed60bf | bed60bf | not built: Verilator refused the yosys TRELLIS_IO model (`tristate in top-level IO: 'T'`), which synthesis now maps the BB buffers to; the bench has its own pad model since 863c555 |
| 863c555 | 863c555 | passes at 1,302.5 us, run 253 s |

The netlist simulates 5 to 7 us per second, the RTL 21 to 25 us.
