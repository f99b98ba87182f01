# Final report

# Read the extracted wires at each corner
# The stock report reads them once, which leaves the fast corner's hold a
# few ps away from sign-off's.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Sum the slack of one corner and check type
proc slack_summary {corner delay} {
    set worst ""
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= 0} {
            continue
        }
        set total [expr {$total + $slack}]
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    # With no failing endpoint the worst path of every group is read and
    # sorted by slack; without -sort_by_slack the first path is that of the
    # first group, which gave run T12's top as +37.5 ps at SS while a
    # core_clk path stood at +1.8 ps.
    if {$worst eq ""} {
        set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        set worst [sta::time_sta_ui [$path_end slack]]
    }
    return [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" $corner $delay $worst $total $count]
}

# Report slack at each corner
set report [file join $::env(REPORTS_DIR) 6_final_slack.txt]
set handle [open $report w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set line [slack_summary $corner $delay]
        puts $handle $line
        puts "final: $line"
    }
}
close $handle
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
    }
}

# Report the clock tree
source $::env(PROJECT_ROOT)/flow/lib/cts_report.tcl
report_clock_tree [file join $::env(REPORTS_DIR) 6_clock_tree.txt]

# Count the cells
# Fill, taps, decap and the macro are left out, as in the instance count
# of the plan.
set block [ord::get_db_block]
set cells 0
set slvt 0
set hold 0
set clock 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold
    }
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
        incr clock
    }
}
set line [format "cells: %d instances, %d SLVT (%.1f%%), %d hold buffers, %d clock tree cells" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $hold $clock]
puts "final: $line"
set handle [open [file join $::env(REPORTS_DIR) 6_cells.txt] w]
puts $handle $line
close $handle
