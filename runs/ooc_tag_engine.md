# Out-of-context timing of the tag engine

The tag engine (`rtl/core/tag_engine*.sv`) was placed and routed alone with
`flow/ooc.sh tag_engine 106 ...` on seeds 1 to 4, side by side, against the
106 MHz out-of-context target for core_clk (80 MHz). `make ooc-tag-engine`
repeats the run and fails unless every seed meets 106 MHz. Four rounds were
needed. Each round below names the worst path of the round before it and the
change that removed it.

## Round 1

The first version followed the four stages of the specification literally.
The context RAM's output fed the rules directly in S2, and the selector read
the post FIFO's head straight from its block RAM. A DP16KD output takes
4.26 ns after the clock, so both paths started with half the cycle gone. The
worst ran from the post FIFO through the tag comparison with S1 to S3, the
priority and the tag multiplexer into S1:

```
Info:   clk-to-q  4.26  4.26 Source posts.mem.0.0.DOB0
Info: 6.70 ns logic, 6.09 ns routing
ERROR: Max frequency for clock 'clk': 78.19 MHz (FAIL at 106.00 MHz)
```

## Round 2

The context word is now registered in the fabric as it leaves the block RAM
(S2), and the rules run on that register in S3, with the write-back in S4.
The tag stall compares against S1 to S4. Both FIFOs gained a fabric output
register, so no block RAM output drives logic. The worst path then ran from
`s4_tag` through the selector into the task management state machine, which
watched the selector's pick.

```
Info: 2.52 ns logic, 7.32 ns routing
ERROR: Max frequency for clock 'clk': 101.69 MHz (FAIL at 106.00 MHz)
```

## Round 3

The task management state machine now follows the abort event in S1
instead of the pick. The worst path became the post source: the 9-bit count
of unprocessed `post_done` pulses was tested for zero in front of the
selector, whose carry-chain priority then drove a four-level tag
multiplexer.

```
Info: 2.84 ns logic, 7.21 ns routing
ERROR: Max frequency for clock 'clk': 99.50 MHz (FAIL at 106.00 MHz)
```

## Round 4

A registered flag now says that unprocessed `post_done` pulses exist, and
the selector chooses the tag and kind in two halves of the source list side
by side, so the path into S1 no longer waits for the one-hot pick. Every seed
meets the target. The worst path is now the pick's carry chain into the
source busy flags and the die-queue offer:

```
Info: 2.52 ns logic, 6.56 ns routing
Info: Max frequency for clock 'clk': 110.13 MHz (PASS at 106.00 MHz)
```

Two small changes followed before the RTL was committed: a pop now checks
that its die list is still linked, and only die done releases a die through
the die-done port. The committed RTL was run again with `make
ooc-tag-engine`. Its worst path (seed 3) runs from the write stage's context
register through the append decode into the write enable of the next-tag
distributed RAM:

```
Info:      setup  0.27  9.09 Source die_queues.next_tag.0.24$DPRAM_COMB3.WRE
Info: 2.28 ns logic, 6.81 ns routing
seed 3
clk                                        110.02 MHz  target   106.00 MHz  met
```

## Results

| Seed | Round 1 (MHz) | Round 2 (MHz) | Round 3 (MHz) | Round 4 (MHz) | Before the port work (MHz) |
|---|---|---|---|---|---|
| 1 | 80.06 | 101.69 | 105.53 | 110.13 | 116.62 |
| 2 | 78.19 | 108.57 | 105.16 | 114.21 | 112.98 |
| 3 | 79.67 | 101.72 | 99.50 | 119.20 | 110.02 |
| 4 | 79.46 | 107.05 | 105.31 | 117.86 | 116.80 |

| Resource (committed RTL, plain run) | Used | Estimate in the requirements |
|---|---|---|
| LUT4 (nextpnr, carry cells counted as two) | 3,773 | 5,000 |
| of which distributed RAM (next-tag table, 256 x 8) | 32 TRELLIS_DPR16X4 | |
| flip-flops | 2,470 | |
| EBR | 6 | 8 |

The six EBRs hold the context RAM (256 words of 96 bits, three EBRs), the
`tag_out` FIFO (512 entries of 68 bits, two) and the post FIFO (256 entries,
one). The 256-bit `expect_data` vector and the per-die heads and tails are
flip-flops.

The extra pipeline stage adds one cycle to every event and widens the tag
stall to four stages. An issue event reserves its die and channel port when
the die-queue logic offers it, which takes the place of the die-queue stall.
The runs above time no port path, because nextpnr does not time paths from
or to the ports of an out-of-context design.

## Port paths

When the whole design was placed and routed, its worst core_clk path
(18.8 ns against 12.5 ns) started in another unit, entered the tag engine at
`die_done_valid` and ran through about twenty LUT levels of the selector
(`source_valid`, the tag stall compares, `source_pick`, `pick_tag`,
`pick_any` and the die-queue `offer_taken`) into a register. Every input of
the tag engine comes from a unit placed elsewhere on the die, so each such
path also carries several ns of routing.

`make ooc-tag-engine-ports` runs `flow/ooc_ports.sh`, which reads the
unit's port list from yosys `write_json` after `read_slang` and
`hierarchy`. `scripts/ooc_ports.py` writes a wrapper in which a flip-flop
drives every input except the clock and every output feeds a flip-flop, all
on the unit's clock. The pre-place script `scripts/ooc_ports_place.py` keeps
the input registers in columns 2 to 8 and the output registers in columns
116 to 122, so the unit lies between them and every port path crosses part
of the die. With the wrapper alone (no regions) the registers were placed
beside the logic, and the old RTL met 106 MHz on every seed (117.8 to
123.7 MHz), so the regions are needed to see the problem.

`make test-ooc-ports` checks the wrapper itself on seed 1 with a probe that
has six dependent 32-bit adds between its input and a register
(`tests/cases/ooc_ports_deep_input.sv`). It fails unless the plain run meets
106 MHz and the wrapped run misses it:

```
plain     485.44 MHz  target   106.00 MHz
wrapped    62.55 MHz  target   106.00 MHz
```

Every event input (`submit`, `grant`, `data_rx`, `tm_req`, `egress_done`,
`die_done`, each with its valid) and `post_done`, `link_up` and
`link_down` are now copied into registers, and the selector, the rules, the
task management state machine and the link-loss walk read only the copies.
A port is still answered with ready from the write stage, so each handshake
and the event order rules are unchanged. The copy of a valid drops in the
cycle after its ready, so an event presented right after the last one's
ready is never taken twice. Each event reaches the selector one cycle later
than before. The ready answers and `stale_event` are registered beside S4
instead of being decoded from it, and every other output already left from
a register.

The testbench now checks that no ready is shown without its valid on any
event port, and a new test offers four grants back to back, each in the
cycle after the last one's ready. With the grant copy's valid left on in
that cycle, the bench reported `grant_ready without grant_valid` and two of
the four tags never got a die command.

The wrapped runs of the old RTL missed on seeds 1 and 4, but their worst
paths were inside the unit as well (seed 4 ran from the post FIFO head
through the selector, 2.54 ns logic and 7.78 ns routing), so the wrapper did
not single out the full design's input path. With the inputs registered the
wrapped runs met 106 MHz on every seed and the plain runs 111.40 to
117.37 MHz, wrapped seed 3 only just (107.92 MHz, from
the write stage's context through the append decode into the next-tag RAM's
write enable).

Two output-side paths were then cut as well. `link_walk_busy` is now a
register, one cycle late at both ends. Its rise is hidden because `link_up`
falls in the cycle of `link_down`, and its fall only holds QUEUE STATE one
cycle longer. The head register of both FIFOs is now refilled only once it
is empty, so `tag_out_ready` reaches only the FIFO's `not_empty` flag
instead of its address carry and the block RAM address. An item or a post
can leave every other cycle, far above their rate. The deepest input path
left is `die_cmd_ready` into the channel port flags (one LUT).

With those changes every wrapped seed met (108.37 to 111.72 MHz), but the
plain run missed on seed 1 at 94.06 MHz. Its worst path ran from `s4_tag`
through the tag stall compare, the priority carry chain and two more LUTs
into a register (2.81 ns logic, 7.82 ns routing), the path that had been
at 110 MHz before. The busy and tag stall check is now registered, and the
selector picks only in a cycle whose S1 is empty, so the check a cycle old
still covers every event in S2 to S4. No source changes its tag while it
stays valid, except the purge walk when it restarts, and a restart withholds
the purge source for a cycle. The selector now reads only that register,
the source valids and `s1_valid`. Events enter the pipeline at most every
other cycle and take one more cycle to reach S1. The bench checks at every
cycle that no tag is in two of S1 to S4, and a new test loses the link a
second time 1 to 11 cycles into the walk. Without the S1 condition the
check failed at once (`tag 1 in S1 and S2 at once`), and without the
restart mask it failed in the new test (`tag 0 in S1 and S3 at once`).

Most of the worst wrapped and plain paths now start at the write stage's
die index or context and run through the die-queue updates (busy and claim
flags, the next-tag RAM write enable). Wrapped seed 3 runs from `clearing`
into `s1_tag`.

```
Info:   clk-to-q  0.40  0.40 Source unit.next_die_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: 1.84 ns logic, 7.23 ns routing
seed 4
clk                                        110.27 MHz  target   106.00 MHz  met
```

| Seed | Wrapped, before (MHz) | Wrapped, inputs registered (MHz) | Wrapped, outputs and FIFO (MHz) | Plain, outputs and FIFO (MHz) | Wrapped, committed (MHz) | Plain, committed (MHz) |
|---|---|---|---|---|---|---|
| 1 | 104.10 | 111.92 | 111.19 | 94.06 | 111.81 | 120.44 |
| 2 | 108.65 | 110.02 | 108.37 | 117.00 | 118.75 | 122.96 |
| 3 | 107.03 | 107.92 | 109.94 | 112.16 | 117.41 | 114.51 |
| 4 | 96.95 | 110.38 | 111.72 | 115.58 | 110.27 | 120.61 |

`make test-tag-engine` passes, and the top-level short tests (smoke,
frames, abort, reset and drift, `TOP_SEED` 1) pass on commit 92ec3c0.

The wrapper was also run once (seed 1) on two other core_clk units, as they
stood at commit 430ca05:

| Unit | Wrapped (MHz) | Worst path |
|---|---|---|
| `arbiter` | 118.13 (seeds 2 to 4 with `make ooc-arbiter-ports`: 125.13, 126.20, 129.28) | the registered `rst_n` across the die and back into the find stage |
| `transport_front` (`OOC_CLOCK=core_clk`) | 73.34 | the registered `link_walk_busy` through the egress into `tag_out_ready` and on into the egress skid buffer |

The front's path is combinational from an input to an output and also
feeds the unit's own logic, so in the wrapper it crossed the die to the
output registers and back (2.19 ns logic, 11.44 ns routing). In the full
design it runs from the tag engine's `link_walk_busy` through the front and
back into the tag engine's `tag_out` FIFO.

The wrapper's distance is a model. The regions fix how far the port
registers are from each other, not where the other units will sit, and
nextpnr reports only the worst path, so a port path shorter than the
unit's worst internal path is not measured. The wrapper is not a check of
hold or of paths between clocks.

At commit 5733b27, whose tag engine RTL is unchanged since 8c4af65,
`make ooc-tag-engine-ports` on seeds 1 and 2 gave 111.81 and 118.75 MHz,
the figures of the committed column above. The front's wrapped run, which
missed at 73.34 MHz here, now meets 106 MHz on seeds 1 and 2 (112.18 and
113.66 MHz): the front takes `link_walk_busy`, `link_up` and `link_down`
into registers and `tag_out` through a skid buffer, so `tag_out_ready` is a
register (see the front's record). On a synthesis of the tag engine alone,
every output comes from a register and every input meets at most one LUT
before a register.

## After the port close and the pop look-ahead

On 2251b2e (tag engine RTL of 7f4bd7d, with `die_cmd_close` and the die
queues' pop values read a cycle ahead), `make ooc-tag-engine` meets 106 MHz
on every seed and `make ooc-tag-engine-ports` misses on seed 4:

| Seed | plain (MHz) | wrapped (MHz) |
|---|---|---|
| 1 | 131.13 | 107.69 |
| 2 | 120.92 | 114.53 |
| 3 | 119.20 | 111.83 |
| 4 | 118.95 | 102.59 |

The wrapped seed 4's worst path runs from the registered `post_done` input
through the selector's pick and the post count's carry chain into the die
queues' pick, 12 logic cells (2.54 ns logic, 7.21 ns routing). In the
whole design core_clk meets on golden seeds 1 and 3 and on every update
seed of 78a2ecc.
