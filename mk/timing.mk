TIMING_BUILD = $(BUILD)/timing
TIMING_CASES = tests/cases/routed_timing
ROUTED_TIMING = scripts/routed_timing.py $(TIMING_CASES)/good --crossings $(TIMING_CASES)/crossings.csv
CASE_LPF = --lpf $(TIMING_CASES)/case.lpf

TEST_TARGETS += test-routed-timing

.PHONY: test-routed-timing

# the good case must pass, and each planted case must fail on its own check
# the good case's pair p1 -> p2 sits in one tile and passes, while the uniform skew would fail it
test-routed-timing:
	mkdir -p $(TIMING_BUILD)
	$(ROUTED_TIMING) $(CASE_LPF) > $(TIMING_BUILD)/good.log
	grep -E "^clk_a +3 +0.301 +-0.149 +1 +0.301 +0$$" $(TIMING_BUILD)/good.log
	! $(ROUTED_TIMING) $(CASE_LPF) --sdf $(TIMING_CASES)/setup_miss.sdf > $(TIMING_BUILD)/setup_miss.log
	grep "clk_a: setup slack -0.425 ns" $(TIMING_BUILD)/setup_miss.log
	! $(ROUTED_TIMING) $(CASE_LPF) --sdf $(TIMING_CASES)/hold_miss.sdf > $(TIMING_BUILD)/hold_miss.log
	grep "clk_a: 1 hold misses, worst -0.052 ns (same spine)" $(TIMING_BUILD)/hold_miss.log
	! $(ROUTED_TIMING) $(CASE_LPF) --json $(TIMING_CASES)/other_spine.json > $(TIMING_BUILD)/other_spine.log
	grep "clk_a: 1 hold misses, worst -0.089 ns (other)" $(TIMING_BUILD)/other_spine.log
	! $(ROUTED_TIMING) $(CASE_LPF) --json $(TIMING_CASES)/unrouted_clock.json > $(TIMING_BUILD)/unrouted_clock.log
	grep -F 'global net $$glbnet$$clk_b has no ROUTING' $(TIMING_BUILD)/unrouted_clock.log
	! $(ROUTED_TIMING) $(CASE_LPF) --sdf $(TIMING_CASES)/crossing_miss.sdf > $(TIMING_BUILD)/crossing_miss.log
	grep "crossing clk_a -> clk_b: 9.395 ns, bound 8.0" $(TIMING_BUILD)/crossing_miss.log
	! $(ROUTED_TIMING) $(CASE_LPF) --sdf $(TIMING_CASES)/unparsed.sdf > $(TIMING_BUILD)/unparsed.log
	grep "unparsed SDF line 23" $(TIMING_BUILD)/unparsed.log
	! $(ROUTED_TIMING) $(CASE_LPF) --sdf $(TIMING_BUILD)/absent.sdf > $(TIMING_BUILD)/missing.log
	grep "missing file" $(TIMING_BUILD)/missing.log
	! $(ROUTED_TIMING) $(CASE_LPF) --json $(TIMING_CASES)/unsynchronized.json > $(TIMING_BUILD)/unsynchronized.log
	grep "reaches 1 inputs outside a synchronizer cell, such as b1.M" $(TIMING_BUILD)/unsynchronized.log
	! $(ROUTED_TIMING) --lpf $(TIMING_CASES)/unknown_clock.lpf > $(TIMING_BUILD)/unknown_clock.log
	grep "clk_b', which no FREQUENCY line reaches" $(TIMING_BUILD)/unknown_clock.log
	flow/hold_probe/run.sh $(TIMING_BUILD)/hold_probe

# the crossing table against the RTL's synchronizer instances, then a table without a row, with
# a row for an instance the RTL lacks, with a wrong cell, and no table, each of which must fail
TEST_TARGETS += test-crossings
CROSSINGS_BUILD = $(BUILD)/crossings

.PHONY: test-crossings
test-crossings:
	mkdir -p $(CROSSINGS_BUILD)
	scripts/check_crossings.py
	grep -v "link_core.u_credits" doc/crossings.csv > $(CROSSINGS_BUILD)/missing.csv
	! scripts/check_crossings.py --table $(CROSSINGS_BUILD)/missing.csv > $(CROSSINGS_BUILD)/missing.log
	grep -qF "miss: link_core.u_credits (async_fifo) has no row" $(CROSSINGS_BUILD)/missing.log
	{ cat doc/crossings.csv; echo "rx_clk,tx_clk,ACK and NAK requests,async_fifo,link_core.u_acks,link layer,10.0 ns"; } \
	  > $(CROSSINGS_BUILD)/extra.csv
	! scripts/check_crossings.py --table $(CROSSINGS_BUILD)/extra.csv > $(CROSSINGS_BUILD)/extra.log
	grep -qF "link_core.u_acks is not an instance of a crossing cell in the RTL" $(CROSSINGS_BUILD)/extra.log
	sed 's/sync_level,link_core.u_rx_up/sync_pulse,link_core.u_rx_up/' doc/crossings.csv > $(CROSSINGS_BUILD)/cell.csv
	! scripts/check_crossings.py --table $(CROSSINGS_BUILD)/cell.csv > $(CROSSINGS_BUILD)/cell.log
	grep -qF "link_core.u_rx_up is a sync_level, the row says sync_pulse" $(CROSSINGS_BUILD)/cell.log
	! scripts/check_crossings.py --table $(CROSSINGS_BUILD)/absent.csv > $(CROSSINGS_BUILD)/absent.log 2>&1
	grep -qF "No such file" $(CROSSINGS_BUILD)/absent.log
	@echo "test-crossings: table met, 4 bad cases failed as expected"

# the hold fix of flow/hold_fix.sh and flow/hold_fix.py on a probe with two hold misses, then an
# altered first run and a miss no detour covers, each of which must stop it
TEST_TARGETS += test-hold-fix

.PHONY: test-hold-fix
test-hold-fix:
	flow/hold_fix_probe/run.sh $(TIMING_BUILD)/hold_fix
