TEST_TARGETS += test-floorplan

.PHONY: test-floorplan

# The dry run stops nextpnr after the regions are built, so it always exits with an error; the
# check reads the script's own lines. The planted copy shrinks the SDRAM band to three rows,
# which must overflow.
FLOORPLAN_BUILD = $(BUILD)/floorplan

test-floorplan: synth-once
	mkdir -p $(FLOORPLAN_BUILD)
	-FLOORPLAN_DRY_RUN=1 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) \
	  --pre-place $(FLOORPLAN) > $(FLOORPLAN_BUILD)/dry.log 2>&1
	grep -q "floorplan dry run" $(FLOORPLAN_BUILD)/dry.log
	grep "^floorplan: " $(FLOORPLAN_BUILD)/dry.log
	test $$(grep -c "^floorplan: [a-z_]* *TRELLIS_COMB" $(FLOORPLAN_BUILD)/dry.log) -eq 5
	sed 's/"sdram": (1, 1, 125, 22)/"sdram": (1, 1, 125, 3)/' $(FLOORPLAN) > $(FLOORPLAN_BUILD)/planted.py
	! grep -q '"sdram": (1, 1, 125, 22)' $(FLOORPLAN_BUILD)/planted.py
	-FLOORPLAN_DRY_RUN=1 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) \
	  --pre-place $(FLOORPLAN_BUILD)/planted.py > $(FLOORPLAN_BUILD)/planted.log 2>&1
	grep -q "region sdram holds" $(FLOORPLAN_BUILD)/planted.log
