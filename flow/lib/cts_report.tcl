# Clock tree report

# Report insertion and skew of every clock at both corners
# The arrivals of rising edges at every register clock pin, behind clock
# gates too but not at the macro, are read at each corner, late and
# early. The insertion is the latest late arrival and the skew the spread
# of the late arrivals. The spread from the earliest early arrival to the
# latest late one adds the 5% derate.
proc report_clock_tree {file} {
    sta::worst_slack_cmd max
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
                    continue
                }
                set arrival [sta::time_sta_ui [$path arrival]]
                if {$side eq "max"} {
                    dict lappend late "$clock $scene" $arrival
                } else {
                    dict lappend early "$clock $scene" $arrival
                }
            }
            $paths finish
        }
    }

    set handle [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach scene {slow fast} {
            if {![dict exists $late "$name $scene"] || ![dict exists $early "$name $scene"]} {
                utl::error FLW 955 "No propagated arrival of $name at the $scene corner."
            }
            set late_arrivals [lsort -real [dict get $late "$name $scene"]]
            set earliest [tcl::mathfunc::min {*}[dict get $early "$name $scene"]]
            set first [lindex $late_arrivals 0]
            set last [lindex $late_arrivals end]
            set line [format "clock_tree: %s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps, %.1f ps from the earliest early arrival" \
                $name $scene [llength $late_arrivals] $first $last [expr {$last - $first}] [expr {$last - $earliest}]]
            puts $handle $line
            puts $line
        }
    }
    puts $handle ""
    foreach clock [all_clocks] {
        foreach scene {slow fast} {
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $scene -digits 1
            puts $handle [sta::redirect_string_end]
        }
    }
    close $handle
}
