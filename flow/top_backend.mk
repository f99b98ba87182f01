# Top from the clock tree to sign-off
# Included by the top Makefile after flow/flow.mk and flow/backend.mk,
# whose variables it uses.

# The routed partition's GDS goes into the top's stream once it exists.
# Until then the top runs on views of the placed partition, and the
# partition stays an empty cell in the top's GDS.
PORT_GDS ?= $(wildcard $(PORT_RESULTS)/6_final.gds)

# Scan stitching script of the top, sourced on the placed top before the
# tree is built, and the partition's chain report, from which it balances
# the chains. An empty script leaves the top's chains unstitched.
TOP_SCAN_STITCH_TCL ?= flow/rltc_top/scan_chains.tcl
TOP_SCAN_PORT_REPORT ?= $(PORT_REPORTS)/scan_chains.rpt

TOP_BACKEND_ORFS = $(TOP_VIEWS_ORFS) PORT_GDS=$(if $(PORT_GDS),$(abspath $(PORT_GDS)))
TOP_VIEW_FILES := $(PORT_VIEWS)/rltc_port.lef $(PORT_VIEW_LIBS)
TOP_CTS_INPUTS := flow/rltc_top/config.mk flow/rltc_top/place.mk flow/rltc_top/cts.mk flow/rltc_top/prepare_cts.tcl \
	flow/rltc_top/branches_cts.tcl flow/rltc_top/repair_cts.tcl flow/lib/cts_prepare.tcl flow/lib/cts_report.tcl \
	flow/lib/stage_setup.tcl flow/lib/top_floorplan.tcl flow/rltc_top/arrivals_cts.tcl flow/rltc_top/groups_cts.tcl flow/rltc_top/shift_clock_cts.tcl \
	flow/rltc_top/hold_shift.tcl constraints/rltc_top_func.sdc constraints/rltc_top_shift.sdc \
	$(TOP_SCAN_STITCH_TCL) $(if $(TOP_SCAN_STITCH_TCL),flow/lib/scan_stitch.tcl $(TOP_SCAN_PORT_REPORT))
TOP_GLOBAL_ROUTE_INPUTS := flow/rltc_top/config.mk flow/rltc_top/place.mk flow/rltc_top/route.mk flow/rltc_top/global_route_repair.tcl \
	flow/lib/route_global_report.tcl \
	flow/lib/stage_setup.tcl
TOP_ROUTE_INPUTS := $(TOP_GLOBAL_ROUTE_INPUTS)
TOP_ROUTE_ECO_INPUTS := flow/lib/route_eco.tcl flow/lib/route_eco_apply.tcl flow/lib/route_hold_eco.tcl \
	flow/lib/route_hold_eco_apply.tcl
TOP_FINISH_INPUTS := flow/rltc_top/config.mk flow/rltc_top/finish.mk flow/rltc_top/finish_route.tcl \
	flow/lib/route_final_report.tcl flow/lib/cts_report.tcl flow/lib/stage_setup.tcl

.PHONY: top-cts top-global-route top-route top-route-eco top-finish top-backend top-clock-tree top-clock-tree-test \
	top-hold-buffers top-scan-shift top-scan-shift-test top-signoff

top-cts: $(TOP_RESULTS)/4_cts.odb
top-global-route: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/6_final.gds
top-backend: top-finish

# Clock tree, its branches and repair on the built tree
# The views are hashed and not made here, so that the top never starts a
# partition run of its own.
$(TOP_WORK)/cts.inputs: $(TOP_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_VIEW_FILES) $(TOP_CTS_INPUTS),$(FLOW_DONT_USE) $(TOP_SCAN_STITCH_TCL))

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/cts.inputs
	@for view in $(TOP_VIEW_FILES); do test -s $$view || { echo "top-cts: $$view is missing"; exit 1; }; done
	$(TOP_BACKEND_ORFS) SCAN_STITCH_TCL=$(if $(TOP_SCAN_STITCH_TCL),$(abspath $(TOP_SCAN_STITCH_TCL))) \
		SCAN_PORT_REPORT=$(abspath $(TOP_SCAN_PORT_REPORT)) do-4_1_cts do-4_cts
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rltc_top/hold_shift.tcl RUN_LOG_NAME_STEM=4_2_hold_shift \
		HOLD_SHIFT_ODB=$(abspath $@) SHIFT_SDC=$(CURDIR)/constraints/rltc_top_shift.sdc || { rm -f $@; exit 1; }

# Global routing with repair on its parasitics
$(TOP_WORK)/global_route.inputs: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_GLOBAL_ROUTE_INPUTS),$(FLOW_DONT_USE))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/global_route.inputs
	$(TOP_BACKEND_ORFS) do-5_1_grt

# Detailed routing and filler cells
$(TOP_WORK)/route.inputs: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_INPUTS),$(FLOW_DONT_USE))

# Detailed routing is most of the top's run time and scales with threads,
# so it gets its own count. Run T8 routed on twelve.
TOP_ROUTE_THREADS ?= 12

# ECO on the routed database
# One session extracts and lists the swaps, and another applies them, since
# extraction drops the router's patches from the database in memory. Then
# one session extracts the swapped routes and lists the endpoints under
# 5 ps of hold, and another puts delay buffers in front of them and routes
# the changed nets again (flow/lib/route_hold_eco.tcl).
TOP_ROUTE_HOLD_ECO = ROUTE_ECO_ODB=$(abspath $(TOP_RESULTS)/5_2_route.odb) \
	ROUTE_ECO_HOLD=$(abspath $(TOP_RESULTS)/5_2_route_hold_eco.txt) \
	ROUTE_ECO_SETUP_TARGET=15.0 ROUTE_ECO_HOLD_TARGET=5.0 ROUTE_ECO_HOLD_STEP=5.0 \
	ROUTE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
define top_route_eco
	$(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl \
		RUN_LOG_NAME_STEM=5_2_route_eco ROUTE_ECO_ODB=$(abspath $(TOP_RESULTS)/5_2_route.odb) \
		ROUTE_ECO_SWAPS=$(abspath $(TOP_RESULTS)/5_2_route_eco_swaps.txt) \
		ROUTE_ECO_SETUP_TARGET=15.0 ROUTE_ECO_HOLD_GUARD=8.0
	$(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_2_route_eco_apply ROUTE_ECO_ODB=$(abspath $(TOP_RESULTS)/5_2_route.odb) \
		ROUTE_ECO_SWAPS=$(abspath $(TOP_RESULTS)/5_2_route_eco_swaps.txt)
	@cat $(TOP_REPORTS)/5_2_route_eco.rpt
	$(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_hold_eco.tcl \
		RUN_LOG_NAME_STEM=5_2_route_hold_eco $(TOP_ROUTE_HOLD_ECO)
	$(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_hold_eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_2_route_hold_eco_apply $(TOP_ROUTE_HOLD_ECO)
	@cat $(TOP_REPORTS)/5_2_route_hold_eco.rpt
endef

# Detailed routing keeps its own copy of the routed database, so that a
# change of the ECO stage starts again from the routes and not from
# global routing.
$(TOP_RESULTS)/5_2_route_drt.odb: $(TOP_WORK)/route.inputs
	$(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@

# The ECO stage repairs what the extracted routes still miss before the
# filler cells go in (flow/lib/route_eco.tcl), and its own report
# says what it found and mended. It works on a fresh copy of the routes.
$(TOP_WORK)/route_eco.inputs: $(TOP_RESULTS)/5_2_route_drt.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/5_2_route_drt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_ECO_INPUTS),$(FLOW_DONT_USE))

$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/route_eco.inputs
	cp $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_RESULTS)/5_2_route.odb
	$(call top_route_eco)
	$(TOP_BACKEND_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc

# Run the ECO stage alone on a routed database before its filler cells
top-route-eco:
	$(call top_route_eco)

# Final database, extraction, reports and GDS
$(TOP_WORK)/finish.inputs: $(TOP_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(PORT_GDS) $(TOP_FINISH_INPUTS),$(FLOW_DONT_USE))

$(TOP_RESULTS)/6_final.gds: $(TOP_WORK)/finish.inputs
	$(TOP_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Clock tree report of the routed top
# Insertion, skew, bank lead, the banks' clock gates and clock-pin slew of
# every domain against the specification's targets on the extracted wires,
# one session for each corner with only that corner's libraries loaded.
# top-clock-tree-cts reports the built tree on wires estimated from the
# placement.
TOP_CLOCK_REPORT := $(TOP_REPORTS)/clock_tree.txt
TOP_CLOCK_CORNERS := slow typical fast

# $(1) run name, $(2) report, $(3) planted faults, $(4) database, $(5) parasitics
define top_clock_run
	rm -f $(2)
	for corner in $(TOP_CLOCK_CORNERS); do \
		$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl RUN_LOG_NAME_STEM=$(1)_$$corner \
			CLOCK_TREE_CORNER=$$corner CLOCK_TREE_ODB=$(abspath $(or $(4),$(TOP_RESULTS)/6_final.odb)) \
			CLOCK_TREE_SPEF=$(if $(4),$(5),$(abspath $(TOP_RESULTS)/6_final.spef)) CLOCK_TREE_SDC=$(CURDIR)/constraints/rltc_top_func.sdc \
			CLOCK_TREE_VIEWS=$(abspath $(PORT_VIEWS)) CLOCK_TREE_REPORT=$(abspath $(2)) \
			CLOCK_TREE_VERDICT=$(abspath $(TOP_WORK))/$(1)_$$corner.verdict CLOCK_TREE_FAULTS=$(3) \
			> $(TOP_WORK)/$(1)_$$corner.log 2>&1; \
	done
endef

top-clock-tree: $(TOP_RESULTS)/6_final.gds
	@echo "top-clock-tree: measuring every clock domain of the routed top at each corner"
	@$(call top_clock_run,clock_tree,$(TOP_CLOCK_REPORT),)
	@grep -h "^clock_tree:" $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_WORK)/clock_tree_$(corner).log)
	@for corner in $(TOP_CLOCK_CORNERS); do \
		grep -qx PASS $(TOP_WORK)/clock_tree_$$corner.verdict || { echo "top-clock-tree: FAIL at the $$corner corner, see $(TOP_CLOCK_REPORT)"; exit 1; }; \
	done
	@echo "top-clock-tree: PASS, report in $(TOP_CLOCK_REPORT)"

.PHONY: top-clock-tree-cts
top-clock-tree-cts: $(TOP_RESULTS)/4_cts.odb
	@echo "top-clock-tree-cts: measuring every clock domain of the top after the tree at each corner"
	@$(call top_clock_run,clock_tree_cts,$(TOP_REPORTS)/clock_tree_cts.txt,,$(TOP_RESULTS)/4_cts.odb,)
	@grep -h "^clock_tree:" $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_WORK)/clock_tree_cts_$(corner).log)
	@for corner in $(TOP_CLOCK_CORNERS); do \
		grep -qx PASS $(TOP_WORK)/clock_tree_cts_$$corner.verdict || { echo "top-clock-tree-cts: FAIL at the $$corner corner, see $(TOP_REPORTS)/clock_tree_cts.txt"; exit 1; }; \
	done
	@echo "top-clock-tree-cts: PASS, report in $(TOP_REPORTS)/clock_tree_cts.txt"

# Show that the clock tree report fails on a tree with planted faults
# top-clock-tree-cts-test plants them in the top after the tree.
# $(1) run name
define top_clock_test_verdict
	@grep -h "^clock_tree:" $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_WORK)/$(1)_$(corner).log)
	@grep -qx FAIL $(TOP_WORK)/$(1)_slow.verdict || { echo "$(1): FAIL, the planted faults passed"; exit 1; }
	@for fault in "slow .*skew through the hierarchy" "slow .*bank lead" "slow .*bank gates" "fast .*bank hold" \
		"typical bank clock-pin slew"; do \
		grep -q "clock_tree: FAIL $$fault" $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_WORK)/$(1)_$(corner).log) \
			|| { echo "$(1): FAIL, the fault '$$fault' was not caught"; exit 1; }; \
	done
	@echo "$(1): PASS, every planted fault failed the report"
endef

top-clock-tree-test: $(TOP_RESULTS)/6_final.gds
	@echo "top-clock-tree-test: planting the faults of tests/cases/top_clock_tree_faults.tcl, which must fail"
	@$(call top_clock_run,clock_tree_test,$(TOP_WORK)/clock_tree_test.txt,$(CURDIR)/tests/cases/top_clock_tree_faults.tcl)
	$(call top_clock_test_verdict,clock_tree_test)

.PHONY: top-clock-tree-cts-test
top-clock-tree-cts-test: $(TOP_RESULTS)/4_cts.odb
	@echo "top-clock-tree-cts-test: planting the faults of tests/cases/top_clock_tree_faults.tcl, which must fail"
	@$(call top_clock_run,clock_tree_cts_test,$(TOP_WORK)/clock_tree_cts_test.txt,$(CURDIR)/tests/cases/top_clock_tree_faults.tcl,$(TOP_RESULTS)/4_cts.odb,)
	$(call top_clock_test_verdict,clock_tree_cts_test)

# Hold buffers of the routed top, in both modes at every corner
# Each mode and corner is read in a session of its own, with the
# partition's view of that corner, as sign-off reads them. The inputs can
# be pointed at another run's results, and the report and logs then go to
# TOP_HOLD_WORK.
TOP_HOLD_LIMIT_PCT := 10
TOP_HOLD_CORNERS := slow typical fast
TOP_HOLD_RESULTS ?= $(TOP_RESULTS)
TOP_HOLD_VIEWS ?= $(PORT_VIEWS)
TOP_HOLD_WORK ?= $(TOP_WORK)
TOP_HOLD_REPORT = $(TOP_HOLD_WORK)/hold_buffers.tsv

# $(1) mode, $(2) corner
define top_hold_run
	$(TOP_BACKEND_ORFS) WORK_HOME=$(abspath $(TOP_HOLD_WORK)) run RUN_SCRIPT=$(CURDIR)/scripts/report_hold_buffers.tcl \
		RUN_LOG_NAME_STEM=hold_buffers_$(1)_$(2) HOLD_ODB=$(abspath $(TOP_HOLD_RESULTS)/6_final.odb) \
		HOLD_SPEF=$(abspath $(TOP_HOLD_RESULTS)/6_final.spef) HOLD_VIEWS=$(abspath $(TOP_HOLD_VIEWS)) \
		HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_SDC=$(CURDIR)/constraints/rltc_top_$(1).sdc HOLD_LIMIT_PCT=$(TOP_HOLD_LIMIT_PCT) \
		HOLD_REPORT=$(abspath $(TOP_HOLD_REPORT)) HOLD_VERDICT=$(abspath $(TOP_HOLD_WORK)/hold_buffers_$(1)_$(2).verdict) \
		> $(TOP_HOLD_WORK)/hold_buffers_$(1)_$(2).log 2>&1; true
endef

top-hold-buffers: $(TOP_HOLD_RESULTS)/6_final.gds
	@echo "top-hold-buffers: counting hold buffers in both modes at every corner, one session each"
	@mkdir -p $(TOP_HOLD_WORK)
	@printf 'mode\tcorner\thold_buffers\thold_area_um2\tcell_area_um2\tshare_pct\tworst_hold_ps\thold_violations\n' > $(TOP_HOLD_REPORT)
	@$(foreach mode,func shift,$(foreach corner,$(TOP_HOLD_CORNERS),\
		echo "top-hold-buffers: $(mode) at the $(corner) corner"; \
		$(call top_hold_run,$(mode),$(corner)); ))
	@grep -h "^hold_buffers:" $(foreach mode,func shift,$(foreach corner,$(TOP_HOLD_CORNERS),$(TOP_HOLD_WORK)/hold_buffers_$(mode)_$(corner).log))
	@column -t -s "$$(printf '\t')" $(TOP_HOLD_REPORT)
	@test "$$(grep -c . $(TOP_HOLD_REPORT))" -eq 7 || { echo "top-hold-buffers: FAIL, the report has not one row for each mode and corner"; exit 1; }
	@for run in $(foreach mode,func shift,$(foreach corner,$(TOP_HOLD_CORNERS),$(mode)_$(corner))); do \
		grep -qx PASS $(TOP_HOLD_WORK)/hold_buffers_$$run.verdict 2>/dev/null \
			|| { echo "top-hold-buffers: FAIL, see $(TOP_HOLD_WORK)/hold_buffers_$$run.log"; exit 1; }; \
	done
	@echo "top-hold-buffers: PASS, report in $(TOP_HOLD_REPORT)"

# Scan shift through every chain of the routed top's netlist
# The partition's netlist stands in each of its four places, and its chain
# report gives the length of its part of each chain.
TOP_SCAN_PORT_NETLIST ?= $(PORT_VIEWS)/rltc_port.v
TOP_SCAN_SHIFT = $(PYTHON) scripts/sim_scan_shift.py --level rltc_top --netlist $(TOP_RESULTS)/6_final.v \
	--chains $(TOP_REPORTS)/scan_chains.rpt --port-netlist $(TOP_SCAN_PORT_NETLIST) \
	--port-chains $(TOP_SCAN_PORT_REPORT) --simulator verilator --threads $(THREADS)

top-scan-shift: $(TOP_RESULTS)/6_final.gds
	$(TOP_SCAN_SHIFT) --build $(TOP_WORK)/scan_shift

# Show that the shift simulation catches a chain cut in a copy of the netlist
# With a fault planted, the script passes only when the shift fails on the
# cut chain, and fails when it cannot run.
top-scan-shift-test: $(TOP_RESULTS)/6_final.gds
	$(TOP_SCAN_SHIFT) --build $(TOP_WORK)/scan_shift_test --fault tests/scan/rltc_top_open_chain.sed

# Sign-off of the routed top, every check in both modes at every corner
# As the partition's, with its figures recorded.
top-signoff: $(TOP_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/rltc_top.toml -D build=$(BUILD) -j $(THREADS) --record --out $(BUILD)/signoff/rltc_top
