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

| Seed | Round 1 (MHz) | Round 2 (MHz) | Round 3 (MHz) | Round 4 (MHz) | Committed (MHz) |
|---|---|---|---|---|---|
| 1 | 80.06 | 101.69 | 105.53 | 110.13 | 116.62 |
| 2 | 78.19 | 108.57 | 105.16 | 114.21 | 112.98 |
| 3 | 79.67 | 101.72 | 99.50 | 119.20 | 110.02 |
| 4 | 79.46 | 107.05 | 105.31 | 117.86 | 116.80 |

| Resource (committed RTL) | Used | Estimate in the requirements |
|---|---|---|
| LUT4 (nextpnr, carry cells counted as two) | 3,763 | 5,000 |
| of which distributed RAM (next-tag table, 256 x 8) | 32 TRELLIS_DPR16X4 | |
| flip-flops | 2,247 | |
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
instead of being decoded from it. Every other output already left from a
register except `link_walk_busy`, which is one LUT from three registers.
The deepest input paths left are `die_cmd_ready` into the channel port flags
(one LUT) and `tag_out_ready` into the refill of the `tag_out` FIFO's head
(a LUT, the 9-bit address carry and the block RAM address).

The testbench now checks that no ready is shown without its valid on any
event port, and a new test offers four grants back to back, each in the
cycle after the last one's ready. With the grant copy's valid left on in
that cycle, the bench reported `grant_ready without grant_valid` and two of
the four tags never got a die command.

The wrapped runs of the old RTL missed on seeds 1 and 4, but their worst
paths were inside the unit as well (seed 4 ran from the post FIFO head
through the selector, 2.54 ns logic and 7.78 ns routing), so the wrapper did
not single out the full design's input path. The wrapped runs on seeds 1 to
4 now meet 106 MHz, and their worst paths
are inside the unit (the post FIFO head through the tag stall and priority,
and the die-queue pick into the next-tag RAM write enable):

```
Info:   clk-to-q  0.40  0.40 Source unit.s4_context_TRELLIS_FF_Q_21.Q
Info:      setup  0.27  9.27 Source unit.die_queues.next_tag.0.7$DPRAM_COMB3.WRE
Info: 2.10 ns logic, 7.16 ns routing
seed 3
clk                                        107.92 MHz  target   106.00 MHz  met
```

| Seed | Wrapped, before (MHz) | Wrapped, after (MHz) | Plain, after (MHz) |
|---|---|---|---|
| 1 | 104.10 | 111.92 | 111.74 |
| 2 | 108.65 | 110.02 | 113.15 |
| 3 | 107.03 | 107.92 | 111.40 |
| 4 | 96.95 | 110.38 | 117.37 |

The wrapper was also run once (seed 1) on two other core_clk units, as they
stood at commit 430ca05:

| Unit | Wrapped (MHz) | Worst path |
|---|---|---|
| `arbiter` | 118.13 | the registered `rst_n` across the die and back into the find stage |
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
