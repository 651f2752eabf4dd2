# Line coverage per unit

`release-coverage` (`mk/unit_coverage.mk`) measures Verilator line coverage
of `rtl/` over every testbench of the design. It merges the runs of
`release-top-coverage`, which builds the short top-level bench with
`--coverage-line` and runs every short and long test (the long ones cut),
with the unit benches built again with `--coverage-line` and run as their CI
targets run them. A run that fails gives no data and fails the target,
and a run whose CI target is a listed known miss is left out.
`scripts/top_coverage.py --units` then applies the bar of 90% to each unit
and to the whole, after removing the lines of `tests/coverage_exclusions.txt`.

## Units

The units are those of the design's size table, with the top level and the
common cells as one more. The script fails on a file of `rtl/` that no unit
or more than one unit names, and with `--units` on a unit without data.

| Unit | Files |
|---|---|
| link | `rtl/link/*` |
| queue manager and front | `transport_front*`, `queue_manager`, `ingress`, `egress`, `egress_queue` |
| arbiter | `arbiter` |
| tag engine | `tag_engine*` |
| NAND channel | `nand_backend`, `nand_channel`, `nand_bus`, `nand_phy_x1`, `nand_train`, `nand_fifo`, `nand_pkg` |
| mover | `nand_mover`, `nand_mover_lane`, `nand_crc32c` |
| SDRAM controller | `rtl/sdram/*` |
| registers and flash port | `registers`, `flash_port` |
| top level and common cells | `rtl/top/*`, `rtl/common/*` |

The unit benches counted are the register bench (every test of its list)
and the register smoke bench with each image, the front, arbiter and tag
engine benches, the tag engine's replays of the cycle model's
counterexamples, the link CRC, stream, far-end model and pin benches, the
SDRAM bench in its three read captures with the runs of `test-sdram`, the
crossing FIFO alone at both depths, and the NAND CRC, PHY and back-end
benches (the back end at both ends of the tDQSRE range).

## Exclusions

An exclusion names a file, a line or range and a reason. Every excluded line
must be a coverage point that no run reached, every exclusion must remove at
least one point, and an unparsed line, a file or line that does not exist or
a line excluded twice fails the report. A shift of the RTL's lines therefore
fails the report until the list is brought up to date, unless an exclusion
lands on another unreached point.

The list removes 29 points. Fourteen entries are default arms of cases that
name every value of their state or operation, where every assignment gives a
named value, so no run and no hardware can take them. The step matrix of
`transport_front_crc32c.sv` is a constant function evaluated during
elaboration. In `nand_channel.sv` every job passes through `job_last`, but
Verilator folds the function into the condition that calls it: the
generated code registers its six points and increments none, so no run can
count them.

## Results on e8025af

`make -j2 -k release-coverage` passes on e8025af from an empty build
folder. The top-level list then held 24 tests, of which three are listed
known misses (`clock_glitch_short_high`, `murphi_queued_abort_set`,
`murphi_sq_head_after_abort`), and the tag engine's replays five cases, one
a known miss (`murphi_pipe_append_while_lost`). Those four runs were left
out and every other run passed.

| Unit | Top-level bench alone | All benches, exclusions applied |
|---|---|---|
| link | 97.6% (799 of 819) | 98.5% (805 of 817) |
| queue manager and front | 95.6% (679 of 710) | 99.4% (696 of 700) |
| arbiter | 97.8% (44 of 45) | 100.0% (44 of 44) |
| tag engine | 95.3% (508 of 533) | 98.9% (524 of 530) |
| NAND channel | 96.0% (953 of 993) | 98.8% (971 of 983) |
| mover | 99.4% (179 of 180) | 100.0% (180 of 180) |
| SDRAM controller | 98.8% (416 of 421) | 100.0% (425 of 425) |
| registers and flash port | 71.1% (377 of 530) | 100.0% (528 of 528) |
| top level and common cells | 100.0% (113 of 113) | 100.0% (113 of 113) |
| whole | 93.6% (4,068 of 4,344) | 99.2% (4,286 of 4,320) |

Without exclusions the merged data reach 98.6% (4,286 of 4,349), and every
unit is above 90%. The unit benches add the register block's flash
commands, guard and boot check, the front's refusals and DATA OUT cases, and
the SDRAM PHY's other read captures (five more points, so the whole has
4,349 points where the top level alone has 4,344). The four files below 90%
in the top-level bench of 9f80645 now stand as follows:

```
runs left out as known misses: clock_glitch_short_high murphi_queued_abort_set murphi_sq_head_after_abort murphi_pipe_append_while_lost
 100.0%    196 of   196  rtl/core/flash_port.sv (registers and flash port, 2 excluded)
  98.6%    273 of   277  rtl/core/ingress.sv (queue manager and front, 1 excluded)
 100.0%    332 of   332  rtl/core/registers.sv (registers and flash port)
     -      0 of     0  rtl/core/transport_front_crc32c.sv (queue manager and front, 8 excluded)
  99.2%   4286 of  4320  rtl/ in all, bar 90% for each unit and in all
coverage points excluded: 29, listed in tests/coverage_exclusions.txt
```

The first run, on 9f80645 with the ten top-level tests of that commit, gave
the same merged figures but for the tag engine, which had seven points more
before `source_busy` was removed (99.2%, 4,293 of 4,327 in all). The
top-level bench alone gave 93.1% there, with `flash_port.sv` at 70.7%, `registers.sv` at
70.2%, `ingress.sv` at 86.7% and `transport_front_crc32c.sv` at 0%.

No directed test was added, since no unit is below the bar. The 34 points
left are reachable and not reached:

| File | Lines | What would reach them |
|---|---|---|
| `ingress.sv` | 335, 350-351, 369 | a frame at the front's port of another type with a payload, a REGISTER frame longer than one word, a taken DATA OUT shorter than a page; the link layer's length checks keep these from the pins, so only the front bench can send them |
| `tag_engine.sv` | 855-860 | a link loss while an ABORT TASK SET walk is running |
| `link_control.sv` | 106 | the host's clock stopping again while the link settles after its return |
| `link_retry.sv` | 347-348 | an ACK during a replay that acknowledges frames not yet sent again, which moves the send point |
| `link_rx_align.sv` | 130, 272, 357, 383, 389 | a lane that needs a delay of three words, a pattern word matching at more than one rotation, time-outs of the marker search and of the check, a marker missing in the check and a skew over three words |
| `link_rx_train.sv` | 113-115, 119 | training blocks failing their check several times in a row, which starts a realignment, and the training pattern ending inside a block |
| `nand_bus.sv` | 355-362 | a strobe group the die never returns, replaced by zeros |
| `nand_channel.sv` | 777 | a core_clk reset while a die holds a pending, ready or done operation |
| `nand_train.sv` | 238, 467-468 | a bit's capture point more than a beat before bit 0's, which the trainer moves by a full beat, and a die whose parameter page signature is not found, which ends training untrained |

## Run times

On e8025af the run took 107.2 minutes on a machine loaded to 14 to 28 on 15
cores. The unit benches were built and run first (22 minutes), then the
top-level bench was built (33 minutes, most of them one generated C++ file),
and its 21 runs went two at a time (52 minutes). The unit benches' runs
themselves took 4.0 minutes together, the NAND back end 88 s and the SDRAM
bench 57 s of it. The longest top-level runs were the throughput runs (638
to 747 s), `long_share` (478 s), `linkloss_data_race_sweep` (452 s) and
`drift` (426 s). On 9f80645, with ten top-level tests and less load, the
whole run took 49.2 minutes.

## What failed or went unchecked

The replay of `murphi_pipe_append_while_lost` failed at 8 of its 13
offsets on 9f80645, in the coverage build and in the plain build of its CI
target alike, and again in the coverage build of 189d06a. It stopped
`release-coverage` before its report both times, and the figures of
9f80645 come from the same script run on the data of every other bench. It has
since been listed as a known miss, which led to leaving such runs out.

`release-top-coverage` still runs every top-level test, the three known
misses too, and a failing run stops it. It was not run on e8025af. Its check
of the whole of `rtl/` against the top-level bench alone passes on these
data at 93.6% and leaves the register block at 71.1%.

Verilator counts no point in package functions or continuous assignments,
so `timaru_pkg.sv`, the other packages, `link_layer.sv`, `nand_crc32c.sv`
and `timaru_clocks.sv` have no coverage point. `sync_pulse.sv` is
instantiated nowhere and no bench elaborates it. The report lists these
files. A unit bench added later counts only once it is listed in
`COVERAGE_BENCHES` with its own build flags and runs.
