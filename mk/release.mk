PNR_DIR = $(BUILD)/pnr
SEEDS ?= 1 2 3 4
# the released seed of each image, the one of the last release run that met every clock with
# the most slack in the routed check
COMMITTED_SEED_golden = 7
COMMITTED_SEED_update = 4
PNR_THREADS ?= 2
# router2 has no iteration limit, so a seed that does not converge is stopped
PNR_TIMEOUT ?= 3600

IMAGES = golden update

# each image also places its released seed when SEEDS leaves it out
IMAGE_SEEDS = $(sort $(SEEDS) $(COMMITTED_SEED_$(1)))
PNR_SEEDS = $(foreach image,$(IMAGES),$(addprefix pnr-$(image)-seed-,$(call IMAGE_SEEDS,$(image))))

RELEASE_TARGETS += pnr

.PHONY: pnr pnr-png $(PNR_SEEDS) $(addprefix pnr-,$(IMAGES))

# Each image must meet every clock on the committed seed and one other.
pnr: $(addprefix pnr-,$(IMAGES))
	status=0; \
	$(foreach image,$(IMAGES),echo "== $(image) image"; scripts/pnr_summary.py $(PNR_DIR)/$(image) \
	  $(COMMITTED_SEED_$(image)) $(call IMAGE_SEEDS,$(image)) || status=1;) \
	scripts/check_boot_address.py --golden $(PNR_DIR)/golden/seed$(COMMITTED_SEED_golden)/timaru.bit \
	  --update $(PNR_DIR)/update/seed$(COMMITTED_SEED_update)/timaru.bit || status=1; \
	exit $$status

# The heap placer leaves room for router2 to finish at 80% of the slices, where the static
# placer's denser result never routed. The release lets nextpnr fail on timing; for a study
# run, PNR_TIMING=--timing-allow-fail keeps the routed result of a seed that misses.
FLOORPLAN = constraints/floorplan.py
PNR_TIMING ?=

# $(call pnr_command,NETLIST,SEED): the place-and-route command of one seed, less its outputs
pnr_command = nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(1) --lpf $(LPF) --placer heap \
  --router router2 --threads $(PNR_THREADS) $(PNR_TIMING) --seed $(2) --pre-place $(FLOORPLAN)

# Each seed is placed and routed into unfixed/; flow/hold_fix.sh then runs the routed check on that
# result and, where it misses on hold alone, runs the same command again with flow/hold_fix.py after
# routing, which lengthens the arcs of the hold misses (doc/clocks.rst, section Hold fix). The seed's
# folder holds the final outputs either way.
HOLD_FIX = flow/hold_fix.sh flow/hold_fix.py scripts/routed_timing.py

# $(call pnr_image,IMAGE,NETLIST,BOOT_ADDRESS)
define pnr_image
pnr-$(1): $(addprefix pnr-$(1)-seed-,$(call IMAGE_SEEDS,$(1)))

$(addprefix pnr-$(1)-seed-,$(call IMAGE_SEEDS,$(1))): pnr-$(1)-seed-%: $(2) $(FLOORPLAN) $(HOLD_FIX)
	mkdir -p $(PNR_DIR)/$(1)/seed$$*/unfixed
	-timeout $(PNR_TIMEOUT) $(call pnr_command,$$<,$$*) \
	  --report $(PNR_DIR)/$(1)/seed$$*/unfixed/report.json --write $(PNR_DIR)/$(1)/seed$$*/unfixed/routed.json \
	  --sdf $(PNR_DIR)/$(1)/seed$$*/unfixed/timaru.sdf --textcfg $(PNR_DIR)/$(1)/seed$$*/unfixed/timaru.config \
	  --log $(PNR_DIR)/$(1)/seed$$*/unfixed/pnr.log > /dev/null 2>&1; echo $$$$? > $(PNR_DIR)/$(1)/seed$$*/unfixed/exit_code
	-timeout $(PNR_TIMEOUT) flow/hold_fix.sh $(PNR_DIR)/$(1)/seed$$* -- $(call pnr_command,$$<,$$*)
	-ecppack --compress --bootaddr $(3) $(PNR_DIR)/$(1)/seed$$*/timaru.config $(PNR_DIR)/$(1)/seed$$*/timaru.bit \
	  > $(PNR_DIR)/$(1)/seed$$*/ecppack.log 2>&1; echo $$$$? > $(PNR_DIR)/$(1)/seed$$*/ecppack_exit_code
endef

# The golden image's next boot address is the update region, which begins at the flash
# guard limit, and the update image's is 0.
$(eval $(call pnr_image,golden,$(SYNTH_DIR)/$(TOP).json,0x400000))
$(eval $(call pnr_image,update,$(SYNTH_UPDATE_DIR)/$(TOP).json,0))

pnr-png: pnr-golden-seed-$(COMMITTED_SEED_golden)
	scripts/placement_png.py $(PNR_DIR)/golden/seed$(COMMITTED_SEED_golden)/routed.json $(PNR_DIR)/placement.png

# The boot address check on bitstreams of a small design packed both ways and swapped, and
# the flow's own commands for the two images
TEST_TARGETS += test-boot-address
BOOT_DIR = $(BUILD)/boot_address

.PHONY: test-boot-address
test-boot-address:
	mkdir -p $(BOOT_DIR)
	TMPDIR=/tmp yosys -q -p "synth_ecp5 -top toggle -json $(BOOT_DIR)/toggle.json" tests/cases/boot_address/toggle.v
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 -q --json $(BOOT_DIR)/toggle.json \
	  --textcfg $(BOOT_DIR)/toggle.config --log $(BOOT_DIR)/pnr.log
	ecppack --compress --bootaddr 0x400000 $(BOOT_DIR)/toggle.config $(BOOT_DIR)/golden.bit
	ecppack --compress --bootaddr 0 $(BOOT_DIR)/toggle.config $(BOOT_DIR)/update.bit
	ecppack --compress $(BOOT_DIR)/toggle.config $(BOOT_DIR)/plain.bit
	ecppack --compress --bootaddr 0x3F0000 $(BOOT_DIR)/toggle.config $(BOOT_DIR)/low.bit
	scripts/check_boot_address.py --golden $(BOOT_DIR)/golden.bit --update $(BOOT_DIR)/update.bit
	scripts/check_boot_address.py --golden $(BOOT_DIR)/golden.bit --update $(BOOT_DIR)/plain.bit
	! scripts/check_boot_address.py --golden $(BOOT_DIR)/plain.bit --update $(BOOT_DIR)/update.bit \
	  > $(BOOT_DIR)/plain.log 2>&1
	grep -qF "boot address none, the update region is 0x400000" $(BOOT_DIR)/plain.log
	! scripts/check_boot_address.py --golden $(BOOT_DIR)/low.bit --update $(BOOT_DIR)/golden.bit \
	  > $(BOOT_DIR)/swapped.log 2>&1
	grep -qF "boot address 0x3F0000, the update region is 0x400000" $(BOOT_DIR)/swapped.log
	grep -qF "update image $(BOOT_DIR)/golden.bit: boot address 0x400000, expected 0" $(BOOT_DIR)/swapped.log
	! scripts/check_boot_address.py --golden $(BOOT_DIR)/absent.bit --update $(BOOT_DIR)/update.bit \
	  > $(BOOT_DIR)/absent.log 2>&1
	grep -qF "no such bitstream" $(BOOT_DIR)/absent.log
	$(MAKE) --no-print-directory -n BUILD=$(BOOT_DIR)/dry pnr-golden-seed-1 > $(BOOT_DIR)/golden-flow.txt
	$(MAKE) --no-print-directory -n BUILD=$(BOOT_DIR)/dry pnr-update-seed-1 > $(BOOT_DIR)/update-flow.txt
	grep -qF -- "-G UPDATE_IMAGE=0" $(BOOT_DIR)/golden-flow.txt
	grep -qF -- "--bootaddr 0x400000 " $(BOOT_DIR)/golden-flow.txt
	grep -qF -- "-G UPDATE_IMAGE=1" $(BOOT_DIR)/update-flow.txt
	grep -qF -- "--bootaddr 0 " $(BOOT_DIR)/update-flow.txt
	! grep -qF -- "UPDATE_IMAGE=0" $(BOOT_DIR)/update-flow.txt
	@echo "test-boot-address: good pairs met, 3 bad cases failed, both images' flows build and pack as set"
