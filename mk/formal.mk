FORMAL_DIR = $(BUILD)/formal
FORMAL_TAG_STALL = formal/tag_engine_stall.sby
FORMAL_PLANTED = $(FORMAL_DIR)/tag_stall_planted

TEST_TARGETS += test-formal-tag-stall test-formal-tag-stall-planted

.PHONY: test-formal-tag-stall test-formal-tag-stall-planted

# k-induction of the tag engine's selector stall properties
test-formal-tag-stall:
	mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_DIR)/tag_stall
	sby -f $(FORMAL_TAG_STALL) -d $(FORMAL_DIR)/tag_stall prove > $(FORMAL_DIR)/tag_stall.log 2>&1 || \
	  { grep -E "failed assertion|DONE|ERROR" $(FORMAL_DIR)/tag_stall.log; exit 1; }
	grep -E "successful proof|DONE" $(FORMAL_DIR)/tag_stall.log

# the same proof on a copy whose stall check ignores S2 must not pass
test-formal-tag-stall-planted:
	rm -rf $(FORMAL_PLANTED)
	mkdir -p $(FORMAL_PLANTED)
	sed 's/!(s2_valid && s2_tag == source_tag\[s\]) &&/1'"'"'b1 \&\&/' rtl/core/tag_engine.sv > $(FORMAL_PLANTED)/tag_engine.sv
	! cmp -s rtl/core/tag_engine.sv $(FORMAL_PLANTED)/tag_engine.sv
	sed 's#^rtl/core/tag_engine.sv#$(FORMAL_PLANTED)/tag_engine.sv#' $(FORMAL_TAG_STALL) > $(FORMAL_PLANTED)/planted.sby
	! sby -f $(FORMAL_PLANTED)/planted.sby -d $(FORMAL_PLANTED)/run prove > $(FORMAL_PLANTED)/sby.log 2>&1
	grep "failed assertion tag_engine_stall" $(FORMAL_PLANTED)/sby.log
