# Rosendale-LTC

SHELL := /bin/bash
THREADS ?= 6
BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all check check-function check-flow check-early model signoff clean

all: check

# Sign-off function checks on both levels
check-function:
	$(SIGNOFF) run signoff/rltc_port.toml --only lock,design,bench --out $(BUILD)/ci/port_function
	$(SIGNOFF) run signoff/rltc_top.toml --only lock,design,bench --out $(BUILD)/ci/top_function

# Murphi models of the queue-pair checker (outside CI)
model:
	$(MAKE) -C model model

-include flow/flow.mk

check: check-function check-flow check-early

clean:
	rm -rf $(BUILD)/ci
