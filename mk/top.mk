TOP_BUILD = $(BUILD)/top

# directed tests and bench checks by area, each adding to TOP_MORE_TESTS, TOP_MORE_LONG_TESTS,
# TOP_MORE_BENCH, TEST_TARGETS and RELEASE_TARGETS
TOP_MORE_TESTS :=
TOP_MORE_BENCH :=
TOP_MORE_LONG_TESTS :=
include $(sort $(wildcard mk/top_tests/*.mk))
TOP_SIM = verilator --binary --timing --timescale 1ns/1ps --x-initial-edge -O3 -j 8 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O1
LINK_HOST_LOOP = sim/models/link_host.sv tb/top/link_monitor.sv tb/top/link_host_loop_tb.sv

TOP_CELLS = $(sort $(wildcard sim/cells/*.v sim/cells/*.sv))
TOP_MODELS = sim/models/link_host.sv sim/models/nand_die.sv sim/models/sdram_model.sv
TOP_TB = tb/top/link_monitor.sv tb/top/spi_flash.sv tb/top/top_probe.sv $(TOP_MORE_BENCH) tb/top/top_tb.sv
TOP_TB_INCLUDES = $(wildcard tb/top/*.svh)
TOP_SOURCES = $(RTL_FILES) $(TOP_CELLS) $(TOP_MODELS) $(TOP_TB)
TOP_LIBRARY = $(BUILD)/refmodel/librefmodel.a

# the short build shortens the die's tR, tPROG and tBERS; the release build uses the assumed figures
TOP_RELEASE_DIE = -GDIE_T_R=35000.0 -GDIE_T_PROG=350000.0 -GDIE_T_BERS=1500000.0

TOP_SHORT_TESTS = smoke frames abort reset drift $(TOP_MORE_TESTS)
TOP_RELEASE_TESTS = long_throughput_read long_throughput_mix long_throughput_program relink
TOP_LONG_TESTS = $(TOP_RELEASE_TESTS) long_share $(TOP_MORE_LONG_TESTS)

TEST_TARGETS += test-top-link-loop test-top-link-pins $(addprefix test-top-,$(TOP_SHORT_TESTS)) test-top-planted \
  test-top-xcheck
# release-coverage (mk/unit_coverage.mk) merges the top-level coverage runs with the unit benches'
RELEASE_TARGETS += $(addprefix release-top-,$(subst _,-,$(TOP_LONG_TESTS))) release-top-netlist-smoke

.PHONY: test-top test-top-link-loop test-top-link-pins top-short-build top-release-build test-top-planted test-top-xcheck release-top-coverage \
  release-top-netlist-smoke $(addprefix test-top-,$(TOP_SHORT_TESTS)) $(addprefix release-top-,$(subst _,-,$(TOP_LONG_TESTS)))

test-top: test-top-link-loop $(addprefix test-top-,$(TOP_SHORT_TESTS)) test-top-planted test-top-xcheck

$(TOP_BUILD)/loop/link_host_loop_tb: $(LINK_HOST_LOOP)
	mkdir -p $(TOP_BUILD)/loop
	$(TOP_SIM) --top-module link_host_loop_tb -Mdir $(TOP_BUILD)/loop -o link_host_loop_tb $(LINK_HOST_LOOP) \
	  > $(TOP_BUILD)/loop/build.log

# the planted run has the module end corrupt a header the monitor is not told of, and must fail
test-top-link-loop: $(TOP_BUILD)/loop/link_host_loop_tb
	$(TOP_BUILD)/loop/link_host_loop_tb
	! $(TOP_BUILD)/loop/link_host_loop_tb +plant > $(TOP_BUILD)/loop/planted.log
	grep -q "link_monitor module to host: error: header CRC" $(TOP_BUILD)/loop/planted.log

# the far-end model against the module's link layer alone
LINK_PINS = $(LINK_RTL) $(LINK_CELLS) sim/models/link_host.sv tb/top/link_monitor.sv tb/top/link_pins_tb.sv

$(TOP_BUILD)/pins/link_pins_tb: $(LINK_PINS)
	mkdir -p $(TOP_BUILD)/pins
	$(TOP_SIM) --top-module link_pins_tb -Isim/cells -Mdir $(TOP_BUILD)/pins -o link_pins_tb $(LINK_PINS) \
	  > $(TOP_BUILD)/pins/build.log 2>&1

test-top-link-pins: $(TOP_BUILD)/pins/link_pins_tb
	$(TOP_BUILD)/pins/link_pins_tb > $(TOP_BUILD)/pins/run.log 2>&1 || { tail -40 $(TOP_BUILD)/pins/run.log; exit 1; }
	tail -4 $(TOP_BUILD)/pins/run.log

$(TOP_BUILD)/short/top_tb: $(TOP_SOURCES) $(TOP_TB_INCLUDES) $(TOP_LIBRARY)
	mkdir -p $(TOP_BUILD)/short
	$(TOP_SIM) --top-module top_tb -Isim/cells -Itb/top -Mdir $(TOP_BUILD)/short -o top_tb \
	  $(TOP_SOURCES) $(abspath $(TOP_LIBRARY)) > $(TOP_BUILD)/short/build.log 2>&1

$(TOP_BUILD)/release/top_tb: $(TOP_SOURCES) $(TOP_TB_INCLUDES) $(TOP_LIBRARY)
	mkdir -p $(TOP_BUILD)/release
	$(TOP_SIM) --top-module top_tb $(TOP_RELEASE_DIE) -Isim/cells -Itb/top -Mdir $(TOP_BUILD)/release -o top_tb \
	  $(TOP_SOURCES) $(abspath $(TOP_LIBRARY)) > $(TOP_BUILD)/release/build.log 2>&1

$(TOP_BUILD)/coverage/top_tb: $(TOP_SOURCES) $(TOP_TB_INCLUDES) $(TOP_LIBRARY)
	mkdir -p $(TOP_BUILD)/coverage
	$(TOP_SIM) --coverage-line --top-module top_tb -Isim/cells -Itb/top \
	  -Mdir $(TOP_BUILD)/coverage -o top_tb $(TOP_SOURCES) $(abspath $(TOP_LIBRARY)) \
	  > $(TOP_BUILD)/coverage/build.log 2>&1

# CI starts the tests side by side, so the first one builds the bench and the others wait for it
top-short-build:
	mkdir -p $(TOP_BUILD)
	flock $(TOP_BUILD)/short.lock $(MAKE) --no-print-directory $(TOP_BUILD)/short/top_tb

top-release-build:
	mkdir -p $(TOP_BUILD)
	flock $(TOP_BUILD)/release.lock $(MAKE) --no-print-directory $(TOP_BUILD)/release/top_tb

# the traffic's random choices and the dies' output skew follow the seed; another can be given
TOP_SEED ?= 1

$(addprefix test-top-,$(TOP_SHORT_TESTS)): test-top-%: top-short-build
	$(TOP_BUILD)/short/top_tb +test=$* +limit_us=30000 +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/short/$*.log 2>&1 || \
	  { tail -40 $(TOP_BUILD)/short/$*.log; exit 1; }
	tail -3 $(TOP_BUILD)/short/$*.log

# CI's negative check: the smoke test with one RESPONSE status changed before the model sees it must fail
test-top-planted: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=smoke +plant_status +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/planted.log 2>&1
	grep -q "refmodel: error: RESPONSE" $(TOP_BUILD)/short/planted.log
	grep -q "top_tb: test smoke FAILED" $(TOP_BUILD)/short/planted.log

$(addprefix release-top-,$(subst _,-,$(TOP_RELEASE_TESTS))): release-top-%: top-release-build
	$(TOP_BUILD)/release/top_tb +test=$(subst -,_,$*) +limit_us=2000000 > $(TOP_BUILD)/release/$*.log 2>&1 || \
	  { tail -40 $(TOP_BUILD)/release/$*.log; exit 1; }
	grep -E "MB/s|share|relink|passed" $(TOP_BUILD)/release/$*.log | tail -40

# The share run's ERASEs take the short build's tBERS, because the grant rate follows the
# dies' erase time and the share does not.
release-top-long-share: top-short-build
	$(TOP_BUILD)/short/top_tb +test=long_share +limit_us=2000000 > $(TOP_BUILD)/short/long-share.log 2>&1 || \
	  { tail -40 $(TOP_BUILD)/short/long-share.log; exit 1; }
	grep -E "share|passed" $(TOP_BUILD)/short/long-share.log | tail -40

# Four-state run on a word-level netlist (processes, flattening and a light optimization, no
# technology mapping), because Icarus cannot read the RTL and needs over half an hour to
# elaborate the mapped netlist. Memories stay arrays, and the ECP5 primitives come from
# sim/cells. The bench goes first, so its timescale holds for the cell models and the netlist,
# which have none.
YOSYS_SIMLIB = $(shell yosys-config --datdir)/simlib.v

$(TOP_BUILD)/xcheck/netlist.v: $(RTL_FILES)
	mkdir -p $(TOP_BUILD)/xcheck
	TMPDIR=/tmp yosys -q -l $(TOP_BUILD)/xcheck/synth.log -p "read_verilog -lib $(ECP5_CELLS)/cells_ff.vh \
	  $(ECP5_CELLS)/cells_io.vh; read_slang -v $(ECP5_CELLS)/cells_bb.v $(RTL_FILES) --top $(TOP); \
	  hierarchy -check -top $(TOP); proc; flatten; opt -fast; write_verilog -noattr $@"

$(TOP_BUILD)/xcheck/xcheck.vvp: $(TOP_BUILD)/xcheck/netlist.v $(TOP_CELLS) tb/top/xcheck_tb.sv
	iverilog -g2012 -o $@ -s xcheck_tb -Isim/cells tb/top/xcheck_tb.sv $(filter %.v,$(TOP_CELLS)) \
	  $(YOSYS_SIMLIB) $(TOP_BUILD)/xcheck/netlist.v

# the planted run forces one output unknown for 10 ns and must fail
test-top-xcheck: $(TOP_BUILD)/xcheck/xcheck.vvp
	vvp -n $< > $(TOP_BUILD)/xcheck/run.log 2>&1 || { tail -20 $(TOP_BUILD)/xcheck/run.log; exit 1; }
	grep "xcheck_tb: passed" $(TOP_BUILD)/xcheck/run.log
	! vvp -n $< +plant > $(TOP_BUILD)/xcheck/planted.log 2>&1
	grep -q "xcheck_tb: error: unknown control output" $(TOP_BUILD)/xcheck/planted.log

# Line coverage of rtl/ against the release bar of 90%, on the short build with coverage
# added. Every test runs, the long ones with their lengths cut, since the lines they reach
# are reached early in the run.
TOP_COVERAGE_TESTS = $(TOP_SHORT_TESTS) $(TOP_LONG_TESTS)
TOP_COVERAGE_ARGS = +warmup_us=2000 +interval_us=2000 +warmup_grants=1000 +interval_grants=5000

$(TOP_BUILD)/coverage/%.dat: $(TOP_BUILD)/coverage/top_tb
	rm -f $@
	$< +test=$* +limit_us=30000 $(TOP_COVERAGE_ARGS) +verilator+seed+$(TOP_SEED) +verilator+coverage+file+$@.part \
	  > $(TOP_BUILD)/coverage/$*.log 2>&1 || { tail -40 $(TOP_BUILD)/coverage/$*.log; exit 1; }
	mv $@.part $@

release-top-coverage: $(addprefix $(TOP_BUILD)/coverage/,$(addsuffix .dat,$(TOP_COVERAGE_TESTS)))
	verilator_coverage --write-info $(TOP_BUILD)/coverage/merged.info $^
	scripts/top_coverage.py $(TOP_BUILD)/coverage/merged.info 90

# The report's own check. A file below the bar, an unreadable line, a unit below the bar while
# the whole passes, a file of rtl/ in no unit, a unit without data and each kind of bad
# exclusion must fail.
TEST_TARGETS += test-top-coverage-report

TOP_COVERAGE_CASE_ARGS = --units --exclusions tests/cases/top_coverage_exclusions.txt

.PHONY: test-top-coverage-report
test-top-coverage-report:
	mkdir -p $(BUILD)
	scripts/top_coverage.py tests/cases/top_coverage_pass.info 90
	! scripts/top_coverage.py tests/cases/top_coverage_below.info 90 > $(BUILD)/top_coverage_below.log
	grep -q "below 90%" $(BUILD)/top_coverage_below.log
	! scripts/top_coverage.py tests/cases/top_coverage_unparsed.info 90 2> $(BUILD)/top_coverage_unparsed.log
	grep -q "cannot read 'DA:12 7'" $(BUILD)/top_coverage_unparsed.log
	scripts/top_coverage.py $(TOP_COVERAGE_CASE_ARGS) tests/cases/top_coverage_units_pass.info 90
	scripts/top_coverage.py tests/cases/top_coverage_unit_below.info 90 > /dev/null
	! scripts/top_coverage.py $(TOP_COVERAGE_CASE_ARGS) tests/cases/top_coverage_unit_below.info 90 \
	  > $(BUILD)/top_coverage_unit_below.log
	grep -q "unit registers and flash port line coverage 80.0% is below 90%" $(BUILD)/top_coverage_unit_below.log
	! scripts/top_coverage.py $(TOP_COVERAGE_CASE_ARGS) tests/cases/top_coverage_unmapped.info 90 \
	  2> $(BUILD)/top_coverage_unmapped.log
	grep -q "rtl/core/timaru_spare.sv is not mapped to a unit" $(BUILD)/top_coverage_unmapped.log
	! scripts/top_coverage.py --units --exclusions tests/cases/top_coverage_exclusions_bad.txt \
	  tests/cases/top_coverage_units_pass.info 90 2> $(BUILD)/top_coverage_exclusions.log
	grep -q ":2: unused exclusion, no coverage point in lines 40-45 of rtl/core/arbiter.sv" $(BUILD)/top_coverage_exclusions.log
	grep -q ":3: line 500 not in rtl/core/arbiter.sv" $(BUILD)/top_coverage_exclusions.log
	grep -q ":4: excluded line rtl/core/egress.sv:22 is reached" $(BUILD)/top_coverage_exclusions.log
	grep -q ":5: cannot read 'rtl/core/egress.sv 21'" $(BUILD)/top_coverage_exclusions.log
	grep -q ":6: rtl/core/spare.sv does not exist" $(BUILD)/top_coverage_exclusions.log
	grep -q ":7: rtl/core/arbiter.sv line 11 is excluded twice" $(BUILD)/top_coverage_exclusions.log
	! scripts/top_coverage.py --units tests/cases/top_coverage_pass.info 90 > $(BUILD)/top_coverage_no_unit.log
	grep -q "unit link has no line in the coverage data" $(BUILD)/top_coverage_no_unit.log

# The smoke test on the netlist that synthesis hands to place and route, with the logic cells
# of the yosys ECP5 library and the I/O and clock primitives of sim/cells. The project's cells
# and the bench's pad model go first, because Verilator keeps the first of two modules of one
# name, the library's DP16KD is a black box and its TRELLIS_IO is refused. The probe reads the
# netlist's own names and turns the reference model off.
YOSYS_SIMCELLS = $(shell yosys-config --datdir)/simcells.v
TOP_NETLIST_SOURCES = rtl/common/timaru_pkg.sv $(TOP_CELLS) tb/top/trellis_io.v $(ECP5_CELLS)/cells_sim.v \
  $(YOSYS_SIMCELLS) $(TOP_MODELS) \
  tb/top/link_monitor.sv tb/top/spi_flash.sv tb/top/top_probe_netlist.sv tb/top/top_tb.sv

$(TOP_BUILD)/netlist/netlist.v: $(SYNTH_DIR)/$(TOP).json
	mkdir -p $(TOP_BUILD)/netlist
	TMPDIR=/tmp yosys -q -p "read_json $<; write_verilog -noattr $@"

$(TOP_BUILD)/netlist/top_tb: $(TOP_BUILD)/netlist/netlist.v $(TOP_NETLIST_SOURCES) $(TOP_TB_INCLUDES) $(TOP_LIBRARY)
	$(TOP_SIM) -Wno-MODDUP -DTOP_NETLIST --top-module top_tb -Isim/cells -Itb/top -I$(ECP5_CELLS) -Mdir $(TOP_BUILD)/netlist -o top_tb \
	  $(TOP_NETLIST_SOURCES) $(abspath $< $(TOP_LIBRARY)) > $(TOP_BUILD)/netlist/build.log 2>&1 || \
	  { grep -m 20 "%Error" $(TOP_BUILD)/netlist/build.log; exit 1; }

release-top-netlist-smoke: $(TOP_BUILD)/netlist/top_tb
	$< +test=smoke +limit_us=30000 +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/netlist/smoke.log 2>&1 || \
	  { tail -40 $(TOP_BUILD)/netlist/smoke.log; exit 1; }
	tail -3 $(TOP_BUILD)/netlist/smoke.log
