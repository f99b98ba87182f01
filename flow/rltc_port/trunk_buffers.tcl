# Tree trunk buffers under the power straps
# Sourced by the clock tree repair (repair_cts.tcl) once the tree is built.
#
# A trunk buffer of the clock tree (one that drives other tree buffers)
# switches its large load every cycle and draws the most current of any
# standard cell. Its supply comes along the M1 and M2 rails from the
# nearest M2-to-M5 via stack, and the rails carry about 28 ohm/um. The
# M5 straps stand 5.4 um apart, so a buffer half-way between them has
# its current carried 2.7 um along the rails. In run W6 the level-4
# buffer clkbuf_4_4__f_prt_clk_regs (41 uW) stood 2.5 um from its strap
# pair and dropped 4.0 mV (0.57%), over the 0.5% limit. Each trunk
# buffer is centred on its nearest M5 strap pair, in its own row, and
# held there (FIRM), so that the legaliser moves its neighbours instead.

# M5 strap centres of a supply net, in database units
proc trunk_strap_centres {net_name} {
    set centres {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 1090 "No supply net $net_name."
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

# The nearest of a list of positions
proc trunk_nearest {positions x} {
    set best ""
    foreach position $positions {
        if {$best eq "" || abs($position - $x) < abs($best - $x)} {
            set best $position
        }
    }
    return $best
}

# Tree buffers that drive other tree buffers
proc trunk_buffers {} {
    set trunk {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
                    lappend trunk $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $trunk]
}

# The row that holds a placed instance
proc trunk_row_of {inst} {
    lassign [$inst getLocation] x y
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Centre each trunk buffer on its nearest strap pair
proc place_trunk_buffers {} {
    set vdd [trunk_strap_centres VDD]
    set vss [trunk_strap_centres VSS]
    if {![llength $vdd] || ![llength $vss]} {
        utl::error FLW 1091 "No M5 straps on VDD or VSS."
    }
    # Fixed cells (row-end taps) keep a site of room on either side
    set taken [dict create]
    set pad [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
        }
    }
    set moved 0
    set worst 0
    foreach inst [trunk_buffers] {
        set row [trunk_row_of $inst]
        if {$row eq ""} {
            utl::error FLW 1092 "[$inst getName] stands in no row."
        }
        set site [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set row_end [[$row getBBox] xMax]
        set width [[$inst getMaster] getWidth]
        set bbox [$inst getBBox]
        set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set power [trunk_nearest $vdd $centre]
        set pair [expr {($power + [trunk_nearest $vss $power]) / 2}]
        set x [expr {$row_x + round(double($pair - $width / 2 - $row_x) / $site) * $site}]
        set x [expr {max($row_x, min($x, $row_end - $width))}]
        # Two trunk buffers of one row at one strap sit side by side
        set y [lindex [$inst getLocation] 1]
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set clear 0
        while {!$clear} {
            set clear 1
            foreach span $spans {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x $right
                    set clear 0
                }
            }
        }
        if {$x + $width > $row_end} {
            utl::error FLW 1094 "No room in the row of [$inst getName] at its strap."
        }
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set distance [expr {abs($x + $width / 2 - $pair)}]
        set worst [expr {max($worst, $distance)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr moved
    }
    utl::info FLW 1093 [format "Trunk buffers centred on the M5 strap pairs: %d, farthest %.3f um from its pair." \
        $moved [expr {$worst / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    return $moved
}
