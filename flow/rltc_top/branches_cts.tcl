# rltc_top clock branches

source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl
source $::env(PROJECT_ROOT)/flow/rltc_top/arrivals_cts.tcl

# The flow sources this file inside a procedure, so the names that the
# procedures below share are made global.
global block dbu buffer_master scenes references repeater_spacing

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set scenes {slow fast}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Find the root of the core tree
set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net [[$mux findITerm Y] getNet]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_tree: [$net getName] has no driver"
}

proc west_first {first second} {
    return [expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}]
}

# Describe the branches
# Each pair of banks gets a branch whose head buffer stands at the top of
# the pair's channel, next to both clock pins. It is timed against the
# registers that drive the link's banks. Each partition gets a branch
# whose head buffer stands just north of its core_clk pin, timed against
# all of the top's core registers.
set references [dict create top [top_core_registers]]
set bank_lead $::env(BANK_LEAD_PS)
set branches {}
foreach checker {u_qp_checker0 u_qp_checker1} {
    set banks {}
    foreach bank [instances_of fakeram_256x64] {
        if {[string match $checker.* [$bank getName]]} {
            lappend banks $bank
        }
    }
    set banks [lsort -command west_first $banks]
    if {[llength $banks] != 8} {
        utl::error FLW 1011 "Expected eight banks in $checker, found [llength $banks]."
    }
    dict set references $checker [bank_drivers [lmap bank $banks {$bank getName}]]
    utl::info FLW 1012 "$checker: [llength [dict get $references $checker]] registers drive the banks."
    for {set pair 0} {$pair < 4} {incr pair} {
        set sinks {}
        set x 0
        set y 0
        foreach bank [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set iterm [$bank findITerm clk]
            if {[$iterm getNet] ne "NULL"} {
                utl::error FLW 1013 "[$bank getName]/clk is still connected, so the tree was built with the banks on it."
            }
            lappend sinks $iterm
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
        }
        set leads [dict create]
        foreach scene $scenes {
            dict set leads $scene $bank_lead
        }
        lappend branches [dict create name ${checker}_pair$pair kind bank sinks $sinks \
            x $x y [expr {$y - 2 * $dbu}] reference $checker leads $leads]
    }
}
set leads [dict create]
foreach scene $scenes {
    dict set leads $scene [partition_latency $scene]
}
utl::info FLW 1014 "Partition core clock latency from the views: [join [lmap scene $scenes {format {%s %.1f ps} $scene [dict get $leads $scene]}] {, }]."
foreach partition [instances_of rltc_port] {
    set iterm [$partition findITerm core_clk]
    if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 1015 "[$partition getName]/core_clk is still connected, so the tree was built with the partitions on it."
    }
    set box [$iterm getBBox]
    lappend branches [dict create name [$partition getName] kind partition sinks [list $iterm] \
        x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {[$box yMax] + $dbu}] reference top leads $leads]
}
foreach index [lsearch -all $branches *] {
    lset branches $index [dict merge [lindex $branches $index] {correction 0.0 done 0 best {}}]
}

# Work out each branch's target arrival
# The target is the mean late arrival of the reference registers less the
# lead, at each corner. A branch is judged on the mean of its corners.
proc set_targets {branches} {
    global references scenes
    set means [dict create]
    dict for {key pins} $references {
        foreach scene $scenes {
            dict set means $key $scene [average [late_arrivals $pins $scene]]
        }
    }
    set targeted {}
    foreach branch $branches {
        set target 0
        foreach scene $scenes {
            dict set branch target_$scene [expr {[dict get $means [dict get $branch reference] $scene] - [dict get $branch leads $scene]}]
            set target [expr {$target + [dict get $branch target_$scene] / [llength $scenes]}]
        }
        dict set branch target $target
        lappend targeted $branch
    }
    return $targeted
}

# Build a branch from a tap net
# Pads stand next to the tap's driver, then repeaters every 100 um on the
# way to the head buffer, first north or south and then east or west. An
# earlier build of the branch is removed first.
set repeater_spacing [expr {100 * $dbu}]
proc build_branch {branch tap_net pads} {
    global block dbu buffer_master repeater_spacing
    set name [dict get $branch name]
    foreach inst [$block getInsts] {
        if {[string match clkbuf_branch_${name}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getName] eq "clknet_branch_$name" || [string match clknet_branch_${name}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    lassign [[[net_driver $tap_net] getInst] getLocation] tap_x tap_y
    set head_x [dict get $branch x]
    set head_y [dict get $branch y]
    set vertical [expr {abs($head_y - $tap_y)}]
    set distance [expr {abs($head_x - $tap_x) + $vertical}]
    set repeaters [expr {max(0, int(ceil(double($distance) / $repeater_spacing)) - 1)}]
    set points {}
    for {set index 1} {$index <= $pads} {incr index} {
        lappend points [list [expr {$tap_x + ($head_x >= $tap_x ? 1 : -1) * $index * $dbu}] $tap_y]
    }
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$distance * $index / double($repeaters + 1)}]
        if {$along <= $vertical} {
            lappend points [list $tap_x [expr {$tap_y + ($head_y >= $tap_y ? 1 : -1) * $along}]]
        } else {
            lappend points [list [expr {$tap_x + ($head_x >= $tap_x ? 1 : -1) * ($along - $vertical)}] $head_y]
        }
    }
    lappend points [list $head_x $head_y]
    set input $tap_net
    set count 0
    foreach point $points {
        incr count
        set inst [odb::dbInst_create $block $buffer_master clkbuf_branch_${name}_$count]
        $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        if {$count == [llength $points]} {
            set output [odb::dbNet_create $block clknet_branch_$name]
            foreach sink [dict get $branch sinks] {
                $sink connect $output
            }
        } else {
            set output [odb::dbNet_create $block clknet_branch_${name}_$count]
        }
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        set input $output
    }
    return $repeaters
}

# Read a branch's mean arrival at its sinks
proc branch_arrival {branch scenes} {
    update_arrivals
    set arrival 0
    foreach sink [dict get $branch sinks] {
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        foreach scene $scenes {
            set arrival [expr {$arrival + [clock_arrival $pin $scene max] / [llength $scenes] / [llength [dict get $branch sinks]]}]
        }
    }
    return $arrival
}

# Legalize what the branches added
proc settle {} {
    detailed_placement
    estimate_parasitics -placement
}

# Put the register tree behind a trunk pad
# Each partition pin must see the clock its own latency ahead of the top's
# registers, and a branch straight from the root reaches the farthest pin
# later than that. Pads at the root, behind the branches' taps and ahead of
# the register tree, delay the top's registers until every partition
# branch can meet its target.
proc pad_trunk {root_net count} {
    global block buffer_master dbu
    set end_net $root_net
    set index 0
    while {[set next [$block findNet clknet_trunk_[expr {$index + 1}]]] ne "NULL"} {
        set end_net $next
        incr index
    }
    set loads {}
    foreach iterm [$end_net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && ![string match clkbuf_branch_* $name]} {
            lappend loads $iterm
        }
    }
    lassign [[[net_driver $root_net] getInst] getLocation] x y
    for {set pad 0} {$pad < $count} {incr pad} {
        incr index
        set inst [odb::dbInst_create $block $buffer_master clkbuf_trunk_$index]
        $inst setLocation [expr {$x + $index * $dbu}] $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $end_net
        set end_net [odb::dbNet_create $block clknet_trunk_$index]
        $end_net setSigType CLOCK
        [$inst findITerm Y] connect $end_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $end_net
    }
    return $index
}

set pad_delay 12.0
set trunk_pads 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    foreach branch $branches {
        if {[dict get $branch kind] eq "partition"} {
            build_branch $branch $root_net 0
        }
    }
    settle
    set branches [set_targets $branches]
    set need -Inf
    foreach branch $branches {
        if {[dict get $branch kind] eq "partition"} {
            set need [expr {max($need, [branch_arrival $branch $scenes] - [dict get $branch target] + 5.0)}]
        }
    }
    if {$need <= 0} {
        break
    }
    set count [expr {int(ceil($need / $pad_delay))}]
    set trunk_pads [pad_trunk $root_net $count]
    utl::info FLW 1018 [format "Trunk pad: partition branches %.1f ps late, %d pads added, %d in all." $need $count $trunk_pads]
}

# List the taps that a branch may use
# A partition branch taps the root or the trunk pad. A bank branch taps a
# net of the register tree that drives only buffers and whose driver
# stands within 60 um of the branch's head, or the end of the trunk pad
# where no such net is early enough. Its path then runs with the
# registers' own as far as possible, so that little on-chip variation
# falls between them, and no register sees the branch's load.
proc branch_taps {branch root_net scenes} {
    global block dbu
    set taps {}
    set nets [list $root_net]
    set index 1
    while {[set net [$block findNet clknet_trunk_$index]] ne "NULL"} {
        lappend nets $net
        incr index
    }
    if {[dict get $branch kind] eq "bank"} {
        set trunk_end [lindex $nets end]
        set queue [list $trunk_end]
        set nets {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_branch_* [$inst getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                lassign [$inst getLocation] x y
                set buffers_only 1
                foreach load [$output getITerms] {
                    if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                        set buffers_only 0
                    }
                }
                if {$buffers_only && abs($x - [dict get $branch x]) + abs($y - [dict get $branch y]) <= 60 * $dbu} {
                    lappend nets $output
                }
                lappend queue $output
            }
        }
        lappend nets $trunk_end
    }
    foreach net $nets {
        set driver [net_driver $net]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival 0
        foreach scene $scenes {
            set arrival [expr {$arrival + [clock_arrival $pin $scene max] / [llength $scenes]}]
        }
        lassign [[$driver getInst] getLocation] x y
        lappend taps [list $net $x $y $arrival]
    }
    return $taps
}

# Choose the taps
# A first guess takes 12 ps for each buffer and 0.06 ps for each um of
# wire. After each build the branch's own error corrects the guess, and the
# branch is built again until its arrival lies within 5 ps of its target
# or eight rounds have passed. The closest build is kept. A tap 100 um
# farther away must bring the guess 5 ps nearer to be taken.
set wire_delay [expr {0.06 / $dbu}]
set tolerance 5.0
for {set round 1} {$round <= 8} {incr round} {
    update_arrivals
    set built {}
    foreach branch $branches {
        if {![dict get $branch done]} {
            set best_score Inf
            foreach tap [branch_taps $branch $root_net $scenes] {
                lassign $tap net x y arrival
                set distance [expr {abs([dict get $branch x] - $x) + abs([dict get $branch y] - $y)}]
                set repeaters [expr {max(0, int(ceil(double($distance) / $repeater_spacing)) - 1)}]
                set guess [expr {$arrival + $pad_delay * ($repeaters + 1) + $wire_delay * $distance + [dict get $branch correction]}]
                set pads [expr {min(8, max(0, int(round(([dict get $branch target] - $guess) / $pad_delay))))}]
                set guess [expr {$guess + $pads * $pad_delay}]
                set score [expr {abs($guess - [dict get $branch target]) + 0.05 * $distance / $dbu}]
                if {$score < $best_score} {
                    set best_score $score
                    set choice [list $net $pads $guess]
                }
            }
            lassign $choice net pads guess
            build_branch $branch $net $pads
            dict set branch tap $choice
        }
        lappend built $branch
    }
    settle
    set branches [set_targets $built]

    set measured {}
    set open 0
    foreach branch $branches {
        if {![dict get $branch done]} {
            lassign [dict get $branch tap] net pads guess
            set actual [branch_arrival $branch $scenes]
            set error [expr {$actual - [dict get $branch target]}]
            dict set branch correction [expr {[dict get $branch correction] + $actual - $guess}]
            if {[dict get $branch best] eq "" || abs($error) < abs([lindex [dict get $branch best] 0])} {
                dict set branch best [list $error $net $pads]
            }
            utl::info FLW 1016 [format "Round %d, %s: tap %s, %d pads, arrival %.1f ps, target %.1f ps, error %+.1f ps." \
                $round [dict get $branch name] [$net getName] $pads $actual [dict get $branch target] $error]
            if {abs($error) <= $tolerance} {
                dict set branch done 1
            } else {
                incr open
            }
        }
        lappend measured $branch
    }
    set branches $measured
    if {!$open} {
        break
    }
}

# Rebuild every branch that ended off its closest build
set rebuilt 0
foreach branch $branches {
    if {![dict get $branch done]} {
        lassign [dict get $branch best] error net pads
        build_branch $branch $net $pads
        incr rebuilt
    }
}
if {$rebuilt} {
    settle
    set branches [set_targets $branches]
}
global_connect

# Report each branch at each corner
foreach branch $branches {
    set line [dict get $branch name]
    foreach scene $scenes {
        append line [format ", %s %.1f ps (target %.1f)" $scene [branch_arrival $branch $scene] [dict get $branch target_$scene]]
    }
    utl::info FLW 1017 "Branch $line."
}

# Repair on the built tree
source $::env(PROJECT_ROOT)/flow/rltc_top/repair_cts.tcl
