# rltc_top ECO on the routed database

# The repairs before routing see estimated wires. The routed wires of a
# few long nets come out slower: in run F1 one buffer input, place16552/A,
# reached 329.8 ps of slew at SS against the 320 ps limit, though global
# routing had left it under the limit less its margin. This stage reads
# the detailed routes of ROUTE_ECO_ODB before the filler cells go in,
# extracts them, and repairs slew, capacitance, setup and hold on the
# extracted wires at both corners. Only cells that the repair adds or
# changes move, and only the nets on their pins are routed again. With
# nothing to repair the database is left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_ECO_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_2_route_eco.rpt
set report [open $report_file w]
puts $report "# rltc_top ECO on the routed database (flow/rltc_top/route_eco.tcl)"

# Extract the routed wires and read them at both corners
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Count what the repair must mend
proc eco_state {} {
    return [dict create \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        setup [worst_slack -max] \
        hold [worst_slack -min]]
}

proc eco_line {label state} {
    return [format "%s: slew violations %d, capacitance violations %d, worst setup %.1f ps, worst hold %.1f ps" \
        $label [dict get $state slew] [dict get $state capacitance] [dict get $state setup] [dict get $state hold]]
}

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_routed $spef
set before [eco_state]
puts $report [eco_line before $before]
utl::info FLW 1050 [eco_line "ECO before" $before]
report_check_types -max_slew -max_capacitance -violators

if {[dict get $before slew] == 0 && [dict get $before capacitance] == 0
        && [dict get $before setup] >= 0 && [dict get $before hold] >= 0} {
    puts $report "nothing to repair; the routed database is left as it is"
    close $report
    file delete $spef
    utl::info FLW 1051 "ECO: nothing to repair."
    exit
}

# Note every cell's master and place before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
if {[dict get $before slew] || [dict get $before capacitance]} {
    repair_design -slew_margin 0 -cap_margin 0 -verbose
}
if {[dict get $before setup] < 0} {
    repair_timing -setup -setup_margin 0 -verbose
}
if {[dict get $before hold] < 0} {
    repair_timing -hold -hold_margin 0 -verbose
}

# Legalize the new and resized cells around the others
# Cells that kept their master and place are locked while the legalizer
# runs, so that only the added and resized ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets whose pins were added, resized or moved
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $now} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts $report "cells added $added, changed or moved $changed, removed $removed, nets routed again [dict size $touched]"
utl::info FLW 1052 "ECO: $added cells added, $changed changed or moved, $removed removed; [dict size $touched] nets routed again."

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the ECO's routing."
}

# Measure again on the new routes
extract_routed $spef
set after [eco_state]
puts $report [eco_line after $after]
utl::info FLW 1053 [eco_line "ECO after" $after]
report_check_types -max_slew -max_capacitance -violators
close $report
file delete $spef

orfs_write_db $::env(ROUTE_ECO_ODB)
