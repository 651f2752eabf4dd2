IO_DIR = $(BUILD)/io
IO_CASES = tests/cases/io_cells

TEST_TARGETS += test-io-cells
RELEASE_TARGETS += io-cells io-budget

.PHONY: test-io-cells io-cells io-budget

# The good case is cut from a routed design. Each bad case must fail with its own message,
# and so must a design file that does not exist.
test-io-cells:
	mkdir -p $(IO_DIR)
	scripts/check_io_cells.py --subset $(IO_CASES)/good.json > $(IO_DIR)/good.log || { cat $(IO_DIR)/good.log; exit 1; }
	! scripts/check_io_cells.py --subset $(IO_CASES)/planted_fabric_dq.json > $(IO_DIR)/planted_fabric_dq.log
	grep -qF "miss: sdram_dq[5]: output: fabric, not in the I/O cell" $(IO_DIR)/planted_fabric_dq.log
	! scripts/check_io_cells.py --subset $(IO_CASES)/flash_data_unread.json > $(IO_DIR)/flash_data_unread.log
	grep -qF "miss: cfg_dq[1]: input: the rule expects fabric, but the pad has no input" $(IO_DIR)/flash_data_unread.log
	grep -qF "error: cfg_dq: inout in timaru_top, output in the routed design" $(IO_DIR)/flash_data_unread.log
	! scripts/check_io_cells.py --subset $(IO_CASES)/unknown_port.json > $(IO_DIR)/unknown_port.log
	grep -qF "error: status_debug: port of the routed design that timaru_top does not declare" $(IO_DIR)/unknown_port.log
	! scripts/check_io_cells.py $(IO_CASES)/good.json > $(IO_DIR)/subset_as_whole.log
	grep -qF "port bits of timaru_top have no pad in the routed design" $(IO_DIR)/subset_as_whole.log
	! scripts/check_io_cells.py $(IO_CASES)/absent.json > $(IO_DIR)/absent.log
	grep -qF "No such file" $(IO_DIR)/absent.log
	@echo "test-io-cells: good case passed, 5 bad cases failed as expected"

# release.mk is read after this file, so the committed seed is expanded a second time,
# when it is known. Each image is checked on its committed seed.
.SECONDEXPANSION:

io-cells: pnr-golden-seed-$$(COMMITTED_SEED_golden) pnr-update-seed-$$(COMMITTED_SEED_update)
	status=0; for image in golden update; do \
	  echo "== $$image image"; \
	  seed=$$([ $$image = golden ] && echo $(COMMITTED_SEED_golden) || echo $(COMMITTED_SEED_update)); \
	  scripts/check_io_cells.py $(PNR_DIR)/$$image/seed$$seed/routed.json \
	    > $(PNR_DIR)/$$image/io_cells.log || status=1; cat $(PNR_DIR)/$$image/io_cells.log; \
	done; exit $$status

io-budget: pnr-golden-seed-$$(COMMITTED_SEED_golden) pnr-update-seed-$$(COMMITTED_SEED_update)
	status=0; for image in golden update; do \
	  echo "== $$image image"; \
	  seed=$(PNR_DIR)/$$image/seed$$([ $$image = golden ] && echo $(COMMITTED_SEED_golden) || echo $(COMMITTED_SEED_update)); \
	  scripts/io_budget.py $$seed/routed.json $$seed/timaru.sdf --report $$seed/report.json \
	    > $(PNR_DIR)/$$image/io_budget.log || status=1; cat $(PNR_DIR)/$$image/io_budget.log; \
	done; exit $$status
