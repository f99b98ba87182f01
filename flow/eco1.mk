# ECO 1 on release 1.0: a QP_BASE write restarts its side
# Release 1.0's RTL, benches and scripts stay as they are. The ECO's RTL
# and bench changes are patches in eco/, applied to a copy in the build
# folder, from which the ECO's sign-off configurations read.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/port_bench.patch eco/top_bench.patch

.PHONY: eco1-copy check-function-eco1 check-function-port-eco1 check-function-top-eco1

eco1-copy:
	bash scripts/eco_copy.sh $(ECO1_SRC) $(ECO1_PATCHES)

# Sign-off function checks of both levels on the patched copy
check-function-eco1: check-function-port-eco1 check-function-top-eco1

check-function-port-eco1: eco1-copy
	$(SIGNOFF) run signoff/rltc_port_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/port_eco1_function

check-function-top-eco1: eco1-copy
	$(SIGNOFF) run signoff/rltc_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/top_eco1_function
