# Share run at window 128 and the soak

Both runs use the top-level bench's short build (die tR 5 us, tPROG 20 us,
tBERS 40 us), single-threaded and without tracing.

## Share run at window 128

The share run now keeps the window of 128 full, as the 340 MB/s requirement
has it, instead of the window of 32 it ran at since 4fdab6e. Every
eligibility stage of the arbiter in the interval is checked for backlog,
including those that find the window full and end without a grant, as the
arbiter part of the specification defines a decision.

### Tags and dies

By Little's law each queue holds on average its share of the window in
granted commands, 128 x s_q = 1.07, 2.13, 4.27 and 8.53 for weights 0, 1, 3
and 7, plus its grant rate times the time from a RESPONSE to the next submit
of the tag (9 to 12 us on average on 32 dies and 6.4 us on 16, about half a command for a weight-7
queue). On top of that come the credit rounds: with every queue backlogged a
round is 120 grants, a command's grant-to-end time is 128/120 of a round, and
a weight-7 queue gets four of its eight grants in the last 32 of the round.
A discrete-event model of the arbiter, the window, 32 dies and the return
path (not kept) puts the most commands out per queue at 2, 4, 7 and 13 with
equal latencies, so each queue needs one tag more than that to keep a command
in its SQ. The 256 tags allow 32 per four queues, and 3, 5, 9 and 15 leaves
one spare for each of the two larger weights.

The latency is what decides it. The set-ups tried on 32 dies, each over
5,000 to 6,000 grants after 2,000 of warm-up on seed 1 (RTL of ed2478d):

| Dies of the ERASEs | Tags (weights 0, 1, 3, 7) | Decisions without backlog (window open) | Grant to RESPONSE | Most on one die |
|---|---|---|---|---|
| each queue striping over the dies, all queues started together | 3, 5, 8, 16 | 73,284 (2,229) | | |
| the same, first ERASE of each queue spaced over one tBERS | 3, 5, 8, 16 | 44,745 (1,613) | | |
| the same | 3, 5, 9, 15 | 17,195 (817) | 44 to 393 us | 8 |
| the same | 3, 6, 9, 14 | 27,210 (1,074) | 44 to 365 us | 8 |
| grant n to die n mod 32 by the grant's predicted place | 3, 5, 9, 15 | 15,251 (454) | 44 to 491 us | 11 |
| the same | 3, 5, 8, 16 | 60,383 (1,738) | 44 to 445 us | 10 |
| die with the fewest open commands | 3, 5, 9, 15 | 0 | 44 to 310 us | 7 |

With all 32 queues started together every die finished at once, so the
completions came 32 at a time. Spacing the first ERASE of each queue over
one erase time spreads the dies' phases. Striping and predicted places give
each die one command in 32 but have no pull back on a die that holds more
than its share, and single dies reached ten or eleven commands. Sending each ERASE to
the die with the fewest open commands has that pull, and every die did 157
or 158 erases in the interval. Why the predicted places went wrong was not
traced.

### Full run on 32 dies

The full run on 3043b16 (10,012 grants of warm-up in 16.0 ms, then 141.3 ms simulated, 79.2
minutes of run time on a machine shared with other jobs) kept every share
within 0.08% of its target but lost the backlog of three weight-7 queues:

```
share: queue  3 weight 7 grants   6671 share 0.06668 target 0.06667 error 0.02% fewest waiting 0
share run: 100043 grants measured after 10012 of warm-up, largest share error 0.08%
share run: 4360813 decisions, 100044 of them with the window open; inflight 126.81 on average, lowest 111, peak 128, at 128 for 75.1% of the interval
share run: grant to RESPONSE 180.3 us on average, 44.2 to 312.9; RESPONSE to the next submit 9.01 us on average, at most 21.02; at most 7 commands on one die
share run: cycles per grant in the arbiter's eligibility 43.6, find 43.6, credit 1.0, commit 1.0, wait 24.5; in the fetch's peek 6.7, read 1.0, tag 1.0, advance 7.6, grant 7.2, done 1.0
queue 3 not backlogged at 91 decisions
queue 11 not backlogged at 412 decisions
queue 19 not backlogged at 2 decisions
error: a queue was not backlogged at 505 decisions of the interval (11 with the window open), first queue 3 at 16012.2 us
```

Every queue of every weight came down to one waiting command at some grant,
so no tag could move to the weight-7 queues. The grant-to-end time still
spanned 44 to 313 us around its mean of 180, with one to seven commands on a
die. The model gives the same spread with four commands per die, and with
eight per die (16 dies) a spread of about half the mean instead of three
quarters and at most 2, 4, 7 and 13 out per queue, which leaves a spare tag
for the weight-3 and weight-7 queues. The run now uses two dies of each
channel. Its grant rate halves, and so does the load on the front.

The window was at 128 for three quarters of the interval and 126.8 on
average. A grant took about 29 core_clk cycles from the decision to
`grant_done` (the fetch's two table accesses about 7 cycles each and 7
cycles waiting for the tag engine to take the grant), against the arbiter
part's "about ten", and completions that come close together leave the
window short until the grants catch up.

### Full run on 16 dies

The full run on 1f5c47a passes, in 129.4 minutes of run time for 295.3 ms
simulated, on a machine shared with other jobs:

```
share: queue  0 weight 0 grants    833 share 0.00833 target 0.00833 error -0.06% fewest waiting 1
share: queue  3 weight 7 grants   6668 share 0.06667 target 0.06667 error 0.00% fewest waiting 2
share run: 100016 grants measured after 10000 of warm-up, largest share error 0.06%
share run: 9371755 decisions, 100016 of them with the window open; inflight 127.34 on average, lowest 118, peak 128, at 128 for 86.8% of the interval
share run: grant to RESPONSE 340.2 us on average, 126.4 to 553.1; RESPONSE to the next submit 6.36 us on average, at most 11.24; at most 13 commands on one die
test long_share passed at 295282.3 us
```

Every queue was backlogged at each of the 9,371,755 decisions of the
interval, and the GRANTS registers read back equal to the grants the tag
engine took. The weight-0 and weight-1 queues still came down to one waiting
command, the weight-3 queues to one or two and the weight-7 queues to two,
so the margin is one tag for the two larger weights and none for the two
smaller.

| Run | Commit | Dies | Grants measured | Largest share error | Decisions without backlog | Run time |
|---|---|---|---|---|---|---|
| window 32 | 6813ece | 32, random | 100,003 | 0.08% | 0 of the grants | 100.4 min |
| window 128 | 3043b16 | 32, fewest open | 100,043 | 0.08% | 505 of 4,360,813 (11 with the window open) | 79.2 min |
| window 128 | 1f5c47a | 16, fewest open | 100,016 | 0.06% | 0 of 9,371,755 | 129.4 min |

### Run length

Grants follow the weights exactly round by round, so over n grants a queue's
count differs from n s_q by at most w_q + 1 grants at each end of the
interval, at most 2S/n of its expected count for every weight. With S = 120
the specification's 100,000 grants (833 rounds) bound this at 0.24%, a
twentieth of the 5% allowed, so the run keeps the specification's 10,000 of
warm-up and 100,000 measured. On 16 dies that is about 14 grants per second
of run time, a little over two hours single-threaded, inside the four hours
allowed, so no threaded build was made or timed for this run; the long-runs
record has a build with `--threads 2` running slower than a single thread on
this bench.

## Soak

`long_soak` keeps between 16 and 128 commands open over all queues and dies
(half READs, 35% PROGRAMs, 15% ERASEs) and meets, in a fixed order, a
nand_clk DOMAIN RESET, a stop of the host's clock inside a DATA OUT, ABORT
TASK, ABORT TASK SET, short frames with a window raised above 128, the host
withholding frames and then ACKs, injected header and payload CRC errors, an
sdram_clk DOMAIN RESET and a board reset. Each command is checked when it
ends against its own status and the statuses that the disturbances it met
allow:

| Disturbance while the command is open | Also allowed | Own status still allowed |
|---|---|---|
| ABORT TASK answered FUNCTION COMPLETE | ABORTED | no |
| ABORT TASK answered ALREADY COMPLETE | | yes, and its RESPONSE must have come first |
| ABORT TASK SET of its queue | ABORTED | yes |
| host clock stop | ABORTED, no status after QUEUE STATE | yes; a READ may end SUCCESS without DATA IN |
| board reset | no status after QUEUE STATE | yes |
| nand_clk reset with its die command taken by the back end | READ, PROGRAM or ERASE FAIL | no |
| sdram_clk reset, READ or PROGRAM | DATA INTEGRITY ERROR | yes |

A PROGRAM that does not end with SUCCESS leaves its row unread, since its
content is not known.

### First release run

`long_soak` of 641df17 on the RTL of 3043b16, seed 1: 20 ms of traffic from
1.5 ms, 22.1 ms simulated in 35.3 minutes. Every command ended exactly once
(2,573 sent, 2,573 ended), every status of a command that met a nand_clk
reset, an abort or a board reset was in its allowed set, and the run failed
with 73 errors, all but one from the reference model at the first link loss:

```
soak: link_loss, 111 commands open, up to 92
soak: link_down with the ingress in state 0, a word waiting 0 (last word of a frame 1), 0 frames held for the tag engine
refmodel: error: QUEUE STATE queue 1: CQ tail 7, expected 8 to 8
refmodel: error: DATA IN qid 31 tag 246 param 00 00 00 00 00 00 len 4096 payload crc32c 0x89DA4BAC was not expected, the next frame of tag 246 is its RESPONSE
refmodel: error: RESPONSE qid 3 tag 193 param 00 00 00 00 00 00 len 16 payload C1 03 03 02 04 01 00 00 13 FE C1 25 00 00 00 00 is resent while queue 1 still has entries to resend from CQ POINTER 7
soak: 2573 commands sent, 2573 ended: SUCCESS 2191, ABORTED 151, DATA INTEGRITY ERROR 0, ERASED 118, PROGRAM FAIL 7, ERASE FAIL 4, READ FAIL 13, without status 89
```

A traced run of the same traffic gives the order of events for tag 246, a
READ: die done at 4,139.9 us, `link_down` at 4,218.2 us, `link_up` at
4,303.0 us, QUEUE STATE at 4,310.3 us, `egress_done` at 4,318.5 us and its
DATA IN as frame 18 at 4,328.9 us. Its DATA IN was waiting in `tag_out`
behind other DATA INs when the link went down. The tag engine part requires
the front to drop each DATA IN not yet handed to the link and return its
`egress_done`, but the egress sent it after the relink, in the middle of the
resend. The completions queued behind such DATA INs, among them the ABORTED
posts of the link-loss walk (tag 123, a PROGRAM waiting on its die queue
since 3,106 us), are then written after the snapshot, so QUEUE STATE reports
CQ tails behind those the reference model expects on 26 queues, and each
later resent RESPONSE is refused as out of order. The CQ tails reported stay
within the bound of the interface document (at or past the entry after the
last CQ POINTER the host received), so that part is the model's stricter
expectation; the DATA IN after the relink is not allowed by either.

The remaining error was the host task's 200 us wait for the REGISTER
RESPONSE of the sdram_clk DOMAIN RESET, which can wait behind a DATA IN whose
page reads stall for the poison fill. The board reset came 72 us later and
ended every open command without status, so no command showed the
sdram_clk reset's DATA INTEGRITY ERROR. The soak now waits up to 3 ms for
that answer itself, waits after each domain reset until the commands open at
it have ended, and no longer puts the board reset straight after the
sdram_clk reset.

After the nand_clk reset the commands the back end held ended with PROGRAM,
ERASE or READ FAIL about 1.2 ms after the reset, and die operations issued
just after it took about 0.9 ms (a READ of 5 us tR from 3,127.9 to 3,986.3
us), the time the channels take to initialize their dies again.

### Second release run

`long_soak` of b7e6390 on the RTL of 1f5c47a, seed 1: 21.9 ms simulated in
32.1 minutes. Every command ended exactly once and every status was in its
allowed set, now with the sdram_clk reset's own outcome:

```
soak: sdram_clk in reset with 90 READs and PROGRAMs open
soak: 2511 commands sent, 2511 ended: SUCCESS 2225, ABORTED 51, DATA INTEGRITY ERROR 16, ERASED 111, PROGRAM FAIL 4, ERASE FAIL 3, READ FAIL 6, without status 95
```

It failed with 109 errors of three kinds:

| Errors | Cause |
|---|---|
| 121 reference model errors between 6,007 and 6,126 us, after the link loss at 5,914 us | the `tag_out` items left at `link_down`, DATA IN and now also READY TO TRANSFER, sent after the relink, as in the first run |
| 8 "abort sweep: ABORT TASK of tag 11 on queue 31 at the selector, which the test did not send" | the aborts area's selector watch runs in every test and counts the soak's own ABORT TASKs |
| 1 "no REGISTER RESPONSE for address 0100" 212 us after the board reset's relink | the host's DATA OUTs hold the front until the poison fill after the board reset ends; the soak now waits 1.2 ms before writing the weights (not yet run) |

### Release run after the front's mend

`release-top-long-soak` from a clean export of 5aef76a (the front's mend
3ce6df9 and the back end's start-up gate 43d8440 in), seed 1: 22.2 ms
simulated, and it passes. Every command ended exactly once with an allowed
status, no DATA IN or READY TO TRANSFER of a tag open at either link loss
left after it, and the reference model accepted every frame:

```
soak: 2489 commands sent, 2489 ended: SUCCESS 2110, ABORTED 76, DATA INTEGRITY ERROR 19, ERASED 102, PROGRAM FAIL 6, ERASE FAIL 2, READ FAIL 14, without status 160
soak: 2 link losses and 4 link ups seen at the core, host sent 8062 frames, 854 replayed; 2 READs kept SUCCESS at a link loss without their DATA IN
top_tb: test long_soak passed at 22222.1 us
```

| Run | RTL | Result |
|---|---|---|
| second release run | 1f5c47a | 109 errors: DATA IN and READY TO TRANSFER items sent after the relink |
| this run | 5aef76a | passes |

The soak was not run on the register mend of 7eb2f31, which touches only
BOOT CONFIRM, or with other seeds.

### Trial runs

Two findings came from shorter trial runs before the release run, on a
bench that stopped the host's clock at a random moment:

- The tag engine took the data received event of a DATA OUT 3.9 us after
  `link_down`. The interface document allows this, but the scoreboard hands
  the frames it holds to the reference model at `link_down` and then fails
  with "the tag engine took a DATA_OUT event for tag 38 queue 20 with no such
  frame read by the front". The soak now stops the clock inside a DATA OUT's
  payload (or anywhere if none is sent within 200 us), which keeps away from
  a DATA OUT's end, until the scoreboard keeps the frames it released at the
  loss for such a late event.
- A DOORBELL (queue 23, CQ head 7) that the front read from the link layer
  4.6 us before `link_down` did not take effect: QUEUE STATE reported CQ head
  6 and the entry was resent. The ingress was still handling a DATA OUT
  then, and it flushes its input skid buffer at `link_down`, so the
  DOORBELL was probably dropped there. The interface document counts a frame
  the front had taken as taken effect, and the scoreboard feeds the model at
  the link layer's port, so either the ingress or that definition is wrong.
  It was not traced further.
