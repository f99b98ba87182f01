# Power breakdown of both levels

.PHONY: power-breakdown power-breakdown-test

POWER_PORT_RUN ?= $(BUILD)/signoff/rltc_port
POWER_TOP_RUN ?= $(BUILD)/signoff/rltc_top
POWER_PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
POWER_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
POWER_WORK := $(BUILD)/power_breakdown

# Sum each level's power report by unit, class, memory and register group
# The top reads the partition's breakdown, because the sign-off command
# counts each partition instance with the power of the partition's own run.
power-breakdown:
	@mkdir -p $(POWER_WORK)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_PORT_RUN) --netlist $(POWER_PORT_NETLIST) \
		--config signoff/rltc_port.toml --out $(POWER_WORK)/rltc_port
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_TOP_RUN) --netlist $(POWER_TOP_NETLIST) \
		--config signoff/rltc_top.toml --block rltc_port=$(POWER_WORK)/rltc_port --out $(POWER_WORK)/rltc_top

# Show that the breakdown fails on each fault of tests/cases/power_breakdown/faults.txt
# The planted case is small and made by hand, so the test needs no layout.
POWER_CASE := tests/cases/power_breakdown
POWER_TEST := $(POWER_WORK)/test
power_case = $(PYTHON) scripts/power_breakdown.py --run $(1)/run --netlist $(1)/netlist.v --config $(1)/config.toml --out $(1)/out

power-breakdown-test:
	@rm -rf $(POWER_TEST)
	@mkdir -p $(POWER_TEST)
	@echo "power-breakdown-test: the planted case as committed, which must pass"
	@cp -r $(POWER_CASE) $(POWER_TEST)/clean
	@$(call power_case,$(POWER_TEST)/clean) > $(POWER_TEST)/clean.log 2>&1 \
		|| { cat $(POWER_TEST)/clean.log; echo "power-breakdown-test: FAIL, the planted case does not pass as committed"; exit 1; }
	@grep "^power-breakdown: PASS" $(POWER_TEST)/clean.log
	@grep -v "^#" $(POWER_CASE)/faults.txt | while IFS="|" read -r fault file script message; do \
		case=$(POWER_TEST)/$$fault; \
		cp -r $(POWER_CASE) $$case; \
		if [ -z "$$script" ]; then rm $$case/$$file; else sed -i "$$script" $$case/$$file; fi; \
		if cmp -s $(POWER_CASE)/$$file $$case/$$file; then \
			echo "power-breakdown-test: FAIL, the $$fault fault was not planted"; exit 1; fi; \
		if $(call power_case,$$case) > $$case.log 2>&1; then \
			echo "power-breakdown-test: FAIL, the $$fault fault passed"; exit 1; fi; \
		grep "^power-breakdown: FAIL, " $$case.log | grep -qF "$$message" \
			|| { tail -n 3 $$case.log; echo "power-breakdown-test: FAIL, the $$fault fault failed without '$$message'"; exit 1; }; \
		echo "power-breakdown-test: $$fault: $$(grep '^power-breakdown: FAIL, ' $$case.log)"; \
	done
	@echo "power-breakdown-test: PASS, every planted fault failed the breakdown"
