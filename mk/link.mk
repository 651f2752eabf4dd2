LINK_BUILD = $(BUILD)/link
LINK_SEEDS ?= 1 2 3 4
LINK_RTL = rtl/common/timaru_pkg.sv \
           rtl/link/link_pkg.sv \
           rtl/common/async_fifo.sv \
           rtl/common/reset_sync.sv \
           rtl/common/sync_level.sv \
           rtl/link/link_control.sv \
           rtl/link/link_rx_align.sv \
           rtl/link/link_rx_train.sv \
           rtl/link/link_rx_framer.sv \
           rtl/link/link_rx_buffer.sv \
           rtl/link/link_ack.sv \
           rtl/link/link_retry.sv \
           rtl/link/link_tx_lanes.sv \
           rtl/link/link_core.sv \
           rtl/link/link_layer.sv
LINK_CELLS = sim/cells/ECLKSYNCB.v sim/cells/CLKDIVF.v sim/cells/DELAYF.v sim/cells/IDDRX2F.v sim/cells/ODDRX2F.v
LINK_TB = tb/link/link_tb_pkg.sv tb/link/link_channel.sv tb/link/link_stream.sv tb/link/link_tb.sv
LINK_HOST_TB = sim/models/link_host.sv tb/top/link_monitor.sv tb/link/link_host_tb.sv
LINK_RELINK_TB = sim/models/link_host.sv tb/link/link_training_watch.sv tb/link/link_relink_tb.sv
LINK_SIM = verilator --binary --timing --timescale 1ps/1fs -j 4 -Wno-fatal -Wno-lint -Wno-style -Isim/cells

TEST_TARGETS += test-link test-link-relink-glitch test-link-relink-glitch-planted
RELEASE_TARGETS += ooc-link link-planted

.PHONY: test-link link-lint link-synth ooc-link link-planted test-link-relink-glitch test-link-relink-glitch-planted \
  link-relink-build

$(LINK_BUILD)/crc/link_crc_tb: rtl/common/timaru_pkg.sv rtl/link/link_pkg.sv tb/link/link_crc_tb.sv
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) --top-module link_crc_tb -Mdir $(LINK_BUILD)/crc -o link_crc_tb $^ > $(LINK_BUILD)/crc.log

$(LINK_BUILD)/cells/link_cells_tb: $(LINK_CELLS) tb/link/link_cells_tb.sv
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) --top-module link_cells_tb -Mdir $(LINK_BUILD)/cells -o link_cells_tb tb/link/link_cells_tb.sv \
	  > $(LINK_BUILD)/cells.log

$(LINK_BUILD)/cells.vvp: $(LINK_CELLS) tb/link/link_cells_tb.sv
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -o $@ tb/link/link_cells_tb.sv $(LINK_CELLS)

$(LINK_BUILD)/tb/link_tb: $(LINK_RTL) $(LINK_CELLS) $(LINK_TB)
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) --top-module link_tb -Mdir $(LINK_BUILD)/tb -o link_tb $(LINK_RTL) $(LINK_TB) > $(LINK_BUILD)/tb.log

# against the far-end model and link monitor of the top-level testbench
$(LINK_BUILD)/host/link_host_tb: $(LINK_RTL) $(LINK_CELLS) $(LINK_HOST_TB)
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) --top-module link_host_tb -Mdir $(LINK_BUILD)/host -o link_host_tb $(LINK_RTL) $(LINK_HOST_TB) \
	  > $(LINK_BUILD)/host.log

$(LINK_BUILD)/relink/link_relink_tb: $(LINK_RTL) $(LINK_CELLS) $(LINK_RELINK_TB)
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) --top-module link_relink_tb -Mdir $(LINK_BUILD)/relink -o link_relink_tb $(LINK_RTL) $(LINK_RELINK_TB) \
	  > $(LINK_BUILD)/relink.log

link-lint:
	verilator --lint-only -Wall --top-module link_layer -Isim/cells $(LINK_RTL)
	for cell in $(LINK_CELLS); do verilator --lint-only -Wall $$cell || exit 1; done

test-link: link-lint $(LINK_BUILD)/crc/link_crc_tb $(LINK_BUILD)/cells/link_cells_tb $(LINK_BUILD)/cells.vvp \
           $(LINK_BUILD)/tb/link_tb $(LINK_BUILD)/host/link_host_tb
	$(LINK_BUILD)/crc/link_crc_tb
	$(LINK_BUILD)/cells/link_cells_tb
	vvp -n $(LINK_BUILD)/cells.vvp
	$(LINK_BUILD)/tb/link_tb
	$(LINK_BUILD)/host/link_host_tb

# the I/O cells are read as the black boxes that nextpnr places
link-synth:
	mkdir -p $(LINK_BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/synth/synth.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(LINK_RTL) --top link_layer; synth_ecp5 -nowidelut -top link_layer -json $(LINK_BUILD)/synth/link_layer.json; \
	  tee -q -o $(LINK_BUILD)/synth/stat.txt stat"

# Out of context, nextpnr cannot place the I/O cells without their pins, so
# link_core (everything but those cells) is placed. flow/ooc.sh puts every
# clock at 133 MHz. The second run gives core_clk its own 106 MHz target
# through nextpnr's clock API, since an LPF out of context would also ask for
# pins on every port.
LINK_OOC = $(LINK_BUILD)/ooc

ooc-link:
	printf '%s\n' $(LINK_SEEDS) | xargs -P 4 -I{} flow/ooc.sh link_core 133 $(LINK_OOC)/seed{} {} $(LINK_RTL)
	printf 'ctx.addClock("core_clk", 106)\nctx.addClock("rx_clk", 133)\nctx.addClock("tx_clk", 133)\n' \
	  > $(LINK_OOC)/clocks.py
	-printf '%s\n' $(LINK_SEEDS) | xargs -P 4 -I{} nextpnr-ecp5 --85k --package CABGA756 --speed 8 -q \
	  --json $(LINK_OOC)/seed{}/link_core.json --out-of-context --pre-pack $(LINK_OOC)/clocks.py \
	  --placer static --seed {} --report $(LINK_OOC)/seed{}/clocks.json --log $(LINK_OOC)/seed{}/clocks.log
	status=0; for seed in $(LINK_SEEDS); do echo seed $$seed; \
	  scripts/check_timing.py $(LINK_OOC)/seed$$seed/clocks.json core_clk rx_clk tx_clk || status=1; done; \
	  exit $$status

# every planted fault must make its testbench fail
link-planted:
	tb/link/link_planted.py $(LINK_BUILD)/planted

# Short stops of the host's clock while the module sends READY, each followed by
# a relink within 2 ms. The run stops after two failed trials unless given
# +all_trials.
test-link-relink-glitch: link-relink-build
	$(LINK_BUILD)/relink/link_relink_tb

# the test and its planted run start side by side in CI, so the first one builds the bench
link-relink-build:
	mkdir -p $(LINK_BUILD)
	flock $(LINK_BUILD)/relink.lock $(MAKE) --no-print-directory $(LINK_BUILD)/relink/link_relink_tb

# a zero word planted after the module's first READY block, and host lanes held
# at zero after the clock's return, must each fail on their own check
test-link-relink-glitch-planted: link-relink-build
	! $(LINK_BUILD)/relink/link_relink_tb +plant_zero_word > $(LINK_BUILD)/relink-planted-word.log 2>&1
	grep -q "errors, first: module sent 0000000000000000 right after READY block 1 of its training, with" \
	  $(LINK_BUILD)/relink-planted-word.log
	! $(LINK_BUILD)/relink/link_relink_tb +plant_quiet > $(LINK_BUILD)/relink-planted-quiet.log 2>&1
	grep -q "errors, first: trial 0 (.*): link not up within 2000 us of the clock's return" \
	  $(LINK_BUILD)/relink-planted-quiet.log

# A DATA OUT refused for room in the cycle the retry unit chooses an ACK. The test and its
# planted run share one build, so the first one builds it under a lock.
LINK_NAK_ROOM_TB = sim/models/link_host.sv tb/top/link_monitor.sv tb/link/link_nak_room_tb.sv

TEST_TARGETS += test-link-nak-room test-link-nak-room-planted

.PHONY: test-link-nak-room test-link-nak-room-planted link-nak-room-build

$(LINK_BUILD)/nak_room/link_nak_room_tb: $(LINK_RTL) $(LINK_CELLS) $(LINK_NAK_ROOM_TB)
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) --top-module link_nak_room_tb -Mdir $(LINK_BUILD)/nak_room -o link_nak_room_tb $(LINK_RTL) \
	  $(LINK_NAK_ROOM_TB) > $(LINK_BUILD)/nak_room.log

link-nak-room-build:
	mkdir -p $(LINK_BUILD)
	flock $(LINK_BUILD)/nak_room.lock $(MAKE) --no-print-directory $(LINK_BUILD)/nak_room/link_nak_room_tb

test-link-nak-room: link-nak-room-build
	$(LINK_BUILD)/nak_room/link_nak_room_tb > $(LINK_BUILD)/nak_room-run.log 2>&1 || \
	  { tail -30 $(LINK_BUILD)/nak_room-run.log; exit 1; }
	grep -E "trials, |PASS" $(LINK_BUILD)/nak_room-run.log

# a sweep whose DATA INs all end before the refusal must fail on its coverage check
test-link-nak-room-planted: link-nak-room-build
	! $(LINK_BUILD)/nak_room/link_nak_room_tb +plant_room_early > $(LINK_BUILD)/nak_room-planted.log 2>&1
	grep -q "errors, first: .*no trial refused a frame for room in the cycle the ACK was chosen" \
	  $(LINK_BUILD)/nak_room-planted.log
