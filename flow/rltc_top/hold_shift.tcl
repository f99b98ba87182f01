# rltc_top hold repair in shift mode

# Load the built tree with the shift constraints alone
# In shift, reg_clk reaches the core domain through the core clock mux and
# the whole core tree, so register paths from the reg domain into it become
# same-clock hold paths that the functional repair never sees.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_SHIFT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement

# Report shift hold before repair
report_worst_slack -min
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# Repair hold with the flow's margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement

# Report shift hold and setup after repair
report_worst_slack -min
report_worst_slack -max
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
write_db $::env(HOLD_SHIFT_ODB)
