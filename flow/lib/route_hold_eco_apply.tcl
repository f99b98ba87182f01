# Hold ECO on the routed database: put in the listed delay buffers

# Puts the delay buffers that route_hold_eco.tcl listed in front of their
# endpoints, places them with every other cell held where it is, and
# routes the changed nets again on the routed database: an incremental
# global route for their guides, then the detailed router, which keeps
# the wires of the other nets. The wires of each net whose pins changed
# are destroyed first. The buffers are named route_hold_ and a number, so
# that the hold-buffer report counts them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_ECO_ODB)] 5_1_grt.sdc

set handle [open $::env(ROUTE_ECO_HOLD)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $lines]} {
    utl::info FLW 1112 "Hold ECO: no endpoint listed, the routed database is left as it is."
    exit
}

set block [ord::get_db_block]
set buffer_cell [lindex [get_lib_cells */$::env(ROUTE_ECO_HOLD_CELL)] 0]
if {$buffer_cell eq ""} {
    utl::error FLW 1113 "Hold ECO: no cell $::env(ROUTE_ECO_HOLD_CELL) in the libraries."
}

# Hold every placed cell where it is
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental

# Chain the buffers in front of each endpoint
# Each new buffer goes between the endpoint and what drove it, so the
# first buffer of an endpoint ends up farthest from it.
set touched [dict create]
set number 0
foreach line $lines {
    lassign $line pin_name count hold setup
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::error FLW 1114 "Hold ECO: $pin_name is not in the routed database."
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 1115 "Hold ECO: $pin_name is no instance pin."
    }
    lassign [[$iterm getInst] getLocation] x y
    set dbu [$block getDefUnits]
    for {set k 0} {$k < $count} {incr k} {
        incr number
        set old_net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        dict set touched [$old_net getName] 1
        insert_buffer -buffer_cell [get_full_name $buffer_cell] -load_pins [get_pins $pin_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name route_hold_$number -net_name route_hold_net_$number
        set new_net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        dict set touched [$new_net getName] 1
        dict set touched [$old_net getName] 1
    }
    utl::info FLW 1116 "Hold ECO: $count buffers in front of $pin_name (hold $hold ps)."
}

# Place the new buffers on legal sites near their endpoints
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1117 "Hold ECO: net $name is gone."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
utl::info FLW 1118 "Hold ECO: $number buffers in, [dict size $touched] nets to route again."

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_hold_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
    utl::error FLW 1119 "Hold ECO: detailed routing left $violations violations."
}
foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        utl::error FLW 1120 "Hold ECO: net $name has no wire after detailed routing."
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_hold_eco_antennas.log
utl::info FLW 1121 "Hold ECO: $number buffers routed with 0 violations."
write_db $::env(ROUTE_ECO_ODB)
