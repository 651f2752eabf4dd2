# commands taken while the NAND channels start, after a nand_clk DOMAIN RESET or after power-up,
# each aborted or cut by a link loss, and never reaching its die
TOP_MORE_TESTS += abort_nand_startup linkloss_nand_startup abort_power_up_startup

STARTUP_PLANTED_TARGETS = test-top-abort-nand-startup-planted test-top-linkloss-nand-startup-planted \
  test-top-abort-power-up-startup-planted
TEST_TARGETS += $(STARTUP_PLANTED_TARGETS)

.PHONY: $(STARTUP_PLANTED_TARGETS)

# The host sends a new READ of an aborted READ's row, which must be seen at the die's pins. Until
# the aborted commands stay off their dies, their own starts may come first.
test-top-abort-nand-startup-planted: top-short-build
	$(call link_planted,abort_nand_startup,plant_startup_reissue,abort_nand_startup: [A-Z]* tag [0-9]* (channel [0-9] die [0-9] row [0-9a-f]*) reached its die)

test-top-linkloss-nand-startup-planted: top-short-build
	$(call link_planted,linkloss_nand_startup,plant_startup_reissue,linkloss_nand_startup: [A-Z]* tag [0-9]* (channel [0-9] die [0-9] row [0-9a-f]*) reached its die)

test-top-abort-power-up-startup-planted: top-short-build
	$(call link_planted,abort_power_up_startup,plant_startup_reissue,abort_power_up_startup: [A-Z]* tag [0-9]* (channel [0-9] die [0-9] row [0-9a-f]*) reached its die)
