# rltc_top timing repair on the built tree

# Buffer the clock mux selects
# scan_mode is held by case analysis in both modes, so no repair sees the
# slew of the net that carries its inverse from the west edge to the five
# clock muxes, which spread over the whole die. The case analysis is lifted
# for one pass of design repair, and the constraints are read again below.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Read the constraints on the built tree
# The port budgets count from the mean clock arrival, which at_mean_arrival
# finds only once the tree exists and clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Time the PCS inputs from the partitions' port registers
# The PCS budget counts from the clock's arrival at the port registers,
# which stand inside the partitions. The committed constraints count it
# from the die pin, because the mean arrival at the top leaves hardened
# blocks out, and hold repair would then hold every PCS input back by the
# partition's whole clock latency. The flow counts it from the partition's
# prt_clk pin plus the partition's own latency instead, the earliest at
# the fast corner for hold and the latest at the slow corner for setup.
source $::env(PROJECT_ROOT)/flow/rltc_top/arrivals_cts.tcl
set earliest [lindex [view_clock_latency [view_of_scene fast] prt_clk] 0]
set latest [lindex [view_clock_latency [view_of_scene slow] prt_clk] 1]
foreach port {0 1 2 3} {
    set pcs_inputs [get_ports "pcs${port}_data[*] pcs${port}_valid pcs${port}_sop[*] pcs${port}_eop[*] pcs${port}_link[*]"]
    set reference [list -clock prt_clk$port -reference_pin [get_pins u_port$port/prt_clk]]
    set_input_delay {*}$reference -max [expr {425 + $latest}] $pcs_inputs
    set_input_delay {*}$reference -min [expr {25 + $earliest}] $pcs_inputs
}
utl::info FLW 1021 [format "PCS inputs timed from each partition's prt_clk pin plus %.1f ps for hold and %.1f ps for setup." $earliest $latest]
estimate_parasitics -placement

# Report the tree before repair
source $::env(PROJECT_ROOT)/flow/lib/cts_report.tcl
report_clock_tree [file join $::env(REPORTS_DIR) 4_clock_tree_built.txt]

# Repair setup, then hold with its margin, at both corners
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 1022 "Placement violations after repair: [check_placement -verbose]."
global_connect
estimate_parasitics -placement

# Report the repaired tree and slack
report_clock_tree [file join $::env(REPORTS_DIR) 4_clock_tree.txt]
set report [file join $::env(REPORTS_DIR) 4_cts_slack.txt]
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_worst_slack -max >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}
