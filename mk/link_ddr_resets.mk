DDR_RESETS_BUILD = $(BUILD)/ddr_resets
DDR_RESETS_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
DDR_RESETS_CASE = tests/cases/ddr_resets/ddr_reset_case.sv

TEST_TARGETS += test-ddr-resets test-ddr-resets-planted test-ddr-resets-top

.PHONY: test-ddr-resets test-ddr-resets-planted test-ddr-resets-top

# The gearbox and divider resets and the edge clock stops are released while
# the edge clock is stopped, so each must come from a flop and never from a
# LUT that can pulse as several inputs change together.
$(DDR_RESETS_BUILD)/link_layer.json: $(LINK_RTL)
	mkdir -p $(DDR_RESETS_BUILD)
	TMPDIR=/tmp yosys -q -l $(DDR_RESETS_BUILD)/link_layer.log -p "read_slang -v $(DDR_RESETS_CELLS) $(LINK_RTL) \
	  --top link_layer; synth_ecp5 -nowidelut -top link_layer -json $@"

test-ddr-resets: $(DDR_RESETS_BUILD)/link_layer.json
	scripts/check_ddr_resets.py $<

test-ddr-resets-top: synth-once
	scripts/check_ddr_resets.py $(SYNTH_DIR)/$(TOP).json

# the case with its resets from flops passes, and with one decoded in a LUT fails naming that pin
$(DDR_RESETS_BUILD)/case%.json: $(DDR_RESETS_CASE)
	mkdir -p $(DDR_RESETS_BUILD)
	TMPDIR=/tmp yosys -q -l $(DDR_RESETS_BUILD)/case$*.log -p "read_slang -v $(DDR_RESETS_CELLS) $(DDR_RESETS_CASE) \
	  --top ddr_reset_case -G DECODED=$*; synth_ecp5 -nowidelut -top ddr_reset_case -json $@"

test-ddr-resets-planted: $(DDR_RESETS_BUILD)/case0.json $(DDR_RESETS_BUILD)/case1.json
	scripts/check_ddr_resets.py $(DDR_RESETS_BUILD)/case0.json
	! scripts/check_ddr_resets.py $(DDR_RESETS_BUILD)/case1.json > $(DDR_RESETS_BUILD)/planted.log
	cat $(DDR_RESETS_BUILD)/planted.log
	grep -q "error: IDDRX2F u_in pin RST (net [^)]*) is driven by LUT4 " $(DDR_RESETS_BUILD)/planted.log
	test $$(grep -c "^error" $(DDR_RESETS_BUILD)/planted.log) -eq 1
