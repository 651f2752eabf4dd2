# ABORT TASK and ABORT TASK SET aimed at every stage of a completion, each aborted tag reused at
# once; CI runs one test per kind side by side, the release run both kinds with more hits
TOP_MORE_TESTS += abort_sweep_task abort_sweep_set
TOP_MORE_LONG_TESTS += abort_sweep_long

TEST_TARGETS += test-top-abort-sweep-planted

.PHONY: test-top-abort-sweep-planted release-top-abort-sweep-long

# the ABORT TASK sweep with tBERS left out of its aims and counts must fail, and first on the
# stage check naming that stage
test-top-abort-sweep-planted: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=abort_sweep_task +plant_abort_skip=t_bers +limit_us=30000 \
	  +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/short/abort-sweep-planted.log 2>&1
	grep -q "errors, first: .*abort sweep: ABORT TASK never met stage 'in tBERS'" \
	  $(TOP_BUILD)/short/abort-sweep-planted.log

# three hits of every stage, one with each scenario that reaches it, and three aborts that reach
# the selector together with their die done, on the short build's die timing
release-top-abort-sweep-long: top-short-build
	$(TOP_BUILD)/short/top_tb +test=abort_sweep_long +limit_us=60000 > $(TOP_BUILD)/short/abort-sweep-long.log 2>&1 || \
	  { tail -40 $(TOP_BUILD)/short/abort-sweep-long.log; exit 1; }
	grep -E "abort sweep: (ABORT|[0-9]+ trials)|passed" $(TOP_BUILD)/short/abort-sweep-long.log | tail -60
