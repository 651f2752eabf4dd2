# resets of one domain alone, a board reset in a die's data output, and the reset port rule
TOP_MORE_TESTS += reset_rx_alone reset_tx_alone reset_core_alone
TOP_MORE_BENCH += tb/top/reset_port_rule.sv

# Release runs on the short build. Each waits for the back end's start-up after power-on, and
# then for its re-initialization or the poison fill after the reset, 3.1 to 3.5 ms of simulated
# time and over four minutes of run time.
RESET_RELEASE_TESTS = reset_nand_alone reset_sdram_alone reset_board_read
TOP_MORE_LONG_TESTS += $(RESET_RELEASE_TESTS)

.PHONY: $(addprefix release-top-,$(subst _,-,$(RESET_RELEASE_TESTS)))
$(addprefix release-top-,$(subst _,-,$(RESET_RELEASE_TESTS))): release-top-reset-%: top-short-build
	$(TOP_BUILD)/short/top_tb +test=reset_$(subst -,_,$*) +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/reset-$*.log 2>&1 || { tail -40 $(TOP_BUILD)/short/reset-$*.log; exit 1; }
	tail -3 $(TOP_BUILD)/short/reset-$*.log

# CI's negative check of the port rule: a transfer forced on the link's receive port during the board reset
TEST_TARGETS += test-top-reset-port-planted

.PHONY: test-top-reset-port-planted
test-top-reset-port-planted: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=smoke +plant_reset_port +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/reset-port-planted.log 2>&1
	grep -q "reset port rule: link receive to front takes a transfer while its own reset is asserted" \
	  $(TOP_BUILD)/short/reset-port-planted.log
	grep -q "top_tb: test smoke FAILED" $(TOP_BUILD)/short/reset-port-planted.log
