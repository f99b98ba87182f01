# Hold repair in shift mode

# Load the built tree with the shift constraints alone
# In shift, every clock pin carries reg_clk, so the port budgets of the scan
# outputs count from the mean arrival of all registers. The chains end on
# reg-domain flops, which run B4 clocked about 80 ps before that mean, and
# the scan outputs then missed hold by up to 20.5 ps at FF.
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
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}

# Repair shift hold with the functional margin
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
utl::info FLW 957 "Placement violations after shift repair: [check_placement -verbose]."
global_connect

# Report shift hold and setup after repair
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
write_db $::env(HOLD_SHIFT_ODB)
