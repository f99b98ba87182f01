# ECO 1 on release 1.0: a QP_BASE write restarts its side
# Release 1.0's RTL, benches and scripts stay as they are. The ECO's RTL
# and bench changes are patches in eco/, applied to a copy in the build
# folder, from which the ECO's sign-off configurations read.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/port_bench.patch eco/top_bench.patch eco/four_state.patch

.PHONY: eco1-copy check-function-eco1 check-function-port-eco1 check-function-top-eco1

eco1-copy:
	bash scripts/eco_copy.sh $(ECO1_SRC) $(ECO1_PATCHES)

# Sign-off function checks of both levels on the patched copy
check-function-eco1: check-function-port-eco1 check-function-top-eco1

check-function-port-eco1: eco1-copy
	$(SIGNOFF) run signoff/rltc_port_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/port_eco1_function

check-function-top-eco1: eco1-copy
	$(SIGNOFF) run signoff/rltc_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/top_eco1_function

# Synthesis of the patched partition, with release 1.0's settings
ECO1_PORT_WORK := $(ECO1)/rltc_port
ECO1_PORT_RESULTS := $(ECO1_PORT_WORK)/results/asap7/rltc_port/base
ECO1_PORT_REPORTS := $(ECO1_PORT_WORK)/reports/asap7/rltc_port/base
ECO1_PORT_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(PORT_RTL))

.PHONY: port-eco1-synth
port-eco1-synth: $(ECO1_PORT_RESULTS)/1_2_yosys.v

$(ECO1_PORT_WORK)/synth.inputs: FORCE
	@test -s $(ECO1_SRC)/rtl/rltc_summary_writer.v || { echo "port-eco1-synth: run make eco1-copy first"; exit 1; }
	$(call content_stamp,$@,$(ECO1_PORT_RTL) rtl/rltc_defs.vh constraints/rltc_port_func.sdc flow/rltc_port/config.mk,$(FLOW_DONT_USE))

$(ECO1_PORT_RESULTS)/1_2_yosys.v: $(ECO1_PORT_WORK)/synth.inputs
	$(PORT_ORFS) WORK_HOME=$(abspath $(ECO1_PORT_WORK)) PORT_RTL="$(ECO1_PORT_RTL)" do-yosys-canonicalize do-yosys

# ECO on release 1.0's routed partition
# The session adds the cells and routes the touched nets, and the flow's
# finishing steps then extract, report and stream out as in release 1.0.
ECO1_PORT_INPUTS := flow/rltc_port/eco1.tcl flow/rltc_port/config.mk flow/rltc_port/route.mk \
	flow/rltc_port/finish.mk flow/lib/route_final_report.tcl flow/lib/stage_setup.tcl

.PHONY: port-eco1 port-eco1-route port-eco1-finish

port-eco1-route: $(ECO1_PORT_RESULTS)/5_route.odb
port-eco1-finish: $(ECO1_PORT_RESULTS)/6_final.gds

$(ECO1_PORT_WORK)/eco.inputs: $(PORT_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$@,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.sdc $(ECO1_PORT_INPUTS),$(FLOW_DONT_USE))

$(ECO1_PORT_RESULTS)/5_route.odb: $(ECO1_PORT_WORK)/eco.inputs
	mkdir -p $(ECO1_PORT_RESULTS) $(ECO1_PORT_REPORTS)
	cp $(PORT_RESULTS)/6_final.odb $(ECO1_PORT_RESULTS)/5_4_release.odb
	cp $(PORT_RESULTS)/6_final.sdc $(ECO1_PORT_RESULTS)/5_4_release.sdc
	$(PORT_ORFS) WORK_HOME=$(abspath $(ECO1_PORT_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/rltc_port/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
		ECO_START_ODB=$(abspath $(ECO1_PORT_RESULTS)/5_4_release.odb) ECO_START_SDC=$(abspath $(ECO1_PORT_RESULTS)/5_4_release.sdc) \
		ECO_REPORT=$(abspath $(ECO1_PORT_REPORTS)/eco1.rpt) || { rm -f $@; exit 1; }
	cp $(ECO1_PORT_RESULTS)/5_4_release.sdc $(ECO1_PORT_RESULTS)/5_route.sdc
	@cat $(ECO1_PORT_REPORTS)/eco1.rpt

$(ECO1_PORT_RESULTS)/6_final.gds: $(ECO1_PORT_RESULTS)/5_route.odb
	$(PORT_ORFS) WORK_HOME=$(abspath $(ECO1_PORT_WORK)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views of the ECO partition
# Each corner's Liberty is written in a session of its own, as in release
# 1.0. The pins and the outline are frozen, so the LEF must equal
# release 1.0's byte for byte.
ECO1_PORT_VIEWS := $(ECO1_PORT_WORK)/views
ECO1_PORT_VIEW_LIBS := $(ECO1_PORT_VIEWS)/rltc_port_slow.lib $(ECO1_PORT_VIEWS)/rltc_port_typical.lib \
	$(ECO1_PORT_VIEWS)/rltc_port_fast.lib
ECO1_PORT_VIEW_FILES := $(ECO1_PORT_VIEWS)/rltc_port.lef $(ECO1_PORT_VIEW_LIBS) $(ECO1_PORT_VIEWS)/rltc_port.gds \
	$(ECO1_PORT_VIEWS)/rltc_port.v $(ECO1_PORT_VIEWS)/rltc_port.spef

.PHONY: port-eco1-views
port-eco1-views: $(ECO1_PORT_VIEW_FILES)
port-eco1: port-eco1-views

$(ECO1_PORT_WORK)/views.inputs: $(ECO1_PORT_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$@,$(ECO1_PORT_RESULTS)/6_final.odb $(ECO1_PORT_RESULTS)/6_final.spef constraints/rltc_port_func.sdc flow/lib/views_write.tcl,$(PORT_VIEW_CORNERS))

$(ECO1_PORT_VIEW_FILES) &: $(ECO1_PORT_WORK)/views.inputs $(PORT_VIEWS)/rltc_port.lef
	rm -rf $(ECO1_PORT_VIEWS)
	mkdir -p $(ECO1_PORT_VIEWS)
	for corner in $(PORT_VIEW_CORNERS); do \
		$(PORT_ORFS) WORK_HOME=$(abspath $(ECO1_PORT_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views_write.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_ODB=$(abspath $(ECO1_PORT_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(ECO1_PORT_RESULTS)/6_final.spef) \
			VIEW_SDC=$(CURDIR)/constraints/rltc_port_func.sdc VIEW_DIR=$(abspath $(ECO1_PORT_VIEWS)) || exit 1; \
		test -s $(ECO1_PORT_VIEWS)/rltc_port_$$corner.lib || { echo "port-eco1-views: rltc_port_$$corner.lib was not written"; exit 1; }; \
	done
	cmp $(PORT_VIEWS)/rltc_port.lef $(ECO1_PORT_VIEWS)/rltc_port.lef \
		|| { echo "port-eco1-views: FAIL, the ECO partition's LEF differs from release 1.0's"; exit 1; }
	cp $(ECO1_PORT_RESULTS)/6_final.gds $(ECO1_PORT_VIEWS)/rltc_port.gds
	cp $(ECO1_PORT_RESULTS)/6_final.v $(ECO1_PORT_VIEWS)/rltc_port.v
	cp $(ECO1_PORT_RESULTS)/6_final.spef $(ECO1_PORT_VIEWS)/rltc_port.spef
	@echo "port-eco1-views: views of the ECO partition in $(ECO1_PORT_VIEWS), LEF equal to release 1.0's"

# The top of release 1.1: release 1.0's top with the ECO partition
# The top's own layout is not touched. Its GDS is release 1.0's, with the
# partition's cell replaced by the ECO partition's GDS, and its database,
# netlist, parasitics and constraints are copies of release 1.0's, so that
# the hand-off and the own checks find a complete result folder.
ECO1_TOP_WORK := $(ECO1)/rltc_top
ECO1_TOP_RESULTS := $(ECO1_TOP_WORK)/results/asap7/rltc_top/base
ECO1_TOP_COPIES := 6_final.odb 6_final.v 6_final.spef 6_final.sdc 6_final.def 2_floorplan.odb

.PHONY: top-eco1-gds top-eco1-gds-test
top-eco1-gds: $(ECO1_TOP_RESULTS)/6_final.gds

$(ECO1_TOP_WORK)/gds.inputs: $(TOP_RESULTS)/6_final.gds $(ECO1_PORT_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/6_final.gds $(addprefix $(TOP_RESULTS)/,$(ECO1_TOP_COPIES)) $(ECO1_PORT_RESULTS)/6_final.gds scripts/gds_replace_cell.py,)

$(ECO1_TOP_RESULTS)/6_final.gds: $(ECO1_TOP_WORK)/gds.inputs
	mkdir -p $(ECO1_TOP_RESULTS)
	cp $(addprefix $(TOP_RESULTS)/,$(ECO1_TOP_COPIES)) $(ECO1_TOP_RESULTS)/
	$(PYTHON_KLAYOUT) scripts/gds_replace_cell.py --gds $(TOP_RESULTS)/6_final.gds --cell rltc_port \
		--with-gds $(ECO1_PORT_RESULTS)/6_final.gds --out $(ECO1_TOP_RESULTS)/6_final.new.gds
	mv $(ECO1_TOP_RESULTS)/6_final.new.gds $@

# Show that the replacement fails on a GDS whose top cell is not the partition
top-eco1-gds-test: $(ECO1_TOP_RESULTS)/6_final.gds
	@echo "top-eco1-gds-test: replacing rltc_port with the top's own GDS, which must fail"
	@if $(PYTHON_KLAYOUT) scripts/gds_replace_cell.py --gds $(TOP_RESULTS)/6_final.gds --cell rltc_port \
			--with-gds $(TOP_RESULTS)/6_final.gds --out $(ECO1_TOP_WORK)/gds_test.gds > $(ECO1_TOP_WORK)/gds_test.log 2>&1; then \
		echo "top-eco1-gds-test: FAIL, the wrong GDS was taken"; exit 1; fi
	@grep "gds-replace: FAIL" $(ECO1_TOP_WORK)/gds_test.log
	@echo "top-eco1-gds-test: PASS"

# Sign-off runs of release 1.1
# As release 1.0's, with their figures recorded under the ECO's names.
.PHONY: port-eco1-signoff top-eco1-signoff release-eco1

port-eco1-signoff: $(ECO1_PORT_VIEW_FILES)
	$(SIGNOFF) run signoff/rltc_port_eco1.toml -D build=$(BUILD) -j $(THREADS) --record --out $(BUILD)/signoff/rltc_port_eco1

top-eco1-signoff: $(ECO1_TOP_RESULTS)/6_final.gds $(ECO1_PORT_VIEW_FILES)
	$(SIGNOFF) run signoff/rltc_top_eco1.toml -D build=$(BUILD) -j $(THREADS) --record --out $(BUILD)/signoff/rltc_top_eco1

release-eco1:
	$(SIGNOFF) run signoff/rltc_port_eco1.toml -D build=$(BUILD) -j $(THREADS) --release --out $(BUILD)/signoff/rltc_port_eco1_release
	$(SIGNOFF) run signoff/rltc_top_eco1.toml -D build=$(BUILD) -j $(THREADS) --release --out $(BUILD)/signoff/rltc_top_eco1_release

# Own checks of release 1.1
# Each runs release 1.0's script on the ECO partition, with release 1.0's
# top, and writes under the ECO's folder.
ECO1_CHECKS := $(ECO1)/checks

.PHONY: port-eco1-hold-buffers top-eco1-hold-buffers port-eco1-scan-shift top-eco1-scan-shift \
	eco1-flat-timing eco1-cell-report top-eco1-floorplan-check

port-eco1-hold-buffers: $(ECO1_PORT_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory port-hold-buffers PORT_HOLD_RESULTS=$(ECO1_PORT_RESULTS) \
		PORT_HOLD_WORK=$(ECO1_CHECKS)/port_hold_buffers

top-eco1-hold-buffers: $(ECO1_PORT_VIEW_FILES)
	$(MAKE) --no-print-directory top-hold-buffers TOP_HOLD_VIEWS=$(ECO1_PORT_VIEWS) \
		TOP_HOLD_WORK=$(ECO1_CHECKS)/top_hold_buffers

# The chains are release 1.0's, so its chain reports stand
port-eco1-scan-shift: $(ECO1_PORT_VIEW_FILES)
	$(PYTHON) scripts/sim_scan_shift.py --level rltc_port --netlist $(ECO1_PORT_VIEWS)/rltc_port.v \
		--chains $(PORT_REPORTS)/scan_chains.rpt --simulator verilator --build $(ECO1_CHECKS)/port_scan_shift

top-eco1-scan-shift: $(ECO1_PORT_VIEW_FILES)
	$(PYTHON) scripts/sim_scan_shift.py --level rltc_top --netlist $(TOP_RESULTS)/6_final.v \
		--chains $(TOP_REPORTS)/scan_chains.rpt --port-netlist $(ECO1_PORT_VIEWS)/rltc_port.v \
		--port-chains $(PORT_REPORTS)/scan_chains.rpt --simulator verilator --threads $(THREADS) \
		--build $(ECO1_CHECKS)/top_scan_shift

eco1-flat-timing: $(ECO1_PORT_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory flat-timing FLAT_PORT_RESULTS=$(ECO1_PORT_RESULTS) FLAT_WORK=$(ECO1_CHECKS)/flat_timing

eco1-cell-report: $(ECO1_PORT_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory cell-report CELL_PORT_ODB=$(ECO1_PORT_RESULTS)/6_final.odb CELL_WORK=$(ECO1_CHECKS)/cell_report

top-eco1-floorplan-check: $(ECO1_PORT_VIEW_FILES)
	$(MAKE) --no-print-directory top-floorplan-check FLOORPLAN_WORK=$(ECO1_CHECKS)/floorplan_check \
		FLOORPLAN_TOP_LEFS="$(filter-out $(PORT_VIEWS)/rltc_port.lef,$(TOP_LEFS)) $(ECO1_PORT_VIEWS)/rltc_port.lef"

# Hand-off views of release 1.1
ECO1_RUN ?= unnamed

.PHONY: handoff-eco1 handoff-check-eco1
handoff-eco1: $(ECO1_PORT_VIEW_FILES) $(ECO1_TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(BUILD)/handoff_eco1 HANDOFF_WORK=$(BUILD)/handoff_eco1_work \
		HANDOFF_PORT_WORK=$(ECO1_PORT_WORK) HANDOFF_TOP_WORK=$(ECO1_TOP_WORK) \
		HANDOFF_PORT_RUN="$(ECO1_RUN)" HANDOFF_TOP_RUN="$(ECO1_RUN)"

handoff-check-eco1:
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(BUILD)/handoff_eco1 HANDOFF_WORK=$(BUILD)/handoff_eco1_work

# Release 1.1 from the sources, on release 1.0's build
# The steps run in lanes as in make signoff, with their own summary.
ECO1_LANES ?= eco1-copy,port-eco1-synth,port-eco1+eco1-four-state \
	port-eco1-signoff,port-eco1-hold-buffers,port-eco1-scan-shift,port-eco1-four-state|top-eco1-gds,top-eco1-gds-test,top-eco1-hold-buffers,top-eco1-scan-shift \
	top-eco1-signoff|eco1-flat-timing,eco1-cell-report,top-eco1-floorplan-check,top-eco1-four-state|handoff-eco1,handoff-check-eco1

.PHONY: signoff-eco1 signoff-releases
signoff-eco1:
	$(MAKE) --no-print-directory signoff SIGNOFF_LANES='$(ECO1_LANES)' SIGNOFF_WORK=$(BUILD)/signoff_steps_eco1

# Releases 1.0 and 1.1 from a clean checkout
# Release 1.0's make signoff runs first, unchanged, and release 1.1 is then
# built on its results. Each keeps its own summary of steps.
signoff-releases:
	@status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	echo "signoff-releases: release 1.0 steps in $(BUILD)/signoff_steps/summary.tsv, release 1.1 steps in $(BUILD)/signoff_steps_eco1/summary.tsv"; \
	if [ $$status -ne 0 ]; then echo "signoff-releases: FAIL"; exit 1; fi; \
	echo "signoff-releases: PASS, both releases"

# Four-state simulation of the patched copy
# The scripts run inside the copy, where they find its RTL, benches and
# cases, and write under $(ECO1_CHECKS). The top's netlist run is release
# 1.0's top with the ECO partition's netlist in its four places. Either
# netlist can be pointed at another run's results.
ECO1_FOUR_STATE_PORT_NETLIST ?= $(ECO1_PORT_RESULTS)/6_final.v
ECO1_FOUR_STATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
ECO1_FOUR_STATE_TOP_PORT_NETLIST ?= $(ECO1_PORT_VIEWS)/rltc_port.v
ECO1_FOUR_STATE_TEST := $(ECO1_CHECKS)/four_state_test
ECO1_PORT_FOUR_STATE = cd $(ECO1_SRC) && $(PYTHON) scripts/sim_four_state_netlist.py --level rltc_port \
	--netlist $(abspath $(ECO1_FOUR_STATE_PORT_NETLIST))
ECO1_TOP_FOUR_STATE = cd $(ECO1_SRC) && $(PYTHON) scripts/sim_four_state_netlist.py --level rltc_top \
	--netlist $(abspath $(ECO1_FOUR_STATE_TOP_NETLIST)) --port-netlist $(abspath $(ECO1_FOUR_STATE_TOP_PORT_NETLIST))

.PHONY: eco1-four-state eco1-four-state-test port-eco1-four-state port-eco1-four-state-test \
	top-eco1-four-state top-eco1-four-state-test

# The finish step writes the ECO partition's netlist together with its GDS.
$(ECO1_PORT_RESULTS)/6_final.v: $(ECO1_PORT_RESULTS)/6_final.gds

eco1-four-state: eco1-copy
	cd $(ECO1_SRC) && bash scripts/sim_four_state.sh $(abspath $(ECO1_CHECKS))/four_state

# Show that the copy's four-state simulation fails on release 1.0's planted
# faults, each in a scratch copy of the patched RTL
# $(1) fault, $(2) level, $(3) RTL file, $(4) sed script, $(5) line that shows the fault
define eco1_four_state_fault
	@rm -rf $(ECO1_FOUR_STATE_TEST)/$(1)
	@mkdir -p $(ECO1_FOUR_STATE_TEST)/$(1)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_FOUR_STATE_TEST)/$(1)/rtl
	sed -i -f $(ECO1_SRC)/tests/cases/$(4) $(ECO1_FOUR_STATE_TEST)/$(1)/rtl/$(3)
	@if diff -rq $(ECO1_SRC)/rtl $(ECO1_FOUR_STATE_TEST)/$(1)/rtl > /dev/null; then \
		echo "eco1-four-state-test: FAIL, the $(1) fault was not planted"; exit 1; fi
	@echo "eco1-four-state-test: $(2) level with the $(1) fault, which must fail"
	@if (cd $(ECO1_SRC) && bash scripts/sim_four_state.sh $(abspath $(ECO1_FOUR_STATE_TEST))/$(1)/sim \
			$(abspath $(ECO1_FOUR_STATE_TEST))/$(1)/rtl $(2)) > $(ECO1_FOUR_STATE_TEST)/$(1)/run.log 2>&1; then \
		echo "eco1-four-state-test: FAIL, the $(2) level passed with the $(1) fault"; exit 1; fi
	@grep -m 1 "$(5)" $(ECO1_FOUR_STATE_TEST)/$(1)/run.log \
		|| { echo "eco1-four-state-test: FAIL, the $(1) fault failed for another reason, see $(ECO1_FOUR_STATE_TEST)/$(1)/run.log"; exit 1; }
endef

eco1-four-state-test: eco1-copy
	$(call eco1_four_state_fault,port_reset,port,rltc_crossing_buffer.v,four_state_port_fault.sed,control outputs unknown)
	$(call eco1_four_state_fault,top_reset,top,rltc_sequencer.v,four_state_top_fault.sed,control outputs unknown)
	$(call eco1_four_state_fault,credit,top,rltc_summary_writer.v,four_state_credit_fault.sed,credit summary .* not a credit error)
	@echo "eco1-four-state-test: PASS, both reset faults left control outputs unknown and the credit fault failed the credit summaries"

port-eco1-four-state: eco1-copy $(ECO1_FOUR_STATE_PORT_NETLIST)
	$(ECO1_PORT_FOUR_STATE) --build $(abspath $(ECO1_CHECKS))/four_state_netlist/port

top-eco1-four-state: eco1-copy $(ECO1_FOUR_STATE_TOP_NETLIST) $(ECO1_FOUR_STATE_TOP_PORT_NETLIST)
	$(ECO1_TOP_FOUR_STATE) --build $(abspath $(ECO1_CHECKS))/four_state_netlist/top

# Show that the netlist runs fail on a control flop cut off its reset
# The partition is tried with release 1.0's flop and with the ECO's own
# flop of the QP_BASE write.
port-eco1-four-state-test: eco1-copy $(ECO1_FOUR_STATE_PORT_NETLIST)
	$(ECO1_PORT_FOUR_STATE) --build $(abspath $(ECO1_CHECKS))/four_state_netlist/port_test --fault-flop 'u_crossing_buffer.output_valid$$'
	$(ECO1_PORT_FOUR_STATE) --build $(abspath $(ECO1_CHECKS))/four_state_netlist/port_test_eco --fault-flop 'u_summary_writer.base_in_w2$$'

top-eco1-four-state-test: eco1-copy $(ECO1_FOUR_STATE_TOP_NETLIST) $(ECO1_FOUR_STATE_TOP_PORT_NETLIST)
	$(ECO1_TOP_FOUR_STATE) --build $(abspath $(ECO1_CHECKS))/four_state_netlist/top_test --fault-flop 'u_sequencer.trig_out[0]$$'

# Picture of the ECO's cells in the routed partition (runs/rltc_port_eco1.png)
.PHONY: port-eco1-picture
port-eco1-picture: $(ECO1_PORT_RESULTS)/6_final.gds
	$(PYTHON_KLAYOUT) scripts/eco_picture.py --gds $(ECO1_PORT_RESULTS)/6_final.gds \
		--report $(ECO1_PORT_REPORTS)/eco1.rpt --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --image runs/rltc_port_eco1.png
