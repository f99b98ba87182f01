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
    puts "hold_buffers: $::env(HOLD_MODE) [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
}

# Check the settings
# HOLD_SPEF may be empty, and the wires are then estimated from the
# placement. HOLD_FAULTS names the planted faults of the report's test.
file delete $::env(HOLD_VERDICT)
foreach name {HOLD_ODB HOLD_MODE HOLD_SDC HOLD_LIMIT_PCT HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_buffers: $name is not set"
    }
}
set mode $::env(HOLD_MODE)
set limit $::env(HOLD_LIMIT_PCT)
puts "hold_buffers: mode $mode, $::env(HOLD_ODB)"

# Load every corner
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners libraries [list $::env(WC_NLDM_LIB_FILES) $::env(TC_NLDM_LIB_FILES) $::env(BC_NLDM_LIB_FILES)] {
    foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Plant the faults of the report's own test
if {[info exists ::env(HOLD_FAULTS)] && $::env(HOLD_FAULTS) ne ""} {
    puts "hold_buffers: planting the faults in $::env(HOLD_FAULTS)"
    source $::env(HOLD_FAULTS)
}

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    if {![file exists $::env(HOLD_SPEF)]} {
        error "hold_buffers: parasitics $::env(HOLD_SPEF) are missing"
    }
    foreach corner $corners {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Sum the standard-cell area and the hold buffers
# Hold repair names its buffers hold followed by a number. Macros, taps,
# fill and decap cells are no standard-cell area here.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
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
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} $master_name]} {
            fail "[$inst getName] is named as a hold buffer but is a $master_name"
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {!$cells || $cell_area <= 0} {
    error "hold_buffers: no standard cells in $::env(HOLD_ODB)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d standard cells, %.1f um2, parasitics %s" $cells $cell_area $parasitics]

# Report each corner of the mode
set report [open $::env(HOLD_REPORT) a]
foreach corner $corners {
    set worst ""
    set violations 0
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr violations
        }
    }
    if {$worst eq ""} {
        set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            error "hold_buffers: no hold path in $mode at the $corner corner"
        }
        set worst [sta::time_sta_ui [$path_end slack]]
    }
    set line [format "%s\t%s\t%d\t%.2f\t%.1f\t%.2f\t%.1f\t%d" $mode $corner $hold_count $hold_area $cell_area $share $worst $violations]
    puts $report $line
    puts [format "hold_buffers: %s %s: %d hold buffers, %.2f um2 of %.1f um2, %.2f%% (limit %s%%), worst hold slack %.1f ps, %d hold violations" \
        $mode $corner $hold_count $hold_area $cell_area $share $limit $worst $violations]
    if {$share >= $limit} {
        fail [format "%s %s: hold buffers take %.2f%% of the standard-cell area, the limit is under %s%%" $mode $corner $share $limit]
    }
}
close $report

write_verdict
