# rltc_port crossing buffer clocks

source $::env(PROJECT_ROOT)/flow/rltc_top/arrivals_cts.tcl

# Find the register file's clock gates
# Each clock pin of the crossing buffer's register file takes its clock
# from a gate of its own that drives nothing else. The result lists
# {gate pin} for each pin.
proc crossing_gates {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
            continue
        }
        foreach pin_name {wclk rclk} {
            set pin [$inst findITerm $pin_name]
            set net [$pin getNet]
            set gate ""
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set gate [$iterm getInst]
                    }
                }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
                utl::error FLW 1070 "[$inst getName]/$pin_name is not driven by a clock gate."
            }
            if {[llength [$net getITerms]] != 2} {
                utl::error FLW 1071 "The clock gate [$gate getName] drives more than [$inst getName]/$pin_name."
            }
            lappend found [list $gate $pin]
        }
    }
    if {[llength $found] != 2} {
        utl::error FLW 1072 "Expected one register file with two gated clock pins, found [llength $found] pins."
    }
    return $found
}

# Find the centre of a pin
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a cell beside a macro pin, outside the macro
# The cell stands at the height of the pin, step cell widths away from the
# macro's edge that the pin lies on.
proc place_beside {inst pin step} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set macro_box [[$pin getInst] getBBox]
    lassign [iterm_centre $pin] pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set gap [expr {[$site getWidth] + $step * $width}]
    if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
        set x [expr {[$macro_box xMax] + $gap}]
    } else {
        set x [expr {[$macro_box xMin] - $width - $gap}]
    }
    $inst setLocation $x [expr {$pin_y - [$site getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Convert a database pin to a timing pin
proc crossing_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Read the mean late arrival of a clock's registers at one scene
# The register file's own pins are left out.
proc register_mean {clock scene} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} {
            lappend pins $pin
        }
    }
    return [average [late_arrivals $pins $scene $clock]]
}

# Read a gated pin's error against its clock's registers
# The error is the mean over both corners of the pin's late arrival less
# the registers' mean late arrival.
proc crossing_error {pin clock} {
    set errors {}
    foreach scene {slow fast} {
        lappend errors [expr {[clock_arrival [crossing_pin $pin] $scene max $clock] - [register_mean $clock $scene]}]
    }
    return [average $errors]
}

# Find the driver of a net
proc crossing_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Tell whether buffers alone lead from a clock net back to a clock pin
# The subtrees behind the register-group gates carry the same clock in the
# timer, but a gate that takes its clock there sees an edge only while that
# group's gate is open.
proc crossing_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [crossing_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Check that each register file gate takes its clock from the ungated tree
# The gates are given as crossing_gates found them before their buffers
# went in. The result lists the gates that do not.
proc crossing_gated_taps {gates} {
    set wrong {}
    foreach gate $gates {
        set net [[$gate findITerm CLK] getNet]
        if {$net eq "NULL" || ![crossing_ungated $net]} {
            lappend wrong "[$gate getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
    return $wrong
}
