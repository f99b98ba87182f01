# Hold ECO on the routed database: list the endpoints that need delay

# Hold repair before routing sees the global router's wires. The detailed
# routes of the top took 9.7 ps of hold at its worst FF endpoint in run W7
# (+10.0 ps after global routing, +0.3 ps in its sign-off run) and 11.3 ps
# in run W8 (+10.0 to -1.3 ps, a scan link of a queue-pair checker lane
# whose capture clock arrives 49 ps after its launch clock). A swap to
# another flavor cannot add that delay: the hold buffers and flops are of
# the slowest flavor already. This session reads the routed database after
# the flavor swaps, extracts its wires, and lists each endpoint whose hold
# slack at either corner lies under ROUTE_ECO_HOLD_TARGET (ps), with the
# number of delay buffers to put in front of it. route_hold_eco_apply.tcl
# puts them in, in a session that never extracts, since extraction drops
# the router's patches from the database in memory.
#
# A buffer is counted at ROUTE_ECO_HOLD_STEP ps of hold at FF, less than
# a BUFx2 of the R flavor with its short wire gives, and no endpoint gets
# more than three. An endpoint is left out, and reported, where its setup
# slack lies under the setup target plus 25 ps a buffer (the delay of such
# a buffer at SS with margin), or where it is a port.
set hold_target $::env(ROUTE_ECO_HOLD_TARGET)
set hold_step $::env(ROUTE_ECO_HOLD_STEP)
set setup_target $::env(ROUTE_ECO_SETUP_TARGET)
set buffer_setup_ps 25.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_ECO_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_2_route_hold_eco.rpt
set report [open $report_file w]
puts $report "# $::env(DESIGN_NAME) hold ECO on the routed database (flow/lib/route_hold_eco.tcl)"
puts $report "hold target $hold_target ps, $hold_step ps a buffer, setup target $setup_target ps"

# Extract the routed wires and read them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold_eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set worst_hold [worst_slack -min]
set worst_setup [worst_slack -max]
puts $report [format "before: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
utl::info FLW 1110 [format "Hold ECO before: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

# Read the endpoints first
# The path ends are freed once a pin's setup slack is read, and reading
# one after that stopped OpenROAD with signal 11 on run W8's routed top;
# so was reading a path end's endpoint property, and its own pin is not.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target] {
    set name [get_full_name [$path pin]]
    set hold [get_property $path slack]
    if {![dict exists $misses $name] || $hold < [dict get $misses $name]} {
        dict set misses $name $hold
    }
}

# One line an endpoint: its pin, the buffers, its hold and setup slack
set lines {}
set left 0
set buffers 0
foreach name [dict keys $misses] {
    set hold [dict get $misses $name]
    if {[string first / $name] < 0} {
        puts $report [format "left: %s is a port, hold %.1f ps" $name $hold]
        incr left
        continue
    }
    set count [expr {int(ceil(($hold_target - $hold) / $hold_step))}]
    if {$count < 1} {
        set count 1
    }
    if {$count > 3} {
        set count 3
    }
    set setup [get_property [get_pins $name] slack_max]
    if {$setup eq "" || $setup < $setup_target + $count * $buffer_setup_ps} {
        puts $report [format "left: %s has %s ps of setup slack, hold %.1f ps" $name $setup $hold]
        incr left
        continue
    }
    lappend lines [list $name $count [format %.1f $hold] [format %.1f $setup]]
    incr buffers $count
}

set handle [open $::env(ROUTE_ECO_HOLD) w]
foreach line $lines {
    puts $handle $line
    puts $report [format "buffer: %s, %d, hold %s ps, setup %s ps" {*}$line]
}
close $handle
puts $report "endpoints listed: [llength $lines], delay buffers: $buffers, left out: $left"
close $report
file delete $spef
utl::info FLW 1111 "Hold ECO: [llength $lines] endpoints, $buffers delay buffers, $left left out, listed in $::env(ROUTE_ECO_HOLD)."
