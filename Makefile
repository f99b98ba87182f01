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

# Show that the unit tests' gate checks fail on planted faults: the
# crossing buffer's macro gates, a term left out of a gate enable in every
# family of register groups, a held over-limit result that a later packet
# replaces, and an expected lane count that loses its twelfth bit
# Each fault set runs on its own scratch copy of the RTL.
.PHONY: unit-gate-test
unit-gate-test:
	THREADS=$(THREADS) bash scripts/unit_gate_test.sh $(BUILD)/unit_gate_test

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
