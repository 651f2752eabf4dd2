REGISTERS_TESTS_BUILD = $(BUILD)/registers_tests
REGISTERS_TESTS_TB = sim/cells/USRMCLK.v tb/registers/spi_nor_flash.sv tb/registers/registers_tb.sv
REGISTERS_TESTS_BIN = $(REGISTERS_TESTS_BUILD)/registers_tb

TEST_TARGETS += test-registers

.PHONY: test-registers

$(REGISTERS_TESTS_BIN): $(REGISTERS_RTL) $(REGISTERS_TESTS_TB) tb/registers/registers_tests.svh
	mkdir -p $(REGISTERS_TESTS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-WIDTHEXPAND --no-sched-zero-delay -CFLAGS -O1 \
	  --top-module registers_tb -Itb/registers -Mdir $(REGISTERS_TESTS_BUILD)/obj -o ../registers_tb \
	  $(REGISTERS_RTL) $(REGISTERS_TESTS_TB) > $(REGISTERS_TESTS_BUILD)/build.log

# Every test runs in its own process and all of them run before the target
# fails. Each planted run must fail with its own message: a wrong ID
# expectation, a CHIP ERASE sent to the flash model, a golden sector erased
# through address bit 23 in either image, CONFIRMED programmed under a new
# boot record, and a BOOT CONFIRM that finds its own record back in place where
# the test expects another.
test-registers: $(REGISTERS_TESTS_BIN)
	mkdir -p $(REGISTERS_TESTS_BUILD)/logs
	$(REGISTERS_TESTS_BIN) +list | sed -n 's/^test //p' > $(REGISTERS_TESTS_BUILD)/tests.txt
	test -s $(REGISTERS_TESTS_BUILD)/tests.txt
	status=0; for test in $$(cat $(REGISTERS_TESTS_BUILD)/tests.txt); do \
	  if $(REGISTERS_TESTS_BIN) +test=$$test > $(REGISTERS_TESTS_BUILD)/logs/$$test.log 2>&1; then echo "pass $$test"; \
	  else echo "FAIL $$test"; grep -m 20 "error" $(REGISTERS_TESTS_BUILD)/logs/$$test.log; status=1; fi; \
	done; \
	! $(REGISTERS_TESTS_BIN) +test=reset_values +plant > $(REGISTERS_TESTS_BUILD)/logs/planted_id.log 2>&1 || status=1; \
	grep -q "read of 0x0000 answered status 0x00 value 0x544d5255, expected 0x00 0x544d5256" \
	  $(REGISTERS_TESTS_BUILD)/logs/planted_id.log || { echo "FAIL planted ID expectation not caught"; status=1; }; \
	! $(REGISTERS_TESTS_BIN) +test=flash_model +plant > $(REGISTERS_TESTS_BUILD)/logs/planted_instruction.log 2>&1 || status=1; \
	grep -q "instruction 0xc7 is not one the port may send" \
	  $(REGISTERS_TESTS_BUILD)/logs/planted_instruction.log || { echo "FAIL planted CHIP ERASE not caught"; status=1; }; \
	for test in flash_guard_alias flash_guard_alias_update; do \
	  ! $(REGISTERS_TESTS_BIN) +test=$$test +plant > $(REGISTERS_TESTS_BUILD)/logs/planted_$$test.log 2>&1 || status=1; \
	  grep -q "flash byte 0x123400 changed from 0x02 to 0xff" $(REGISTERS_TESTS_BUILD)/logs/planted_$$test.log || \
	    { echo "FAIL planted alias erase not caught by $$test"; status=1; }; \
	done; \
	! $(REGISTERS_TESTS_BIN) +test=confirm_erased_record +plant > $(REGISTERS_TESTS_BUILD)/logs/planted_confirmed.log 2>&1 || \
	  status=1; \
	grep -q "CONFIRMED of the new record reads 0x00000000" $(REGISTERS_TESTS_BUILD)/logs/planted_confirmed.log || \
	  { echo "FAIL planted CONFIRMED under a new record not caught"; status=1; }; \
	! $(REGISTERS_TESTS_BIN) +test=confirm_refused_cases +plant > $(REGISTERS_TESTS_BUILD)/logs/planted_refused.log 2>&1 || \
	  status=1; \
	grep -q "another IMAGE CRC: CONFIRMED reads 0x00000000, was 0xffffffff" $(REGISTERS_TESTS_BUILD)/logs/planted_refused.log || \
	  { echo "FAIL planted confirm of the kept record not caught"; status=1; }; \
	exit $$status
