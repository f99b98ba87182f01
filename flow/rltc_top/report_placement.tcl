# rltc_top placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report_file [file join $::env(REPORTS_DIR) top_placement.txt]
set report [open $report_file w]
puts "report: rltc_top placement into $report_file"

# Name the unit of an instance or pin
# A unit is the first part of a hierarchical name.
proc unit_of {name} {
    set parts [split $name ./]
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return ""
}

# Give every cell a unit
# Flat synthesis keeps the hierarchy only in the names of registers and
# macros. Every other cell takes the unit of the first register or macro
# whose data inputs it reaches, walking the fan-in cones back from them.
# Scan and clock inputs are not walked, and cells that no register's data
# cone reaches stay unattributed.
set unit_of_cell [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    if {$unit ne "" && ([$master isSequential] || [$master getType] eq "BLOCK")} {
        dict set unit_of_cell [$inst getName] $unit
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set unit [dict get $unit_of_cell [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[dict exists $unit_of_cell [$source getName]] || [$master isSequential] || [$master getType] eq "BLOCK"} {
                continue
            }
            dict set unit_of_cell [$source getName] $unit
            lappend queue $source
        }
    }
}

# Count the top's own cells by unit
# Partitions, banks, tap and fill cells are left out. The tie cells on the
# scan inputs leave when the chains are stitched, and are shown apart.
set counts [dict create]
set total 0
set area 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set unit "(unattributed)"
    if {[dict exists $unit_of_cell [$inst getName]]} {
        set unit [dict get $unit_of_cell [$inst getName]]
    } elseif {[string match TIELO* [$master getName]]} {
        set unit "(scan ties)"
    } elseif {[regexp {^(input|output)\d+$} [$inst getName]]} {
        set unit "(port buffers)"
    }
    dict incr counts $unit
    incr total
}
set dbu [$block getDefUnits]
puts $report "Own standard cells: $total (plan 17,000), [format %.0f [expr {double($area) / $dbu / $dbu}]] um2, SLVT [format %.1f [expr {100.0 * $slvt / $total}]]%"
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "  %-20s %7d" $unit [dict get $counts $unit]]
}

# Sum the setup slack of each clock at the slow corner
# WNS is the worst slack of the clock's endpoints, and TNS sums the
# negative slack of every endpoint once, with its worst path.
puts $report "\nSetup at the slow corner, by capturing clock"
puts $report [format "  %-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" violating]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
    set worst Inf
    foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set violating [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total_negative 0.0
    foreach path $violating {
        set total_negative [expr {$total_negative + [get_property $path slack]}]
    }
    puts $report [format "  %-10s %10.1f %12.1f %10d" $clock $worst $total_negative [llength $violating]]
}

# Find the worst hold slack of each clock at the fast corner
# The clocks are still ideal, so this is before any hold repair.
puts $report "\nHold at the fast corner, ideal clocks, by capturing clock"
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
    set worst Inf
    foreach path [find_timing_paths -path_delay min -corner fast -to [get_clocks $clock] -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $report [format "  %-10s %10.1f" $clock $worst]
}

# List the worst path ending in each unit
# The unit of an endpoint is that of its register, macro or partition pin.
set worst_by_unit [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 300] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [unit_of $endpoint]
    if {$unit eq ""} {
        set unit "(ports)"
    }
    set slack [get_property $path slack]
    if {![dict exists $worst_by_unit $unit] || $slack < [lindex [dict get $worst_by_unit $unit] 0]} {
        dict set worst_by_unit $unit [list $slack [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] $endpoint]
    }
}
puts $report "\nWorst setup path ending in each unit, slow corner, within 300 ps of failing"
foreach unit [lsort [dict keys $worst_by_unit]] {
    lassign [dict get $worst_by_unit $unit] slack clock startpoint endpoint
    puts $report [format "  %-16s %8.1f ps  %-9s from %s to %s" $unit $slack $clock $startpoint $endpoint]
}
close $report
puts [exec cat $report_file]
