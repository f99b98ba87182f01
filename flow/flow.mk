# Physical flow

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
BUILD ?= build

# Thread count of each level's flow steps
# A step repeats exactly only at the same count. Runs B5 (partition) and T8
# (top) used eight and four threads, and T8 routed on TOP_ROUTE_THREADS.
PORT_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: FORCE
FORCE:

# Record a stage's inputs by content
# The stamp is rewritten only when the hashes change, so a stage reruns
# when what it reads changes and never for a new date alone. Each make
# writes its own temporary file, since the lanes of make signoff evaluate
# the same stamps side by side.
# $(1) stamp, $(2) input files, $(3) settings text
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "flow: inputs of $(notdir $(1:.inputs=)) changed"; fi
endef

# The platform lists its own DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Port partition
PORT_WORK := $(BUILD)/rltc_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/rltc_port/base
PORT_REPORTS := $(PORT_WORK)/reports/asap7/rltc_port/base
PORT_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rltc_port.json"))["files"]))')
PORT_FLOORPLAN_INPUTS := flow/rltc_port/config.mk flow/rltc_port/floorplan.mk flow/rltc_port/floorplan.tcl \
	flow/rltc_port/scan.tcl flow/rltc_port/macros.tcl flow/rltc_port/pdn.tcl flow/lib/scan.tcl flow/lib/stage_setup.tcl
PORT_PLACE_INPUTS := flow/rltc_port/config.mk flow/rltc_port/place.mk flow/lib/supplies.tcl \
	flow/lib/place_repair.tcl flow/lib/stage_setup.tcl

# The stock flow's do- targets carry no prerequisites of their own, so they
# must run one at a time even under make -j.
PORT_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/rltc_port/config.mk \
	WORK_HOME=$(abspath $(PORT_WORK)) \
	PROJECT_ROOT=$(CURDIR) \
	PORT_RTL="$(PORT_RTL)" \
	NUM_CORES=$(PORT_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: port-synth port-floorplan port-global-place port-place port-checks port-checks-test port-early

port-synth: $(PORT_RESULTS)/1_synth.odb
port-floorplan: $(PORT_RESULTS)/2_floorplan.odb
port-global-place: $(PORT_RESULTS)/3_3_place_gp.odb
port-place: $(PORT_RESULTS)/3_place.odb

$(PORT_WORK)/synth.inputs: FORCE
	$(call content_stamp,$@,$(PORT_RTL) rtl/rltc_defs.vh constraints/rltc_port_func.sdc flow/rltc_port/config.mk,$(FLOW_DONT_USE))

$(PORT_RESULTS)/1_synth.odb: $(PORT_WORK)/synth.inputs
	$(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(PORT_WORK)/floorplan.inputs: $(PORT_RESULTS)/1_synth.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_synth.sdc $(PORT_FLOORPLAN_INPUTS),$(FLOW_DONT_USE))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_WORK)/floorplan.inputs
	$(PORT_ORFS) do-floorplan

$(PORT_WORK)/global_place.inputs: $(PORT_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/2_floorplan.odb $(PORT_RESULTS)/2_floorplan.sdc $(PORT_PLACE_INPUTS),$(FLOW_DONT_USE))

$(PORT_RESULTS)/3_3_place_gp.odb: $(PORT_WORK)/global_place.inputs
	$(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PORT_WORK)/place.inputs: $(PORT_RESULTS)/3_3_place_gp.odb FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/3_3_place_gp.odb $(PORT_RESULTS)/2_floorplan.sdc $(PORT_PLACE_INPUTS),$(FLOW_DONT_USE))

$(PORT_RESULTS)/3_place.odb: $(PORT_WORK)/place.inputs
	$(PORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Hold the globally placed partition to the flow's own checks
PORT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

port-checks: $(PORT_RESULTS)/3_3_place_gp.odb
	rm -f $(PORT_WORK)/checks.verdict $(PORT_WORK)/3_3_place_gp.def
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
		CHECK_ODB=$(abspath $(PORT_RESULTS)/3_3_place_gp.odb) \
		CHECK_SDC=$(CURDIR)/constraints/rltc_port_func.sdc \
		CHECK_DEF=$(abspath $(PORT_WORK)/3_3_place_gp.def) \
		CHECK_VERDICT=$(abspath $(PORT_WORK)/checks.verdict)
	$(PYTHON) scripts/check_floorplan.py --level port --def $(PORT_WORK)/3_3_place_gp.def \
		--config flow/rltc_port/floorplan.mk --lef $(PORT_LEFS)
	grep -qx PASS $(PORT_WORK)/checks.verdict

# Show that the checks fail on a partition with planted faults
port-checks-test: $(PORT_RESULTS)/3_3_place_gp.odb
	rm -f $(PORT_WORK)/checks_test.verdict
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks_test \
		CHECK_ODB=$(abspath $(PORT_RESULTS)/3_3_place_gp.odb) \
		CHECK_SDC=$(CURDIR)/tests/cases/checks_bad.sdc \
		CHECK_FAULTS=$(CURDIR)/tests/cases/checks_faults.tcl \
		CHECK_DEF=$(abspath $(PORT_WORK)/checks_test.def) \
		CHECK_VERDICT=$(abspath $(PORT_WORK)/checks_test.verdict) > $(PORT_WORK)/checks_test.log 2>&1
	grep -qx FAIL $(PORT_WORK)/checks_test.verdict
	@for fault in "matches nothing: get_ports pcs_spare" "unconstrained endpoint sum_valid" "is turned to R90" "/VDD is not on a POWER net" "not scan_en"; do \
		grep -q "checks: FAIL.*$$fault" $(PORT_WORK)/checks_test.log || { echo "port-checks-test: FAIL, $$fault was not caught"; exit 1; }; \
	done
	@echo "port-checks-test: PASS, every planted fault was caught"

# Show that the floorplan check fails on a bad partition
.PHONY: floorplan-check-test
floorplan-check-test:
	@mkdir -p $(BUILD)/tests
	@echo "floorplan-check-test: running the floorplan check on tests/cases/floorplan_bad.def, which must fail"
	@if $(PYTHON) scripts/check_floorplan.py --level port --def tests/cases/floorplan_bad.def \
		--config tests/cases/floorplan_bad.mk --lef $(PORT_LEFS) > $(BUILD)/tests/floorplan_bad.log; then \
		echo "floorplan-check-test: FAIL, the bad floorplan passed"; exit 1; fi
	@for name in "routing layers" "utilization" "pin sides" "lane order" "macro orientation" "macro at north edge" "macro pin edge" "supply pins"; do \
		grep -q "FAIL $$name:" $(BUILD)/tests/floorplan_bad.log || { echo "floorplan-check-test: FAIL, $$name was not caught"; exit 1; }; \
	done
	@echo "floorplan-check-test: PASS, every planted fault was caught"

# Prove the premise of the shift D-pin false paths
# Every scan flop flavour in use must take SI whatever D is when SE is 1,
# and the plain flop must fail the same proof.
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: scan-select-proof
scan-select-proof:
	@for lib in $(SCAN_LIBS); do \
		flavour=$$(echo $$lib | sed -E 's/.*SEQ_(R|L|SL)VT.*/\1/'); \
		tclsh flow/lib/scan_select.tcl $$lib SDFHx1_ASAP7_75t_$$flavour || exit 1; \
	done
	@if tclsh flow/lib/scan_select.tcl $(firstword $(SCAN_LIBS)) DFFHQNx1_ASAP7_75t_R; then \
		echo "scan-select-proof: FAIL, the plain flop passed"; exit 1; fi
	@echo "scan-select-proof: PASS, and the plain flop failed as it must"

# Every clock gate flavour must pass CLK whatever ENA is when SE is 1,
# because the shift constraints drop the enables that other domains drive.
# A copy whose statetable drops the test enable must fail.
.PHONY: gate-enable-proof
gate-enable-proof:
	@for lib in $(SCAN_LIBS); do \
		flavour=$$(echo $$lib | sed -E 's/.*SEQ_(R|L|SL)VT.*/\1/'); \
		tclsh flow/lib/gate_enable.tcl $$lib ICGx1_ASAP7_75t_$$flavour || exit 1; \
	done
	@mkdir -p $(BUILD)/gate_enable
	@sed 's/L L H : - : H ,/L L H : - : L ,/' $(firstword $(SCAN_LIBS)) > $(BUILD)/gate_enable/no_test_enable.lib
	@if tclsh flow/lib/gate_enable.tcl $(BUILD)/gate_enable/no_test_enable.lib ICGx1_ASAP7_75t_R; then \
		echo "gate-enable-proof: FAIL, the gate without its test enable passed"; exit 1; fi
	@echo "gate-enable-proof: PASS, and the gate without its test enable failed as it must"

# Run the sign-off command's early checks on the placed partition
port-early: $(PORT_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/rltc_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb -D build=$(BUILD) \
		-j $(THREADS) --out $(BUILD)/signoff/rltc_port.early

# Top
# Only synthesis runs here. The top's floorplan and placement need the
# partition's abstract and come later.
TOP_WORK := $(BUILD)/rltc_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rltc_top/base
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/rltc_top/config.mk \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	PROJECT_ROOT=$(CURDIR) \
	TOP_RTL="$(TOP_RTL)" \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: top-synth top-early
top-synth: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_WORK)/synth.inputs: FORCE
	$(call content_stamp,$@,$(TOP_RTL) rtl/rltc_defs.vh constraints/rltc_top_func.sdc flow/rltc_top/config.mk,$(FLOW_DONT_USE))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_WORK)/synth.inputs
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

# Run the sign-off command's early checks on the top's netlist
top-early: $(TOP_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/rltc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D build=$(BUILD) \
		-j $(THREADS) --out $(BUILD)/signoff/rltc_top.early

.PHONY: check-flow check-early
check-flow: scan-select-proof gate-enable-proof floorplan-check-test port-checks-test port-checks

check-early: port-early top-early

# Partition views for the top
# The views come from the routed partition (flow/backend.mk). The top's
# guard test still reads the placed database.
PORT_VIEWS := $(PORT_WORK)/views
PORT_VIEW_SOURCE ?= $(PORT_RESULTS)/3_place.odb
PORT_VIEW_LIBS := $(PORT_VIEWS)/rltc_port_slow.lib $(PORT_VIEWS)/rltc_port_typical.lib $(PORT_VIEWS)/rltc_port_fast.lib

# Top from the floorplan on
# Placement is timing driven, so its stamps hash the partition's timing
# views as well as the floorplan.
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rltc_top/base
TOP_VIEWS_ORFS = $(TOP_ORFS) PORT_VIEWS=$(abspath $(PORT_VIEWS))
TOP_FLOORPLAN_INPUTS := flow/rltc_top/config.mk flow/rltc_top/floorplan.mk flow/rltc_top/outline.tcl \
	flow/rltc_top/floorplan.tcl flow/rltc_top/pins.tcl flow/rltc_top/scan.tcl flow/rltc_top/capture.tcl flow/rltc_top/pdn.tcl \
	flow/lib/top_floorplan.tcl flow/lib/scan.tcl flow/lib/stage_setup.tcl
TOP_PLACE_INPUTS := flow/rltc_top/config.mk flow/rltc_top/place.mk flow/rltc_top/resize_fanout.tcl flow/lib/supplies.tcl \
	flow/lib/place_repair.tcl flow/lib/stage_setup.tcl
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PORT_VIEWS)/rltc_port.lef

.PHONY: top-floorplan top-global-place top-place top-report top-congestion top-picture top-picture-routed top-bump-sources top-guard-test
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(PORT_VIEWS)/rltc_port.lef $(PORT_VIEW_LIBS)
	$(TOP_VIEWS_ORFS) do-1_synth

$(TOP_WORK)/floorplan.inputs: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(PORT_VIEWS)/rltc_port.lef $(PORT_VIEW_LIBS) $(TOP_FLOORPLAN_INPUTS),$(FLOW_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.inputs
	$(TOP_VIEWS_ORFS) do-floorplan

$(TOP_WORK)/global_place.inputs: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(PORT_VIEW_LIBS) $(TOP_PLACE_INPUTS),$(FLOW_DONT_USE))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_WORK)/global_place.inputs
	$(TOP_VIEWS_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_WORK)/place.inputs: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(PORT_VIEW_LIBS) $(TOP_PLACE_INPUTS),$(FLOW_DONT_USE))

$(TOP_RESULTS)/3_place.odb: $(TOP_WORK)/place.inputs
	$(TOP_VIEWS_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Report the placed top by unit and clock
top-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rltc_top/report_placement.tcl RUN_LOG_NAME_STEM=report_placement

# Route the placed top globally to judge its congestion
top-congestion: $(TOP_RESULTS)/3_place.odb
	$(TOP_VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rltc_top/congestion.tcl RUN_LOG_NAME_STEM=place_congestion

# Draw the placed top
top-picture: $(TOP_RESULTS)/3_place.odb
	IN_ODB=$(abspath $<) OUT_DEF=$(abspath $(TOP_RESULTS))/3_place.def \
		openroad -threads 1 -no_splash -exit flow/rltc_top/write_def.tcl
	klayout -zz -r flow/rltc_top/picture.py -rd def_file=$(TOP_RESULTS)/3_place.def \
		-rd lef_files="$(TOP_LEFS)" -rd image=runs/rltc_top_placed.png

# Draw the routed top for the README
# TOP_PICTURE_ODB can name another routed database, such as 5_2_route.odb.
TOP_PICTURE_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_PICTURE ?= runs/rltc_top.png
top-picture-routed: $(TOP_PICTURE_ODB)
	IN_ODB=$(abspath $<) OUT_DEF=$(abspath $(TOP_RESULTS))/routed_picture.def \
		openroad -threads 1 -no_splash -exit flow/rltc_top/write_def.tcl
	klayout -zz -r flow/rltc_top/picture.py -rd def_file=$(TOP_RESULTS)/routed_picture.def \
		-rd lef_files="$(TOP_LEFS)" -rd image=$(TOP_PICTURE)

# Write the sign-off power sources under the bumps
top-bump-sources: $(TOP_WORK)/bump_sources.toml

# Estimate the static drop of a top database before routing
# Each instance takes its power from a sign-off power table on the
# workload, by name or else by the mean of its cell, and each hardened
# block its own run's power (run B5) and each bank the specification's
# 1.5 mW on top. The sources are the bump points that sign-off uses.
TOP_IR_DATABASE ?= $(TOP_RESULTS)/3_place.odb
TOP_IR_POWER ?= $(BUILD)/signoff/rltc_top/power/instances.tsv
TOP_IR_BLOCK_POWER ?= rltc_port 26.147 fakeram_256x64 1.5
TOP_IR_OUT ?= $(TOP_WORK)/ir_estimate

.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_WORK)/bump_sources.toml
	@mkdir -p $(TOP_IR_OUT)
	cd $(TOP_IR_OUT) && PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		IR_DATABASE=$(abspath $(TOP_IR_DATABASE)) IR_POWER=$(abspath $(TOP_IR_POWER)) \
		IR_BLOCK_POWER="$(TOP_IR_BLOCK_POWER)" IR_SOURCES=$(abspath $<) IR_OUT=. \
		openroad -threads 1 -no_splash -exit $(CURDIR)/flow/rltc_top/ir_estimate.tcl > ir_estimate.log 2>&1
	@cat $(TOP_IR_OUT)/ir_estimate.txt

$(TOP_WORK)/bump_sources.toml: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_DATABASE=$(abspath $<) BUMP_SOURCES=$(abspath $@) PROJECT_ROOT=$(CURDIR) \
		openroad -threads 1 -no_splash -exit flow/rltc_top/bump_sources.tcl

# Show that every guard of the floorplan scripts stops on a bad input
top-guard-test: $(TOP_RESULTS)/2_floorplan.odb
	flow/rltc_top/guard_test.sh $(TOP_RESULTS) $(PORT_VIEW_SOURCE) $(BUILD)/tests/top_guards
