# Protocol model runs

`make model` runs every configuration in `model/murphi/runs.txt` with rumur
v2025.02.02. Each verifier is compiled with `cc -std=c11 -O2 -mcx16` and run
with a limit of 300 s, runs that must pass on 15 threads and runs that must
fail on one thread, so that their first error and trace are the same on
every run. The last full run, at the commit that gave the cycle model its
late data received event, checked 25 configurations: `make model` took
24 min 28 s and exited 0, and the verifiers' own times add up to 19 min 4 s.
Times below are the verifiers' wall times from that run, on a machine
shared with other jobs (load average about 27 on 15 cores), and vary by
about half between runs; the run before it, on a lighter load, took 14 min
16 s for 23 configurations.

## Message model (`link_tags.m`)

| Run | Commands | Link faults | Link losses | Task mgmt | Liveness | States | Rules fired | Time |
|---|---|---|---|---|---|---|---|---|
| link_faults | 2 | 1 | 0 | 0 | yes | 295,185 | 898,681 | 6 s |
| link_loss | 2 | 0 | 1 | 0 | yes | 716,787 | 1,883,737 | 15 s |
| link_abort | 2 | 0 | 0 | 1 | yes | 1,155,216 | 3,273,646 | 63 s |
| link_loss_abort | 2 | 0 | 1 | 1 | no | 13,786,857 | 40,100,941 | 56 s |
| link_reuse_faults | 3 | 1 | 0 | 0 | no | 9,585,445 | 31,644,787 | 53 s |
| link_reuse_abort | 3 | 0 | 0 | 1 | no | 43,919,566 | 134,154,338 | 223 s |
| link_reuse_loss | 3 | 0 | 1 | 0 | no | 34,578,958 | 102,998,295 | 125 s |

The first draft kept frames on a two-entry wire in each direction and sent
ACK and NAK as frames. With two commands and no faults it had 833,385
states, and three commands with one task management request passed 80
million states without finishing in 300 s. Merging ACKs in flight into one
per direction, dropping the wire (a frame is delivered, lost or corrupted as
it leaves the retry buffer), sending SQ tail and CQ head in one DOORBELL and
making tags and dies symmetric brought the two-command base case to 91,963
states. The liveness check costs several times the safety check, so the
larger runs check safety only. link_reuse_abort leaves the least margin
under the 300 s limit (223 s in the last run).

## Cycle model (`tag_pipeline.m`)

| Run | Commands | Aborts | Link losses | Liveness | States | Rules fired | Time |
|---|---|---|---|---|---|---|---|
| pipe_abort | 3 | 1 | 0 | no | 10,293,686 | 19,480,232 | 41 s |
| pipe_loss | 3 | 0 | 1 | no | 17,887,440 | 37,825,843 | 49 s |
| pipe_abort_loss | 2 | 1 | 1 | no | 33,724,574 | 74,759,089 | 232 s |
| pipe_live_abort | 2 | 1 | 0 | yes | 1,577,640 | 2,982,226 | 74 s |
| pipe_live_loss | 2 | 0 | 1 | yes | 2,770,014 | 5,879,987 | 142 s |

Three commands with an abort and a link loss together (pipe_all, not in the
list) passed 147,990,000 states on one thread's count at 300 s with 734,167
states still queued, and was cut to two commands (pipe_abort_loss).

The front of the cycle model now finishes a DATA OUT that it has read to
its end in a step of its own, which may come after link_down, so the data
received event can reach the tag engine once the link is lost, before or
after the walk's step for the tag. The DATA OUT itself still needs the link
up. This raised the state counts by 1% to 17% (pipe_loss from 15,556,880
states, pipe_live_loss from 2,368,370). pipe_abort_loss took 133 s alone on
the machine and 232 s in the full run, the least margin of the cycle model.

An abort is one ABORT TASK or one ABORT TASK SET. The first runs of the
cycle model stopped on two faults of the model itself: the post-done source
was loaded only by a clock, so a state with a post waiting and nothing else
to do looked stuck, and a fetch could run before its COMMAND's submit, which
the front's frame order rules out.

## Planted bugs

Each run sets one `BUG_` constant and must stop with the error named in
`runs.txt`. All thirteen did in the last run. A line of `runs.txt` naming a
constant the model lacks, and a run expected to fail that passes, were also
tried once against a copy of the list; `check.sh` reported both and exited
1.

| Run | Planted change | Found as | States |
|---|---|---|---|
| bug_post_queued_abort | abort of a queued tag posts ABORTED at once | die queue holds a tag that is not queued for it | 6,954 |
| bug_no_duplicate_ack | duplicate frame discarded without ACK | liveness violated, the sender replays forever | 274,133 |
| bug_host_takes_cq_head | host takes CQ head from QUEUE STATE | RESPONSE for a tag the host does not hold open | 276,941 |
| bug_host_needs_data_in | host requires DATA IN before every READ SUCCESS | READ SUCCESS without DATA IN | 46,073 |
| bug_host_counts_responses | host frees an SQ slot on every RESPONSE | REJECT that a careful host never causes | 206,236 |
| bug_keep_answer_at_loss | task management answer kept across a link loss | TASK MANAGEMENT RESPONSE without a request | 792,445 |
| pipe_bug_post_queued_abort | abort of a queued tag posts ABORTED at once | die queue offers a tag that is not queued for it | 50,764 |
| pipe_bug_grant_ignores_slot | GRANT checked by tag state only | GRANT from another command's SQ slot accepted | 350,759 |
| pipe_bug_append_while_lost | die queue appends while the link is lost | pop of a tag that is not the head | 152,603 |
| pipe_bug_no_tag_stall | per-tag stall removed | in-flight count differs from granted open tags | 3,054 |
| pipe_bug_frames_during_walk | frames taken while the link-loss walk runs | ABORTED without an abort or a link loss | 30,385 |
| pipe_bug_host_reuse_before_post_done | host reuses a tag before its post done | a host command was refused | 60,723 |
| pipe_bug_data_while_lost | data received event computed while the link is lost acts as with the link up and links its tag | pop of a tag that is not the head | 561,748 |

bug_post_queued_abort, bug_no_duplicate_ack and bug_host_counts_responses
were first found while writing the message model, against a module or host
that did the obvious thing. On a run with 15 threads,
pipe_bug_append_while_lost stopped once on a different check (a die queue
offer of a tag that the walk had already ended), which is why failing runs
use one thread.

pipe_bug_data_while_lost found its error with the PROGRAM of tag 0 and a
READ of tag 1 both on die 1. Tag 1 was offered for issue, the data received
event of tag 0 was taken, and link_down came two clocks later, before
either wrote back. The data event then linked tag 0 on the cleared list, and
the write-back of tag 1's issue popped a list whose head was tag 0. With the
data event's own check removed but the write stage's refusal to append while
the link is lost kept, a copy of the model still passed with two commands
and one link loss (2,753,974 states) and with three (17,798,768 states),
because the tag is left QUEUED on no list and the walk ends it. In the
model the write stage's refusal alone covers the data event, since link_down
clears the lists between clocks and an event computed before it can still
write back after it. In the tag engine either check alone is enough,
because an event computed before `link_down` reaches the register reaches
the write stage no later than the cycle of the clear, and the clear takes
priority over an append. A throwaway probe of the tag engine (2f64825, not
kept) offered the data event at 77 offsets from 12 cycles before link_down
to 1,500 after it, and at 128 combinations with a READ's issue on the same
die. With either check alone every trial ended the tag once with ABORTED,
left no list linked and ran the reused tag; with both removed the tag stayed
linked on a cleared list at the 16 offsets from 5 before link_down to 10
after it, and in 37 of the 128 combinations.
