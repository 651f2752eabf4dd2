# Link-loss and relink tests at the pins

The link area of the top-level testbench (`tb/top/top_link_tests.svh`) runs
the test plan's rows `clock_glitch_short`, `linkloss_read_in_egress`,
`relink_old_completion` and `relink_ignore_queue_state`, and
`linkloss_data_race`, which places link_down around the data received event
of a DATA OUT. The tag engine bench has the same race cycle by cycle ("data
event around link_down"). All runs are on the short build (`TOP_SEED` 1) on
a machine shared with other builds, at a load average of 15 to 30 on 15
cores, where the bench took 30 to 84 minutes to build.

Every test starts with the link trained and one PROGRAM run to its end,
because the first die command waits for the NAND channels' start-up and the
first DATA OUT for the buffer's fill after reset, about 1.1 ms of simulated
time. A DATA OUT sent before that holds the front in its page write, and a
link loss then leaves the front in its pad state until the buffer is ready.
The first data race run stopped there (no READY TO TRANSFER for the next
trial within 200 us).

The table is the run of 00a5b2d with this area's files of e136f41. The
tag engine's RTL is the same there as at a4b06a9, where its bench targets
ran.

| Target | Simulated | Run time | Result |
|---|---|---|---|
| `test-top-clock_glitch_short` | 2,336.9 us | 179 s | passes |
| `test-top-clock_glitch_short_high` | 1,408.8 us | 122 s | fails, known miss |
| `test-top-linkloss_read_in_egress` | 1,445.2 us | 126 s | passes |
| `test-top-relink_old_completion` | 1,609.9 us | 108 s | passes |
| `test-top-relink_ignore_queue_state` | 1,500.9 us | 93 s | passes |
| `test-top-linkloss_data_race` | 2,512.8 us | 148 s | passes |
| `test-top-clock-glitch-short-planted` | | 95 s | fails first on its check, as it must |
| `test-top-linkloss-read-in-egress-planted` | | 112 s | fails first on its check |
| `test-top-relink-old-completion-planted` | | 119 s | fails first on its check |
| `test-top-relink-ignore-queue-state-planted` | | 120 s | fails first on its check |
| `test-top-linkloss-data-race-planted` | | 127 s | fails first on its check |
| `test-tag-engine` (a4b06a9) | 7 ms | 117 s with its build | passes |
| `test-tag-engine-race-planted` (a4b06a9) | | 153 s with its build | both planted runs fail, the plain run passes |
| `release-top-linkloss-data-race-sweep` (a4b06a9) | 7,475.2 us | 464 s | passes |

## Data received event around link_down

In the tag engine bench the data event of a PROGRAM in WAIT_DATA is offered
on each cycle from 20 before to 10 after link_down, once with the tag's die
idle and once with the die running an ERASE. The engine takes it 6 cycles
after it is offered, or 7 once the link-loss walk competes, so the taken
offsets run from -14 to +17 cycles. The tag was ACTIVE at link_down for
taken offsets up to -9 with the die idle, QUEUED up to -1, and WAIT_DATA
from 0 on. In all 62 trials it ended once with ABORTED, `expect_data` fell,
no die list was linked and no die command started from the second cycle
after link_down until the relink, and the tag then ran a PROGRAM on the
same die.

```
  die busy, data offered at -7, taken at -1 cycles from link_down, tag 90 QUEUED at link_down
  die busy, data offered at -6, taken at 0 cycles from link_down, tag 90 WAIT_DATA at link_down
  die busy, data offered at -5, taken at 1 cycles from link_down, tag 90 WAIT_DATA at link_down
  data event taken before link_down 28 times, in its cycle 2, after it 32
```

At the pins the front reads a DATA OUT as it arrives, so a stop of the host's
clock, which the module sees about 1 us later, could only fall before the
data event. Three ABORT TASK SETs sent ahead of the DATA OUT hold the front
for about 19 us while the whole frame lands in the receive buffer, and the
front then reads it at its own pace. The stop is placed from the cycle the
front takes the frame's header, first after the data event to measure the
lead, then aimed at each offset of the sweep. The offsets are counted in
core_clk cycles between the tag engine's data port transfer and the
link_down pulse, both taken at the same edge. link_down came 1,030 to
1,063 ns after each stop on 00a5b2d.

| Aimed at | -4 | -3 | -2 | -1 | 0 | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| Measured, 1741cd1 | -6 | -4 | -2 | -1 | -1 | 0 | 2 | 3 | 6 |
| Measured, 00a5b2d | -5 | -3 | -2 | -2 | 0 | 3 | 2 | 3 | 6 |

Every trial's PROGRAM ended once with ABORTED after the relink, no die list
was linked while the link was down, and the tag then programmed and read
back a page on the same die. The RTL follows the rule at 0090543, a4b06a9,
1741cd1 and 00a5b2d, so the test is not a known miss. The release sweep
(-12 to +12 cycles, twice) gave offsets from -14 to +13 in 52 trials, 25
before link_down, 1 in its cycle and 26 after it. Its 50 planned trials
missed the cycle itself, and the second of the extra trials aimed at 0 hit
it, so the test now gives that side up to ten extra trials, aimed at 0, -1
and +1 in turn.

The scoreboard hands the model every DATA OUT the front has read when
link_down pulses. The test first put an empty frame in the scoreboard's
list for a data event taken after link_down; since 4fced8c the scoreboard
keeps the frames it gave at the loss and matches such an event itself, and
2800346 removed the stand-in. The test passes there with four of nine
events after link_down.

## Stops of 0.5 us

The host model stops its clock after the next edge it makes and drives its
data lanes to zero at that edge, so the last bit before each stop is lost
and one to three frames are damaged. Each was NAKed and replayed, with no
link-down, no stop of the module's clock, no link-loss walk and no QUEUE
STATE:

```
glitch 1: 0.50 us stop from the clock low at word 370 of a DATA_OUT, 2 damaged bits at the restart, link-down 0, longest module clock stop 0.000 us, 3 frames damaged, 1 NAKs, 1 replays
glitch 2: 0.50 us stop from the clock low at word 1 of a COMMAND, 2 damaged bits at the restart, link-down 0, longest module clock stop 0.000 us, 5 frames damaged, 1 NAKs, 1 replays
glitch 7: 1.05 us stop from the clock low at idle, 0 damaged bits at the restart, link-down 1, longest module clock stop 4.025 us, 0 frames damaged, 0 NAKs, 0 replays
clock_glitch_short: 2 link-downs, 10 frames damaged and replayed, host sent 324 frames and replayed 16
```

A stop that the host asks for while its clock is high ends that high phase
with a falling edge of its own that carries no bit. Every lane then holds
one bit more than was sent, the module's receiver keeps the link up a bit
out of word alignment, and no host frame takes effect again. The module has
no check of word alignment once the link is up, and the host retrains only
when the module's clock stops, so the replays never recover. The first run,
whose stops fell at either level, ran to its 30 ms limit (26 minutes of run
time) with 13 PROGRAMs left waiting for their DATA OUT. The stops are now
placed from a chosen clock level, and the high-level case is a test of its
own.

| Run | Stops | Outcome |
|---|---|---|
| first, 0090543 | six 0.5 us stops at either clock level, before the warm-up | time-out at 30 ms, link up at both ends, no host frame reached the front after the first stop at 118 us but a DATA OUT already in the receive buffer |
| `clock_glitch_short`, a4b06a9 | six 0.5 us stops from the clock low, then 0.75, 1.05 and 1.2 us with traffic | passes, 9 frames replayed, link-down at 1.05 and 1.2 us only |
| `clock_glitch_short`, 1741cd1 | the same | fails: the reference model refuses QUEUE STATE after the 1.05 us stop |
| `clock_glitch_short`, 00a5b2d | the same, the stops about the limit with no traffic, traffic after the relinks | passes, 10 frames replayed, link-down at 1.05 and 1.2 us only |
| `clock_glitch_short_high`, 00a5b2d | 0.5 us from the clock high | fails: no link-down, and no REGISTER read answered for 150 us while the host replays |

On 1741cd1 a DOORBELL reached the front's input 137.5 ns before the
link_down of the 1.05 us stop, while the front was busy, and was still in
its input skid buffer when link_down flushed it, so it never took effect.
The scoreboard had given it to the model as it crossed the link layer's
port:

```
2054140000 top_tb: model: host DOORBELL qid 2 tag 0 param 000000008b8c, 2 words
2054277500 top_tb: model: link_down
refmodel: error: QUEUE STATE queue 2: CQ head 10, expected 11
```

The planted glitch run on 0090543 met the same in another queue ("QUEUE
STATE queue 4: SQ tail 2, expected 3"). The module's QUEUE STATE agrees with
the frames that took effect, so the fault is the scoreboard's point of
observation. The stops about the limit now come with no traffic, and
traffic runs after the relinks.

A stop of 0.95 us was dropped from `clock_glitch_short`, because the link
monitor restarts a direction after 0.8 us without an edge and then holds the
module's NAKs to an empty sequence ("module NAK ACKSEQ 288 is ahead of the
last frame it could accept, 4095"), while the module still had the link. A
READ that ended with SUCCESS after its DATA IN went with the link also
failed the traffic's page check ("no DATA IN for tag 57"), although the
host obligations allow it.

## Other results

`linkloss_read_in_egress` loses the link 2 us into the first of three
DATA INs (219 words handed to the link layer at link_down). All three tags
were in EGRESS at link_down, each had one `egress_done` after it and ended
with ABORTED, and the host received none of the three DATA INs. Each page
then read back on the new link.

In `relink_old_completion` the DOORBELLs of the queue lose their CQ head
flag while they wait in the host, so the entry of tag 9's first command
stays unconsumed when tag 9 is reused. The resend after the relink carried
CQ POINTER 3 and was identical to the first RESPONSE, the new command's
ABORTED RESPONSE carried 4, and the host dropped the copy. With both of
tag 9's commands completed before the loss, both entries were resent
unchanged and both dropped.

In `relink_ignore_queue_state` two COMMANDs are lost with the link. The
stale host then sends its own pointers: a CQ head counting the two resent
entries as new is refused whole with BAD POINTER, and its SQ tail alone
voids slots 5 and 6 with one UNWRITTEN SLOT each. Neither slot was granted,
and 7 accepted commands gave 7 CQ entries.

The planted runs fail first on "the module's forwarded clock stopped for
2.00 us at 1,245.3 us, before link_down at 1,247.5 us", "0 egress_done after
link_down for tag 2, whose DATA IN was dropped", "tag 9's new command took
CQ POINTER 3 of its old completion", "queue 7 slot 7 granted at 1,426.3 us
after it was voided" and "no trial had its data event in the cycle of
link_down".

## Frames queued at a loss, a DOORBELL taken before it, commands during a start-up

Five tests were written from the interface and tag engine parts and run on
the RTL before and after the mends (`tb/top/top_relink_tests.svh`,
`tb/top/top_startup_tests.svh`, short build, `TOP_SEED` 1).

| Test | 7fa1c44 (before), first error | After the mends |
|---|---|---|
| `linkloss_egress_queue` | QUEUE STATE handed to the link with 15 tags still in EGRESS since the loss; 40 DATA IN and READY TO TRANSFER frames after the two relinks | passes, 245 tags open at the losses end ABORTED, no late frame (3ce6df9) |
| `linkloss_doorbell_taken` | QUEUE STATE CQ head 0, expected 3: the front took the DOORBELL 1.038 us before `link_down` and it was flushed | passes (3ce6df9) |
| `abort_nand_startup` | an aborted ERASE reached its die (60h-D0h) 1,169.8 us after its abort was answered | passes (43d8440) |
| `linkloss_nand_startup` | the same ERASE reached its die 927.6 us after the loss | passes (43d8440) |
| `abort_power_up_startup` | an aborted ERASE reached its die 1,091.1 us after its abort was answered | passes (43d8440) |

Each planted run fails on its own message after the mends. Before them a
planted run failed on the real fault first, so only the runs after the mends
show each plant caught. The short build's tR is 5 us rather than 2 to 4 us;
the egress still holds 20 or more DATA INs at each stop, because the dies read
faster than the link carries. A frame counts as taken once the front has
read its last word from the link layer, which the interface now states.

## Clock stop during training, link bench

`link_relink_tb` runs the link layer against the host model, which follows
the training rule. After each retrain, once the module sends READY, the
host's clock stops for 1.2, 1.55 or 1.9 us, held low or high, at eight
points 20 ns apart (48 trials). A watch at the pins fails any word other
than a training word after a module READY block before the module has left
training by the rule.

| RTL | Trials failed | First error |
|---|---|---|
| a59a7e0 | 12 of 48 (stops beginning 80 and 100 ns after the READY block, and 60 ns at 1.9 us held high) | `module sent 0000000000000000 right after READY block 8 of its training and a link_down between them`; the host's receiver went up, its transmitter never did, no link within 2 ms |
| 1106aee | 0 of 48, relink 81.3 to 81.4 us after the clock's return | |

The mend stops the module's forwarded clock for 4 us at a loss in training
too, and resets the tx_clk part only after the stop has reached the pins.
A sweep of 232 far-end cases outside the committed bench (stops at every
word phase after READY blocks 1 to 16 and during first training) passed on
1106aee and failed 108 on the RTL before. The bench keeps lane skew under
0.6 ns, because its watch reads lanes without deskew.

## Not run or not checked

The data race at the pins uses one queue, one die and an idle module; it
does not place link_down in the front's page write, whose cut DATA OUT gives
no event at all. The stale-host test refuses a DOORBELL only by its CQ head,
and an SQ tail moved back is not sent. Module frames are checked as the
front hands them to the link layer, not at the host's pins. Only `TOP_SEED`
1 was run.
