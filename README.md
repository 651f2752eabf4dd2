# timaru-ufs controller

Production image of the flash storage module's controller: a UFS-style
transport engine with 32 queue pairs and 256 tags, eight ONFI NV-DDR2
channels of four dies and a 64-bit SDR SDRAM buffer, on an LFE5U-85F speed
grade 8 in CABGA756, behind an eight-lane LVDS link each way.

## Running it

The test command is

    make test

It runs every CI target (`TEST_TARGETS` in `mk/*.mk`) side by side through
`scripts/run_tests.py`, which prints one line per target and closes with
`N passed, N failed`. A target listed in `tests/known_misses.txt` may fail
without failing the run, and a listed target that passes is reported so the
list can be brought up to date. CI calls
it from `.ci/run`. The tools come with the machine image (yosys with
read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus 13); `.ci/run` checks
for them and installs the Debian packages it needs.

    make release      # out-of-context runs, four place-and-route seeds of each image, long runs,
                      # coverage, netlist smoke test, I/O cell check
    make pnr          # both images: synthesis, four place-and-route seeds each, hold fix,
                      # bitstreams, timing summary, boot addresses
    make pnr-png      # the placement picture of the golden image's released seed
    make model        # Murphi protocol models (rumur), outside CI

`make pnr` places with the floorplan of `constraints/floorplan.py`
(`doc/floorplan.rst`) and lets nextpnr fail a seed that misses a clock;
`PNR_TIMING=--timing-allow-fail` keeps the routed result of such a seed for
study. nextpnr writes its outputs either way. `scripts/pnr_summary.py` then
runs `scripts/routed_timing.py` on every seed: setup and hold over every
endpoint from the routing run's SDF, each clock crossing's data paths against
the bounds of `doc/crossings.csv`, and a cross-check of every clock's worst
path against nextpnr's report (`doc/clocks.rst`, section Crossings).
Each seed is first placed and routed into its `unfixed` folder; where that
run meets every clock in nextpnr and misses the routed check on hold alone,
`flow/hold_fix.sh` runs the same command again with `flow/hold_fix.py`
after routing, which lengthens the routed arc of each hold miss
(`doc/clocks.rst`, section Hold fix). The summary fails a fixed seed whose
setup or crossing figures differ from its first run's, and a released seed
with any hold miss.

`flow/ooc.sh` places one unit out of context. nextpnr leaves an
out-of-context design's ports untimed, so `flow/ooc_ports.sh` wraps a
single-clock unit with a register on every port bit, placed at the die's
left and right edges, which times the unit's input and output paths over a
distance (`make ooc-tag-engine-ports ooc-arbiter-ports`; `test-ooc-ports`
checks the wrapper against a probe with a deep input path).

`build/` is where every output goes (a link to a folder under `/var/cache`
on the development machine; any folder works, set `BUILD=`).

## Layout

| Folder | Contents |
|---|---|
| `doc/` | interface, specification, budgets, pin, clock and floorplan plans, I/O timing, design review, test plan, verification |
| `rtl/` | synthesizable SystemVerilog, one folder per unit |
| `constraints/` | the LPF, the only source of pins, I/O standards and frequencies, and the floorplan script |
| `sim/` | ECP5 primitive models, die, SDRAM and link far-end models |
| `tb/` | unit testbenches and the top-level testbench |
| `model/` | C++ reference model, Murphi protocol models |
| `scripts/`, `flow/` | checks, flow scripts, report readers |
| `tests/` | test inputs (`cases/`), known misses, planted-fault table |
| `runs/` | records of the runs that decided something, with report excerpts |

## Release 1.0 and the changes since

Release 1.0 is commit 6813ece (`runs/pnr_full_routed.md`,
`runs/top_long_runs.md`). Since then the RTL has changed in these places,
and both images were placed and routed afresh on the RTL of f71a705 with
the floorplan of 78a2ecc, released on golden seed 7 and update seed 4
(35201bd), and their hold misses lengthened by the flow's hold fix of
760dbb7, which is part of `make pnr`. No other ECO or patch of a layout was
used.

- The tag engine's `source_busy` flags are removed (a4b06a9, k-induction
  proof), its die queues offer a command only while the channel's
  `die_cmd` port is empty and open (43d8440), a nand_clk DOMAIN RESET
  closes those ports 16 core_clk cycles before the reset (7f1b5c4), and a
  pop's tail compare and next pointer are read a cycle ahead (7f4bd7d).
- The link layer has an alignment watch (2601e0e), turns a reset of rx_clk
  or tx_clk alone into the link-loss sequence (c11b0de), stops its
  forwarded clock at a loss during training instead of sending zero words
  (1106aee), and drives its gearbox resets and edge clock stops from flops
  (4a75c7a).
- The NAND back end opens a channel's `die_cmd` only after its start-up
  (43d8440), drops done events held at a core_clk reset (8939cea), trains
  its reads with a cycle flag in the signature, a half-beat eye minimum and
  one beat for all bits (5b1b838) with a registered verdict (6ff8b79), and
  picks its done events in fewer logic levels (6bcaf8e).
- The SDRAM scheduler's registers take three local copies of the
  controller's reset (6ff8b79).
- The link layer's retry unit reports the kind of control frame it took,
  so a NAK requested in the cycle an ACK is chosen is sent behind that ACK,
  and the 16 us NAK hold and NAKS SENT start only from a NAK that left
  (f71a705).
- The front drops every item queued for the link before a loss and keeps
  frames taken before it (3ce6df9).
- The flash guard judges address bits 22 to 0 (7ccac21), and BOOT CONFIRM
  confirms only the boot record the update image started with (7eb2f31).
- `sync_pulse`, which nothing instantiated, is removed.
- The floorplan leaves the data stages between each channel and its mover
  lane without a region (78a2ecc).
- `make pnr` places each image's released seed as well as `SEEDS` (35201bd),
  and fixes the hold misses of each seed that misses on hold alone (fc33a8c,
  760dbb7).

`make pnr` now builds, places, routes and packs both images: the golden
image (`UPDATE_IMAGE=0`, next boot address 0x400000) and the update image
(`UPDATE_IMAGE=1`, boot address 0), four seeds each. Every figure below that
comes from place and route names its image.

## Status

The figures below name the commit and the run record they come from. The
CI figures are from the clean-checkout run of 4b71b79 (`.ci/run`), unless a
row names 35201bd.

### Met

| Item | Figure | Where it comes from |
|---|---|---|
| pin and bank plan, frozen | 284 pins of 365, one VCCIO per bank, every rule of the plan checked against the package database | `make test-pins`, plan frozen at 9982628 (`doc/pins.rst`) |
| every interface flop in its I/O cell | in both images all 266 port bits of the routed design found and located as the LPF gives; 242 with their registers in their I/O cells on the expected clock, 19 listed exceptions, each with its reason | `scripts/check_io_cells.py` on golden seed 7 and update seed 4 of f71a705, `doc/io_timing.rst` |
| clock plan check (DR11) | every FREQUENCY line matches the PLL and divider settings in the RTL | `make test-pins` (`scripts/check_clocks.py`) |
| crossing table | one row for each of the 35 synchronizer instances of the RTL with its real cell, and no row without one; a missing row, a row for an absent instance and a wrong cell each fail | `test-crossings` (`scripts/check_crossings.py`) |
| clock crossings | every data crossing of every seed of both images is within its bound; closest nand_clk to nand_dqs_clk 1.305 ns of 1.5 (update seed 1), largest nand_clk to core_clk 7.03 ns of 10 (golden seed 1) | `scripts/routed_timing.py` in `make pnr` on f71a705, `runs/pnr_full_routed.md` |
| every clock met in nextpnr on the released seed and one other | golden image on seeds 2, 3, 5, 7 and 8 of 1 to 8, update image on seeds 1 to 4; released golden seed 7: core_clk 90.12 MHz (80), nand_clk 107.50 (100), sdram_clk 148.70 (133.33), nand_dqs_clk 148.30 (100), rx_clk 111.56 (100), tx_clk 241.60 (100); released update seed 4: 90.26, 106.51, 143.04, 140.61, 123.90, 227.12; the routed check with 0.45 ns of assumed uncertainty finds no setup miss on either (worst golden nand_clk 0.248 ns, update sdram_clk 0.059 ns); the update image's release summary is met (seed 4, and seed 1 as the other) | `make pnr` on f71a705 (floorplan of 78a2ecc), golden seeds 5 to 8 on the same synthesis, the hold fix of 760dbb7, `runs/pnr_full_routed.md` |
| hold in the routed check | no hold miss on golden seed 7, update seed 4 and update seed 1, worst hold slack 0.006 ns, with the skew classes of known issue 2; their first runs missed 24 checks (worst -0.048 ns), 41 (-0.065 ns) and 21 (-0.058 ns), which the hold fix covered by lengthening 24, 32 and 18 arcs; every setup and crossing figure is the first run's, nextpnr's router run again changes no net, and the routing check finds every changed net a tree and only the named nets changed | `make pnr` flow of 760dbb7 on the netlists of f71a705, `runs/pnr_full_routed.md`; `test-hold-fix` |
| bitstreams and boot addresses | every seed of both images routed and packed; the golden bitstream carries BOOTADDR 0x400000, the update bitstream none; `test-boot-address` fails on a missing, low or swapped address | `make pnr` on f71a705 (`scripts/check_boot_address.py`) |
| protocol models | 25 configurations of two Murphi models give their expected result, 13 planted protocol bugs each caught, among them a data received event linking its tag while the link is lost | `make model` on 09b2edb, 24 min 28 s, `runs/model.md` |
| protocol-model counterexamples as tests | every one of the 12 case files is read line by line and replayed in CI, the cycle-model cases at the tag engine's ports, the message-level cases at the pins; 9 pass, 3 fail on premises of their cases (known issue 11) | CI run of 35201bd, `runs/murphi_replays.md` |
| reference model | 98 unit tests written from the specification pass | `make test-refmodel` |
| out-of-context units | arbiter 174.0 to 181.9 MHz (106), tag engine 118.95 to 131.13 on seeds 1 to 4 after 7f4bd7d (106; with its ports registered at the die's edges 102.59 to 114.53, seed 4 missing), front 125.6 on seed 1 after 3ce6df9 (106), link core_clk 139.45 to 151.79, rx_clk 147.82 to 155.18, tx_clk 248.88 to 271.67 after f71a705 (106, 133, 133), registers golden 148.1 to 154.2 and update 142.0 to 151.6 after 7eb2f31 (106), SDRAM controller sdram_clk 202.7 to 213.0 (178), NAND channel 141.36 and 146.63 after 5b1b838, mover 183.4 (133) | release run of 6813ece, the runs named in the commits, and the `runs/ooc_*.md` records |
| SDRAM efficiency | 94.8% with six ports of 4 KiB traffic and refresh (above 70% required) | `runs/sdram_efficiency.md` |
| relink after clock loss | whole design at the pins with traffic in flight: first frame accepted 84.6 us after the clock returned (2 ms limit), link down 1.04 us after the host's clock stopped | `release-top-relink` on f71a705, as on 7f1b5c4 and d9fd2c4, `runs/top_long_runs.md` |
| 340 MB/s with 128 outstanding | 4 KiB reads 377.7 MB/s and the 70/30 mix 451.4 MB/s of payload over 50 ms after 2 ms of warm-up, 128 in flight at the peak, with the die model's assumed timing; all programs 314.2 MB/s (known issue 4) | `release-top-long-throughput-read`, `-mix`, `-program` on f71a705, the same figures as on 7f1b5c4 and d9fd2c4, `runs/top_long_runs.md` |
| share within 5% of weight at 128 in flight | 100,016 grants after 10,000 of warm-up over 32 queues, the window of 128 full for 86.8% of the interval: every share within 0.06% of its weight share and every queue backlogged at every one of 9,371,755 decisions, with ERASEs on two dies of each channel (known issue 17); not run again after the die queues' port rule (43d8440) | `release-top-long-share` on 1f5c47a, 129.4 minutes, `runs/top_share_soak.md` |
| line coverage, per unit | every unit at 98.5% or more and the whole at 99.2% (4,286 of 4,320) over the top-level and unit benches, with 29 unreachable points excluded; not run again on the RTL since | `make release-coverage` on e8025af (107 minutes), `runs/coverage.md`, `tests/coverage_exclusions.txt` |
| netlist smoke test | the `smoke` test passes on the synthesized netlist of the whole design (1,302.8 us, the same end as the RTL run) | `release-top-netlist-smoke` on f71a705 and d9fd2c4 |
| unit testbenches | link, front, arbiter, tag engine, registers, SDRAM, NAND back end, each seen to fail on a planted error | CI run of 35201bd |
| planted faults | every row of the fault table planted on the line that holds its original text, and every one caught (1, 2 in the constraints, 3, 4, 5, 6, 9, 10, and 11 and 12, which put back the NAK handling before f71a705); 7 and 8 retired because their text is gone or stands on several lines with a note; a row whose text has moved onto several lines fails the gate | `make test-mutants`, `test-mutants-lost`, `tests/mutants.tsv` |
| tag engine stall proof | k-induction at depth 10: no tag in two stages, no port event or task management request taken twice, issue events one at a time on distinct channels; a planted copy fails | `test-formal-tag-stall`, `test-formal-tag-stall-planted` |
| top-level tests against the reference model | smoke, frames, abort, reset, drift, and the reset, start-up, link-loss, abort sweep, queue, window and back-end tests below, each with its planted run | CI run of 35201bd, `doc/test_plan.rst` |
| each reset alone at the pins | rx_clk, tx_clk and core_clk alone (their reset synchronizer inputs held by the bench), nand_clk and sdram_clk through DOMAIN RESET (sdram on seeds 1 to 3), each in mid-traffic with each command's status checked against the reset rules and any first-cycle transfer followed; a board reset in a die's page output | `test-top-reset_rx_alone`, `-tx_alone`, `-core_alone` in CI of 35201bd; `reset_nand_alone` on d9fd2c4 (11 commands the back end held end with their failure status, 29 queued ones normally, the `die_cmd` rule bound) and on 75e3659, `reset_sdram_alone` (seeds 1 to 3) on the short build of 75e3659; `release-top-reset-board-read` on the RTL of c11b0de; `runs/top_reset_tests.md` |
| reset port rule | an assertion bound into every RTL build on 116 handshakes between units of different reset domains; its planted run fails | `test-top-reset-port-planted`, `runs/top_reset_tests.md` |
| commands during a channel start-up | READs and ERASEs sent during the start-up after a nand_clk DOMAIN RESET or after power-up, then aborted or cut by a link loss, end ABORTED and never reach their dies, and the aborted ERASEs' blocks keep their data; a nand_clk DOMAIN RESET requested 2 and 1 cycles before, in and 2 cycles after the take of an issue offer leaves no command waiting in a closed port, and no aborted command reaches its die; a bench rule in every top-level build fails a test whose `die_cmd` port shows a command the back end does not take | `test-top-abort_nand_startup`, `-linkloss_nand_startup`, `-abort_power_up_startup`, `-reset_nand_issue_race`, each with a planted run; the close sweep of the tag engine bench and `test-tag-engine-close-planted` |
| link loss and relink at the pins | `clock_glitch_short`, `linkloss_read_in_egress`, `relink_old_completion`, `relink_ignore_queue_state`, `linkloss_data_race`, `linkloss_egress_queue` (no DATA IN or READY TO TRANSFER of a tag open at either of two losses leaves after it) and `linkloss_doorbell_taken` (a DOORBELL the front took before the loss takes effect) pass, each with a planted run | CI run of 35201bd, `runs/top_link_tests.md` |
| a short clock stop during training | in the link bench, 48 stops of 1.2 to 1.9 us after the module's READY block: no other word after a READY block before the module leaves training, and a link within 2 ms (81.3 us) | `test-link-relink-glitch` and its planted run |
| a NAK due as an ACK is chosen | a payload CRC failure at the pins and a refusal for room in the link bench, each swept across the cycle in which the ACK is chosen: every bad or refused frame draws a NAK with the right ACKSEQ within 2 us, and NAKS SENT equals the NAKs the host received (227 points at host clock offsets of 100 to 300 ppm, 6 in the choosing cycle; 32 link trials, 3 in it); on ab72311, before the mend, 5 of the points and 3 of the trials drew no NAK and NAKS SENT ran ahead of the host's count | `test-top-nak_ack_race`, `test-link-nak-room` and their planted runs, fault rows 11 and 12, `runs/link_nak_ack_race.md` |
| link clock controls from flops | every CLKDIVF, IDDRX2F and ODDRX2F RST pin and ECLKSYNCB STOP pin of the link is driven by a flop, in the link layer alone and in the whole design | `test-ddr-resets`, `test-ddr-resets-top`, `test-ddr-resets-planted` |
| read training over the whole tDQSRE range | in the back-end bench, training and a read of every die succeed at 89 points from 0 to 25 ns, dies alike or 0 to 0.3 ns apart, with and without 0.4 ns of bit skew | `test-nand-sweep-*` in CI; `release-nand-sweep` on d9fd2c4 (RTL of 7f4bd7d): 0 of 1,232 points failed, every 0.1 ns from 0 to 25 ns and the narrow bands at 25 ps, in each of the four sets, `runs/nand_read_training.md` |
| flash guard and BOOT CONFIRM | PROGRAM and ERASE at every bit-23 alias of the golden region and the CONFIRMED page refused in both images; BOOT CONFIRM refused with BOOT STATUS bit 10 when the record it started with is gone, replaced or no longer tried | `test-registers` (`flash_guard_alias`, `flash_guard_alias_update`, `confirm_erased_record`, `confirm_refused_cases`) |
| aborts at every stage | ABORT TASK and ABORT TASK SET each met every stage of the tag engine part's table at the pins, with the outcome checked per stage and every aborted tag reused at once; the planted run missing tBERS fails | `test-top-abort_sweep_task`, `test-top-abort_sweep_set`, `release-top-abort-sweep-long` (114 trials, on 543265b), `runs/top_abort_sweep.md` |
| back end statuses at the pins | erased page (ERASED, no DATA IN, DATA CRC `0x25C1FE13`), an all-`0xFF` page (SUCCESS), damaged stored CRCs and a corrupted program buffer (DATA INTEGRITY ERROR, no confirm) | `test-top-erased_page_read`, `test-top-crc_fault_program`, `test-top-crc_fault_read`, `runs/top_queue_tests.md` |
| window, weight 0 and retry buffer at the pins | windows of 1 and 2 and a WINDOW write below `inflight`, exactly one grant per round for weight 0 among weight 255, the retry buffer stopping below 16 KiB outstanding | `test-top-window_limit`, `test-top-weight_zero_among`, `test-top-retry_buffer_full`, `runs/top_queue_tests.md` |
| four-state run after reset | no unknown control output in 40,000 samples over 20 us on a word-level netlist of the whole design in Icarus; a planted unknown output fails it | `make test-top-xcheck` |
| CI | clean-checkout `.ci/run` of 4b71b79: 105 of 109 targets passed, `test-hold-fix` among them, and the 4 listed known misses failed, 13 min 16 s; the later commits are run records and documents | `.ci/run` |

### Open

| Item | State |
|---|---|
| release timing, golden image | `scripts/pnr_summary.py` reports NOT MET for the golden image: seed 7 meets every clock and hold, but no other golden seed passes setup in the routed check (seeds 1 to 4 on 760dbb7, seeds 5, 6 and 8 in the run before it), and the release asks for the released seed and one other (known issue 1) |
| whole-design LUTs | 54,680 LUT4 in nextpnr's count for the golden image (65%) and 54,838 for the update image, against the estimate of 49,500 (known issue 5) |
| all-program throughput | 314.2 MB/s on 7f1b5c4, d9fd2c4 and f71a705, below 340 at the die model's tPROG (known issue 4) |
| long soak | `release-top-long-soak` fails on 7f1b5c4, d9fd2c4 and f71a705 with the same error at the same time and the same counts: a REGISTER RESPONSE came 275 us after its frame, against the bench's 200 us; the 2,712 commands each ended once with an allowed status (known issue 33) |
| share bound | `share_bound` fails: queue 0 at weight 255 settles at 22.86%, 5.62% below 31/128 (4fced8c, known issue 29) |
| failing tests | the listed known misses (known issues 11 and 27) and the release runs `share_bound` (known issue 29) and `long_soak` (known issue 33) |

## Known issues

The CI targets listed in `tests/known_misses.txt` fail and are allowed to
(known issues 11 and 27); `scripts/run_tests.py` reports each with its
reason.

1. Timing closure has little margin, and a seed that meets every clock is
   not the rule. In `make pnr` on f71a705 the golden image meets every
   clock on seeds 2, 3, 5, 7 and 8 of 1 to 8 and misses core_clk on seed 1
   (78.69 MHz) and nand_clk on seeds 4 and 6 (99.94 and 95.52), while the
   update image meets on all four; of these only golden seed 7 and update
   seeds 1 and 4 also pass setup in the routed check. The release asks for
   the released seed and one other, so the golden image's release summary
   is NOT MET. Each miss is one
   routed path of 6 to 13 levels, most of its delay in routing, and the
   paths move between units from one netlist to the next: on f71a705 the
   back end's nand_alive copy through to its report stage (core_clk, 13
   levels, 9.97 ns of routing), a channel's read-training verdict into its
   poll logic and a channel's RE_n toggle into its read data (nand_clk);
   on the runs before, the die queues' pop, a mover lane's staging
   logic, a channel's die state, the SDRAM scheduler's candidate registers,
   the flash port and the link framer. Six rounds of fixes each removed
   the paths they aimed at: boundary registers and kept synchronizers
   (eefcb0b to 0eb6129), the floorplan and the SDRAM reset and enable
   fan-outs and the NAND, link and register paths (6813ece), the done round
   robin (6bcaf8e), the SDRAM scheduler's reset copies and the trainer's
   verdict (6ff8b79), the die queues' pop (7f4bd7d) and the channels' data
   stages in the floorplan (78a2ecc), which raised nand_clk to 101.13 MHz or
   more on every seed. `runs/pnr_full_routed.md` keeps each run.
2. The routed timing check (`scripts/routed_timing.py`) rests on assumed
   clock figures, because nextpnr 0.11 counts no delay on an ECP5 global
   network, the Trellis timing database has none, and the ECP5 data sheet's
   skew table could not be consulted. It charges 0.45 ns of uncertainty to
   every setup path; on f71a705 the released seeds pass setup with it
   (golden seed 7, worst nand_clk 0.248 ns; update seed 4, worst sdram_clk
   0.059 ns), as does update seed 1, and the other nine seeds do not (worst
   -0.919 ns, nand_clk on golden seed 6). For hold it charges 0, 0.15, 0.25 or 0.45 ns by where
   the two clock pins sit on the routed clock tree (`doc/clocks.rst`). The
   hold fix of `make pnr` lengthens routed arcs until no check misses under
   these classes (golden seed 7, update seeds 1 and 4, worst hold slack
   0.006 ns), so the hold verdict is only as sound as the assumed branch,
   spine and network figures; with 0.45 ns on every check, 502 core_clk
   and 940 nand_clk checks of update seed 4 would still miss. The nand_clk
   reset global's insertion delay is an assumed 4.0 ns.
3. nextpnr 0.11 cannot report a hold violation on an ECP5 global clock: the
   shortest clock to output (0.329 ns) exceeds the largest hold time of any
   input (0.278 ns) in its model, so its hold check finds nothing. It also
   applies the delay of a clock derived through LUTs with the wrong sign;
   the hold probe (`flow/hold_probe`, in `make test-routed-timing`) has a
   real 2.2 ns hold violation that nextpnr does not list and the routed
   check fails. Only an SDF written in the routing run agrees with nextpnr's
   paths (a reloaded design's SDF differs in the carry arcs), and a routed
   full design cannot be loaded back to be routed again (the global router
   stops on the nand_clk reset global), so the hold fix places and routes a
   seed a second time, about 15 minutes, and checks that it routes as the
   first run did. Distributed-RAM
   write-to-read paths are timed by neither. nextpnr's I/O register timing
   is a set of fixed figures, and the edge-clock gearing is not timed.
4. All-program traffic cannot reach 340 MB/s at the die model's assumed
   tPROG of 350 us (Micron MT29F16G08ABACA, Features): 32 dies give at most
   352.8 MB/s with no die ever idle and the budget estimates 284 MB/s
   (`doc/budgets.rst`). The release runs of 7f1b5c4, d9fd2c4 and f71a705
   measured 314.2 MB/s over 50 ms at 128 in flight (316.9 on 5aef76a, 306.7
   on 6813ece).
5. The whole design uses 54,680 LUT4 in nextpnr's count for the golden
   image and 54,838 for the update image (65%, with carry halves and
   route-through LUTs, on f71a705) against the estimate's 49,500 (59%),
   part of it the register stages added for timing. Units over
   their LUT estimates: link 5,836 (4,000), mover 1,700 (1,300), SDRAM
   controller 4,254 (2,500), register block 3,057 (2,500).
6. The SQ rings keep only the tag of each 64-byte entry, because nothing
   else is read back, so the queue manager uses 9 EBRs where the estimate
   has 40.
7. The NAND read capture uses single-rate I/O registers with trained delays
   instead of the DQS group hardware, because nextpnr cannot route a second
   edge-clock divider on a side the link uses and the DDRDLLA lock range at
   100 MHz is not documented (`doc/clocks.rst`). Its budget rests on
   assumed die and board figures, and the 10 ns RE_n cycle has no margin
   against the mode-4 tRC.
8. The SDRAM read capture leaves 0.34 ns setup and 0.21 ns hold. The routed
   run confirms the PLL phase (18 steps, 135 degrees) and that every
   register sits in its I/O cell, but every term of the budget other than
   the phase is an assumed figure, since nextpnr's I/O timing is fixed and
   the data sheet's tables were not available (`doc/io_timing.rst`).
   Training the phase at start-up through PLL B's dynamic phase inputs
   would remove the static terms; it is not built.
9. PLL B takes its reference through the fabric.
10. The field update relies on the ECP5 reload through PROGRAMN as described
    in secondary sources; what the device does when a reload fails its CRC
    is not confirmed. The boot check's flops take inputs from logic cleared
    by core_clk's asynchronous reset, which is not proven safe.
11. The Murphi models are cut down: three commands with an abort and a link
    loss together were not run, and liveness is checked with two commands.
    Every counterexample case file is replayed in CI, and three fail on
    premises that the design at its sizes and timing cannot give: in
    `murphi_pipe_append_while_lost` the held die has already started its
    READ at offsets 5 to 12, in `murphi_queued_abort_set` the idle die takes
    the READ microseconds before ABORT TASK SET can arrive, and the REJECT
    SQ FULL of `murphi_sq_head_after_abort` follows from the model's SQ of
    two entries where the design's holds 32 (`runs/murphi_replays.md`). The
    counterexample of the planted bug `pipe_bug_data_while_lost` has no case
    file, because the replay bench has no step for a data received event.
12. The reference model tolerates some orders that internal timing hides
    (SQ HEAD one fetch ahead, CQ tail ranges in QUEUE STATE, places of
    ABORTED entries from walks), listed in `doc/verification.rst`, and
    accepts replies in any order, which is looser than `doc/interface.rst`.
13. After a core_clk reset, a command for a die still running an orphaned
    operation waits in its channel, ACTIVE and not abortable, and holds that
    channel's other dies until the operation ends. Found by reading the RTL,
    not seen in a run. A nand_clk DOMAIN RESET closes the channel ports 16
    core_clk cycles before the reset (7f1b5c4), so no command waits in a
    port through the channel's start-up; a PLL A loss of lock or a board
    reset resets core_clk as well and needs no such close.
14. The top-level short tests draw their traffic from Verilator's random
    seed (`TOP_SEED`, default 1), so a given seed fixes the traffic for one
    build only. A reset of rx_clk, tx_clk or core_clk alone has no source at
    the pins or in a register, so its test holds the domain's reset
    synchronizer input from the bench.
15. `window_limit` does not run windows of 128 and 256 under traffic, and
    forces the bench's copy of the window during the drain after a WINDOW
    write below `inflight`, because the common window check does not allow
    for the drain. The erased-page and CRC-fault statuses and the window
    drain have no planted run of their own (`runs/top_queue_tests.md`).
16. sdram_clk at 133.33 MHz equals the assumed -75 SDRAM part's minimum
    clock period, so a reference oscillator running fast breaks the SDRAM's
    tCK; the budget has no allowance for oscillator tolerance, and the
    `drift` test runs the module 150 ppm slow for that reason.
17. The share run keeps its queues full with ERASEs rather than READs, which
    would take about nine hours, and sends them to 16 of the 32 dies, two
    per channel, because on 32 dies the latency spread let the weight-7
    queues lose their backlog at 505 of 4,360,813 decisions
    (`runs/top_share_soak.md`). The netlist smoke test runs two-state and
    with the reference model off, because the tag engine's handshake signals
    do not keep their names through synthesis; it rests on its own checks
    and the link monitor.
18. The 330-pin figure of the requirements is an estimate; the plan needs
    284.
19. The four-state run simulates a word-level netlist, not the mapped one:
    its multiplexers and conditions pass on a known select as Verilog
    does, which can hide an unknown value that the LUTs would spread.
20. The specification names only the tag and die-queue stalls, so the
    removal of `source_busy` (a4b06a9) rests on the k-induction proof, whose
    base case covers only the 256-cycle context clear after reset
    (`runs/tag_engine_fault8.md`).
21. Frames that the link layer accepted, and may have acknowledged, but the
    front had not yet read are lost at a link loss, because the receive
    buffer is reset; hosts rely on QUEUE STATE, not on ACK, after a relink
    (`doc/interface.rst`). Whether a tag is free at once after its RESPONSE
    rests on the module's internal post draining faster than a link round
    trip, an assumption of the protocol models, not a proof.
22. Documents that no longer match the RTL: the HEADER CRC ERRORS counter
    and the FLASH DATA write answer of `doc/registers.rst`, the QUEUE STATE
    snapshot timing of `doc/spec_queues.rst`, the model differences section
    of `doc/protocol_models.rst` and four rows of the model decisions in
    `doc/verification.rst`, which `doc/interface.rst` now specifies.
    `doc/protocol_models.rst` does not describe the cycle model's own step
    for a DATA OUT finished after `link_down`, its planted bug
    `pipe_bug_data_while_lost`, or how the replays read a case file (offset
    origin, die numbering, holds armed at the start at the pins), which
    `runs/murphi_replays.md` and `runs/model.md` record.
23. yosys 0.69's abc9 rejects a top-level inout pin driven straight from a
    register with an asynchronous reset, so every bidirectional pin goes
    through an explicit buffer (`OB`, `BB`) or a tristate cell.
24. Weaknesses the recent work left: the tag engine's registered inputs take
    an event at most every other cycle and its link-loss walk takes 512
    cycles; the NAND back end's new registered decisions and the link
    aligner's have bench assertions, and the NAND ones no planted case; the
    link aligner's observation step may still be about six LUT levels deep;
    the channel's worst path out of context is its bus engine's read-room
    check; the retry buffer holds back any frame once less than a
    full-size frame of room is left, so a RESPONSE waits at about 12.3 KiB
    outstanding; the ECP5 cell models have not been checked for races at same-time
    edges; the floorplan names cells by source file, own net and neighbour
    vote, so a few cells of a unit can float outside its region, and the
    placement picture colours cells by name, so the arbiter appears as the
    register block.
25. Out of context in the release run, `ooc-front-ports` missed on seed 4
    (core_clk 104.48 MHz of 106) and `ooc-sdram-ports` on seed 4 (125.22 of
    133); seeds 1 to 3 of both met. Out-of-context runs do not cover the I/O
    cells or hold.
26. The reset tests at the pins do not check the reset source timing (each
    domain held 16 cycles of its own clock), and after the back end's
    start-up and done mends (43d8440, 8939cea) nothing can be offered in the
    first cycle after a nand_clk or core_clk reset, so those first cycles
    are logged, not exercised; the reset port rule still checks every
    handshake (`runs/top_reset_tests.md`). The bench's per-port request
    queues had lost entries to a Verilator 5.046 fault with queues inside
    unpacked arrays (88ed719); `long_share` keeps its tag sets the same way
    and was not checked for it.
27. `clock_glitch_short_high` fails: a 0.5 us stop of the host's clock that
    begins with the clock high adds one bit on every lane. In the link
    testbench the alignment watch (2601e0e) takes such a link down 508.6 us
    after the slip and the link retrains, which the specification allows,
    but the test wants a frame to take effect within 150 us with the link
    up, and was not run to the watch's end at the pins. A slip is found only once the host sends a frame, so
    an idle host is not watched, and the LINK LOSSES counter does not tell
    the three causes apart.
28. The front's link-loss handling (3ce6df9) rests on two facts about the
    tag engine's item queue: it shows empty for at most one cycle between
    entries and shows a new entry two cycles after the write. A change to
    that queue can break it. An `egress_done` that the tag engine takes in
    the very cycle of `link_down` completes with its own status, while the
    scoreboard, which sees it after `link_down`, would expect ABORTED; the
    tests keep their traffic off that cycle.
29. `share_bound` fails: queue 0 at weight 255 against seven queues of
    weight 0 settles at 22.86% of the grants at window 128, 5.62% below
    31/128, while the others share the rest within 0.01% (100,017 grants
    after 10,000 on 4fced8c). Queue 0 keeps 29.3 of the 128 window slots on
    average, because each of its commands waits 18.9 us in the SQ while a
    reload's rotation serves the weight-0 queues first, and 6.7 us pass
    between the host's COMMAND and the tag engine's submit. The arbiter
    behaves as specified; the 5% criterion of the test plan and the "about
    31/W" of the arbiter part do not agree (`runs/top_queue_tests.md`).
30. Weaknesses of the top-level bench: the link
    monitor restarts a direction after 0.8 us without a clock edge, before
    the module's 1 us, so stops between the two are not run; `traffic`
    requires a DATA IN for every READ that ends SUCCESS, which a link loss
    may legally withhold; the link-loss tests' traffic is kept away from
    the stops where this matters (`runs/top_link_tests.md`).
31. The top-level bench inlines every task into the process that calls it,
    so each test and each area runs from an initial block of its own to
    keep gcc's compile of the bench to minutes (3a1b129). A test that
    calls another area's tasks grows its own block.
32. Weaknesses found with the mends of 5b1b838 to 7eb2f31: a channel whose
    training fails never ends its reads, where READ FAIL would be expected;
    the trainer would still take a stable span of 50 points or more that
    ends on something other than a data edge, moves points by 200 taps on
    the budget's assumed 25 ps per tap, and its latency check on `ONFI`
    cannot see a one-beat shift of bits 4 to 7; the sweep bench's no-skew
    cases never failed on the RTL before the mend, so the page behind the
    reported no-skew failures is not covered; the link's training watch
    reads lanes without deskew, so the relink bench keeps lane skew under
    0.6 ns; a link whose receiver realigns after it has sent READY keeps
    sending READY without a loss, and a reset of the tx_clk part alone while
    training still sends zero words before the clock stop; a host that
    erases the record, writes a new one, writes TRIED itself and resets the
    module could still have the new image confirmed, a step no documented
    sequence takes.
33. `release-top-long-soak` fails on 7f1b5c4, d9fd2c4 and f71a705 with one error:
    the REGISTER RESPONSE to its second WINDOW write came 275 us after the
    host sent the frame, and the soak waits 200 us. The interface sets no bound on a
    register access. The frame went out after the soak's whole 2 ms wait for
    the host's queue of unsent frames to fall to two, so it waited behind
    COMMAND and DATA OUT frames the host could not yet send; why the host's
    frames moved that slowly under 121 open commands was not traced. Every
    one of the 2,712 commands ended once with an allowed status
    (`runs/top_long_runs.md`). The NAK mend of f71a705 left the error, its
    time and the counts unchanged.
34. Weaknesses of the die command port close (7f1b5c4, 7f4bd7d): the close
    covers only the DOMAIN RESET, which is the one source that resets
    nand_clk without core_clk; `reset_nand_issue_race` takes about 8.5
    minutes of CI because each trial waits for the channels' start-up; the
    tag engine bench mixes no link loss or ABORT TASK SET with the closes;
    the bypass of the die queues' look-ahead for an append in the write
    stage is never exercised, because no issue event for a die is raised
    while an event that touches its queue is in the pipeline.
35. Weaknesses of the NAK tests (f71a705): `nak_ack_race` damages only a
    COMMAND's CRC word and `link_nak_room` covers the refusal for room in
    the link bench only, so a sequence gap NAK (reason 0x02) in the choosing
    cycle and a refusal for room at the pins are not aimed at. Whether a
    point hits the choosing cycle depends on the clock phase; both tests
    read internal link signals to place and count their hits and fail when
    none hits, while their pass criteria are taken at the pins and through
    NAKS SENT. Fault rows 11 and 12 are written, not drawn, because the
    fault table's operators cannot make either line.
36. The flash port's `busy` also rises for one cycle after a start whose
    command is not one it runs, because it counts the registered start.
    Found by reading the RTL, not seen in a run.
37. Weaknesses of the hold fix (fc33a8c, 760dbb7). It places and routes a
    fixed seed twice and relies on nextpnr giving the same layout for the
    same netlist, command and seed; the script stops on any difference, so
    a nextpnr that is not deterministic would leave seeds unfixed rather
    than wrong. Its detours are the shortest it finds where the shortest
    route ahead from the branch meets the shortest route back from the
    sink, not the shortest above the delay wanted: on update seed 4 a miss
    of 58 ps took 1.41 ns more, within that arc's setup allowance of over
    8 ns but with more routing than needed. A seed that misses setup as
    well as hold is not fixed, so its hold misses stay in the summary.
