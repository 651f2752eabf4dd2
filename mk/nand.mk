NAND_DIR   = $(BUILD)/nand
NAND_RTL   = rtl/common/timaru_pkg.sv rtl/nand/nand_pkg.sv rtl/common/async_fifo.sv \
             rtl/common/sync_level.sv rtl/common/reset_sync.sv rtl/common/skid_buffer.sv \
             $(filter-out rtl/nand/nand_pkg.sv,$(sort $(wildcard rtl/nand/*.sv)))
NAND_CELLS = $(wildcard sim/cells/*.v sim/cells/*.sv)
NAND_SIM   = sim/models/nand_die.sv tb/nand/sdram_ports_model.sv tb/nand/tb_nand.sv
NAND_VFLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Isim/cells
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

$(NAND_DIR)/backend/tb_nand: $(NAND_RTL) $(NAND_SIM) $(NAND_CELLS)
	mkdir -p $(NAND_DIR)/backend
	verilator $(NAND_VFLAGS) --top-module tb_nand -Mdir $(NAND_DIR)/backend \
	  $(NAND_RTL) $(NAND_SIM) -o tb_nand

# the dies' tDQSRE at the top of its assumed range, then at the bottom
test-nand-backend: $(NAND_DIR)/backend/tb_nand
	$< $(NAND_PLUSARGS)
	$< +dqsre_min $(NAND_PLUSARGS)

# out-of-context place and route of the channel sequencer and the mover at nand_clk + 1/3
ooc-nand:
	flow/ooc.sh nand_channel 133.3 $(NAND_DIR)/ooc_channel $(OOC_SEED) -v $(ECP5_BB) $(NAND_RTL)
	flow/ooc.sh nand_mover 133.3 $(NAND_DIR)/ooc_mover $(OOC_SEED) -v $(ECP5_BB) $(NAND_RTL)
