# Clock gates and clock pins in the timing reports

# Move the shift constant from scan_en to the pins that it reaches
# OpenSTA drops an ICGx1's rising clock arc, which has no condition of its
# own, once the condition of the gate's conditional arcs is constant, and
# SE at 1 makes it so. Every register behind a gate then goes untimed in
# shift. The constant is therefore set on each other pin that scan_en
# reaches through its buffers, so that SE at 1 still selects SI at every
# scan flop, and the gates' SE pins are left free. The result is a dict of
# the pins held, the gate pins freed and the loads of any other kind, which
# the caller must fail on.
proc free_clock_gate_enables {} {
    unset_case_analysis [get_ports scan_en]
    set held {}
    set freed {}
    set other {}
    foreach pin [get_fanout -from [get_ports scan_en] -flat] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_type [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|HB)} $cell_type] && $pin_name eq "A"} {
            continue
        }
        if {[string match ICG* $cell_type] && $pin_name eq "SE"} {
            lappend freed $pin
        } elseif {($pin_name eq "SE" && [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]])
                || ($cell_type eq "rltc_port" && $pin_name eq "scan_en")} {
            lappend held $pin
        } else {
            lappend other [get_full_name $pin]
        }
    }
    if {[llength $held]} {
        set_case_analysis 1 $held
    }
    return [dict create held $held freed $freed other $other]
}

# List the register clock pins that miss a clock edge
# A clock pin counts as clocked when it has a late arrival both rising and
# falling. A gate that has lost its rising arc still passes the falling
# edge, so one transition alone is not enough. The path search brings the
# arrivals up to date and leaves the required times alone, which take far
# longer in a flat session.
proc unclocked_register_pins {} {
    find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1
    set total 0
    set missing {}
    foreach pin [all_registers -clock_pins] {
        incr total
        foreach transition {rise fall} {
            set arrival [get_property $pin arrival_max_$transition]
            if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
                lappend missing [get_full_name $pin]
                break
            }
        }
    }
    return [list $total $missing]
}
