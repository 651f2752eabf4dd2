# a nand_clk DOMAIN RESET requested around the tag engine's take of an issue offer, every open tag
# then aborted, and the rule that a command in a die_cmd port is taken in the cycle it is shown
TOP_MORE_TESTS += reset_nand_issue_race
TOP_MORE_BENCH += tb/top/die_cmd_rule.sv
TEST_TARGETS += test-top-reset-nand-issue-race-planted

.PHONY: test-top-reset-nand-issue-race-planted

# The ports are left open and the reset follows the request a cycle later. A command taken
# near the request then waits in its port through the start-up and reaches its die.
test-top-reset-nand-issue-race-planted: top-short-build
	$(call link_planted,reset_nand_issue_race,plant_issue_race,die_cmd rule: channel [0-7] shows a command that its back end does not take)
	grep -q "reset_nand_issue_race: [A-Z]* tag [0-9]* (channel [0-9] die [0-9] row [0-9a-f]*) reached its die" \
	  $(TOP_BUILD)/short/reset_nand_issue_race-planted.log
