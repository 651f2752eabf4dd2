# Line coverage of rtl/ over the top-level bench and the unit benches, against the release bar
# of 90% for each unit and for the whole. This file is read after top.mk, whose coverage runs
# it merges. Each unit bench is built again with line coverage and runs as its CI target runs
# it; a run that fails gives no data and fails the target. A run whose CI target is a known
# miss is left out, and the report names it.
COVERAGE_DIR = $(BUILD)/coverage
COVERAGE_SIM = verilator --binary --timing --coverage-line
COVERAGE_EXCLUSIONS = tests/coverage_exclusions.txt
COVERAGE_MISSES := $(shell sed -n 's/^\(test-[^ ]*\) .*/\1/p' tests/known_misses.txt)
COVERAGE_TOP_MISSES = $(filter $(patsubst test-top-%,%,$(filter test-top-%,$(COVERAGE_MISSES))),$(TOP_COVERAGE_TESTS))
COVERAGE_REPLAY_MISSES = $(filter $(patsubst test-tag-engine-%,%,$(filter test-tag-engine-%,$(COVERAGE_MISSES))),\
  $(MURPHI_PORT_CASES))

RELEASE_TARGETS += release-coverage

.PHONY: release-coverage

# $(call coverage_bench,NAME,TOP,FLAGS,SOURCES)
define coverage_bench
$(COVERAGE_DIR)/$(1)/bench: $(4)
	mkdir -p $(COVERAGE_DIR)/$(1)
	$(COVERAGE_SIM) $(3) --top-module $(2) -Mdir $(COVERAGE_DIR)/$(1)/obj -o ../bench $(4) \
	  > $(COVERAGE_DIR)/$(1)/build.log 2>&1 || { grep -m 20 "%Error" $(COVERAGE_DIR)/$(1)/build.log; exit 1; }
endef

# $(call COVERAGE_RUN,BENCH,RUN,PLUSARGS)
COVERAGE_RUN = \
  $(COVERAGE_DIR)/$(1)/bench $(3) +verilator+coverage+file+$(COVERAGE_DIR)/$(1)/runs/$(2).dat \
  > $(COVERAGE_DIR)/$(1)/runs/$(2).log 2>&1 || { tail -20 $(COVERAGE_DIR)/$(1)/runs/$(2).log; exit 1; }

# a bench's runs, summed into one data file
define coverage_data
$(COVERAGE_DIR)/$(1).dat: $(COVERAGE_DIR)/$(1)/bench
	rm -rf $(COVERAGE_DIR)/$(1)/runs $$@
	mkdir -p $(COVERAGE_DIR)/$(1)/runs
	$(2)
	verilator_coverage --write $$@.part $(COVERAGE_DIR)/$(1)/runs/*.dat
	mv $$@.part $$@
endef

# register block: every test of its bench, and the smoke bench with each image
COVERAGE_REGISTERS_FLAGS = --timescale 1ns/1ps -j 4 -Wno-WIDTHEXPAND --no-sched-zero-delay -CFLAGS -O1 -Itb/registers
$(eval $(call coverage_bench,registers,registers_tb,$(COVERAGE_REGISTERS_FLAGS),\
  $(REGISTERS_RTL) $(REGISTERS_TESTS_TB)))
$(eval $(call coverage_data,registers,\
  $(COVERAGE_DIR)/registers/bench +list | sed -n 's/^test //p' > $(COVERAGE_DIR)/registers/tests.txt; \
  test -s $(COVERAGE_DIR)/registers/tests.txt; \
  for test in $$$$(cat $(COVERAGE_DIR)/registers/tests.txt); do \
    $(call COVERAGE_RUN,registers,$$$$test,+test=$$$$test); done))

$(foreach image,0 1,$(eval $(call coverage_bench,registers_smoke$(image),registers_smoke_tb,\
  --timescale 1ns/1ps -j 4 --no-sched-zero-delay -GUPDATE_IMAGE=$(image),$(REGISTERS_RTL) $(REGISTERS_TB))))
$(foreach image,0 1,$(eval $(call coverage_data,registers_smoke$(image),\
  $(call COVERAGE_RUN,registers_smoke$(image),smoke,))))

# front, arbiter, and the tag engine with the protocol model's counterexamples
$(eval $(call coverage_bench,front,front_tb,--timescale 1ns/10ps -j 4 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC,\
  $(FRONT_RTL) tb/front/front_tb.sv))
$(eval $(call coverage_data,front,$(call COVERAGE_RUN,front,all,)))

$(eval $(call coverage_bench,arbiter,arbiter_tb,--timescale 1ns/1ps -j 4,$(ARBITER_RTL) tb/arbiter/arbiter_tb.sv))
$(eval $(call coverage_data,arbiter,$(call COVERAGE_RUN,arbiter,all,)))

$(eval $(call coverage_bench,tag_engine,tag_engine_tb,--timescale 1ns/1ps -j 4 -Itb/tag_engine,\
  $(TAG_ENGINE_RTL) tb/tag_engine/tag_engine_tb.sv))
$(eval $(call coverage_data,tag_engine,$(call COVERAGE_RUN,tag_engine,all,)))

$(eval $(call coverage_bench,murphi_replay,murphi_replay_tb,--timescale 1ns/1ps -j 4,\
  $(TAG_ENGINE_RTL) tb/murphi/murphi_case_pkg.sv tb/tag_engine/murphi_replay_tb.sv))
$(eval $(call coverage_data,murphi_replay,\
  for case in $(filter-out $(COVERAGE_REPLAY_MISSES),$(MURPHI_PORT_CASES)); do \
    $(call COVERAGE_RUN,murphi_replay,$$$$case,+case=tests/cases/$$$$case.txt); done))

# link: the package's functions, the layer against its stream bench, the far-end model alone
# and at the pins
COVERAGE_LINK_FLAGS = --timescale 1ps/1fs -j 4 -Wno-fatal -Wno-lint -Wno-style -Isim/cells
$(eval $(call coverage_bench,link_crc,link_crc_tb,$(COVERAGE_LINK_FLAGS),\
  rtl/common/timaru_pkg.sv rtl/link/link_pkg.sv tb/link/link_crc_tb.sv))
$(eval $(call coverage_data,link_crc,$(call COVERAGE_RUN,link_crc,all,)))

$(eval $(call coverage_bench,link,link_tb,$(COVERAGE_LINK_FLAGS),$(LINK_RTL) $(LINK_TB)))
$(eval $(call coverage_data,link,$(call COVERAGE_RUN,link,all,)))

$(eval $(call coverage_bench,link_host,link_host_tb,$(COVERAGE_LINK_FLAGS),$(LINK_RTL) $(LINK_HOST_TB)))
$(eval $(call coverage_data,link_host,$(call COVERAGE_RUN,link_host,all,)))

$(eval $(call coverage_bench,link_pins,link_pins_tb,--timescale 1ns/1ps --x-initial-edge -O3 -j 8 -Wno-fatal \
  -Wno-lint -Wno-style -Isim/cells,$(LINK_PINS)))
$(eval $(call coverage_data,link_pins,$(call COVERAGE_RUN,link_pins,all,)))

# SDRAM controller in its three read captures, and the crossing FIFO alone at two depths
COVERAGE_SDRAM_FLAGS = --timescale 1ns/1ps -j 4 -Wno-ZERODLY
$(foreach build,$(SDRAM_BUILDS),$(eval $(call coverage_bench,sdram_$(build),sdram_tb,\
  $(COVERAGE_SDRAM_FLAGS) $(SDRAM_FLAGS_$(build)),$(SDRAM_RTL) $(SDRAM_CELLS) $(SDRAM_TB))))
$(eval $(call coverage_data,sdram_io,\
  for test in integrity ordering reset_sdram reset_core reset_nand; do \
    $(call COVERAGE_RUN,sdram_io,$$$$test,+test=$$$$test); done; \
  for test in refresh efficiency rate; do \
    $(call COVERAGE_RUN,sdram_io,$$$$test,+test=$$$$test +run_us=100); done; \
  $(call COVERAGE_RUN,sdram_io,capture_early,+test=capture +ck_phase=2.6); \
  $(call COVERAGE_RUN,sdram_io,capture_late,+test=capture +ck_phase=3.15)))
$(eval $(call coverage_data,sdram_rise,\
  $(call COVERAGE_RUN,sdram_rise,capture_early,+test=capture +out_delay=5.0 +phase=0.0); \
  $(call COVERAGE_RUN,sdram_rise,capture_late,+test=capture +out_delay=5.0 +phase=3.73)))
$(eval $(call coverage_data,sdram_fall,\
  $(call COVERAGE_RUN,sdram_fall,capture_early,+test=capture +out_delay=2.0 +phase=3.77); \
  $(call COVERAGE_RUN,sdram_fall,capture_late,+test=capture +out_delay=2.0 +phase=7.45)))

$(foreach depth,$(FIFO_DEPTHS),$(eval $(call coverage_bench,fifo$(depth),async_fifo_tb,\
  $(COVERAGE_SDRAM_FLAGS) -GDEPTH_LOG2=$(depth),rtl/common/async_fifo.sv $(FIFO_TB))))
$(foreach depth,$(FIFO_DEPTHS),$(eval $(call coverage_data,fifo$(depth),\
  $(call COVERAGE_RUN,fifo$(depth),fast_read,+wr_period=10.0 +rd_period=7.5); \
  $(call COVERAGE_RUN,fifo$(depth),slow_read,+wr_period=7.5 +rd_period=12.5); \
  $(call COVERAGE_RUN,fifo$(depth),near,+wr_period=12.5 +rd_period=12.47))))

# NAND back end at both ends of the dies' tDQSRE range, its PHY and its CRC
COVERAGE_NAND_FLAGS = -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Isim/cells
$(eval $(call coverage_bench,nand_crc,tb_nand_crc,$(COVERAGE_NAND_FLAGS),\
  rtl/common/timaru_pkg.sv rtl/nand/nand_pkg.sv rtl/nand/nand_crc32c.sv tb/nand/tb_nand_crc.sv))
$(eval $(call coverage_data,nand_crc,$(call COVERAGE_RUN,nand_crc,all,)))

$(eval $(call coverage_bench,nand_phy,tb_nand_phy,$(COVERAGE_NAND_FLAGS),\
  rtl/nand/nand_phy_x1.sv sim/models/nand_die.sv tb/nand/tb_nand_phy.sv))
$(eval $(call coverage_data,nand_phy,$(call COVERAGE_RUN,nand_phy,all,)))

$(eval $(call coverage_bench,nand,tb_nand,$(COVERAGE_NAND_FLAGS),$(NAND_RTL) $(NAND_SIM)))
$(eval $(call coverage_data,nand,\
  $(call COVERAGE_RUN,nand,dqsre_max,); \
  $(call COVERAGE_RUN,nand,dqsre_min,+dqsre_min)))

COVERAGE_BENCHES = registers registers_smoke0 registers_smoke1 front arbiter tag_engine murphi_replay link_crc link \
  link_host link_pins $(addprefix sdram_,$(SDRAM_BUILDS)) $(addprefix fifo,$(FIFO_DEPTHS)) nand_crc nand_phy nand
COVERAGE_DATA = $(addprefix $(TOP_BUILD)/coverage/,$(addsuffix .dat,$(filter-out $(COVERAGE_TOP_MISSES),$(TOP_COVERAGE_TESTS)))) \
  $(addprefix $(COVERAGE_DIR)/,$(addsuffix .dat,$(COVERAGE_BENCHES)))

release-coverage: $(COVERAGE_DATA)
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $^
	echo "runs left out as known misses: $(or $(strip $(COVERAGE_TOP_MISSES) $(COVERAGE_REPLAY_MISSES)),none)" \
	  > $(COVERAGE_DIR)/report.txt
	status=0; scripts/top_coverage.py --units --exclusions $(COVERAGE_EXCLUSIONS) $(COVERAGE_DIR)/merged.info 90 \
	  >> $(COVERAGE_DIR)/report.txt || status=1; cat $(COVERAGE_DIR)/report.txt; exit $$status
