# Sign-off of both levels and the project's own sign-off scripts
# Included by the top Makefile after the flow files, whose variables it uses.

.PHONY: flat-timing flat-timing-test cell-report cell-report-test four-state four-state-test bank-gate-test \
	bank-duty bank-enable-timing port-four-state port-four-state-test top-four-state top-four-state-test top-floorplan-check top-floorplan-check-test

# Flat timing across the hierarchy
# One sta session for each mode and corner, with the top's and the
# partition's final netlists and parasitics. The inputs can be pointed at
# another run's results.
FLAT_PORT_RESULTS ?= $(PORT_RESULTS)
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_WORK := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
FLAT_SUMMARY := $(FLAT_WORK)/flat_timing.tsv

# Ask the stock flow for the kit's Liberty of one corner
# $(1) WC or BC
flat_libraries = $$($(TOP_ORFS) -s print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') $(FLAT_MACRO_LIBS)

# $(1) run name, $(2) mode, $(3) corner, $(4) WC or BC, $(5) planted faults,
# $(6) the partition's parasitics when not the run's own
define flat_run
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(call flat_libraries,$(4))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
	FLAT_PORT_NETLIST=$(FLAT_PORT_RESULTS)/6_final.v FLAT_PORT_SPEF=$(if $(6),$(6),$(FLAT_PORT_RESULTS)/6_final.spef) \
	FLAT_SDC=constraints/rltc_top_$(2).sdc FLAT_REPORT=$(FLAT_WORK)/$(1).rpt FLAT_SUMMARY=$(FLAT_WORK)/$(1).tsv \
	FLAT_VERDICT=$(FLAT_WORK)/$(1).verdict FLAT_FAULTS=$(5) \
	timeout 1800 sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$(1).log 2>&1; true
endef

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.verdict $(FLAT_WORK)/*.tsv
	@echo "flat-timing: $(FLAT_TOP_RESULTS) with the partition of $(FLAT_PORT_RESULTS)"
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		echo "flat-timing: $(mode) at the $(corner) corner"; \
		$(call flat_run,$(mode)_$(corner),$(mode),$(corner),$(if $(filter slow,$(corner)),WC,BC),); \
		grep -h "^flat_timing:" $(FLAT_WORK)/$(mode)_$(corner).log | grep -v "^flat_timing: $(mode) $(corner), top"; ))
	@printf 'mode\tcorner\tsetup_worst_ps\tsetup_failing\thold_worst_ps\thold_failing\tpins_setup_worst_ps\tpins_hold_worst_ps\tpins_failing\tcapture_setup_worst_ps\tcapture_hold_worst_ps\tcapture_failing\tlag_low_ps\tlag_high_ps\tinsertion_worst_ps\tcredit_worst_ps\tcredit_failing\n' > $(FLAT_SUMMARY)
	@for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
		cat $(FLAT_WORK)/$$run.tsv 2>/dev/null >> $(FLAT_SUMMARY) || true; \
	done
	@column -t -s "$$(printf '\t')" $(FLAT_SUMMARY)
	@status=0; for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
		grep -qx PASS $(FLAT_WORK)/$$run.verdict 2>/dev/null || { echo "flat-timing: $$run failed or did not finish, see $(FLAT_WORK)/$$run.log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi
	@echo "flat-timing: PASS, table in $(FLAT_SUMMARY), paths in $(FLAT_WORK)/*.rpt"

# Show that flat timing fails on planted delays and on a net name that the
# partition's parasitics and netlist spell differently
flat-timing-test:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/faults_func_fast.*
	@echo "flat-timing-test: planting the delays of tests/cases/flat_timing_faults.tcl and the name of tests/cases/flat_timing_spef.sed, which must fail"
	sed -f tests/cases/flat_timing_spef.sed $(FLAT_PORT_RESULTS)/6_final.spef > $(FLAT_WORK)/faults_port.spef
	@if cmp -s $(FLAT_PORT_RESULTS)/6_final.spef $(FLAT_WORK)/faults_port.spef; then \
		echo "flat-timing-test: FAIL, no net was renamed in the copy of the parasitics"; exit 1; fi
	@$(call flat_run,faults_func_fast,func,fast,BC,$(CURDIR)/tests/cases/flat_timing_faults.tcl,$(FLAT_WORK)/faults_port.spef)
	@rm -f $(FLAT_WORK)/faults_port.spef
	@grep -h "^flat_timing" $(FLAT_WORK)/faults_func_fast.log
	@test "$$(grep -c '^flat_timing_faults:' $(FLAT_WORK)/faults_func_fast.log)" -eq 3 \
		|| { echo "flat-timing-test: FAIL, the delays were not planted"; exit 1; }
	@grep -qx FAIL $(FLAT_WORK)/faults_func_fast.verdict \
		|| { echo "flat-timing-test: FAIL, the planted delays passed or the session did not finish"; exit 1; }
	@for fault in "drivers have no parasitics" "pcs0 capture registers into u_port0: setup" "pcs0 clock lag" \
			"pcs1 clock insertion" "pcs1 pins to the capture registers: setup" "credit paths u_port0 to u_port1"; do \
		grep -q "flat_timing: FAIL func fast: .*$$fault" $(FLAT_WORK)/faults_func_fast.log \
			|| { echo "flat-timing-test: FAIL, the $$fault fault was not caught"; exit 1; }; \
	done
	@echo "flat-timing-test: PASS, every planted fault failed flat timing"

# Cell report of both routed levels
CELL_PORT_ODB ?= $(PORT_RESULTS)/6_final.odb
CELL_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CELL_WORK := $(BUILD)/cell_report

cell-report:
	@mkdir -p $(CELL_WORK)
	openroad -python -exit scripts/report_cells.py --port-odb $(CELL_PORT_ODB) --top-odb $(CELL_TOP_ODB) \
		--report $(CELL_WORK)/cells.tsv 2>&1 | grep "^cell_report:"; exit $${PIPESTATUS[0]}

# Show that the cell report fails on a top with a moved bank and more SLVT,
# and on a partition whose core is too large for its cells
cell-report-test:
	@mkdir -p $(CELL_WORK)
	@rm -f $(CELL_WORK)/top_faults.odb $(CELL_WORK)/port_faults.odb
	@echo "cell-report-test: planting the faults of tests/cases/cell_report_faults.tcl in a copy of $(CELL_TOP_ODB)"
	@FAULT_IN=$(CELL_TOP_ODB) FAULT_OUT=$(CELL_WORK)/top_faults.odb \
		openroad -no_splash -exit tests/cases/cell_report_faults.tcl > $(CELL_WORK)/faults.log 2>&1 \
		|| { cat $(CELL_WORK)/faults.log; echo "cell-report-test: FAIL, the faults could not be planted"; exit 1; }
	@grep "^cell_report_faults:" $(CELL_WORK)/faults.log
	@echo "cell-report-test: planting the fault of tests/cases/cell_report_port_faults.tcl in a copy of $(CELL_PORT_ODB)"
	@FAULT_IN=$(CELL_PORT_ODB) FAULT_OUT=$(CELL_WORK)/port_faults.odb \
		openroad -no_splash -exit tests/cases/cell_report_port_faults.tcl > $(CELL_WORK)/port_faults.log 2>&1 \
		|| { cat $(CELL_WORK)/port_faults.log; echo "cell-report-test: FAIL, the fault could not be planted"; exit 1; }
	@grep "^cell_report_faults:" $(CELL_WORK)/port_faults.log
	@if openroad -python -exit scripts/report_cells.py --port-odb $(CELL_WORK)/port_faults.odb --top-odb $(CELL_WORK)/top_faults.odb \
			--report $(CELL_WORK)/cells_test.tsv > $(CELL_WORK)/test.log 2>&1; then \
		echo "cell-report-test: FAIL, the planted faults passed"; exit 1; fi
	@grep "^cell_report:" $(CELL_WORK)/test.log
	@for fault in "partition utilization" "top SLVT share" "top channels"; do \
		grep -q "^cell_report: FAIL $$fault:" $(CELL_WORK)/test.log \
			|| { echo "cell-report-test: FAIL, the $$fault fault was not caught"; exit 1; }; \
	done
	@rm -f $(CELL_WORK)/top_faults.odb $(CELL_WORK)/port_faults.odb
	@echo "cell-report-test: PASS, every planted fault failed the report"

# Four-state simulation of both levels
four-state:
	bash scripts/sim_four_state.sh $(BUILD)/four_state

# Show that the four-state simulation fails on a reset left out, and on a
# credit summary whose fields are swapped
# Each run is on a scratch copy of the RTL with one planted fault.
four-state-test:
	@for level in port top; do \
		rm -rf $(BUILD)/four_state_test/$$level; \
		mkdir -p $(BUILD)/four_state_test/$$level; \
		cp -r rtl $(BUILD)/four_state_test/$$level/rtl; \
	done
	sed -i -f tests/cases/four_state_port_fault.sed $(BUILD)/four_state_test/port/rtl/rltc_crossing_buffer.v
	sed -i -f tests/cases/four_state_top_fault.sed $(BUILD)/four_state_test/top/rtl/rltc_sequencer.v
	@for level in port top; do \
		if diff -rq rtl $(BUILD)/four_state_test/$$level/rtl > /dev/null; then \
			echo "four-state-test: FAIL, no fault was planted for the $$level level"; exit 1; fi; \
		echo "four-state-test: $$level level with its planted fault, which must fail"; \
		if bash scripts/sim_four_state.sh $(BUILD)/four_state_test/$$level/sim $(BUILD)/four_state_test/$$level/rtl $$level \
				> $(BUILD)/four_state_test/$$level/run.log 2>&1; then \
			echo "four-state-test: FAIL, the $$level level passed with its fault"; exit 1; fi; \
		grep -q "control outputs unknown" $(BUILD)/four_state_test/$$level/run.log \
			|| { echo "four-state-test: FAIL, the $$level level failed for another reason, see $(BUILD)/four_state_test/$$level/run.log"; exit 1; }; \
		grep -m 1 "control outputs unknown" $(BUILD)/four_state_test/$$level/run.log; \
	done
	@rm -rf $(BUILD)/four_state_test/credit
	@mkdir -p $(BUILD)/four_state_test/credit
	@cp -r rtl $(BUILD)/four_state_test/credit/rtl
	sed -i -f tests/cases/four_state_credit_fault.sed $(BUILD)/four_state_test/credit/rtl/rltc_summary_writer.v
	@if diff -rq rtl $(BUILD)/four_state_test/credit/rtl > /dev/null; then \
		echo "four-state-test: FAIL, no fault was planted in the credit summary"; exit 1; fi; \
	echo "four-state-test: top level with a credit summary's fields swapped, which must fail"; \
	if bash scripts/sim_four_state.sh $(BUILD)/four_state_test/credit/sim $(BUILD)/four_state_test/credit/rtl top \
			> $(BUILD)/four_state_test/credit/run.log 2>&1; then \
		echo "four-state-test: FAIL, the top level passed with its credit fault"; exit 1; fi; \
	grep -q "credit summary .* not a credit error" $(BUILD)/four_state_test/credit/run.log \
		|| { echo "four-state-test: FAIL, the credit fault failed for another reason, see $(BUILD)/four_state_test/credit/run.log"; exit 1; }; \
	grep -m 1 "credit summary .* not a credit error" $(BUILD)/four_state_test/credit/run.log
	@echo "four-state-test: PASS, both reset faults left control outputs unknown and the credit fault failed the credit summaries"

# Show that the bank clock gate checks fail when every gate enable loses
# its write-back term, and when the read candidates lose the MTU command
# term
# The four-state run of the top and the queue-pair checker's unit bench run
# on a scratch copy of the RTL with the first fault planted, and each must
# report an access with its clock gate closed. The unit bench then runs on
# a second copy with the second fault, which only its MTU commands under
# traffic reach: it must report the miss in one of those tests, and pass
# the gate check but fail its case count without them (+no_mtu_traffic).
BANK_GATE_TEST := $(BUILD)/bank_gate_test
BANK_GATE_CHECKER_RTL := rltc_qp_lane.v rltc_qp_arbiter.v rltc_qp_check.v rltc_qp_writeback.v rltc_qp_clear.v \
	rltc_qp_restart.v rltc_qp_counters.v rltc_qp_checker.v rltc_bank.v rltc_clock_gate.v

bank-gate-test:
	@rm -rf $(BANK_GATE_TEST)
	@mkdir -p $(BANK_GATE_TEST)
	@cp -r rtl $(BANK_GATE_TEST)/rtl
	sed -i -f tests/cases/bank_gate_fault.sed $(BANK_GATE_TEST)/rtl/rltc_qp_writeback.v
	@if diff -rq rtl $(BANK_GATE_TEST)/rtl > /dev/null; then \
		echo "bank-gate-test: FAIL, no fault was planted"; exit 1; fi
	@echo "bank-gate-test: four-state run of the top with the fault, which must fail"
	@if bash scripts/sim_four_state.sh $(BANK_GATE_TEST)/four_state $(BANK_GATE_TEST)/rtl top \
			> $(BANK_GATE_TEST)/four_state.log 2>&1; then \
		echo "bank-gate-test: FAIL, the four-state run passed with the fault"; exit 1; fi
	@grep -m 1 "an access with its clock gate closed" $(BANK_GATE_TEST)/four_state.log \
		|| { echo "bank-gate-test: FAIL, the four-state run failed for another reason, see $(BANK_GATE_TEST)/four_state.log"; exit 1; }
	@echo "bank-gate-test: checker unit bench with the fault, which must fail"
	@timeout 900 verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-I$(BANK_GATE_TEST)/rtl --top-module rltc_qp_checker_tb tb/unit/rltc_qp_checker_tb.sv \
		$(addprefix $(BANK_GATE_TEST)/rtl/,$(BANK_GATE_CHECKER_RTL)) tb/models/fakeram_256x64.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		-Mdir $(BANK_GATE_TEST)/unit > $(BANK_GATE_TEST)/unit_build.log 2>&1 \
		|| { echo "bank-gate-test: FAIL, the unit bench did not build, see $(BANK_GATE_TEST)/unit_build.log"; exit 1; }
	@if timeout 300 $(BANK_GATE_TEST)/unit/Vrltc_qp_checker_tb > $(BANK_GATE_TEST)/unit.log 2>&1 \
			&& grep -q "^TEST PASS" $(BANK_GATE_TEST)/unit.log; then \
		echo "bank-gate-test: FAIL, the unit bench passed with the fault"; exit 1; fi
	@grep -m 1 "with its clock gate closed" $(BANK_GATE_TEST)/unit.log \
		|| { echo "bank-gate-test: FAIL, the unit bench failed for another reason, see $(BANK_GATE_TEST)/unit.log"; exit 1; }
	@mkdir -p $(BANK_GATE_TEST)/command
	@cp -r rtl $(BANK_GATE_TEST)/command/rtl
	sed -i -f tests/cases/bank_gate_command_fault.sed $(BANK_GATE_TEST)/command/rtl/rltc_qp_arbiter.v
	@if diff -rq rtl $(BANK_GATE_TEST)/command/rtl > /dev/null; then \
		echo "bank-gate-test: FAIL, no command fault was planted"; exit 1; fi
	@echo "bank-gate-test: checker unit bench with the command fault, which must fail in an MTU test under traffic"
	@timeout 900 verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-I$(BANK_GATE_TEST)/command/rtl --top-module rltc_qp_checker_tb tb/unit/rltc_qp_checker_tb.sv \
		$(addprefix $(BANK_GATE_TEST)/command/rtl/,$(BANK_GATE_CHECKER_RTL)) tb/models/fakeram_256x64.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		-Mdir $(BANK_GATE_TEST)/command/unit > $(BANK_GATE_TEST)/command/unit_build.log 2>&1 \
		|| { echo "bank-gate-test: FAIL, the unit bench did not build, see $(BANK_GATE_TEST)/command/unit_build.log"; exit 1; }
	@if timeout 300 $(BANK_GATE_TEST)/command/unit/Vrltc_qp_checker_tb > $(BANK_GATE_TEST)/command/unit.log 2>&1 \
			&& grep -q "^TEST PASS" $(BANK_GATE_TEST)/command/unit.log; then \
		echo "bank-gate-test: FAIL, the unit bench passed with the command fault"; exit 1; fi
	@grep -B 1000 -m 1 "with its clock gate closed" $(BANK_GATE_TEST)/command/unit.log | grep "^test " | tail -1 \
		| grep -E "^test (mtu_stream|two_streams):" \
		|| { echo "bank-gate-test: FAIL, the command fault failed outside the MTU tests under traffic, see $(BANK_GATE_TEST)/command/unit.log"; exit 1; }
	@grep -m 1 "with its clock gate closed" $(BANK_GATE_TEST)/command/unit.log
	@echo "bank-gate-test: checker unit bench with the command fault and no MTU commands under traffic, which must fail its case count"
	@if timeout 300 $(BANK_GATE_TEST)/command/unit/Vrltc_qp_checker_tb +no_mtu_traffic > $(BANK_GATE_TEST)/command/unit_no_mtu.log 2>&1 \
			&& grep -q "^TEST PASS" $(BANK_GATE_TEST)/command/unit_no_mtu.log; then \
		echo "bank-gate-test: FAIL, the unit bench passed without MTU commands under traffic"; exit 1; fi
	@if grep -q "with its clock gate closed" $(BANK_GATE_TEST)/command/unit_no_mtu.log; then \
		echo "bank-gate-test: FAIL, the command fault was caught without MTU commands under traffic"; exit 1; fi
	@grep -m 1 "a gate enable case never occurred" $(BANK_GATE_TEST)/command/unit_no_mtu.log \
		|| { echo "bank-gate-test: FAIL, the run without MTU commands failed for another reason, see $(BANK_GATE_TEST)/command/unit_no_mtu.log"; exit 1; }
	@echo "bank-gate-test: PASS, every check caught its fault"

# Clock duty of each table bank over the top bench's workload run
bank-duty:
	bash scripts/report_bank_duty.sh $(BUILD)/bank_duty +test=workload $(THREADS)

# Setup slack of the bank enables by source, at SS in functional mode
# One openroad session on the top's routed database reports each source
# group's worst slack to every bank's ce_in, we_in and addr_in, and to its
# clock gate's enable where the layout has gates. One sta session reports
# the insertion and enable setup of the gate choices in
# tests/cases/bank_gate_deck.v. The database, its parasitics and the
# partition's view can be pointed at another run's results.
BANK_TIMING_RESULTS ?= $(TOP_RESULTS)
BANK_TIMING_SPEF ?= $(BANK_TIMING_RESULTS)/6_final.spef
BANK_TIMING_PORT_LIB ?= $(PORT_VIEWS)/rltc_port_slow.lib
BANK_TIMING_WORK := $(BUILD)/bank_timing

bank-enable-timing:
	@mkdir -p $(BANK_TIMING_WORK)
	BANK_TIMING_ODB=$(BANK_TIMING_RESULTS)/6_final.odb BANK_TIMING_SPEF=$(BANK_TIMING_SPEF) \
	BANK_TIMING_LIBS="$(call flat_libraries,WC) $(BANK_TIMING_PORT_LIB)" \
	BANK_TIMING_SDC=constraints/rltc_top_func.sdc BANK_TIMING_REPORT=$(BANK_TIMING_WORK)/bank_enable_slow.tsv \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/report_bank_enable_timing.tcl \
		> $(BANK_TIMING_WORK)/bank_enable_slow.log 2>&1 \
		|| { tail -n 20 $(BANK_TIMING_WORK)/bank_enable_slow.log; exit 1; }
	@grep "^bank_timing:" $(BANK_TIMING_WORK)/bank_enable_slow.log
	BANK_GATE_LIBS="$(call flat_libraries,WC)" BANK_GATE_DECK=tests/cases/bank_gate_deck.v \
		sta -no_init -exit scripts/report_bank_gate_overhead.tcl > $(BANK_TIMING_WORK)/bank_gate_slow.log 2>&1 \
		|| { tail -n 20 $(BANK_TIMING_WORK)/bank_gate_slow.log; exit 1; }
	@grep "^bank_gate:" $(BANK_TIMING_WORK)/bank_gate_slow.log
	@grep -q "^bank_gate: done" $(BANK_TIMING_WORK)/bank_gate_slow.log

# Four-state simulation of each level's routed netlist
# The kit's cell models and the project's macro models stand in for the
# cells. The top runs with the partition's netlist in each of its four
# places. Either netlist can be pointed at another run's results.
FOUR_STATE_PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
FOUR_STATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FOUR_STATE_TOP_PORT_NETLIST ?= $(PORT_VIEWS)/rltc_port.v
FOUR_STATE_WORK := $(BUILD)/four_state_netlist
PORT_FOUR_STATE = $(PYTHON) scripts/sim_four_state_netlist.py --level rltc_port --netlist $(FOUR_STATE_PORT_NETLIST)
TOP_FOUR_STATE = $(PYTHON) scripts/sim_four_state_netlist.py --level rltc_top --netlist $(FOUR_STATE_TOP_NETLIST) \
	--port-netlist $(FOUR_STATE_TOP_PORT_NETLIST)

# The finish step writes each level's netlist together with its GDS.
$(PORT_RESULTS)/6_final.v: $(PORT_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.gds

port-four-state: $(FOUR_STATE_PORT_NETLIST)
	$(PORT_FOUR_STATE) --build $(FOUR_STATE_WORK)/port

top-four-state: $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TOP_PORT_NETLIST)
	$(TOP_FOUR_STATE) --build $(FOUR_STATE_WORK)/top

# Show that the netlist simulation fails on a control flop cut off its reset
# The flop's D takes its own output in a copy of the netlist, so it never
# leaves its unknown start. The script passes only when that is caught.
port-four-state-test: $(FOUR_STATE_PORT_NETLIST)
	$(PORT_FOUR_STATE) --build $(FOUR_STATE_WORK)/port_test --fault-flop 'u_crossing_buffer.output_valid$$'
	$(PORT_FOUR_STATE) --build $(FOUR_STATE_WORK)/port_test_base --fault-flop 'u_summary_writer.base_in_w2$$'

top-four-state-test: $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TOP_PORT_NETLIST)
	$(TOP_FOUR_STATE) --build $(FOUR_STATE_WORK)/top_test --fault-flop 'u_sequencer.trig_out[0]$$'

# Floorplan check of the top
# The top's floorplan needs the partition's abstract, which comes only from
# the routed partition, so this check runs with every top build in make
# signoff and not in CI. It holds the floorplan database and the routed one,
# where the chains are stitched and the wires laid. Both are written out as
# DEF here, because the flow's own final DEF leaves out the keep-out's
# routing blockages.
FLOORPLAN_TOP_RESULTS ?= $(TOP_RESULTS)
FLOORPLAN_TOP_LEFS ?= $(TOP_LEFS)
FLOORPLAN_WORK := $(BUILD)/floorplan_check
TOP_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --level top --lef $(FLOORPLAN_TOP_LEFS)

# $(1) database, $(2) DEF
define write_top_def
	@mkdir -p $(FLOORPLAN_WORK)
	IN_ODB=$(abspath $(1)) OUT_DEF=$(abspath $(2)) openroad -threads 1 -no_splash -exit flow/rltc_top/write_def.tcl \
		> $(2).log 2>&1 || { cat $(2).log; rm -f $(2); exit 1; }
endef

$(FLOORPLAN_WORK)/rltc_top_floorplan.def: $(FLOORPLAN_TOP_RESULTS)/2_floorplan.odb
	$(call write_top_def,$<,$@)

$(FLOORPLAN_WORK)/rltc_top_routed.def: $(FLOORPLAN_TOP_RESULTS)/6_final.odb
	$(call write_top_def,$<,$@)

top-floorplan-check: $(FLOORPLAN_WORK)/rltc_top_floorplan.def $(FLOORPLAN_WORK)/rltc_top_routed.def
	@status=0; \
	$(TOP_FLOORPLAN_CHECK) --config flow/rltc_top/floorplan.mk --stage floorplan --def $(FLOORPLAN_WORK)/rltc_top_floorplan.def || status=1; \
	$(TOP_FLOORPLAN_CHECK) --config flow/rltc_top/floorplan.mk --stage routed --def $(FLOORPLAN_WORK)/rltc_top_routed.def || status=1; \
	if [ $$status -ne 0 ]; then echo "top-floorplan-check: FAIL"; exit 1; fi
	@echo "top-floorplan-check: PASS, floorplan and routed databases"

# Show that the top's floorplan check fails on databases with planted faults
top-floorplan-check-test: $(FLOORPLAN_WORK)/rltc_top_floorplan.def $(FLOORPLAN_WORK)/rltc_top_routed.def
	@echo "top-floorplan-check-test: planting the faults of tests/cases/floorplan_top_faults.sed and floorplan_top_routed_faults.sed, which must fail"
	sed -f tests/cases/floorplan_top_faults.sed $(FLOORPLAN_WORK)/rltc_top_floorplan.def > $(FLOORPLAN_WORK)/floorplan_bad.def
	sed -f tests/cases/floorplan_top_routed_faults.sed $(FLOORPLAN_WORK)/rltc_top_routed.def > $(FLOORPLAN_WORK)/routed_bad.def
	@for stage in floorplan routed; do \
		if $(TOP_FLOORPLAN_CHECK) --config tests/cases/floorplan_top_bad.mk --stage $$stage \
				--def $(FLOORPLAN_WORK)/$${stage}_bad.def > $(FLOORPLAN_WORK)/$${stage}_bad.log; then \
			cat $(FLOORPLAN_WORK)/$${stage}_bad.log; echo "top-floorplan-check-test: FAIL, the bad $$stage database passed"; exit 1; fi; \
		grep "FAIL" $(FLOORPLAN_WORK)/$${stage}_bad.log; \
	done
	@for name in "routing layers" "partition orientation" "bank orientation" "keep-out layers" "channels" \
			"capture band u_port0" "pin sides"; do \
		grep -q "FAIL $$name:" $(FLOORPLAN_WORK)/floorplan_bad.log \
			|| { echo "top-floorplan-check-test: FAIL, $$name was not caught"; exit 1; }; \
	done
	@for name in "keep-out wires" "chains"; do \
		grep -q "FAIL $$name:" $(FLOORPLAN_WORK)/routed_bad.log \
			|| { echo "top-floorplan-check-test: FAIL, $$name was not caught"; exit 1; }; \
	done
	@rm -f $(FLOORPLAN_WORK)/floorplan_bad.def $(FLOORPLAN_WORK)/routed_bad.def
	@echo "top-floorplan-check-test: PASS, every planted fault was caught"

# Sign-off of everything from the sources
# The steps run in three lanes, one after another (scripts/signoff_steps.sh):
# the partition's layout beside the top's synthesis and the RTL's four-state
# run; then the partition's sign-off run and own checks beside the top's
# layout; then the top's sign-off run beside three sequences of the other
# checks. A failing step stops none of the others. A step is left out only
# when the files that it reads were never built.
SIGNOFF_WORK := $(BUILD)/signoff_steps
SIGNOFF_LANES ?= port-backend+top-synth+four-state \
	port-signoff,port-hold-buffers,port-scan-shift,port-four-state|top-backend \
	top-signoff|flat-timing,cell-report,top-floorplan-check,top-four-state|top-hold-buffers,top-clock-tree,top-scan-shift|handoff,handoff-check
comma := ,
SIGNOFF_STEPS = $(subst +, ,$(subst |, ,$(subst $(comma), ,$(SIGNOFF_LANES))))

signoff_needs_port-signoff := $(PORT_RESULTS)/6_final.gds
signoff_needs_top-backend := $(PORT_VIEW_FILES)
signoff_needs_top-signoff := $(TOP_RESULTS)/6_final.gds
signoff_needs_flat-timing := $(PORT_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.spef
signoff_needs_cell-report := $(PORT_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
signoff_needs_port-hold-buffers := $(PORT_RESULTS)/6_final.gds
signoff_needs_top-hold-buffers := $(TOP_RESULTS)/6_final.gds
signoff_needs_top-clock-tree := $(TOP_RESULTS)/6_final.gds
signoff_needs_port-scan-shift := $(PORT_VIEW_FILES)
signoff_needs_top-scan-shift := $(TOP_RESULTS)/6_final.gds
signoff_needs_port-four-state := $(PORT_RESULTS)/6_final.v
signoff_needs_top-four-state := $(TOP_RESULTS)/6_final.v $(PORT_VIEWS)/rltc_port.v
signoff_needs_top-floorplan-check := $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/6_final.odb $(PORT_VIEWS)/rltc_port.lef
signoff_needs_handoff := $(PORT_VIEW_FILES) $(TOP_RESULTS)/6_final.gds
signoff_needs_handoff-check = $(PORT_VIEW_FILES) $(TOP_RESULTS)/6_final.gds $(HANDOFF)/manifest.tsv

signoff:
	@mkdir -p $(SIGNOFF_WORK)
	@rm -f $(SIGNOFF_WORK)/*.result
	@echo "signoff: started at $$(date -u +%H:%M) on commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
	@$(foreach step,$(SIGNOFF_STEPS),NEEDS_$(subst -,_,$(step))="$(signoff_needs_$(step))") \
		STEP_MAKE="$(MAKE) THREADS=$(THREADS) BUILD=$(BUILD)" bash scripts/signoff_steps.sh $(SIGNOFF_WORK) $(foreach lane,$(SIGNOFF_LANES),'$(lane)')
	@printf 'step\tresult\tminutes\tlog\n' > $(SIGNOFF_WORK)/summary.tsv
	@for step in $(SIGNOFF_STEPS); do \
		if [ -s $(SIGNOFF_WORK)/$$step.result ]; then \
			printf '%s\t%s\t%s\n' $$step "$$(cat $(SIGNOFF_WORK)/$$step.result)" $(SIGNOFF_WORK)/$$step.log; \
		else printf '%s\tNO RESULT\t0\t%s\n' $$step $(SIGNOFF_WORK)/$$step.log; fi; \
	done >> $(SIGNOFF_WORK)/summary.tsv
	@column -t -s "$$(printf '\t')" $(SIGNOFF_WORK)/summary.tsv
	@echo "signoff: ended at $$(date -u +%H:%M)"
	@test "$$(grep -c . $(SIGNOFF_WORK)/summary.tsv)" -eq $$(( $(words $(SIGNOFF_STEPS)) + 1 )) \
		|| { echo "signoff: FAIL, the summary has not one row for each step"; exit 1; }
	@if cut -f 2 $(SIGNOFF_WORK)/summary.tsv | tail -n +2 | grep -vqx PASS; then \
		echo "signoff: FAIL, see $(SIGNOFF_WORK)/summary.tsv"; exit 1; fi
	@echo "signoff: PASS, every step passed"

# Release runs of both levels
# The release bars fail any open item, and each run compares its figures
# with runs/signoff.csv, so commit the figures of make signoff first.
.PHONY: release
release:
	$(SIGNOFF) run signoff/rltc_port.toml -D build=$(BUILD) -j $(THREADS) --release --out $(BUILD)/signoff/rltc_port_release
	$(SIGNOFF) run signoff/rltc_top.toml -D build=$(BUILD) -j $(THREADS) --release --out $(BUILD)/signoff/rltc_top_release
