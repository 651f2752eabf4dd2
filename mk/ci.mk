RTL_FILES = $(shell scripts/rtl_files.sh)
SYNTH_DIR = $(BUILD)/synth
TOP = timaru_top
LPF = constraints/timaru.lpf
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5

TEST_TARGETS += test-lint test-synth-pack

.PHONY: test-lint test-synth-pack synth synth-once

test-lint:
	verilator --lint-only -Wall --top-module $(TOP) -y sim/cells flow/lint.vlt $(RTL_FILES)

# $(call synth_top,OUTPUT,FOLDER,UPDATE_IMAGE)
define synth_top
	mkdir -p $(2)
	TMPDIR=/tmp yosys -q -l $(2)/synth.log -p "read_verilog -lib $(ECP5_CELLS)/cells_ff.vh $(ECP5_CELLS)/cells_io.vh; \
	  read_slang -v $(ECP5_CELLS)/cells_bb.v $(RTL_FILES) --top $(TOP) -G UPDATE_IMAGE=$(3); \
	  hierarchy -check -top $(TOP); synth_ecp5 -nowidelut -top $(TOP) -json $(1); tee -q -o $(2)/stat.txt stat"
endef

# the golden image, which every CI target uses, and the update image for the release
SYNTH_UPDATE_DIR = $(BUILD)/synth-update

$(SYNTH_DIR)/$(TOP).json: $(RTL_FILES)
	$(call synth_top,$@,$(SYNTH_DIR),0)

$(SYNTH_UPDATE_DIR)/$(TOP).json: $(RTL_FILES)
	$(call synth_top,$@,$(SYNTH_UPDATE_DIR),1)

synth: $(SYNTH_DIR)/$(TOP).json

# CI starts its targets side by side, so the first one synthesizes and the others wait for it
synth-once:
	mkdir -p $(SYNTH_DIR)
	flock $(SYNTH_DIR)/synth.lock $(MAKE) --no-print-directory $(SYNTH_DIR)/$(TOP).json

test-synth-pack: synth-once
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) --pack-only \
	  --log $(SYNTH_DIR)/pack.log
	scripts/check_utilisation.py $(SYNTH_DIR)/pack.log

# planted faults, each in a copy of the tree, each must fail its check
TEST_TARGETS += test-mutants

.PHONY: test-mutants
test-mutants:
	scripts/mutants.py run

# fault 3 given a line away from its text, which stands on three lines of the arbiter, must fail
TEST_TARGETS += test-mutants-lost
MUTANTS_LOST = $(BUILD)/mutants_lost

.PHONY: test-mutants-lost
test-mutants-lost:
	mkdir -p $(MUTANTS_LOST)
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 || $$1 == 3 { if (NR > 1) $$3 = 1; print }' tests/mutants.tsv \
	  > $(MUTANTS_LOST)/table.tsv
	! MUTANTS_TABLE=$(MUTANTS_LOST)/table.tsv BUILD=$(MUTANTS_LOST) scripts/mutants.py run > $(MUTANTS_LOST)/run.log
	grep -qF "lost      rtl/core/arbiter.sv:1 invert_if -> test-arbiter: text moved and found on lines 66, 97, 106" \
	  $(MUTANTS_LOST)/run.log
