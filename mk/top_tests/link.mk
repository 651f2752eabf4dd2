TOP_MORE_TESTS += clock_glitch_short clock_glitch_short_high linkloss_read_in_egress relink_old_completion relink_ignore_queue_state \
  linkloss_data_race
TOP_MORE_LONG_TESTS += linkloss_data_race_sweep

LINK_PLANTED_TARGETS = test-top-clock-glitch-short-planted test-top-linkloss-read-in-egress-planted \
  test-top-relink-old-completion-planted test-top-relink-ignore-queue-state-planted \
  test-top-linkloss-data-race-planted
TEST_TARGETS += $(LINK_PLANTED_TARGETS) test-tag-engine-race-planted

.PHONY: $(LINK_PLANTED_TARGETS) test-tag-engine-race-planted release-top-linkloss-data-race-sweep

# Each planted run must fail, and first on the named check of its test.
# $(call link_planted,TEST,PLUSARG,MESSAGE)
LINK_PLANTED = $(TOP_BUILD)/short/top_tb +limit_us=30000 +verilator+seed+$(TOP_SEED)

define link_planted
	! $(LINK_PLANTED) +test=$(1) +$(2) > $(TOP_BUILD)/short/$(1)-planted.log 2>&1
	grep -q "errors, first: .*$(3)" $(TOP_BUILD)/short/$(1)-planted.log
endef

# the module's forwarded clock stopped without a link-down
test-top-clock-glitch-short-planted: top-short-build
	$(call link_planted,clock_glitch_short,plant_glitch_partial,clock_glitch_short: partial link-loss sequence)

# the egress_done of each dropped DATA IN left unseen
test-top-linkloss-read-in-egress-planted: top-short-build
	$(call link_planted,linkloss_read_in_egress,plant_egress_unseen,linkloss_read_in_egress: 0 egress_done after link_down)

# a host that takes the first RESPONSE of the tag after the relink for its new command
test-top-relink-old-completion-planted: top-short-build
	$(call link_planted,relink_old_completion,plant_tag_alone,relink_old_completion: tag 9's new command took CQ POINTER)

# the slot of an accepted command counted as voided
test-top-relink-ignore-queue-state-planted: top-short-build
	$(call link_planted,relink_ignore_queue_state,plant_void_granted,relink_ignore_queue_state: queue 7 slot [0-9]* granted)

# a sweep whose stops all fall 20 cycles or more before the data event
test-top-linkloss-data-race-planted: top-short-build
	$(call link_planted,linkloss_data_race,plant_race_early,linkloss_data_race: no trial had its data event in the cycle of link_down)

# the sweep of linkloss_data_race over 25 offsets twice, on the short build's die timing
release-top-linkloss-data-race-sweep: top-short-build
	$(TOP_BUILD)/short/top_tb +test=linkloss_data_race_sweep +limit_us=30000 > \
	  $(TOP_BUILD)/short/linkloss-data-race-sweep.log 2>&1 || \
	  { tail -40 $(TOP_BUILD)/short/linkloss-data-race-sweep.log; exit 1; }
	grep -E "trial|linkloss_data_race|passed" $(TOP_BUILD)/short/linkloss-data-race-sweep.log | tail -60

# the tag engine bench's data race, with a die list linked on the cleared lists and with a
# sweep that ends before link_down, each of which must fail
LINK_TAG_ENGINE = $(BUILD)/link_tests/tag_engine

$(LINK_TAG_ENGINE)/tag_engine_tb: $(TAG_ENGINE_RTL) tb/tag_engine/tag_engine_tb.sv tb/tag_engine/tag_engine_tests.svh \
  tb/tag_engine/tag_engine_close_tests.svh
	mkdir -p $(LINK_TAG_ENGINE)
	$(TB_VERILATOR) --top-module tag_engine_tb -Mdir $(LINK_TAG_ENGINE) -o tag_engine_tb -Itb/tag_engine \
	  $(TAG_ENGINE_RTL) tb/tag_engine/tag_engine_tb.sv > $(LINK_TAG_ENGINE)/build.log

test-tag-engine-race-planted: $(LINK_TAG_ENGINE)/tag_engine_tb
	$< +only_data_race > $(LINK_TAG_ENGINE)/race.log
	! $< +only_data_race +plant_race_linked > $(LINK_TAG_ENGINE)/planted-linked.log
	grep -q "ERROR die lists 00080000 linked while the link is down" $(LINK_TAG_ENGINE)/planted-linked.log
	! $< +only_data_race +plant_race_early > $(LINK_TAG_ENGINE)/planted-early.log
	grep -q "ERROR no data event was taken after link_down" $(LINK_TAG_ENGINE)/planted-early.log
