# Planted fault 8 and the tag engine's source busy flags

Fault 8 of the fault table inverts the reset condition of `source_busy` in
`rtl/core/tag_engine.sv`, which leaves every flag clear for good. It
survived every bench and was listed as equivalent by reasoning alone. The
flags were set when the selector took a source's event and cleared when that
event left S4, so a source waited for its last event's write-back on top of
the tag stall.

## Evidence

The reasoning held for the ports. k-induction on the design as it was
(`test-formal-tag-stall` at 2f64825, SBY with yosys-smtbmc and yices, the
context RAM, the post FIFO and the next-tag RAM cut to free values) proves
at depth 10 that, for every source but the issue source, the stall check with
the flags equals the stall check without them. A port keeps its event valid
until the event reaches S4, and the tag stall already covers S1 to S4.

```
SBY 10:26:46 [tag_stall] summary: successful proof by k-induction.
SBY 10:26:46 [tag_stall] DONE (PASS, rc=0)
```

It did not hold for the issue source. Its die queue offers the next die's
head while the last issue event is still in S3, under a new tag, and the
flag held that offer back until two cycles after the last one's write-back.
The cover task of the same commit reaches that case 269 cycles after reset,
12 after the context clear ends (11 min 16 s). A throwaway probe of the
tag engine, not kept, held two channels' ports full with a READ queued
behind each on another die and then released both. The second die command
left 6 cycles after the first with the flags and 4 cycles after it with
fault 8 planted. So the fault is not equivalent, but what it changes is only
when a die command leaves. The specification leaves that free, and it names
the tag stall and the die-queue stall as the selector's only stall rules, so
no test written from it can catch fault 8.

The flags were removed, and the next issue event can now be taken in the
cycle the last one writes back. The die queues keep the last one's die and
its channel reserved until then, so the new offer names another channel.
The proof was rewritten for the design without the flags. It shows at depth
10, in about 12 s, that no tag is in two stages, that no port event or task
management request is taken twice, that one issue event at a time is in S1
to S3, and that an issue event taken while another is in S4 names another
channel, which stays claimed while its event is in the pipeline. The same
properties also pass on the design with the flags.

| Check | With `source_busy` (2f64825) | Without it |
|---|---|---|
| flags block only what the tag stall blocks, issue source excepted | proved, depth 10 | no flags |
| flags block the issue source alone | cover reached at step 269 | no flags |
| second die command after the first, two channels released together (probe) | 6 cycles | 4 cycles |
| no tag in two stages, no port event taken twice, issue events one at a time on distinct channels | proved, depth 10 | proved, depth 10, 12 s |
| `test-formal-tag-stall-planted` (S2 left out of the stall check) | fails the flag property | fails "taken twice" |
| `test-tag-engine` | passes (clean-checkout CI run of a1a4fb9) | passes |
| `test-mutants` | fault 8 survived, listed as equivalent | fault 8 retired, 7 caught, 0 survived (6 min 41 s) |
| `test-top-smoke`, `test-top-abort` (`TOP_SEED` 1) | pass (clean-checkout CI run of a1a4fb9) | pass at a4b06a9 (1302.5 us and 3262.4 us simulated) |
| plain out-of-context run, seeds 1 to 4 (MHz, 106 target) | 120.44, 122.96, 114.51, 120.61 (the out-of-context record, same RTL) | 118.82, 124.75, 124.89, 118.69 |

Fault 8's line is gone with the flags, so `scripts/mutants.py` retires it.
Faults 9 and 10 point at lines that moved up by six and keep their text.

## Not checked

The proofs start from reset, so their base case covers only the 256 cycles
of the context clear, and the induction carries the rest. The planted copy
therefore fails in the induction step, not with a trace from reset. The cut
memories make the proofs say nothing about context contents, which the
benches and the Murphi models check. Only the plain out-of-context run
(`flow/ooc.sh`, 3,745 LUT4 in nextpnr's count) was repeated after the
change, not the run with registered ports. The die commands' earlier start
was measured on the probe only, not at the pins. `test-mutants` was run with
`BUILD` in the environment. Given on the make command line instead, `BUILD`
reaches the copies' own make runs through `MAKEFLAGS`, so every copy built
into one folder. A first run made that way failed three of the clean
checks (a compiler killed, a compiler bus error and the front bench with 53
errors), which the copies' shared folder can explain but which was not
traced further.
