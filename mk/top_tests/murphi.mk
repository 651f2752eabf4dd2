# the message-level counterexamples of the protocol models, each replayed from its case file at the pins
MURPHI_TOP_CASES = murphi_answer_after_relink murphi_cq_head_after_relink murphi_duplicate_ack \
  murphi_queued_abort murphi_queued_abort_set murphi_read_data_lost_at_relink murphi_sq_head_after_abort

TOP_MORE_TESTS += $(MURPHI_TOP_CASES)
TOP_MORE_BENCH += tb/murphi/murphi_case_pkg.sv
TEST_TARGETS += test-top-murphi-planted

.PHONY: test-top-murphi-planted

# a copy of murphi_queued_abort whose reused READ is expected to end ABORTED must fail on that status
test-top-murphi-planted: top-short-build
	! $(TOP_BUILD)/short/top_tb +test=murphi_planted_queued_abort_status +limit_us=30000 +verilator+seed+$(TOP_SEED) \
	  > $(TOP_BUILD)/short/murphi_planted.log 2>&1
	grep -q "murphi_planted_queued_abort_status line 22: tag 0 RESPONSE status SUCCESS, the case expects ABORTED" \
	  $(TOP_BUILD)/short/murphi_planted.log
	grep -q "top_tb: test murphi_planted_queued_abort_status FAILED" $(TOP_BUILD)/short/murphi_planted.log
