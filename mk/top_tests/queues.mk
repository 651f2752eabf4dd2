# back-end statuses, the window, the arbiter's rounds and the retry buffer at the pins
TOP_MORE_TESTS += erased_page_read crc_fault_program crc_fault_read window_limit weight_zero_among retry_buffer_full

TEST_TARGETS += test-top-queues-planted-round test-top-queues-planted-retry

.PHONY: test-top-queues-planted-round test-top-queues-planted-retry release-top-share-bound

# queue 0 written with weight 1 where the round check expects 0 must fail on its first round
test-top-queues-planted-round: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=weight_zero_among +plant_weight=1 +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/queues-planted-round.log 2>&1
	grep -q "errors, first: .*queue 0 received 2 grants in round 1, its weight 0 gives 1" \
	  $(TOP_BUILD)/short/queues-planted-round.log

# the retry buffer's bytes checked against 12 KiB instead of 16 KiB must fail on that check
test-top-queues-planted-retry: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=retry_buffer_full +plant_retry_limit=12288 +limit_us=30000 \
	  +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/short/queues-planted-retry.log 2>&1
	grep -q "errors, first: .*unacknowledged bytes at the module's transmit side, above the limit of 12288" \
	  $(TOP_BUILD)/short/queues-planted-retry.log

# The share bound runs on the short build, since the grant rate follows the dies' erase time
# and the share does not. It stays out of the coverage run, whose cut share lengths it would
# not pass with margin, and reaches no line that long_share does not.
RELEASE_TARGETS += release-top-share-bound

release-top-share-bound: top-short-build
	$(TOP_BUILD)/short/top_tb +test=share_bound +limit_us=2000000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/share-bound.log 2>&1 || { tail -40 $(TOP_BUILD)/short/share-bound.log; exit 1; }
	grep -E "share|passed" $(TOP_BUILD)/short/share-bound.log | tail -20
