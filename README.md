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

    make release      # out-of-context runs, four full place-and-route seeds, long runs
    make pnr          # synthesis, four place-and-route seeds, bitstreams, timing summary
    make pnr-png      # the placement picture of the committed seed
    make model        # Murphi protocol models (rumur), outside CI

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
| `doc/` | interface, specification, budgets, pin and clock plans, I/O timing, design review, test plan, verification |
| `rtl/` | synthesizable SystemVerilog, one folder per unit |
| `constraints/` | the LPF, the only source of pins, I/O standards and frequencies |
| `sim/` | ECP5 primitive models, die, SDRAM and link far-end models |
| `tb/` | unit testbenches and the top-level testbench |
| `model/` | C++ reference model, Murphi protocol models |
| `scripts/`, `flow/` | checks, flow scripts, report readers |
| `tests/` | test inputs (`cases/`), known misses, planted-fault table |
| `runs/` | records of the runs that decided something, with report excerpts |

## Status

The figures below name the commit and the run record they come from.

### Met

| Item | Figure | Where it comes from |
|---|---|---|
| pin and bank plan, frozen | 284 pins of 365, one VCCIO per bank, every rule of the plan checked against the package database | `make test-pins`, plan frozen at 9982628 (`doc/pins.rst`) |
| clock plan check (DR11) | every FREQUENCY line matches the PLL and divider settings in the RTL | `make test-pins` (`scripts/check_clocks.py`) |
| protocol models | 23 configurations of two Murphi models give their expected result, 12 planted protocol bugs each caught | `make model`, `runs/model.md` |
| reference model | 97 unit tests written from the specification pass | `make test-refmodel` |
| arbiter out of context | 174.0 to 181.9 MHz on seeds 1 to 4 (target 106) | `runs/ooc_arbiter.md` |
| tag engine out of context | 114.5 to 123.0 MHz on seeds 1 to 4, and 110.3 to 118.8 MHz with every port behind a register at the die's edge (target 106), at 92ec3c0 | `runs/ooc_tag_engine.md`, `make ooc-tag-engine ooc-tag-engine-ports` |
| transport front out of context | 123.8 to 133.6 MHz on seeds 1 to 4 (target 106) | `runs/ooc_front.md` |
| link layer out of context | core_clk 125 MHz or more (106), rx_clk 135.9 (133), tx_clk 189 (133), worst seeds | `runs/ooc_link.md`, `runs/ooc_sdram.md` |
| SDRAM controller out of context | sdram_clk 182.9 to 189.0 MHz (178), core_clk and nand_clk met | `runs/ooc_sdram.md` |
| registers out of context | 116.8 MHz or more, both images (106) | `runs/ooc_registers.md` |
| SDRAM efficiency | 94.8% with six ports of 4 KiB traffic and refresh (above 70% required), 501 MB/s per link port | `runs/sdram_efficiency.md` |
| relink after clock loss | whole design at the pins with traffic in flight: first frame accepted 84.8 us after the clock returned (2 ms limit), at 4dadb15 with the assumed die timing; the link layer alone 81 to 82 us | `make release-top-relink`, `make test-top-link-pins`, `runs/top_long_runs.md`, `runs/top_link_model.md` |
| unit testbenches | link, front, arbiter, tag engine, registers, SDRAM, NAND back end, each seen to fail on a planted error | `make test` |
| planted faults | every active fault caught (1, 2 in the constraints, 3, 5, 6, 9); 4 and 7 retired when their lines changed, 8 judged equivalent (known issue 22) | `make test-mutants`, `tests/mutants.tsv` |
| NAND channel and mover out of context | channel 143.8 to 151.4 MHz, mover 174.4 to 181.8 MHz on seeds 1 to 4 (target 133), at 8f4fc12 | `runs/ooc_nand.md` |
| top-level testbench against the reference model | `smoke`, `frames`, `abort`, `reset`, `drift` at the pins pass and the planted wrong expectation fails as it must, in a clean-checkout CI run of 2a8c4b5 (28 targets passed, 13 min 55 s) | `make test`, `runs/top_tests.md` |
| four-state run after reset | no unknown control output in 40,000 samples over 20 us, from 20 us after the board reset, on a word-level netlist of the whole design in Icarus; a planted unknown output fails it (6 min) | `make test-top-xcheck` at 19905b6 |

### Open

| Item | State |
|---|---|
| full place and route | routed with bitstream on seeds 1, 2 and 4 at eefcb0b (`make pnr`, heap placer and router2, about 25 minutes each; seed 3 did not converge): core_clk 75.4 to 87.2 MHz (80, met on seed 4), nand_clk 89.4 to 93.6 (100), sdram_clk 110.3 to 112.7 (133.33); rx_clk, tx_clk and nand_dqs_clk met; every measured crossing within the clock plan's bound; no hold violation listed (`runs/pnr_full_routed.md`, `runs/placement.png`) |
| whole-design LUTs | 53,353 LUT4, 63% of the device, against the estimate of 49,500; TRELLIS_COMB 67% after packing; 82 EBRs against 114 (eefcb0b seed 1, `runs/pnr_full_routed.md`) |
| 340 MB/s with 128 outstanding, share within 5% of weight | 4 KiB reads 377.7 MB/s and the 70/30 mix 447.4 MB/s of payload over 50 ms at 128 in flight with the assumed die timing; all programs 312.4 MB/s (known issue 3); the share run has not finished (`runs/top_long_runs.md`, 6687a94 and eb04fee) |
| line coverage, netlist smoke test | targets written, not yet run |


## Known issues

No CI target is a listed known miss at present (`tests/known_misses.txt`
holds only its header).

1. Timing of the whole device is not met: after routing at eefcb0b,
   core_clk reaches 75.4 to 87.2 MHz of 80 (met on one seed of three),
   nand_clk 89 to 94 of 100 and sdram_clk 110 to 113 of 133.33, and seed 3
   did not route (router2's overuse rose from iteration 29 on). The worst
   nand_clk paths run from one SDRAM port synchronizer, which synthesis
   shares between ports, to ports across the die; the worst core_clk paths
   run from the register block or an SDRAM port into the arbiter or the
   tag engine; the worst sdram_clk paths lie inside the ports' FIFOs.
   Out-of-context runs cannot see paths between units, since nextpnr
   leaves an out-of-context design's ports untimed; `flow/ooc_ports.sh`
   models them only roughly.
2. nextpnr reports one path per clock pair, and for some seeds the path of
   core_clk to nand_clk, sdram_clk or tx_clk ends at a reset synchronizer,
   which hides that pair's data crossings. nextpnr lists hold violations
   only when it finds some; none were listed. It counts no delay on the
   global network, so the nand_clk reset's release through its DCCA is
   understated by the network's insertion delay.
3. All-program traffic cannot reach 340 MB/s at the die model's assumed
   tPROG of 350 us (Micron MT29F16G08ABACA, Features): 32 dies give at most
   352.8 MB/s with no die ever idle, the budget estimates 284 MB/s, and the
   long run measured 312.4 MB/s at 128 in flight (6687a94,
   `runs/top_long_runs.md`). Reads (377.7 MB/s) and the 70/30 mix
   (447.4 MB/s) hold (`doc/budgets.rst`).
4. The whole design uses 63% of the LUTs (67% of the slices after
   packing) against the estimate's 59% (eefcb0b), part of it the register
   stages added for timing. The NAND back end is still the largest part;
   its mover is 31% over its estimate (1,700 LUT4 against 1,300).
5. The SQ rings keep only the tag of each 64-byte entry, because nothing
   else is read back, so the queue manager uses 9 EBRs where the estimate
   has 40.
6. Units over their LUT estimates: link 5,805 (4,000), mover 1,700
   (1,300), SDRAM controller 4,289 (2,500), registers 2,752 (2,500).
7. The NAND read capture uses single-rate I/O registers with trained delays
   instead of the DQS group hardware, because nextpnr cannot route a second
   edge-clock divider on a side the link uses and the DDRDLLA lock range at
   100 MHz is not documented (`doc/clocks.rst`). Its budget rests on
   assumed die and board figures, and the 10 ns RE_n cycle has no margin
   against the mode-4 tRC.
8. The SDRAM read capture budget leaves 0.34 ns setup and 0.21 ns hold on
   assumed figures (`doc/io_timing.rst`).
9. PLL B takes its reference through the fabric.
10. Out-of-context runs do not cover the I/O cells or hold; hold is only
   checked in the full place and route.
11. The field update relies on the ECP5 reload through PROGRAMN as described
   in secondary sources; what the device does when a reload fails its CRC
   is not confirmed. The boot check's flops take inputs from logic cleared
   by core_clk's asynchronous reset, which is not proven safe.
12. The Murphi models are cut down: three commands with an abort and a link
    loss together were not run, liveness is checked with two commands, and
    8 of the 12 counterexample case files are not replayed by any
    testbench.
13. The reference model tolerates some orders that internal timing hides
    (SQ HEAD one fetch ahead, CQ tail ranges in QUEUE STATE, places of
    ABORTED entries from walks), listed in `doc/verification.rst`.
14. `sync_pulse` can give a spurious pulse when only its source side is
    reset, so acknowledgements cross through `async_fifo` instead.
15. The top-level short tests draw their traffic from Verilator's random
    seed (`TOP_SEED`, default 1), so a given seed fixes the traffic for one
    build only; a change of the bench or design can change it. Only a board
    reset in the middle of a data input is tested at the pins; a reset in a
    read and a nand_clk reset alone are not.
16. The tests `reset_rx_alone`, `reset_tx_alone`, `clock_glitch_short`,
    `relink_old_completion`, `relink_ignore_queue_state`, `share_bound` and
    `long_soak` of the test plan are not written (`doc/test_plan.rst`).
17. sdram_clk at 133.33 MHz equals the assumed -75 SDRAM part's minimum
    clock period, so a reference oscillator running fast breaks the SDRAM's
    tCK; the budget has no allowance for oscillator tolerance, and the
    `drift` test runs the module 150 ppm slow for that reason.
18. The tag engine part does not say what a data-received event taken
    after `link_down` does; it could put a tag on a die list the link walk
    has cleared.
19. The share run reaches about 240 grants per simulated millisecond, so
    the test plan's 110,000 grants would take about 9 hours in Verilator.
20. The 330-pin figure of the requirements is an estimate; the plan needs
    284.
21. The four-state run simulates a word-level netlist, not the mapped one:
    its multiplexers and conditions pass on a known select as Verilog
    does, which can hide an unknown value that the LUTs would spread.
22. Planted fault 8 (the tag engine's `source_busy` reset inverted, which
    leaves it always clear) survives its bench. It is listed as
    equivalent by reasoning, not by proof: the registered tag stall check
    keeps a picked source out until its event leaves S4 and its valid
    drops, so `source_busy` looks redundant since the tag engine's inputs
    were registered.
23. Weaknesses the recent work left: the tag engine's registered inputs
    take an event at most every other cycle and its link-loss walk now
    takes 512 cycles, and its one-cycle-late `link_walk_busy` has no tag
    engine test of its own; the NAND benches do not exercise the read
    trainer's full-beat move; a program's CRC verdict now comes about three
    cycles after its last data word, which a nearly empty write FIFO could
    turn into a later confirm; no bench checks the 16 KiB retry-buffer
    limit; the top-level logs do not count erased-page reads or show which
    stage each abort met; the ECP5 cell models have not been checked for
    races at same-time edges; the SDRAM ports' read FIFOs still sit near the
    movers, and the asynchronous FIFO's full flag is about nine LUT levels
    from its push.
24. The transport front reaches only 73.3 MHz in the port-registered
    out-of-context run (430ca05, `runs/ooc_tag_engine.md`): `link_walk_busy`
    and `link_up` reach `tag_out_ready` through the egress in one cycle.
    Registering the egress's link level in the front made `test-front` fail
    (no READY TO TRANSFER after the resend that follows a relink), so that
    change was not kept and the path stays as it was.
25. `scripts/pnr_summary.py` keeps its own copy of the clock plan's crossing
    bounds; a change to the table in `doc/clocks.rst` must be made in both.
