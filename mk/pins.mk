PINS_BUILD = $(BUILD)/pins
PINS_SIM = rtl/common/timaru_pkg.sv rtl/common/reset_sync.sv rtl/top/timaru_clocks.sv sim/cells/EHXPLLL.v \
  sim/cells/DCCA.v

TEST_TARGETS += test-pins test-pins-clocks test-pins-probe

.PHONY: test-pins test-pins-clocks test-pins-probe pins-table

test-pins:
	python3 scripts/check_pins.py
	python3 scripts/check_clocks.py
	python3 scripts/pins_table.py --check
	python3 scripts/pin_cases.py

test-pins-clocks:
	mkdir -p $(PINS_BUILD)
	iverilog -g2012 -o $(PINS_BUILD)/tb_clocks.vvp tb/pins/tb_clocks.sv $(PINS_SIM)
	vvp -n $(PINS_BUILD)/tb_clocks.vvp
	verilator --binary --timing --timescale 1ns/1ps -Mdir $(PINS_BUILD)/verilator --top-module tb_clocks \
	  tb/pins/tb_clocks.sv $(PINS_SIM)
	$(PINS_BUILD)/verilator/Vtb_clocks

test-pins-probe:
	flow/pins_probe/run.sh $(PINS_BUILD)/probe

pins-table:
	python3 scripts/pins_table.py
