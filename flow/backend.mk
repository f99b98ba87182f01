# Port partition from the clock tree to hand-off
# Included by the top Makefile after flow/flow.mk, whose variables it uses.

# Scan stitching script, sourced on the placed partition before the tree
# is built
SCAN_STITCH_TCL ?= flow/rltc_port/scan_chains.tcl

PORT_CTS_INPUTS := flow/rltc_port/config.mk flow/rltc_port/cts.mk flow/rltc_port/prepare_cts.tcl \
	flow/rltc_port/repair_cts.tcl flow/rltc_port/crossing_clocks.tcl flow/rltc_port/trunk_buffers.tcl flow/rltc_top/arrivals_cts.tcl flow/lib/cts_prepare.tcl \
	flow/lib/cts_repair.tcl flow/lib/cts_report.tcl flow/lib/stage_setup.tcl flow/lib/hold_shift_repair.tcl \
	constraints/rltc_port_func.sdc constraints/rltc_port_shift.sdc \
	$(SCAN_STITCH_TCL) $(if $(SCAN_STITCH_TCL),$(wildcard flow/lib/scan_stitch.tcl))
PORT_ROUTE_INPUTS := flow/rltc_port/config.mk flow/rltc_port/route.mk flow/lib/route_global_report.tcl \
	flow/lib/stage_setup.tcl
PORT_ROUTE_ECO_INPUTS := flow/lib/route_eco.tcl flow/lib/route_eco_apply.tcl
PORT_FINISH_INPUTS := flow/rltc_port/config.mk flow/rltc_port/finish.mk flow/lib/route_final_report.tcl \
	flow/lib/cts_report.tcl flow/lib/stage_setup.tcl
PORT_VIEW_CORNERS := slow typical fast
PORT_VIEW_FILES := $(PORT_VIEWS)/rltc_port.lef $(PORT_VIEW_LIBS) \
	$(PORT_VIEWS)/rltc_port.gds $(PORT_VIEWS)/rltc_port.v $(PORT_VIEWS)/rltc_port.spef

.PHONY: port-picture port-cts port-global-route port-route port-finish port-views port-backend \
	port-hold-buffers port-hold-buffers-test port-scan-shift port-scan-shift-test port-signoff

port-cts: $(PORT_RESULTS)/4_cts.odb
port-global-route: $(PORT_RESULTS)/5_1_grt.odb
port-route: $(PORT_RESULTS)/5_route.odb
port-finish: $(PORT_RESULTS)/6_final.gds
port-views: $(PORT_VIEW_FILES)
port-backend: port-views

# Clock tree and repair on the built tree
$(PORT_WORK)/cts.inputs: $(PORT_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/3_place.sdc $(PORT_CTS_INPUTS),$(FLOW_DONT_USE) $(SCAN_STITCH_TCL))

$(PORT_RESULTS)/4_cts.odb: $(PORT_WORK)/cts.inputs
	$(PORT_ORFS) SCAN_STITCH_TCL=$(if $(SCAN_STITCH_TCL),$(abspath $(SCAN_STITCH_TCL))) do-4_1_cts do-4_cts
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/hold_shift_repair.tcl RUN_LOG_NAME_STEM=4_2_hold_shift \
		HOLD_SHIFT_ODB=$(abspath $@) SHIFT_SDC=$(CURDIR)/constraints/rltc_port_shift.sdc SHIFT_HOLD_MARGIN=15 \
		|| { rm -f $@; exit 1; }

# Global routing with repair on its parasitics
$(PORT_WORK)/global_route.inputs: $(PORT_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/4_cts.sdc $(PORT_ROUTE_INPUTS),$(FLOW_DONT_USE))

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_WORK)/global_route.inputs
	$(PORT_ORFS) do-5_1_grt

# Detailed routing and filler cells
$(PORT_WORK)/route.inputs: $(PORT_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/5_1_grt.odb $(PORT_RESULTS)/5_1_grt.sdc $(PORT_ROUTE_INPUTS),$(FLOW_DONT_USE))

# Detailed routing keeps its own copy of the routed database, so that a
# change of the ECO stage starts again from the routes.
$(PORT_RESULTS)/5_2_route_drt.odb: $(PORT_WORK)/route.inputs
	$(PORT_ORFS) do-5_2_route
	cp $(PORT_RESULTS)/5_2_route.odb $@

# ECO on the routed database before the filler cells go in: faster flavors
# of the same layout for slew, capacitance and setup misses on the
# extracted wires, with a setup target of 10 ps and a hold guard of 14 ps
# (flow/lib/route_eco.tcl). One session lists the swaps and another applies
# them, since extraction drops the router's patches from the database in
# memory. It works on a fresh copy of the routes.
$(PORT_WORK)/route_eco.inputs: $(PORT_RESULTS)/5_2_route_drt.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/5_2_route_drt.odb $(PORT_RESULTS)/5_1_grt.sdc $(PORT_ROUTE_ECO_INPUTS),$(FLOW_DONT_USE))

$(PORT_RESULTS)/5_route.odb: $(PORT_WORK)/route_eco.inputs
	cp $(PORT_RESULTS)/5_2_route_drt.odb $(PORT_RESULTS)/5_2_route.odb
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl \
		RUN_LOG_NAME_STEM=5_2_route_eco ROUTE_ECO_ODB=$(abspath $(PORT_RESULTS)/5_2_route.odb) \
		ROUTE_ECO_SWAPS=$(abspath $(PORT_RESULTS)/5_2_route_eco_swaps.txt) \
		ROUTE_ECO_SETUP_TARGET=10.0 ROUTE_ECO_HOLD_GUARD=14.0
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_2_route_eco_apply ROUTE_ECO_ODB=$(abspath $(PORT_RESULTS)/5_2_route.odb) \
		ROUTE_ECO_SWAPS=$(abspath $(PORT_RESULTS)/5_2_route_eco_swaps.txt)
	@cat $(PORT_REPORTS)/5_2_route_eco.rpt
	$(PORT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction, reports and GDS
$(PORT_WORK)/finish.inputs: $(PORT_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/5_route.odb $(PORT_RESULTS)/5_route.sdc $(PORT_FINISH_INPUTS),$(FLOW_DONT_USE))

$(PORT_RESULTS)/6_final.gds: $(PORT_WORK)/finish.inputs
	$(PORT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views
# Each corner's Liberty is written in a session with only that corner
# loaded, because a session with several gives every view the slow
# clock-to-output.
$(PORT_WORK)/views.inputs: $(PORT_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef constraints/rltc_port_func.sdc flow/lib/views_write.tcl,$(PORT_VIEW_CORNERS))

# $(1) database, $(2) its parasitics, none for a placed database
define port_view_run
	rm -rf $(PORT_VIEWS)
	mkdir -p $(PORT_VIEWS)
	for corner in $(PORT_VIEW_CORNERS); do \
		$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/views_write.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(abspath $(1)) VIEW_SPEF=$(if $(2),$(abspath $(2))) \
			VIEW_SDC=$(CURDIR)/constraints/rltc_port_func.sdc VIEW_DIR=$(abspath $(PORT_VIEWS)) || exit 1; \
		test -s $(PORT_VIEWS)/rltc_port_$$corner.lib || { echo "port-views: rltc_port_$$corner.lib was not written"; exit 1; }; \
	done
	test -s $(PORT_VIEWS)/rltc_port.lef || { echo "port-views: rltc_port.lef was not written"; exit 1; }
endef

$(PORT_VIEW_FILES) &: $(PORT_WORK)/views.inputs
	$(call port_view_run,$(PORT_RESULTS)/6_final.odb,$(PORT_RESULTS)/6_final.spef)
	cp $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS)/rltc_port.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT_VIEWS)/rltc_port.v
	cp $(PORT_RESULTS)/6_final.spef $(PORT_VIEWS)/rltc_port.spef
	@echo "port-views: views of the routed partition in $(PORT_VIEWS)"

# Views of the placed partition
# The top can start from these while the partition is routed. They have
# ideal clocks, and the routed views replace them.
.PHONY: port-placed-views
port-placed-views: $(PORT_RESULTS)/3_place.odb
	$(call port_view_run,$<,)
	@echo "port-placed-views: views of the placed partition in $(PORT_VIEWS)"

# Hold buffers of the routed partition, in both modes at every corner
# Each mode and corner is read in a session of its own, as sign-off reads
# them. The inputs can be pointed at another run's results, and the
# report and logs then go to PORT_HOLD_WORK.
PORT_HOLD_LIMIT_PCT := 8
PORT_HOLD_CORNERS := slow typical fast
PORT_HOLD_RESULTS ?= $(PORT_RESULTS)
PORT_HOLD_WORK ?= $(PORT_WORK)
PORT_HOLD_REPORT = $(PORT_HOLD_WORK)/hold_buffers.tsv

# $(1) run name, $(2) mode, $(3) corner, $(4) report, $(5) planted faults
define port_hold_run
	$(PORT_ORFS) WORK_HOME=$(abspath $(PORT_HOLD_WORK)) run RUN_SCRIPT=$(CURDIR)/scripts/report_hold_buffers.tcl \
		RUN_LOG_NAME_STEM=$(1)_$(2)_$(3) HOLD_ODB=$(abspath $(PORT_HOLD_RESULTS)/6_final.odb) \
		HOLD_SPEF=$(abspath $(PORT_HOLD_RESULTS)/6_final.spef) HOLD_MODE=$(2) HOLD_CORNER=$(3) \
		HOLD_SDC=$(CURDIR)/constraints/rltc_port_$(2).sdc HOLD_LIMIT_PCT=$(PORT_HOLD_LIMIT_PCT) \
		HOLD_REPORT=$(abspath $(4)) HOLD_VERDICT=$(abspath $(PORT_HOLD_WORK)/$(1)_$(2)_$(3).verdict) HOLD_FAULTS=$(5) \
		> $(PORT_HOLD_WORK)/$(1)_$(2)_$(3).log 2>&1; true
endef

port-hold-buffers: $(PORT_HOLD_RESULTS)/6_final.gds
	@echo "port-hold-buffers: counting hold buffers in both modes at every corner, one session each"
	@mkdir -p $(PORT_HOLD_WORK)
	@printf 'mode\tcorner\thold_buffers\thold_area_um2\tcell_area_um2\tshare_pct\tworst_hold_ps\thold_violations\n' > $(PORT_HOLD_REPORT)
	@$(foreach mode,func shift,$(foreach corner,$(PORT_HOLD_CORNERS),\
		echo "port-hold-buffers: $(mode) at the $(corner) corner"; \
		$(call port_hold_run,hold_buffers,$(mode),$(corner),$(PORT_HOLD_REPORT),); ))
	@grep -h "^hold_buffers:" $(foreach mode,func shift,$(foreach corner,$(PORT_HOLD_CORNERS),$(PORT_HOLD_WORK)/hold_buffers_$(mode)_$(corner).log))
	@column -t -s "$$(printf '\t')" $(PORT_HOLD_REPORT)
	@test "$$(grep -c . $(PORT_HOLD_REPORT))" -eq 7 || { echo "port-hold-buffers: FAIL, the report has not one row for each mode and corner"; exit 1; }
	@for run in $(foreach mode,func shift,$(foreach corner,$(PORT_HOLD_CORNERS),$(mode)_$(corner))); do \
		grep -qx PASS $(PORT_HOLD_WORK)/hold_buffers_$$run.verdict 2>/dev/null \
			|| { echo "port-hold-buffers: FAIL, see $(PORT_HOLD_WORK)/hold_buffers_$$run.log"; exit 1; }; \
	done
	@echo "port-hold-buffers: PASS, report in $(PORT_HOLD_REPORT)"

# Show that the hold buffer report fails on a partition with too many
port-hold-buffers-test: $(PORT_HOLD_RESULTS)/6_final.gds
	@echo "port-hold-buffers-test: planting hold buffers from tests/cases/hold_buffers_faults.tcl, which must fail"
	@mkdir -p $(PORT_HOLD_WORK)
	@rm -f $(PORT_HOLD_WORK)/hold_buffers_test.tsv
	@$(call port_hold_run,hold_buffers_test,func,slow,$(PORT_HOLD_WORK)/hold_buffers_test.tsv,$(CURDIR)/tests/cases/hold_buffers_faults.tcl)
	@grep -h "^hold_buffers:" $(PORT_HOLD_WORK)/hold_buffers_test_func_slow.log
	@grep -qx FAIL $(PORT_HOLD_WORK)/hold_buffers_test_func_slow.verdict \
		|| { echo "port-hold-buffers-test: FAIL, the planted hold buffers passed"; exit 1; }
	@for fault in "func slow: hold buffers take" "hold899999 is named as a hold buffer but is a AND2x2" "route_hold_999999 is named as a hold buffer but is a AND2x2" "planted_pin_hold_a is named as a hold buffer but is a AND2x2"; do \
		grep -q "hold_buffers: FAIL $$fault" $(PORT_HOLD_WORK)/hold_buffers_test_func_slow.log \
			|| { echo "port-hold-buffers-test: FAIL, $$fault was not caught"; exit 1; }; \
	done
	@echo "port-hold-buffers-test: PASS, the planted hold buffers failed the report"

# Scan shift through every chain of the routed partition's netlist
PORT_SCAN_SHIFT = $(PYTHON) scripts/sim_scan_shift.py --level rltc_port --netlist $(PORT_VIEWS)/rltc_port.v \
	--chains $(PORT_REPORTS)/scan_chains.rpt --simulator verilator

port-scan-shift: $(PORT_VIEW_FILES)
	$(PORT_SCAN_SHIFT) --build $(PORT_WORK)/scan_shift

# Show that the shift simulation fails on a chain broken in a copy
# With a fault the script passes only when the broken chain shifts wrong.
port-scan-shift-test: $(PORT_VIEW_FILES)
	$(PORT_SCAN_SHIFT) --build $(PORT_WORK)/scan_shift_test --fault tests/scan/rltc_port_open_chain.sed

# Sign-off of the routed partition, every check in both modes at every corner
# The run writes its figures to runs/signoff.csv, which the release run and
# CI compare with their own.
port-signoff: $(PORT_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/rltc_port.toml -D build=$(BUILD) -j $(THREADS) --record --out $(BUILD)/signoff/rltc_port

# Draw the routed partition with its clock tree buffers and M5 straps
PORT_PICTURE ?= runs/rltc_port.png
PORT_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
port-picture: $(PORT_RESULTS)/6_final.gds
	klayout -zz -r flow/rltc_port/picture.py -rd def_file=$(PORT_RESULTS)/6_final.def \
		-rd lef_files="$(PORT_PICTURE_LEFS)" -rd image=$(PORT_PICTURE)
