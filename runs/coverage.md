# Line coverage per unit

`release-coverage` (`mk/unit_coverage.mk`) measures Verilator line coverage
of `rtl/` over every testbench of the design. It merges the runs of
`release-top-coverage`, which builds the short top-level bench with
`--coverage-line` and runs every short and long test (the long ones cut),
with the unit benches built again with `--coverage-line` and run as their CI
targets run them. A run that fails gives no data and fails the target.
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

## Results on 9f80645

| Unit | Top-level bench alone | All benches, exclusions applied |
|---|---|---|
| link | 97.8% (801 of 819) | 98.5% (805 of 817) |
| queue manager and front | 92.8% (659 of 710) | 99.4% (696 of 700) |
| arbiter | 97.8% (44 of 45) | 100.0% (44 of 44) |
| tag engine | 95.0% (513 of 540) | 98.9% (531 of 537) |
| NAND channel | 96.0% (953 of 993) | 98.8% (971 of 983) |
| mover | 99.4% (179 of 180) | 100.0% (180 of 180) |
| SDRAM controller | 98.8% (416 of 421) | 100.0% (425 of 425) |
| registers and flash port | 70.4% (373 of 530) | 100.0% (528 of 528) |
| top level and common cells | 100.0% (113 of 113) | 100.0% (113 of 113) |
| whole | 93.1% (4,051 of 4,351) | 99.2% (4,293 of 4,327) |

Without exclusions the merged data reach 98.6% (4,293 of 4,356), and every
unit is above 90%. The unit benches add the register block's flash
commands, guard and boot check, the front's refusals and DATA OUT cases, and
the SDRAM PHY's other read captures (five more points, so the whole has
4,356 points where the top level alone has 4,351). The four files below 90%
in the top-level bench alone now stand as follows:

```
 100.0%    196 of   196  rtl/core/flash_port.sv (registers and flash port, 2 excluded)
  98.6%    273 of   277  rtl/core/ingress.sv (queue manager and front, 1 excluded)
 100.0%    332 of   332  rtl/core/registers.sv (registers and flash port)
     -      0 of     0  rtl/core/transport_front_crc32c.sv (queue manager and front, 8 excluded)
  99.2%   4293 of  4327  rtl/ in all, bar 90% for each unit and in all
coverage points excluded: 29, listed in tests/coverage_exclusions.txt
```

No directed test was added, since no unit is below the bar. The 34 points
left are reachable and not reached:

| File | Lines | What would reach them |
|---|---|---|
| `ingress.sv` | 335, 350-351, 369 | a frame at the front's port of another type with a payload, a REGISTER frame longer than one word, a taken DATA OUT shorter than a page; the link layer's length checks keep these from the pins, so only the front bench can send them |
| `tag_engine.sv` | 861-866 | a link loss while an ABORT TASK SET walk is running |
| `link_control.sv` | 106 | the host's clock stopping again while the link settles after its return |
| `link_retry.sv` | 347-348 | an ACK during a replay that acknowledges frames not yet sent again, which moves the send point |
| `link_rx_align.sv` | 130, 272, 357, 383, 389 | a lane that needs a delay of three words, a pattern word matching at more than one rotation, time-outs of the marker search and of the check, a marker missing in the check and a skew over three words |
| `link_rx_train.sv` | 113-115, 119 | training blocks failing their check several times in a row, which starts a realignment, and the training pattern ending inside a block |
| `nand_bus.sv` | 355-362 | a strobe group the die never returns, replaced by zeros |
| `nand_channel.sv` | 777 | a core_clk reset while a die holds a pending, ready or done operation |
| `nand_train.sv` | 238, 467-468 | a bit's capture point more than a beat before bit 0's, which the trainer moves by a full beat, and a die whose parameter page signature is not found, which ends training untrained |

## Run times

`make -j2 -k release-coverage` from a clean build folder took 49.2 minutes
on a machine loaded to 10 to 20 on 15 cores. The unit benches were built
and run first (15.3 minutes, the NAND back end and the register bench the
longest), then the top-level bench was built (7 minutes) and its ten tests
ran two at a time (27.5 minutes, `long_share` the longest at 601 s). The
unit benches' runs themselves take 3.6 minutes together.

## What failed or went unchecked

At 9f80645 the tag engine's replay of `murphi_pipe_append_while_lost` fails
at 8 of its 13 offsets (no POST for tag 1, and a die command the case does
not expect), in the coverage build and in the plain build of
`test-tag-engine-murphi_pipe_append_while_lost` alike. `release-coverage`
therefore stopped without its report, and the figures above come from the
same script run on the merged data of every other bench. The replays' own
lines are all reached elsewhere, so the figures do not depend on them.

Verilator counts no point in package functions or continuous assignments,
so `timaru_pkg.sv`, the other packages, `link_layer.sv`, `nand_crc32c.sv`
and `timaru_clocks.sv` have no coverage point. `sync_pulse.sv` is
instantiated nowhere and no bench elaborates it. The report lists these
files. `release-top-coverage` keeps its own check of the whole of `rtl/`
against the top-level bench alone, which passes at 93.1% and leaves the
register block below 90%.
