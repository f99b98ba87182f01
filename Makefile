# Rosendale-LTC

SHELL := /bin/bash
THREADS ?= 6
BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all check check-function check-function-port check-function-top check-scripts model unit signoff clean

all: check

# Sign-off function checks on both levels
check-function: check-function-port check-function-top

check-function-port:
	$(SIGNOFF) run signoff/rltc_port.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/port_function

check-function-top:
	$(SIGNOFF) run signoff/rltc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/top_function

# Own checks that need only the sources
check-scripts:
	bash scripts/check_summary_width.sh
	bash scripts/sim_four_state.sh

# Murphi models of the queue-pair checker (outside CI)
model:
	$(MAKE) -C model model

# Unit testbenches of the partition and top units
unit:
	bash tb/unit/run_backend.sh
	bash tb/unit/run_top_units.sh $(BUILD)/unit/top

# Show that the crossing buffer's unit test fails on a clock gate that
# closes at a read or a write, and on a macro write enable held high,
# which the gates hide until the test enable opens them
# Each run is on a scratch copy of the RTL with one planted fault.
.PHONY: unit-gate-test
unit-gate-test:
	@for fault in read write macro_enable; do \
		rm -rf $(BUILD)/unit_gate_test/$$fault; \
		mkdir -p $(BUILD)/unit_gate_test/$$fault; \
		cp -r rtl $(BUILD)/unit_gate_test/$$fault/rtl; \
	done
	sed -i -f tests/cases/gate_read_fault.sed $(BUILD)/unit_gate_test/read/rtl/rltc_crossing_buffer.v
	sed -i -f tests/cases/gate_write_fault.sed $(BUILD)/unit_gate_test/write/rtl/rltc_regfile_64x64.v
	sed -i -f tests/cases/gate_macro_enable_fault.sed $(BUILD)/unit_gate_test/macro_enable/rtl/rltc_regfile_64x64.v
	@for case in "read:read clock gate closed" "write:write clock gate closed" "macro_enable:PSN [0-9]*, expected"; do \
		fault=$${case%%:*}; message=$${case#*:}; \
		if diff -rq rtl $(BUILD)/unit_gate_test/$$fault/rtl > /dev/null; then \
			echo "unit-gate-test: FAIL, no $$fault fault was planted"; exit 1; fi; \
		echo "unit-gate-test: crossing buffer with the $$fault fault, which must fail"; \
		if RTL_DIR=$(BUILD)/unit_gate_test/$$fault/rtl bash tb/unit/run_backend.sh $(BUILD)/unit_gate_test/$$fault/unit \
				> $(BUILD)/unit_gate_test/$$fault/run.log 2>&1; then \
			echo "unit-gate-test: FAIL, the $$fault fault passed"; exit 1; fi; \
		grep -q "ERROR: $$message" $(BUILD)/unit_gate_test/$$fault/unit/rltc_crossing_buffer_tb.log \
			|| { echo "unit-gate-test: FAIL, the $$fault fault failed for another reason, see $(BUILD)/unit_gate_test/$$fault"; exit 1; }; \
		grep -m 1 "ERROR: $$message" $(BUILD)/unit_gate_test/$$fault/unit/rltc_crossing_buffer_tb.log; \
	done
	@echo "unit-gate-test: PASS, each planted fault failed its check in the crossing buffer's unit test"

include flow/flow.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/releases.mk
-include flow/power.mk

check: check-function check-scripts unit bank-gate-test unit-gate-test check-flow check-early power-breakdown-test
	@echo "check: PASS"

clean:
	rm -rf $(BUILD)/ci
