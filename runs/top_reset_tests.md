# Resets of one domain alone at the pins

The tests below run in the top-level testbench against the reference model,
the link monitor and the die and SDRAM models, with the die model's short
build timing (tR 5 us, tPROG 20 us, tBERS 40 us) and `TOP_SEED` 1. Each
starts the link, programs one page on every die and then keeps 40 commands
in flight (45% READs of programmed pages or of rows never programmed, 40%
PROGRAMs of fresh rows, 15% ERASEs of blocks apart from both). The reset
falls once a READ, a PROGRAM and an ERASE run on dies at the same time,
except where a test names another moment. Every command of the test is kept
with the stage it had at the reset, and its status must be one of those its
stage allows. A tag ends once: the host model flags a RESPONSE for a tag it
does not hold open, and the test fails a command that never ends.

A reset of rx_clk, tx_clk or core_clk alone has no source at the pins or in
a register, so the testbench holds that domain's `reset_sync` input low for
200 ns (`u_rx_reset`, `u_tx_reset` in the link layer, `u_core_rst` in the
clock unit). The nand_clk and sdram_clk resets come from DOMAIN RESET.

| Test | Reset and moment | Passes when |
|---|---|---|
| `reset_rx_alone`, `reset_tx_alone` | the link domain's reset source, with the host 64 to 448 words into a DATA OUT and the front handing a DATA IN to the link | link_down within 20 us, eight cycles later all three parts of the link layer in reset and no other domain, every tag open at the loss ends ABORTED (or lost with its COMMAND, or with its own status when its die done came before the loss), ABORTED after the die done for a started operation, relink within 1 ms, traffic continues |
| `reset_core_alone` | core_clk's reset source, as a channel hands a done event on | relink, QUEUE STATE all zeros and every open command ended without status, RESET EVENTS bit 0, no done event of a die command issued before the reset at the tag engine, STALE EVENTS 0, each die programming or erasing at the reset finishes, eight tags open at the reset reused at once for READs that complete |
| `reset_nand_alone` | DOMAIN RESET `0x52530001` | a tag the back end had taken on `die_cmd` by 50 ns after the reset ends with READ FAIL, PROGRAM FAIL or ERASE FAIL (its own status only if its done reached the tag engine within 200 ns, from the core side), and its DST_FAIL never while its die still runs the operation, queued tags end normally, `die_cmd` not ready while nand_clk is in reset, RESET EVENTS bit 2, no tag with two die commands or two done events |
| `reset_sdram_alone` | DOMAIN RESET `0x52530002` | a PROGRAM whose DATA OUT had reached buffer port 0 before the port closed ends DATA INTEGRITY ERROR unless its mover had read all 512 words before the reset, a READ whose mover had started writing ends DATA INTEGRITY ERROR with a DATA IN unless all 512 words had left on port 1 before the reset, other commands end normally, no port takes a request from 100 ns after the reset until the poison fill ends, ports open within 1.2 ms, RESET EVENTS bit 3 |
| `reset_board_read` | the board reset pin for 2 us while a die sends a page (column 1,024 to 3,072) | the REGISTER read sent as the first frame after link up is answered, QUEUE STATE all zeros, RESET EVENTS bit 0, traffic after the relink |

Where a transfer can cross a synchronizer around the reset the test allows
both outcomes over a window of 100 ns (sdram_clk) or 200 ns (nand_clk after
its 50 ns), and one outcome outside it.

## First cycle after each reset

At the first edge of each clock concerned after the reset is released, the
test records each port of the domain and each crossing into it that is
offered a transfer. A die command offered then must reach the back end once
and its tag end with its own status. A buffer request offered then must
belong to a page that moves in exactly its eight requests on that port, with
the status its stage allows. The sdram_clk test fails when nothing is
offered, since movers and the front wait at closed buffer ports over the
release. The other tests log an empty first cycle, because no transfer can
be waiting then:

- nand_clk: a channel's `die_cmd` shows not ready from the reset until its
  start-up ends, the die queues offer a command only to a port that showed
  ready (with one gap, under Left open), and the movers and the command
  crossings start empty.
- core_clk: the back end drops the done events it holds at the reset, the
  done crossing starts empty, and the link layer stays in reset until the
  relink.
- rx_clk, tx_clk: the link-loss sequence holds the whole link layer until
  the relink (the tx_clk part until the end of the 4 us clock stop).

| Reset | Offered in the first cycle (seed 1) | Outcome |
|---|---|---|
| nand_clk | nothing, at 1,897.35 us | logged |
| sdram_clk | buffer ports 2, 5 and 0 requests, held off | tags 10 (READ, SUCCESS), 233 (READ, DATA INTEGRITY ERROR) and 11 (PROGRAM, SUCCESS), each moved in 8 requests |
| core_clk | nothing, at 1,816.87 us | logged |
| rx_clk | nothing, at 1,579.13 us with the relink | logged |
| tx_clk | nothing, at 1,568.86 us at the end of the clock stop | logged |

Until 43d8440 and 8939cea the nand_clk and core_clk tests found an offer in
their first cycle, but each was a fault: die commands issued into closed
`die_cmd` ports during the reset, and a stale done event at the done
crossing.

## Reset port rule

`tb/top/reset_port_rule.sv` is bound into `top_tb` in every RTL build and
checks 116 handshakes. A transfer (valid and ready at a rising edge) fails
the test when a reset of the port's own clock covering either end is
asserted at that edge, or when a reset of another clock behind the port has
been asserted for more than three edges, the two synchronizer stages and one
register that the far side needs to see it.

| Ports | Resets checked |
|---|---|
| link receive to front, front to link transmit | core_clk and the link layer's core part |
| link words, credit, event and transmit crossings, both sides | each side's own reset, the other side's after three edges |
| submit, grant, grant request, data received, task management, `tag_out`, egress done, die done, register request and response | core_clk |
| flash start, page write, page read and flash word strobes | the flash port's reset, core_clk |
| `die_cmd` of each channel | core_clk, nand_clk after three edges |
| die command crossing of each channel, die done crossing | each side, the other side after three edges |
| buffer ports 0 to 5: request, write data, read data, write acknowledgement | the client's reset, and sdram_clk after three edges for the request |
| buffer request, write, acknowledgement and read crossings of each port | each side, the other side after three edges |

Not covered: level crossings through `sync_level` (no handshake), the ports
inside the link layer's rx_clk and tx_clk parts and inside the nand_clk back
end (channel to lanes and movers, their register stages), the I/O gearing and
the NAND, SDRAM and flash pins, and the boot check's flops on the board
reset. The scheduler pushes read data and the retry buffer pushes words
without looking at the crossing's ready (each uses the level), so a push the
crossing refuses is not seen as a transfer.

`test-top-reset-port-planted` runs `smoke` with `+plant_reset_port`, which
forces valid and ready on the link's receive port for 40 ns during the board
reset. It fails as it must:

    1002500 top_tb: error: reset port rule: link receive to front takes a transfer while its own reset is asserted
    top_tb: test smoke FAILED with 3 errors

## Results on c11b0de

The runs used the short build with the reset tests and the port rule of
f511147, the rest of the bench as at 2601e0e, and the other areas' test
files replaced by empty dispatchers, which cut the build from over two hours
to about 22 minutes on the shared machine. The build with every area's tests
was not repeated on these files. Run times are wall times with two
simulations side by side and other jobs' builds running (load 15 to 35 on 15
cores).

| Test | RTL | Simulated | Run time | Result |
|---|---|---|---|---|
| `reset_rx_alone` | c11b0de | 2,055.4 us | 153 s | passes, link_down 54 ns after the reset, relink 85.2 us after it, 39 tags ABORTED, 1 lost |
| `reset_tx_alone` | c11b0de | 2,055.4 us | 157 s | passes, the same figures |
| `reset_core_alone` | c11b0de | 2,297.7 us | 174 s | fails (known miss), relink 87.8 us after the reset, 40 commands ended without status |
| `reset_nand_alone` | c11b0de | 3,215.5 us | 251 s | passes, 16 commands taken by the back end ended 5 PROGRAM FAIL, 5 ERASE FAIL, 6 READ FAIL, 24 queued ones SUCCESS |
| `reset_sdram_alone` | c11b0de | 3,521.6 us | 342 s | passes, 8 commands with pages in the buffer ended DATA INTEGRITY ERROR (7 READs with their DATA IN), 4 PROGRAMs already read by their movers and 28 other open commands SUCCESS, ports open 1,111.2 us after the reset |
| `reset_board_read` | c11b0de | 3,032.4 us | 274 s | passes, reset while channel 5 die 0 sent a page, 40 commands ended without status |
| `smoke` with the port rule | c11b0de | 1,302.5 us | 72 s | passes, 10,678 transfers checked |
| `abort` with the port rule | c11b0de | 3,262.4 us | 125 s | passes, 118,859 transfers checked |
| `reset` with the port rule | c11b0de | 2,924.5 us | 192 s | passes, 221,307 transfers checked |
| `smoke` planted | c11b0de | as `smoke` | 85 s | fails on the port rule, as it must |

`reset_rx_alone`, `reset_tx_alone` and `reset_core_alone` run in CI. The
nand_clk, sdram_clk and board reset runs take 3.0 to 3.5 ms of simulated
time, because the back end's start-up after power-on takes 1.4 ms and the
reset then adds the back end's re-initialization, the 1.1 ms poison fill or
a second start-up, so they are release targets
(`release-top-reset-nand-alone`, `release-top-reset-sdram-alone`,
`release-top-reset-board-read`) on the short build.

`reset_core_alone` fails on one point and is listed as a known miss. The
reset was placed as channel 6 handed a done event on (1,798.12 us). The
event waited in the back end's nand_clk done queue, which the core_clk reset
does not clear, was held off at the die done crossing in the first cycle
after the release (1,798.35 us), crossed once the FIFO's reset handshake
ended and reached the tag engine at 1,801.62 us for tag 59, which the reset
had freed:

    1801615000 top_tb: error: done event for tag 59, whose die command came before the core_clk reset, reached the tag engine
    refmodel: error: die done for tag 59, which has no die command outstanding (state FREE)
    2297688750 top_tb: error: STALE EVENTS reads 1 after the core_clk reset

The specification has the back end discard the results of the tags lost
at a core_clk reset, with STALE EVENTS staying zero. Flushing the channel's
done stage and the done queue while the channel sees the core_clk reset
would do it. Everything else in the test passes: relink, QUEUE STATE of
zeros, RESET EVENTS `0x1`, no other done event of a pre-reset command, every
die programming or erasing at the reset finished, and the eight reused tags
completed. Commit 8939cea drops such events in the back end (below).

## Results after the die_cmd and done-event changes

Commit 43d8440 keeps a channel's `die_cmd` not ready until its start-up ends
and 8939cea drops the done events the back end holds at a core_clk reset.
After them `reset_nand_alone` and `reset_core_alone` failed only on the
first-cycle check, which then found nothing offered, and `reset_sdram_alone`
failed on seeds 1, 2 and 3. The nand_clk and core_clk tests now log an empty
first cycle (see above).

The sdram_clk failures were in the test. Its bookkeeping kept each buffer
port's outstanding requests in a queue per port, declared as an unpacked
array of queues, and Verilator 5.046 keeps only one entry in such a queue (a
small bench shows `size()` staying 1 after four `push_back`s). The egress
asks for all eight bursts of a page at once, so only the first burst's 64
words were counted for each DATA IN and no READ was ever seen as sent. A
mover reading a PROGRAM's page with a second request outstanding loses count
the same way, which fits the seed 3 failures on 27501b6, but those were not
rerun on the old bench. READs whose DATA IN had left the buffer before the reset, and
PROGRAMs whose mover had read the whole page, were then expected to end with
DATA INTEGRITY ERROR. The ends themselves followed the specification's
sdram_clk section. Seed 2 on the failing bench:

    error: reset_sdram_alone: tag 1 (opcode 1, channel 4 die 2 row 000000, page in the buffer) ended with status 0 at 1766.504 us, allowed 2; at the reset: die command 1529.590, DATA OUT request 0.000, mover write request 1541.680, 512 words in from 1541.700, mover read 0 words ending 0.000, egress read 64 words ending 0.000, done 1571.352

Tag 145's DATA IN followed tag 1's and its eight read requests were taken
at 1,756.30 us, before the reset at 1,758.97 us, so tag 1's page had left
port 1 by then. Each port's requests now wait in a fixed ring, the check
itself is unchanged, and a failing command's message gives where its page
stood at the reset and after the fill.

The runs used a clean export of 75e3659 with this bench file, the short
build with every area's tests (4.5 minutes to build on the shared machine),
one or two simulations at a time.

| Test | Seed | Before | This bench, 75e3659 RTL | Run time |
|---|---|---|---|---|
| `reset_nand_alone` | 1 | fails, no transfer in the first cycle (43d8440) | passes, 11 taken by the back end ended 4 PROGRAM FAIL, 3 ERASE FAIL, 4 READ FAIL, 29 queued ended normally | 121 s |
| `reset_core_alone` | 1 | fails, no transfer in the first cycle (8939cea) | passes, relink 88.1 us after the reset, 40 open commands ended without status, STALE EVENTS 0, 8 reused tags completed | 93 s |
| `reset_sdram_alone` | 1 | fails, READs 218 and 2 (6bcaf8e) | passes, 8 DATA INTEGRITY ERROR, 2 PROGRAMs read by their movers and 2 READs sent ended SUCCESS | 136 s |
| `reset_sdram_alone` | 2 | fails, 8 READs (6bcaf8e) | passes, 9 DATA INTEGRITY ERROR, 8 PROGRAMs read by their movers and 8 READs sent ended SUCCESS | 107 s |
| `reset_sdram_alone` | 3 | fails, PROGRAMs 81 and 100 (27501b6) | passes, 2 DATA INTEGRITY ERROR, 2 PROGRAMs read by their movers ended SUCCESS | 140 s |
| `reset_rx_alone` | 1 | passes (6bcaf8e) | passes, link_down 56 ns and relink 85.2 us after the reset, 39 tags ABORTED, 1 lost | 82 s |
| `reset_tx_alone` | 1 | passes (6bcaf8e) | passes, the same figures | 86 s |
| `test-top-reset-port-planted` | 1 | fails as it must (c11b0de) | fails as it must, on the port rule | 37 s |

In the Before column the nand_clk and core_clk results are those reported
with the two RTL commits. The sdram_clk runs on 6bcaf8e used the old
bookkeeping with the failure details added, and the seed 3 result is from
27501b6, not run again on the old bench. The rx_clk and tx_clk runs on
6bcaf8e used an earlier form of this bench, with the first-cycle change.
`reset_board_read`, `smoke`, `abort` and `reset` were not run again.

## What failed and was fixed

On the RTL of 2601e0e the rx_clk and tx_clk resets alone dropped `link_up`
but gave no `link_down` within 20 us. The clock watch still saw the
forwarded clock, so no purge or relink followed and the 40 open tags never
ended; after the tx_clk reset the transmit lanes sent training blocks to a
host whose link was up (432 link monitor errors) and `link_up` rose again.
Commit c11b0de takes the fall of either part's reset as a link loss. The
tests then saw `link_down` 54 ns after the reset, but their reset-state and
first-cycle checks waited for the domain's release, which now comes with the
relink, so these checks run beside the wait.

| Test | RTL of 2601e0e | RTL of c11b0de |
|---|---|---|
| `reset_rx_alone` | no link_down, fails | passes |
| `reset_tx_alone` | no link_down, training blocks on an up link, fails | passes |

The first build stopped every test at its start with a null pointer. Verilator
5.046 evaluates a `wait` on an automatic task variable even before the task
is called, and evaluates `a[i] != null && !a[i].field` without short
circuit. The waits became polling loops and each handle is tested alone.
Traffic forked from the test was ended by the first register access, because
the host tasks end their waits with `disable fork`, so the traffic runs in an
initial block of its own. The REGISTER RESPONSE of DOMAIN RESET comes after
the reset has ended, so the checks start from the reset's own edges. After an
sdram_clk reset the front takes no frame while a DATA OUT waits at the closed
port 0, so REGISTER RESPONSEs come up to 1.1 ms late; the test's own register
accesses wait up to 2 ms instead of the host model's 200 us.

## Left open

A die command picked by a die queue just before the nand_clk reset is seen
on core_clk can still land in the channel's port after `die_cmd` ready has
fallen. The queue checks the port when it picks, about eight core_clk cycles
before the issue writes the port, and the issue does not check it again. The
command then waits in the port through the reset and the start-up with its
tag ACTIVE, where the specification keeps such tags QUEUED. No run has shown
it, and the first-cycle check would still follow such an offer.

The reset source timing of the specification (each domain held at least 16
cycles of its own clock after its source ends) is not checked, and the logs
show `reset_sync` releasing core_clk and rx_clk about three cycles after a
forced source ends. Only `reset_sdram_alone` ran on seeds 2 and 3. A board
reset resets every domain at once, so no port can be offered a transfer in
its first cycle, and `reset_board_read` checks the REGISTER read sent as the
first frame after link up instead.
