# rltc_port clock tree repair

source $::env(PROJECT_ROOT)/flow/rltc_port/crossing_clocks.tcl
source $::env(PROJECT_ROOT)/flow/rltc_port/trunk_buffers.tcl

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Centre the tree's trunk buffers on the power straps
# They stay FIRM, and the legalisation below moves their neighbours.
place_trunk_buffers

# Buffer each gated clock pin of the register file
# The builder skips a net with one sink, so each gate would drive its
# 25 fF pin alone, with about 237 ps of slew at TT. A buffer beside the
# pin drives it instead.
set buffer_master [[ord::get_db] findMaster $::env(CROSSING_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    utl::error FLW 1074 "No cell $::env(CROSSING_CLOCK_BUFFER) in the kit."
}
set block [ord::get_db_block]
set crossing [crossing_gates]
foreach entry $crossing {
    lassign $entry gate pin
    set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_crossing_$name]
    place_beside $buffer $pin 0
    place_beside $gate $pin 1
    set gate_net [$pin getNet]
    set net [odb::dbNet_create $block clknet_crossing_$name]
    $net setSigType CLOCK
    $gate_net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
}
detailed_placement
estimate_parasitics -placement

# Give each gate the clock of its nearest leaf
# A clock net counts when the tree builder's buffer drives it with the
# clock that the gate took before the tree, and buffers alone lead back
# from it to the clock pin, not through a register-group gate.
proc clock_nets_of {clock} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clknet_crossing_* [$net getName]]} {
            continue
        }
        set driver [crossing_driver $net]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        if {![crossing_ungated $net]} {
            continue
        }
        if {$clock in [lmap found [get_property [crossing_pin $driver] clocks] {get_name $found}]} {
            lappend nets $net
        }
    }
    return $nets
}
update_arrivals
foreach entry $crossing {
    lassign $entry gate pin
    set root_net [$block findNet [dict get $::crossing_roots [$gate getName]]]
    if {$root_net eq "NULL" || [llength [$root_net getBTerms]] != 1} {
        utl::error FLW 1082 "[$gate getName] was not on a clock pin's net before the tree."
    }
    set port [[lindex [$root_net getBTerms] 0] getName]
    set clock ""
    foreach candidate [all_clocks] {
        if {$port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
            set clock [get_name $candidate]
        }
    }
    set clock_pin [$gate findITerm CLK]
    lassign [iterm_centre $clock_pin] gate_x gate_y
    set nearest Inf
    foreach net [clock_nets_of $clock] {
        lassign [iterm_centre [crossing_driver $net]] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set tap $net
        }
    }
    if {$nearest == Inf} {
        utl::error FLW 1081 "No net of the tree of $clock for [$gate getName]."
    }
    $clock_pin connect $tap
    dict set ::crossing_roots [$gate getName] $clock
}
estimate_parasitics -placement

# Balance each gated pin with its clock's registers
# The gate and its buffer add their own delay to the leaf's. The gate
# takes its clock from the net of the same clock whose driver's arrival
# plus that delay comes nearest the registers' mean, among the nets
# driven within the reach. Where the pin still comes
# early, a chain of pad buffers goes in front of the gate. The wire to
# another tap adds delay, so each round measures again.
set tolerance $::env(CROSSING_BALANCE_TOLERANCE_PS)
set reach [expr {$::env(CROSSING_TAP_REACH) * [$block getDefUnits]}]
set pad_master [[ord::get_db] findMaster $::env(CROSSING_PAD_CELL)]
if {$pad_master eq "NULL"} {
    utl::error FLW 1076 "No cell $::env(CROSSING_PAD_CELL) in the kit."
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pad_delay 12.0
foreach entry $crossing {
    lassign $entry gate pin
    set clock [dict get $::crossing_roots [$gate getName]]
    set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    set pads 0
    for {set round 1} {$round <= 4} {incr round} {
        update_arrivals
        set error [crossing_error $pin $clock]
        set gate_clock [$gate findITerm CLK]
        set tap [$gate_clock getNet]
        utl::info FLW 1075 [format "Round %d, %s: %s pin %+.1f ps from the %s registers' mean, clock from %s." \
            $round [$gate getName] [[$pin getMTerm] getName] $error $clock [$tap getName]]
        if {abs($error) <= $tolerance} {
            break
        }

        # Look for a better tap while no pad stands in front of the gate
        set best $tap
        set best_error $error
        set driver [crossing_driver $tap]
        if {!$pads && $driver ne ""} {
            set own {}
            foreach scene {slow fast} {
                lappend own [expr {[clock_arrival [crossing_pin $pin] $scene max $clock] - [clock_arrival [crossing_pin $driver] $scene max $clock]}]
            }
            set own [average $own]
            lassign [iterm_centre $gate_clock] gate_x gate_y
            set means [dict create slow [register_mean $clock slow] fast [register_mean $clock fast]]
            foreach net [clock_nets_of $clock] {
                if {$net eq $tap} {
                    continue
                }
                set candidate [crossing_driver $net]
                lassign [iterm_centre $candidate] x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$distance > $reach} {
                    continue
                }
                set arrivals {}
                foreach scene {slow fast} {
                    set arrival [clock_arrival [crossing_pin $candidate] $scene max $clock]
                    if {$arrival eq ""} {
                        break
                    }
                    lappend arrivals [expr {$arrival - [dict get $means $scene]}]
                }
                if {[llength $arrivals] != 2} {
                    continue
                }
                set guess [expr {[average $arrivals] + $own + 0.06 * $distance / [$block getDefUnits]}]
                if {abs($guess) < abs($best_error)} {
                    set best $net
                    set best_error $guess
                }
            }
        }

        # Move the tap, or add pads where the pin comes early
        if {$best ne $tap && abs($best_error) < abs($error) - $tolerance / 2.0} {
            $gate_clock disconnect
            $gate_clock connect $best
        } elseif {$error < 0} {
            set count [expr {max(1, int(round(-$error / $pad_delay)))}]
            lassign [iterm_centre $gate_clock] x y
            for {set index 0} {$index < $count} {incr index} {
                set pad [odb::dbInst_create $block $pad_master clkbuf_crossing_${name}_pad[incr pads]]
                $pad setLocation [expr {$x - (2 + $index) * [$pad_master getWidth]}] [expr {$y - $row_height / 2}]
                $pad setPlacementStatus PLACED
                set pad_net [odb::dbNet_create $block clknet_crossing_${name}_pad$pads]
                $pad_net setSigType CLOCK
                set tap [$gate_clock getNet]
                $gate_clock disconnect
                [$pad findITerm A] connect $tap
                [$pad findITerm Y] connect $pad_net
                $gate_clock connect $pad_net
            }
        } else {
            utl::warn FLW 1077 [format "%s: no clock net within %s um brings the pin nearer than %+.1f ps." \
                [$gate getName] $::env(CROSSING_TAP_REACH) $error]
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
    foreach scene {slow fast} {
        utl::info FLW 1078 [format "%s at %s: %s pin %.1f ps, %s registers' mean %.1f ps." \
            [$gate getName] $scene [[$pin getMTerm] getName] [clock_arrival [crossing_pin $pin] $scene max $clock] \
            $clock [register_mean $clock $scene]]
    }
    utl::info FLW 1080 [format "%s: worst slew at the %s pin %.1f ps." [$gate getName] [[$pin getMTerm] getName] \
        [sta::time_sta_ui [[lindex [[crossing_pin $pin] vertices] 0] slew rise max]]]
}

# Stop where a gate takes its clock behind another gate
set gated_taps [crossing_gated_taps [lmap entry $crossing {lindex $entry 0}]]
if {[llength $gated_taps]} {
    utl::error FLW 1083 "Register file clock gates clocked behind another gate: [join $gated_taps {, }]."
}

# Repair on the built tree
source $::env(PROJECT_ROOT)/flow/lib/cts_repair.tcl
