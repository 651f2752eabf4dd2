CORE_TAG_DIR = $(BUILD)/core_tag
CORE_TAG_SEEDS ?= 1 2 3 4
CORE_TAG_FREQ = 106

ARBITER_RTL = rtl/common/timaru_pkg.sv rtl/core/arbiter.sv
TAG_ENGINE_RTL = rtl/common/timaru_pkg.sv rtl/core/tag_engine_pkg.sv rtl/core/tag_engine_fifo.sv \
  rtl/core/tag_engine_die_queues.sv rtl/core/tag_engine.sv

TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4

TEST_TARGETS += test-arbiter test-tag-engine test-tag-engine-close-planted test-ooc-ports
RELEASE_TARGETS += ooc-arbiter ooc-tag-engine ooc-arbiter-ports ooc-tag-engine-ports

.PHONY: test-arbiter test-tag-engine test-tag-engine-close-planted tag-engine-build test-ooc-ports \
  ooc-arbiter ooc-tag-engine ooc-arbiter-ports ooc-tag-engine-ports

test-arbiter:
	mkdir -p $(CORE_TAG_DIR)
	verilator --lint-only -Wall --top-module arbiter $(ARBITER_RTL)
	$(TB_VERILATOR) --top-module arbiter_tb -Mdir $(CORE_TAG_DIR)/arbiter_tb -o arbiter_tb \
	  $(ARBITER_RTL) tb/arbiter/arbiter_tb.sv > $(CORE_TAG_DIR)/arbiter_tb.build.log
	$(CORE_TAG_DIR)/arbiter_tb/arbiter_tb

TAG_ENGINE_TB = $(CORE_TAG_DIR)/tag_engine_tb/tag_engine_tb

test-tag-engine: tag-engine-build
	verilator --lint-only -Wall --top-module tag_engine $(TAG_ENGINE_RTL)
	$(TAG_ENGINE_TB)

# the test and its planted run start side by side in CI, so the first one builds the bench
tag-engine-build:
	mkdir -p $(CORE_TAG_DIR)
	flock $(CORE_TAG_DIR)/tag_engine_tb.lock $(MAKE) --no-print-directory $(TAG_ENGINE_TB)

$(TAG_ENGINE_TB): $(TAG_ENGINE_RTL) $(wildcard tb/tag_engine/tag_engine_*.sv*)
	$(TB_VERILATOR) --top-module tag_engine_tb -Mdir $(CORE_TAG_DIR)/tag_engine_tb -o tag_engine_tb \
	  -Itb/tag_engine $(TAG_ENGINE_RTL) tb/tag_engine/tag_engine_tb.sv > $(CORE_TAG_DIR)/tag_engine_tb.build.log

# die_cmd_close held low at the port while the back end still resets, which must fail first on
# a command shown while its channel is not ready
test-tag-engine-close-planted: tag-engine-build
	! $(TAG_ENGINE_TB) +only_close +plant_close_tied > $(CORE_TAG_DIR)/close-planted.log
	grep -m1 ERROR $(CORE_TAG_DIR)/close-planted.log | grep -q "shows a die command for tag [0-9]* while not ready"

# out-of-context place and route, seeds side by side
# $(call ooc_seeds,FLOW,TOP,OUTDIR,FILES)
define ooc_seeds
	printf '%s\n' $(CORE_TAG_SEEDS) | xargs -P 4 -I{} $(1) $(2) $(CORE_TAG_FREQ) $(3)/seed{} {} $(4)
	status=0; for seed in $(CORE_TAG_SEEDS); do echo seed $$seed; \
	  scripts/check_timing.py $(3)/seed$$seed/report.json || status=1; done; exit $$status
endef

ooc-arbiter:
	$(call ooc_seeds,flow/ooc.sh,arbiter,$(CORE_TAG_DIR)/ooc_arbiter,$(ARBITER_RTL))

ooc-tag-engine:
	$(call ooc_seeds,flow/ooc.sh,tag_engine,$(CORE_TAG_DIR)/ooc_tag_engine,$(TAG_ENGINE_RTL))

# the same with a register on every port, placed at the die's edges
ooc-arbiter-ports:
	$(call ooc_seeds,flow/ooc_ports.sh,arbiter,$(CORE_TAG_DIR)/ooc_arbiter_ports,$(ARBITER_RTL))

ooc-tag-engine-ports:
	$(call ooc_seeds,flow/ooc_ports.sh,tag_engine,$(CORE_TAG_DIR)/ooc_tag_engine_ports,$(TAG_ENGINE_RTL))

# A unit with a deep input path must meet the target alone and miss it with
# its ports registered.
test-ooc-ports:
	printf '%s\n' ooc ooc_ports | xargs -P 2 -I{} sh -c 'flow/{}.sh ooc_ports_deep_input $(CORE_TAG_FREQ) \
	  $(CORE_TAG_DIR)/ooc_ports_probe/{} 1 tests/cases/ooc_ports_deep_input.sv'
	scripts/check_port_probe.py $(CORE_TAG_DIR)/ooc_ports_probe/ooc/report.json \
	  $(CORE_TAG_DIR)/ooc_ports_probe/ooc_ports/report.json
