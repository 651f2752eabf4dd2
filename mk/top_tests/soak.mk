TOP_MORE_LONG_TESTS += long_soak

# The soak runs on the short build, whose die timing puts more operations in the way of each
# disturbance than the assumed figures would.
TOP_SOAK_US ?= 20000

.PHONY: release-top-long-soak release-top-soak-planted-status test-top-soak-planted-end \
  test-top-share-planted-backlog test-top-share-planted-weight

release-top-long-soak: top-short-build
	$(TOP_BUILD)/short/top_tb +test=long_soak +interval_us=$(TOP_SOAK_US) +limit_us=400000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/long-soak.log 2>&1 || { tail -40 $(TOP_BUILD)/short/long-soak.log; exit 1; }
	grep -E "soak: [0-9]|passed" $(TOP_BUILD)/short/long-soak.log | tail -20

# each planted run must fail on the check it plants against: a second end of a tag, a queue that
# loses its backlog, a share off its weight, and at a release a status outside the allowed set
TEST_TARGETS += test-top-soak-planted-end test-top-share-planted-backlog test-top-share-planted-weight
RELEASE_TARGETS += release-top-soak-planted-status

test-top-soak-planted-end: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=soak_short +plant_soak_end +soak_episodes=0 +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/soak-planted-end.log 2>&1
	grep -q "which the host has not open there" $(TOP_BUILD)/short/soak-planted-end.log
	grep -q "top_tb: test soak_short FAILED" $(TOP_BUILD)/short/soak-planted-end.log

# The commands a nand_clk reset fails end only after their dies are initialized again, 1.2 ms
# later, so this run takes over four minutes and is left out of CI.
release-top-soak-planted-status: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=soak_short +plant_soak_status +soak_episodes=1 +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/soak-planted-status.log 2>&1
	grep -q "not in its allowed set" $(TOP_BUILD)/short/soak-planted-status.log
	grep -q "top_tb: test soak_short FAILED" $(TOP_BUILD)/short/soak-planted-status.log

# the weight-7 queues get 6 tags, fewer than their part of the window
test-top-share-planted-backlog: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=long_share +share_tags=3,5,8,6 +warmup_grants=300 +interval_grants=700 \
	  +limit_us=30000 +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/short/share-planted-backlog.log 2>&1
	grep -q "error: a queue was not backlogged at" $(TOP_BUILD)/short/share-planted-backlog.log
	grep -q "top_tb: test long_share FAILED" $(TOP_BUILD)/short/share-planted-backlog.log

# queue 3 is written with weight 3 while the check expects 7
test-top-share-planted-weight: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=long_share +plant_share_weight=3 +warmup_grants=300 +interval_grants=700 \
	  +limit_us=30000 +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/short/share-planted-weight.log 2>&1
	grep -q "error: queue 3 share off its weight by" $(TOP_BUILD)/short/share-planted-weight.log
	grep -q "top_tb: test long_share FAILED" $(TOP_BUILD)/short/share-planted-weight.log
