NAND_DIR   = $(BUILD)/nand
NAND_RTL   = rtl/common/timaru_pkg.sv rtl/nand/nand_pkg.sv rtl/common/async_fifo.sv \
             rtl/common/sync_level.sv rtl/common/reset_sync.sv rtl/common/skid_buffer.sv \
             $(filter-out rtl/nand/nand_pkg.sv,$(sort $(wildcard rtl/nand/*.sv)))
NAND_CELLS = $(wildcard sim/cells/*.v sim/cells/*.sv)
NAND_SIM   = sim/models/nand_die.sv tb/nand/sdram_ports_model.sv tb/nand/tb_nand.sv
NAND_HARNESS = tb/nand/backend_harness.svh
NAND_VFLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Isim/cells -Itb/nand
ECP5_BB    = $(shell yosys-config --datdir)/ecp5/cells_bb.v
OOC_SEED  ?= 1

TEST_TARGETS += test-nand

.PHONY: test-nand test-nand-crc test-nand-phy test-nand-backend lint-nand ooc-nand

test-nand: test-nand-crc test-nand-phy test-nand-backend

lint-nand:
	verilator --lint-only -Wall --top-module nand_backend -Isim/cells $(NAND_RTL)

$(NAND_DIR)/crc/tb_nand_crc: $(NAND_RTL) tb/nand/tb_nand_crc.sv
	mkdir -p $(NAND_DIR)/crc
	verilator $(NAND_VFLAGS) --top-module tb_nand_crc -Mdir $(NAND_DIR)/crc \
	  rtl/common/timaru_pkg.sv rtl/nand/nand_pkg.sv rtl/nand/nand_crc32c.sv tb/nand/tb_nand_crc.sv -o tb_nand_crc

test-nand-crc: $(NAND_DIR)/crc/tb_nand_crc
	$<

$(NAND_DIR)/phy/tb_nand_phy: rtl/nand/nand_phy_x1.sv sim/models/nand_die.sv tb/nand/tb_nand_phy.sv $(NAND_CELLS)
	mkdir -p $(NAND_DIR)/phy
	verilator $(NAND_VFLAGS) --top-module tb_nand_phy -Mdir $(NAND_DIR)/phy \
	  rtl/nand/nand_phy_x1.sv sim/models/nand_die.sv tb/nand/tb_nand_phy.sv -o tb_nand_phy

# the planted run starts a data output inside tRR, which the die model must stop
test-nand-phy: $(NAND_DIR)/phy/tb_nand_phy
	$<
	! $< +plant_trr > $(NAND_DIR)/phy/planted.log 2>&1
	grep -q "tRR 1.325 ns" $(NAND_DIR)/phy/planted.log

$(NAND_DIR)/backend/tb_nand: $(NAND_RTL) $(NAND_SIM) $(NAND_HARNESS) $(NAND_CELLS)
	mkdir -p $(NAND_DIR)/backend
	verilator $(NAND_VFLAGS) --top-module tb_nand -Mdir $(NAND_DIR)/backend \
	  $(NAND_RTL) $(NAND_SIM) -o tb_nand

# the dies' tDQSRE at the top of its assumed range, then at the bottom
test-nand-backend: $(NAND_DIR)/backend/tb_nand
	$< $(NAND_PLUSARGS)
	$< +dqsre_min $(NAND_PLUSARGS)

NAND_SWEEP_DIR = $(NAND_DIR)/sweep
NAND_SWEEP_BIN = $(NAND_SWEEP_DIR)/tb_nand_sweep
NAND_SWEEP_SIM = sim/models/nand_die.sv tb/nand/sdram_ports_model.sv tb/nand/tb_nand_sweep.sv
NAND_SWEEP_JOBS ?= 2

$(NAND_SWEEP_BIN): $(NAND_RTL) $(NAND_SWEEP_SIM) $(NAND_HARNESS) $(NAND_CELLS)
	mkdir -p $(NAND_SWEEP_DIR)
	verilator $(NAND_VFLAGS) --top-module tb_nand_sweep -Mdir $(NAND_SWEEP_DIR) \
	  $(NAND_RTL) $(NAND_SWEEP_SIM) -o tb_nand_sweep > $(NAND_SWEEP_DIR)/build.log 2>&1 || \
	  { tail -40 $(NAND_SWEEP_DIR)/build.log; exit 1; }

nand-sweep-build:
	mkdir -p $(NAND_SWEEP_DIR)
	flock $(NAND_SWEEP_DIR)/build.lock $(MAKE) --no-print-directory $(NAND_SWEEP_BIN)

# Read training across tDQSRE, one run per point, named by its tDQSRE in ps. The four sets
# are the dies alike or 0 to 0.3 ns apart, each without and with a DQ skew of 400 - 50b ps on
# bit b, all on a parameter page laid out as a real part's. CI takes the bands where reads
# have been seen to fail, and points between them; the release takes every 0.1 ns and the
# narrow bands at 25 ps.
NAND_SWEEP_SETS = alike skew apart apart-skew
NAND_SWEEP_ARGS_alike      =
NAND_SWEEP_ARGS_skew       = +skew
NAND_SWEEP_ARGS_apart      = +apart
NAND_SWEEP_ARGS_apart-skew = +apart +skew
NAND_SWEEP_ARGS_planted    = +plant_damage

NAND_SWEEP_CI_alike      = 0 1000 2000 3000 3500 3900 4000 4100 6000 8700 8800 8900 9000 9100 11000 12500 14000 \
                           15500 17000 18500 20000 21500 23000 24300 25000
NAND_SWEEP_CI_skew       = 0 1000 1100 1200 2000 3500 4000 6000 6100 6200 8900 10900 11000 11100 11150 11250 14000 \
                           16000 16100 16200 19000 21000 21100 21200 24300 25000
NAND_SWEEP_CI_apart      = 0 1200 2000 3500 3900 4000 4100 6200 8700 8900 9100 11000 11200 14000 16500 19000 \
                           21500 24300 25000
NAND_SWEEP_CI_apart-skew = 0 800 1000 3500 4000 5800 6000 8900 10900 11000 11100 14000 16100 16300 19000 21100 \
                           21300 24300 25000
NAND_SWEEP_RELEASE = $(sort $(shell seq 0 100 25000) $(shell seq 3400 25 4200) $(shell seq 8600 25 9200) \
                       $(shell seq 10800 25 11300))

TEST_TARGETS += $(addprefix test-nand-sweep-,$(NAND_SWEEP_SETS)) test-nand-sweep-planted
RELEASE_TARGETS += release-nand-sweep

.PHONY: nand-sweep-build test-nand-sweep $(addprefix test-nand-sweep-,$(NAND_SWEEP_SETS)) test-nand-sweep-planted \
  release-nand-sweep

$(NAND_SWEEP_DIR)/%.log:
	mkdir -p $(@D)
	$(NAND_SWEEP_BIN) +dqsre_ps=$(notdir $*) $(NAND_SWEEP_ARGS_$(notdir $(@D))) > $@.run 2>&1; echo "exit $$?" >> $@.run
	mv $@.run $@

test-nand-sweep: $(addprefix test-nand-sweep-,$(NAND_SWEEP_SETS))

$(addprefix test-nand-sweep-,$(NAND_SWEEP_SETS)): test-nand-sweep-%: nand-sweep-build
	rm -rf $(NAND_SWEEP_DIR)/ci/$*
	$(MAKE) --no-print-directory -s -j$(NAND_SWEEP_JOBS) $(patsubst %,$(NAND_SWEEP_DIR)/ci/$*/%.log,$(NAND_SWEEP_CI_$*))
	tb/nand/nand_sweep_report.sh $(NAND_SWEEP_DIR)/ci $* $(NAND_SWEEP_CI_$*)

# die 2 returns byte 1000 of its page with bit 4 changed, at a tDQSRE the training meets
test-nand-sweep-planted: nand-sweep-build
	rm -rf $(NAND_SWEEP_DIR)/ci/planted
	$(MAKE) --no-print-directory -s $(NAND_SWEEP_DIR)/ci/planted/25000.log
	! tb/nand/nand_sweep_report.sh $(NAND_SWEEP_DIR)/ci planted 25000 > $(NAND_SWEEP_DIR)/ci/planted.txt
	grep -q "^nand sweep tDQSRE 25.00 ns, skew none, dies alike: FAIL die 2 DST_CRC_ERROR.*; first wrong byte: die 2 byte 1000 reads" \
	  $(NAND_SWEEP_DIR)/ci/planted.txt

# every set in turn; the report of each runs even when one before it failed
release-nand-sweep: nand-sweep-build
	rm -rf $(NAND_SWEEP_DIR)/release
	$(MAKE) --no-print-directory -s -j$(NAND_SWEEP_JOBS) \
	  $(foreach set,$(NAND_SWEEP_SETS),$(patsubst %,$(NAND_SWEEP_DIR)/release/$(set)/%.log,$(NAND_SWEEP_RELEASE)))
	status=0; for set in $(NAND_SWEEP_SETS); do \
	  tb/nand/nand_sweep_report.sh $(NAND_SWEEP_DIR)/release $$set $(NAND_SWEEP_RELEASE) || status=1; \
	done; exit $$status

# out-of-context place and route of the channel sequencer and the mover at nand_clk + 1/3
ooc-nand:
	flow/ooc.sh nand_channel 133.3 $(NAND_DIR)/ooc_channel $(OOC_SEED) -v $(ECP5_BB) $(NAND_RTL)
	flow/ooc.sh nand_mover 133.3 $(NAND_DIR)/ooc_mover $(OOC_SEED) -v $(ECP5_BB) $(NAND_RTL)
