# Protocol-model counterexamples replayed on the design

Each of the twelve counterexample case files (`tests/cases/murphi_*.txt`) now
runs as a CI target that reads the file line by line and drives the design at
the level the file is written for. A line with a word no step takes fails
the run. The five cycle-model cases, written at the tag engine's ports, run
in a bench of their own (`tb/tag_engine/murphi_replay_tb.sv`). The seven
message-level cases run at the pins in the top-level bench
(`tb/top/top_murphi_tests.svh`), because five of them need the link layer
and the front together (an ACK, QUEUE STATE and its resend, SQ HEAD, a task
management answer at a link loss, a DATA IN left in the retry buffer), which
neither the tag engine bench nor the link bench with its host model
contains. The two abort cases run there too, so that every message-level
file is read the same way. Both benches read the files through one package,
`tb/murphi/murphi_case_pkg.sv`.

| Case | Bench | CI target |
|---|---|---|
| `murphi_pipe_append_while_lost` | tag engine replay | `test-tag-engine-murphi_pipe_append_while_lost` |
| `murphi_pipe_frames_during_walk` | tag engine replay | `test-tag-engine-murphi_pipe_frames_during_walk` |
| `murphi_pipe_reuse_after_post` | tag engine replay | `test-tag-engine-murphi_pipe_reuse_after_post` |
| `murphi_pipe_stale_grant` | tag engine replay | `test-tag-engine-murphi_pipe_stale_grant` |
| `murphi_pipe_tag_stall` | tag engine replay | `test-tag-engine-murphi_pipe_tag_stall` |
| `murphi_answer_after_relink` | top level | `test-top-murphi_answer_after_relink` |
| `murphi_cq_head_after_relink` | top level | `test-top-murphi_cq_head_after_relink` |
| `murphi_duplicate_ack` | top level | `test-top-murphi_duplicate_ack` |
| `murphi_queued_abort` | top level | `test-top-murphi_queued_abort` |
| `murphi_queued_abort_set` | top level | `test-top-murphi_queued_abort_set` |
| `murphi_read_data_lost_at_relink` | top level | `test-top-murphi_read_data_lost_at_relink` |
| `murphi_sq_head_after_abort` | top level | `test-top-murphi_sq_head_after_abort` |

## How the files are read

At the ports, die N of a case is TARGET `N << 3` (die N of channel 0), each
port step presents its event at a falling edge and ends when the port takes
it, and dies end only by a `backend done` line. An `offset=a..b` range runs
the whole case once per offset from reset, counting cycles from the last
step before it that presents an event. `murphi_pipe_tag_stall` states its
sweep only in a comment, so its grant line was given `offset=-5..5`
(0090543), the one change to a case file. The bench as the front reads no
host frame (submit, task management) while `link_walk_busy` is high, and
raises `link_up` no sooner than 320 cycles after `link_down`, the link
layer's 4 us clock stop.

At the pins the case's host sends only the case's frames. The host layer's
own DOORBELLs and DATA OUTs are held back and dropped, and its bookkeeping
still follows every frame. Pages for the case's READs are programmed on
queue 31 before the first step, so `seq=` and `ackseq=` count from the case's
first frame. A held tag engine event is held from the start of the case by
forcing its valid (the egress done, or the back end's done stream), because
the egress done of a DATA IN happens before the host can see that DATA IN.
`link down` stops the host's clock for 3 us, `link hold to=host` makes the
host's receiver deaf until the module has been quiet for 20 us, and
`link drop to=host kind=ACK` damages the header CRC of the module's next ACK.
Every received frame is matched in order per tag, and an `expect-none` looks
20 us later for frames or die commands that no `expect` took.

## Results

On 6326bd6, from a clean export, in build folders of their own, two runs at
a time on a machine with a load of 13 to 17. The tag engine replay bench
builds in 49 s. The top-level bench took 51 minutes to build, most of it one
generated file of 10.1 MB that holds the tests of every area.

| Target | Result | Simulated | Run time |
|---|---|---|---|
| `test-tag-engine-murphi_pipe_append_while_lost` | fails at offsets 5 to 12 of 0 to 12 (known miss) | 13 runs | 1 s |
| `test-tag-engine-murphi_pipe_frames_during_walk` | passes | 1 run | below 1 s |
| `test-tag-engine-murphi_pipe_reuse_after_post` | passes, open at offsets 0 to 16 | 17 runs | below 1 s |
| `test-tag-engine-murphi_pipe_stale_grant` | passes | 1 run | 1 s |
| `test-tag-engine-murphi_pipe_tag_stall` | passes at offsets -5 to 5 | 11 runs | below 1 s |
| `test-tag-engine-murphi-planted` | both planted cases fail as they must | 2 runs | below 1 s |
| `test-top-murphi_answer_after_relink` | passes | 1,450.0 us | 96 s |
| `test-top-murphi_cq_head_after_relink` | passes | 1,430.1 us | 99 s |
| `test-top-murphi_duplicate_ack` | passes | 1,364.9 us | 94 s |
| `test-top-murphi_queued_abort` | passes | 1,456.0 us | 121 s |
| `test-top-murphi_queued_abort_set` | fails on line 13 (known miss) | 1,346.3 us | 91 s |
| `test-top-murphi_read_data_lost_at_relink` | passes | 1,450.9 us | 95 s |
| `test-top-murphi_sq_head_after_abort` | fails on line 14 (known miss) | 1,935.4 us | 134 s |
| `test-top-murphi-planted` | fails on the planted status, as it must | 1,456.0 us | 113 s |

The same targets passed and failed alike on 825bb63, before the replays
retired a reused tag's old entries.

About 1.25 ms of each top-level run passes before the first step, most of
it the back end's start-up before the first page can be programmed. In
`murphi_duplicate_ack` the dropped ACK carried ACKSEQ 5, the host replayed
47.6 us later, and the duplicate's ACK emptied its retry buffer. In
`murphi_read_data_lost_at_relink` the host layer reports

```
1410703750 top_tb: READ tag 0 ended SUCCESS without its DATA IN, so its data went with the link
```

In `murphi_pipe_tag_stall` the grant and the abort wrote back six cycles
apart at every offset, the abort first at -5 to -1 and the grant first at 0
to 5. The planted runs end with

```
murphi_planted_stale_grant_status line 5: tag 0 POST status ABORTED, the case expects SUCCESS
murphi_planted_unparsed_word line 8: 'row=' not understood in 'port submit q=0 slot=1 tag=0 op=READ die=0 row=5'
murphi_planted_queued_abort_status line 22: tag 0 RESPONSE status SUCCESS, the case expects ABORTED
```

| | Before | After |
|---|---|---|
| cases run from their files | none | 12 |
| cases run at all | 4, hand-written in the tag engine bench | 12 |
| passing | 4 (at the ports) | 9, and 3 listed as known misses |

## Failures

`murphi_pipe_append_while_lost` sweeps `link_down` from 0 to 12 cycles after
the second grant is presented. The first READ's issue writes back 6 cycles
after that presentation, two cycles before the second grant. At offsets 0
to 4 the issue sees the loss in S3, both READs end ABORTED without a die
command, and the reused tag runs. At offsets 5 to 7 the issue was computed
before the loss and its die command leaves in the cycle of `link_down` or up
to two cycles after it, as the cycle model also allows, so the case's
`expect-none die_cmd after link_down` fails. From offset 5 on the READ runs
on die 1, which the case holds, so it never ends ABORTED and its tag cannot
be reused. The rule the case is written for is exercised at offset 7, where the
second grant's S3 comes before the loss and its S4 after it: that grant is
not appended, the walk ends it ABORTED, and no die command for it is seen.
The case needs die 1 to finish once its READ has started, or a sweep split
at the issue.

`murphi_queued_abort_set` expects the READ to wait on an idle die's queue
until ABORT TASK SET arrives. At the pins die 0 takes it a few cycles after
its grant, microseconds before the request can arrive, so the READ runs and
ends ABORTED at its die done, and `expect-none die_cmd tag=0` fails. Every
other line holds. The hand-written test kept the READ queued by holding the
channel port, which the case file does not state.

`murphi_sq_head_after_abort` expects REJECT SQ FULL for the third COMMAND,
which follows from the message model's SQ of two entries. The design's SQ
holds 32, so the COMMAND is accepted and the host layer then reports the
tag's reuse; the following lines hold, including SQ HEAD 0 in both ABORTED
entries and 3 in the last one.

## Not checked

The top-level replays ran with the area files as committed at 6326bd6, in
which the link and soak areas have tests and the abort, queue and reset
areas do not yet. With every area's work in progress added, the bench's
largest generated file grew to about 20 MB, and its compile ran for more than
an hour and was stopped by the kernel for lack of memory; no replay ran on
such a build. The top-level replays were run with `TOP_SEED` 1 only. The hold
of a die at the pins stops the back end's whole done stream, not one die's,
which the cases allow because only the held die runs while it is held.
