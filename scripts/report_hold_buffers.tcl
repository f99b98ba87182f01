# Hold buffer report

set failures 0
proc fail {reason} {
    global failures
    incr failures
    puts "hold_buffers: FAIL $reason"
}

# Write the verdict last, so that a script that stops leaves none.
proc write_verdict {} {
    global failures
    set verdict [open $::env(HOLD_VERDICT) w]
    puts $verdict [expr {$failures ? "FAIL" : "PASS"}]
    close $verdict
    puts "hold_buffers: $::env(HOLD_MODE) $::env(HOLD_CORNER) [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
}

# Check the settings
# HOLD_SPEF may be empty, and the wires are then estimated from the
# placement. HOLD_VIEWS names the folder of the partition's views at the
# top. HOLD_FAULTS names the planted faults of the report's test.
file delete $::env(HOLD_VERDICT)
foreach name {HOLD_ODB HOLD_MODE HOLD_CORNER HOLD_SDC HOLD_LIMIT_PCT HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_buffers: $name is not set"
    }
}
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set limit $::env(HOLD_LIMIT_PCT)
puts "hold_buffers: mode $mode, $corner corner, $::env(HOLD_ODB)"

# Load this corner only
# The flow lists the partition's slow view for every corner, so the
# partition's view of this corner takes its place.
set corner_libraries [dict create slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $corner_libraries $corner]} {
    error "hold_buffers: unknown corner $corner"
}
set macro_libraries [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) */rltc_port_*.lib]
if {[info exists ::env(HOLD_VIEWS)] && $::env(HOLD_VIEWS) ne ""} {
    lappend macro_libraries [file join $::env(HOLD_VIEWS) rltc_port_$corner.lib]
}
foreach library [concat [dict get $corner_libraries $corner] $macro_libraries] {
    if {![file exists $library]} {
        error "hold_buffers: $library is missing"
    }
    read_liberty $library
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Plant the faults of the report's own test
if {[info exists ::env(HOLD_FAULTS)] && $::env(HOLD_FAULTS) ne ""} {
    puts "hold_buffers: planting the faults in $::env(HOLD_FAULTS)"
    source $::env(HOLD_FAULTS)
}

# Read the wires before the mode
# The port budgets pick their reference register from the propagated
# arrivals. Chosen before the parasitics were read, it gave the top's event
# outputs hold misses that the sign-off command does not see.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    if {![file exists $::env(HOLD_SPEF)]} {
        error "hold_buffers: parasitics $::env(HOLD_SPEF) are missing"
    }
    read_spef $::env(HOLD_SPEF)
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Free the clock gates in shift
source [file join [file dirname [info script]] shift_clock_gates.tcl]
if {$mode eq "shift"} {
    set gate_enables [free_clock_gate_enables]
    puts "hold_buffers: scan_en held at 1 on [llength [dict get $gate_enables held]] pins in its place, [llength [dict get $gate_enables freed]] clock gate SE pins left free"
    if {![llength [dict get $gate_enables held]]} {
        fail "$mode $corner: scan_en reaches no scan flop's SE pin"
    }
    if {[llength [dict get $gate_enables other]]} {
        fail "$mode $corner: scan_en reaches [llength [dict get $gate_enables other]] pins of another kind, first [lindex [dict get $gate_enables other] 0]"
    }
}

# Sum the standard-cell area and the hold buffers
# Hold repair names its buffers hold followed by a number, the top's
# shift hold repair shift_hold_ followed by a number, and the hold ECO on
# the routed database route_hold_ followed by a number. The top's capture
# stage puts two delay buffers in front of each capture flop for hold,
# named after the die pin with _hold_a and _hold_b. Macros, taps, fill and
# decap cells are no standard-cell area here.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
set capture_count 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^((shift|route)_)?hold_?[0-9]+$} [$inst getName]] || [regexp {_hold_[ab]$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} $master_name]} {
            fail "[$inst getName] is named as a hold buffer but is a $master_name"
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        if {[regexp {_hold_[ab]$} [$inst getName]]} {
            incr capture_count
        }
    }
}
if {!$cells || $cell_area <= 0} {
    error "hold_buffers: no standard cells in $::env(HOLD_ODB)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d standard cells, %.1f um2, parasitics %s" $cells $cell_area $parasitics]
puts "hold_buffers: $hold_count hold buffers, of them $capture_count capture delay buffers"

# Count the hold misses by endpoint
# An endpoint reached in several path groups is counted once, at its worst.
set endpoints [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set name [get_full_name [$path_end pin]]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
        dict set endpoints $name $slack
    }
}
set violations 0
set worst ""
dict for {name slack} $endpoints {
    if {$slack < 0} {
        incr violations
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst eq ""} {
    # Sorted by slack across the path groups, not the first group's path
    set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        error "hold_buffers: no hold path in $mode at the $corner corner"
    }
    set worst [sta::time_sta_ui [$path_end slack]]
}

# Check that a clock reaches every register
lassign [unclocked_register_pins] clock_pins unclocked
if {!$clock_pins} {
    fail "$mode $corner: no register clock pin found"
} elseif {[llength $unclocked]} {
    fail "$mode $corner: [llength $unclocked] of $clock_pins register clock pins get no clock edge, first [lindex $unclocked 0]"
}
puts "hold_buffers: $mode $corner: [expr {$clock_pins - [llength $unclocked]}] of $clock_pins register clock pins clocked"

# Report the row of this mode and corner
set line [format "%s\t%s\t%d\t%.2f\t%.1f\t%.2f\t%.1f\t%d" $mode $corner $hold_count $hold_area $cell_area $share $worst $violations]
set report [open $::env(HOLD_REPORT) a]
puts $report $line
close $report
puts [format "hold_buffers: %s %s: %d hold buffers, %.2f um2 of %.1f um2, %.2f%% (limit %s%%), worst hold slack %.1f ps, %d hold violations" \
    $mode $corner $hold_count $hold_area $cell_area $share $limit $worst $violations]
if {$share >= $limit} {
    fail [format "%s %s: hold buffers take %.2f%% of the standard-cell area, the limit is under %s%%" $mode $corner $share $limit]
}

write_verdict
