MURPHI_REPLAY_DIR = $(BUILD)/murphi_replay
MURPHI_REPLAY_TB = $(MURPHI_REPLAY_DIR)/tb/murphi_replay_tb

# the counterexamples of the cycle model, each replayed at the tag engine's ports
MURPHI_PORT_CASES = $(basename $(notdir $(sort $(wildcard tests/cases/murphi_pipe_*.txt))))
MURPHI_PORT_TARGETS = $(addprefix test-tag-engine-,$(MURPHI_PORT_CASES))

TEST_TARGETS += $(MURPHI_PORT_TARGETS) test-tag-engine-murphi-planted

.PHONY: murphi-replay-build $(MURPHI_PORT_TARGETS) test-tag-engine-murphi-planted

$(MURPHI_REPLAY_TB): $(TAG_ENGINE_RTL) tb/murphi/murphi_case_pkg.sv tb/tag_engine/murphi_replay_tb.sv
	mkdir -p $(MURPHI_REPLAY_DIR)
	$(TB_VERILATOR) --top-module murphi_replay_tb -Mdir $(MURPHI_REPLAY_DIR)/tb -o murphi_replay_tb \
	  $(TAG_ENGINE_RTL) tb/murphi/murphi_case_pkg.sv tb/tag_engine/murphi_replay_tb.sv > $(MURPHI_REPLAY_DIR)/build.log 2>&1 || \
	  { grep -m 20 "%Error" $(MURPHI_REPLAY_DIR)/build.log; exit 1; }

# CI starts the replays side by side, so the first one builds the bench and the others wait for it
murphi-replay-build:
	mkdir -p $(MURPHI_REPLAY_DIR)
	flock $(MURPHI_REPLAY_DIR)/build.lock $(MAKE) --no-print-directory $(MURPHI_REPLAY_TB)

$(MURPHI_PORT_TARGETS): test-tag-engine-%: murphi-replay-build
	$(MURPHI_REPLAY_TB) +case=tests/cases/$*.txt > $(MURPHI_REPLAY_DIR)/$*.log 2>&1 || \
	  { grep -m 40 -E "error|FAILED" $(MURPHI_REPLAY_DIR)/$*.log; exit 1; }
	grep -E "offset|passed" $(MURPHI_REPLAY_DIR)/$*.log

# a wrong expected status and a word no step takes must each fail the replay with its own message
test-tag-engine-murphi-planted: murphi-replay-build
	! $(MURPHI_REPLAY_TB) +case=tests/cases/murphi_planted_stale_grant_status.txt \
	  > $(MURPHI_REPLAY_DIR)/planted_status.log 2>&1
	grep -q "line 5: tag 0 POST status ABORTED, the case expects SUCCESS" $(MURPHI_REPLAY_DIR)/planted_status.log
	grep -q "murphi_planted_stale_grant_status FAILED" $(MURPHI_REPLAY_DIR)/planted_status.log
	! $(MURPHI_REPLAY_TB) +case=tests/cases/murphi_planted_unparsed_word.txt \
	  > $(MURPHI_REPLAY_DIR)/planted_word.log 2>&1
	grep -q "line 8: 'row=' not understood" $(MURPHI_REPLAY_DIR)/planted_word.log
	grep -q "murphi_planted_unparsed_word FAILED" $(MURPHI_REPLAY_DIR)/planted_word.log
