# Abort sweep at the pins

The sweep aims ABORT TASK and ABORT TASK SET at every stage of a completion
in the top-level bench, against the reference model. A trial sends one
command, then its abort after a chosen delay, and when the selector takes
the abort (the tag engine's `source_pick` for the abort, or the purge step
of the walk for the trial tag) the bench classifies the tag's stage from
the design's own state: the tag context (state, aborted, ended, queue), the
queue's SQ tail and SQ write, the die's record in its channel sequencer
(`dies[d].state` and `commands[d].tag`) and whether the die command has
reached the channel. The answer, the status, the order of RESPONSE and
answer, the die commands and DATA IN of the command are then checked against
the tag engine part's table for that stage, and the tag is reused at once
after its RESPONSE for a READ of another known page, whose DATA IN must be
that page. Side aborts ride on the trials: a second abort while the tag is
still open, one just before the reuse, one just after it and one of a tag
never used.

| Stage | Seen at the selector as | ABORT TASK | ABORT TASK SET |
|---|---|---|---|
| in SQ, not rung | SUBMITTED, slot at or past SQ tail | FUNCTION COMPLETE, ABORTED, no die command | ABORTED |
| rung, waiting for grant | SUBMITTED, slot before SQ tail | the same | the same |
| waiting for DATA OUT | WAIT_DATA | the same, the DATA OUT then gets REJECT UNEXPECTED DATA | the same |
| on a die queue | QUEUED | the same | the same |
| die command issued, not started | ACTIVE, die record pending or not yet at the channel | FUNCTION COMPLETE, ABORTED after die done, no DATA IN | ABORTED after die done |
| in tR, tPROG, tBERS | ACTIVE, die record in its array time | the same | the same |
| mover transfer of a read, of a program | ACTIVE, die record transferring | the same | the same |
| die done on its way | ACTIVE, die record done or its done left the channel | the same | the same |
| DATA IN egress | EGRESS | own status, ALREADY COMPLETE after the RESPONSE | own status, RESPONSE before the answer |
| being posted | POSTING | the same | the same |
| posted, ended on this queue | FREE, ended on the queue | ALREADY COMPLETE | skipped |
| open on another queue | open with another QID | NOT FOUND | skipped |
| not open, none ended on this queue | FREE otherwise | NOT FOUND | skipped |
| aborted already | open and marked | FUNCTION COMPLETE | skipped |

The stage "read page ready in the die" (the page read and the transfer not
yet begun) is counted but not required, because the mover starts at once
when it is free and no trial met it.

## Aiming

Before the trials one READ, PROGRAM, ERASE and READ queued behind a READ
run without an abort, and the bench records, cycle by cycle, when each
was in each stage. A trial aims at the middle of its stage's window less
the latency of the abort's frame, and the next trial of the same stage moves
the delay by the distance between the middle and where the abort was taken.
This also walks out of the time the front holds a TASK MANAGEMENT frame
behind the COMMAND and DOORBELL it is still handling (an abort sent up to
1.1 us after a READ's COMMAND was taken at about 2.2 us).

The first version aimed every stage from the COMMAND and halved a window per
trial. The stages after a die operation last 0.2 us, and in the trials the
time from the COMMAND to the die done varied by about 0.6 us, so the windows
of "die done on its way" and "being posted" closed on wrong places. A long
run on that version needed 161 trials and still missed those stages with
some of their commands:

```
abort sweep: ABORT TASK SET 'die done on its way': 9 hits, 16 trials aimed, READ 0, ERASE 4, PROGRAM 5
abort sweep: ABORT TASK SET 'being posted': 6 hits, 16 trials aimed, ERASE 0, READ 0, PROGRAM 5
error: abort sweep: ABORT TASK never met stage 'die done on its way' with a READ
```

Those stages are now aimed from an event of the trial's own command: the
start of a READ's transfer, of a PROGRAM's tPROG or an ERASE's tBERS, and
for a READ's post the start of its DATA IN at the egress (its wait behind
other tags' DATA IN varied by up to 5 us). Each trial's own timeline, recorded
with the abort's mark ignored so that a started die operation shows all its
stages, moves the windows. After the change the same long run passed in 112
trials. "die done on its way" and "being posted" took 4 to 10 aimed trials
each for their hit with each of the three commands.

The abort and die done race is aimed the same way from the READ's transfer.
Each trial moves the delay by the cycles between the rises of the two sources
at the selector, and a trial within a cycle is dithered by a fraction of a
link word, until both rise in the same cycle. The die done must then be taken
first, as the selector's priority gives.

## Results

The figures below come from a clean tree of 4dd695f, built in a folder of
its own (54 minutes on the shared machine).
Run times are wall times at a load of 15 to 26 on 15 cores.

| Test | Seed | Trials | Simulated | Run time | Result |
|---|---|---|---|---|---|
| `abort_sweep_task` | 1 | 18, 2 aimed at the die done | 2,304.8 us | 186 s | passes, one abort and die done together, die done first |
| `abort_sweep_set` | 1 | 14 | 2,208.5 us | 173 s | passes |
| `abort_sweep_task` | 2 | 19 | 2,340.8 us | 187 s | passes, one abort and die done together in an aimed trial |
| `abort_sweep_set` | 2 | 15 | 2,257.9 us | 189 s | passes |
| `abort_sweep_task`, tBERS planted out | 1 | | 2,422.1 us | 194 s | fails as it must, first error `abort sweep: ABORT TASK never met stage 'in tBERS'` |
| `abort_sweep_long` | 1 | 114, 4 aimed at the die done | 6,901.5 us | 391 s | passes, three aborts and die dones together, die done first each time |

The seed 1 runs on the RTL of 2f64825, before the tag engine's source busy
bits were removed, gave the same trials and simulated times, and so did the
CI pair on 15bb9f9 with the sweep, after the link layer's alignment watch
came in (151 and 162 s at a load of 11; that bench took 78 minutes to
build). About 1.3 ms
of each run is the board's start-up (link training, the buffer's poison
fill, the channels' training) and the programs of the known pages, so each
CI test spends about a third of its time on trials.

Counts of one CI pair, seed 1 (hits include side aborts and trials that met
a stage other than their aim):

| Stage | ABORT TASK | ABORT TASK SET |
|---|---|---|
| in SQ, not rung | 1 | 1 |
| rung, waiting for grant | 3 | 1 |
| waiting for DATA OUT | 1 | 1 |
| on a die queue | 1 | 1 |
| die command issued, not started | 1 | 1 |
| in tR | 1 | 1 |
| in tPROG | 1 | 1 |
| in tBERS | 1 | 1 |
| read page ready in the die | 0 | 0 |
| mover transfer of a read | 1 | 1 |
| mover transfer of a program | 1 | 1 |
| die done on its way | 2 | 1 |
| DATA IN egress | 2 | 1 |
| being posted | 1 | 1 |
| posted, ended on this queue | 2 | 2 |
| open on another queue | 1 | 1 |
| not open, none ended on this queue | 1 | 1 |
| aborted already | 1 | 1 |

No outcome differed from the tag engine part, and the reference model
accepted every frame. No test is listed as a known miss.

## Build size

Verilator copies every task and function into each place that calls it,
and unrolls loops with constant bounds, all into the one coroutine of the
test dispatcher. The first version called the trial from three places and
the sweep from two, six copies in all. With one call of each but window
updates in constant loops, the sweep grew that coroutine's file on 2f64825
from 68,864 to 125,410 lines and the bench's build from about 12 to 18
minutes. With loop bounds held in variables the sweep adds 9,221 lines
(78,085) and the build took 14 minutes. On 6326bd6 the file has 140,373
lines and on 15bb9f9 174,344, most of them from the other area tests.

## Not checked

- The link-loss column of the tag engine part's table is not swept here.
- The race of a purge step with a die done is not counted, only that of
  ABORT TASK.
- A walk meets one trial tag of its queue at a time, not several tags in
  different stages at once.
- Die commands of an aborted command are counted up to its RESPONSE. A
  dropped grant that started a die later would show only in the reference
  model.
- The reused tags read pages on other dies (channels 2 and 3), never on the
  die of the aborted READ.
- The stage names rest on the channel sequencer's die record; the time
  between the die command's issue and the record is counted as "die command
  issued, not started".
