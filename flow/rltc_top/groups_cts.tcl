# rltc_top clock groups

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_tree: [$net getName] has no driver"
}

# Find the centre of a list of pins
proc pin_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# List the register clock pins among a net's loads
# Flops and lockup latches count. Clock gates and the other cells on the
# net do not.
proc register_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend pins $iterm
    }
    return $pins
}

# Split registers into compact groups
# The set is cut across its longer side until each part holds at most
# max_count registers within a square of max_span. The cut falls in the
# widest gap of the middle half, so that a dense cluster stays whole.
proc split_registers {pins max_count max_span} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [pin_centre [list $iterm]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $max_count && max($width, $height) <= $max_span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $pins x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set count [llength $keyed]
    set half [expr {$count / 2}]
    set widest -1
    for {set index [expr {$count / 4}]} {$index <= 3 * $count / 4 && $index > 0} {incr index} {
        set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set half $index
        }
    }
    set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set second [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    return [concat [split_registers $first $max_count $max_span] [split_registers $second $max_count $max_span]]
}

# Give each group of a root's registers a buffer of its own
# The buffer stands at the group's centre and takes its input from the
# root for now. The result lists the groups' nets.
proc make_groups {root_net prefix max_count max_span} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set pins [register_loads $root_net]
    if {![llength $pins]} {
        return {}
    }
    set nets {}
    set index 0
    foreach group [split_registers $pins $max_count [expr {$max_span * $dbu}]] {
        incr index
        lassign [pin_centre $group] x y
        set buffer [odb::dbInst_create $block $master clkbuf_group_${prefix}_$index]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_group_${prefix}_$index]
        $net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        lappend nets $net
    }
    utl::info FLW 1042 "[$root_net getName]: [llength $pins] registers in [llength $nets] groups of at most $max_count within $max_span um."
    return $nets
}

# Place each clock gate at the centre of its registers
# The placer leaves a gate near the logic of its enable. At the middle of
# its own registers its subtree is short and even, and the upper tree
# reaches the gate like any other group. The gates in skip stay where
# they are.
proc place_clock_gates {skip} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || $inst in $skip} {
            continue
        }
        set loads [register_loads [[$inst findITerm GCLK] getNet]]
        if {![llength $loads]} {
            utl::error FLW 1043 "Clock gate [$inst getName] clocks no register."
        }
        lassign [pin_centre $loads] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend gates $inst
    }
    return $gates
}

# Bring each leaf buffer to its registers
# The builder can leave a leaf's buffer at its parent's place, away from
# the registers that it drives. In run F1 two leaves of group core_3 were
# driven from 31 and 37 um east of their registers, whose routed wires
# then gave 27 clock pins up to 130 ps of slew at TT against the 60 ps
# limit. A leaf buffer that stands farther than reach_um from the centre of
# its registers moves to that centre, with the builder's dummy loads on its
# net, and the caller legalizes. A leaf here is a clock net driven by a
# tree buffer whose loads are registers and dummy loads alone.
proc place_leaf_buffers {reach_um} {
    set block [ord::get_db_block]
    set reach [expr {$reach_um * [$block getDefUnits]}]
    set moved 0
    set worst 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers {}
        set dummies {}
        set other 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend registers $iterm
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other || ![llength $registers] || [llength [$net getBTerms]]} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match clkbuf_* [$buffer getName]] || [$buffer isFixed]} {
            continue
        }
        lassign [pin_centre $registers] x y
        lassign [pin_centre [list $driver]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance <= $reach} {
            continue
        }
        set worst [expr {max($worst, $distance)}]
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {$x - $width / 2}] $y
        $buffer setPlacementStatus PLACED
        foreach dummy $dummies {
            $dummy setLocation [expr {$x + $width}] $y
            $dummy setPlacementStatus PLACED
        }
        incr moved
    }
    utl::info FLW 1044 "$moved leaf buffers moved to their registers' centre, the farthest from [format %.1f [expr {$worst / double([$block getDefUnits])}]] um (reach $reach_um um)."
    return $moved
}
