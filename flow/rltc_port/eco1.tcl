# rltc_port ECO 1 on release 1.0's routed database

# ECO 1 makes a QP_BASE write restart the summary writer. In the patched
# RTL two registers follow the write strobe through W1 and W2, no restart
# happens while they are set, and the second one sets the loss flag. The
# restart condition is not a net of the routed netlist, but it is the
# only reader of the crossing buffer's half-empty flag, so the flag is
# gated for the summary writer's loads instead: a restart then waits as
# it does for a buffer over half full. The loss flag's next state is
# ORed with the second register.
#
# The session adds eight cells next to their pins, moves no placed cell,
# routes the touched nets again and puts the filler cells back. It never
# extracts, because extraction drops the router's patches from the
# database in memory; the finishing steps of the flow extract, report and
# stream out the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_START_ODB)] [file tail $::env(ECO_START_SDC)]
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
puts $report "# rltc_port ECO 1 (flow/rltc_port/eco1.tcl)"
puts $report "start: $::env(ECO_START_ODB)"
flush $report

proc eco_fail {message} {
    utl::error FLW 1101 "ECO 1: $message"
}

# Find one instance by its name pattern
proc find_one {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        eco_fail "$pattern matches [llength $cells] cells, not one."
    }
    return [[ord::get_db_block] findInst [get_full_name [lindex $cells 0]]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected."
    }
    return $net
}

# Find the objects of the change
set half_empty [find_one {u_crossing_buffer.write_half_empty*}]
set loss_flag [find_one {u_summary_writer.loss_pending*}]
set base_gate [find_one {u_regs.u_gate_qp_base.u_icg}]
set reset_stage [find_one {u_prt_reset.stage2*}]

set half_empty_n [pin_net $half_empty QN]
set loss_next [pin_net $loss_flag D]
set base_write [pin_net $base_gate ENA]
set reset_n_low [pin_net $reset_stage QN]
set clock_net [pin_net $loss_flag CLK]
foreach {label net} [list "half-empty flag, inverted" $half_empty_n "loss flag's next state" $loss_next \
        "QP_BASE clock gate enable" $base_write "port reset, inverted" $reset_n_low "loss flag's clock" $clock_net] {
    puts $report "found: $label on net [$net getName]"
}

# Take the summary writer's loads of the half-empty flag
# The scan chain's link from the flag's output stays on the flag itself.
set gated_loads {}
foreach iterm [$half_empty_n getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
        continue
    }
    lappend gated_loads $iterm
}
if {[llength $gated_loads] == 0} {
    eco_fail "the half-empty flag has no functional load."
}
foreach iterm $gated_loads {
    puts $report "half-empty load: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
}

# Find the port reset in its true polarity
# Synthesis drives the reset tree from an inverter behind the
# synchronizer's inverted output. Buffers on the way are followed.
proc reset_nets_true {net_low} {
    set found {}
    set frontier [list $net_low]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[string match INV* $master]} {
                    lappend found [$output getNet]
                } elseif {[string match BUF* $master]} {
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Grow the true-polarity reset nets through their buffers
proc buffered_tree {roots} {
    set nets $roots
    set frontier $roots
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                        lappend nets $output
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

set reset_n_roots [reset_nets_true $reset_n_low]
if {![llength $reset_n_roots]} {
    eco_fail "no inverter of the port reset found behind [$reset_n_low getName]."
}
set reset_n_nets [buffered_tree $reset_n_roots]

# Place the new cells where the writer's restart logic lies
# The target is the centre of the half-empty flag's loads and the loss
# flag, which the new gates drive.
set sum_x 0
set sum_y 0
set count 0
foreach inst [concat [lmap iterm $gated_loads {$iterm getInst}] [list $loss_flag]] {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
}
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]
set unit [$block getDbUnitsPerMicron]
puts $report [format "target: (%.3f, %.3f) um" [expr {double($target_x) / $unit}] [expr {double($target_y) / $unit}]]

# Take the reset net whose driver lies nearest the target
set reset_n ""
set best_distance -1
foreach net $reset_n_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set reset_n $net
        }
    }
}
puts $report "found: port reset on net [$reset_n getName], driver [expr {double($best_distance) / $unit}] um from the target"

# Remove the filler cells
remove_fillers

# Open the incremental global route
global_route -start_incremental

# Add the cells
# The registers take the names that synthesis of the patched RTL gives
# them, so that equivalence matches them.
proc add_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "no master $master_name."
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        eco_fail "could not create $name."
    }
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        eco_fail "could not create net $name."
    }
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[[$inst getMaster] getName] has no pin $pin."
    }
    $iterm connect $net
}

set w1_next [add_net eco1_base_in_w1_next]
set w1_low [add_net eco1_base_in_w1_n]
set w1 [add_net eco1_base_in_w1]
set w2_next [add_net eco1_base_in_w2_next]
set w2_low [add_net eco1_base_in_w2_n]
set w2 [add_net eco1_base_in_w2]
set half_empty_gated_n [add_net eco1_half_empty_gated_n]
set loss_next_eco [add_net eco1_loss_pending_next]

# base_in_w1: the QP_BASE write strobe out of reset
set w1_and [add_cell AND2x2_ASAP7_75t_R eco1_base_in_w1_and]
join_pin $w1_and A $base_write
join_pin $w1_and B $reset_n
join_pin $w1_and Y $w1_next
set w1_flop [add_cell DFFHQNx1_ASAP7_75t_R {u_summary_writer.base_in_w1$_SDFF_PN0_}]
join_pin $w1_flop CLK $clock_net
join_pin $w1_flop D $w1_next
join_pin $w1_flop QN $w1_low
set w1_inv [add_cell INVx1_ASAP7_75t_R eco1_base_in_w1_inv]
join_pin $w1_inv A $w1_low
join_pin $w1_inv Y $w1

# base_in_w2: base_in_w1 one cycle later, out of reset
set w2_and [add_cell AND2x2_ASAP7_75t_R eco1_base_in_w2_and]
join_pin $w2_and A $w1
join_pin $w2_and B $reset_n
join_pin $w2_and Y $w2_next
set w2_flop [add_cell DFFHQNx1_ASAP7_75t_R {u_summary_writer.base_in_w2$_SDFF_PN0_}]
join_pin $w2_flop CLK $clock_net
join_pin $w2_flop D $w2_next
join_pin $w2_flop QN $w2_low
set w2_inv [add_cell INVx1_ASAP7_75t_R eco1_base_in_w2_inv]
join_pin $w2_inv A $w2_low
join_pin $w2_inv Y $w2

# Hold off a restart while either register is set
set gate_or [add_cell OR3x1_ASAP7_75t_R eco1_half_empty_gate]
join_pin $gate_or A $half_empty_n
join_pin $gate_or B $w1
join_pin $gate_or C $w2
join_pin $gate_or Y $half_empty_gated_n
foreach iterm $gated_loads {
    $iterm disconnect
    $iterm connect $half_empty_gated_n
}

# Set the loss flag as the new base reaches W2
set loss_or [add_cell OR2x2_ASAP7_75t_R eco1_loss_pending_set]
set loss_d [$loss_flag findITerm D]
$loss_d disconnect
join_pin $loss_or A $loss_next
join_pin $loss_or B $w2
join_pin $loss_or Y $loss_next_eco
$loss_d connect $loss_next_eco

set added [list $w1_and $w1_flop $w1_inv $w2_and $w2_flop $w2_inv $gate_or $loss_or]
global_connect

# Legalize the new cells beside the target, with every placed cell locked
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach inst $added {
    $inst setLocation [expr {$target_x + $offset}] $target_y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
}
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {40 20}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

# Confirm that no placed cell moved
set moved 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ne [dict get $statuses [$inst getName]]} {
        incr moved
    }
}
if {$moved} {
    eco_fail "$moved placed cells changed their status."
}
foreach inst $added {
    set box [$inst getBBox]
    puts $report [format "added: %-40s %-22s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
}

# Time the new paths on estimated wires
# Every path through a new cell must meet setup and hold at both corners
# before routing. A miss stops the ECO, since a repair would add cells
# beyond the count that the sign-off goal allows.
estimate_parasitics -placement
set worst_new 1e9
proc new_path_slack {label args} {
    global report worst_new
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        eco_fail "no timing path $label."
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "new path %s: slack %.1f ps" $label $slack]
    if {$slack < $worst_new} {
        set worst_new $slack
    }
}
foreach inst [list $w1_flop $w2_flop $loss_flag] {
    set pin [get_pins [$inst getName]/D]
    foreach corner {slow fast} {
        new_path_slack "to [get_full_name $pin] at $corner, setup" -to $pin -corner $corner -path_delay max
        new_path_slack "to [get_full_name $pin] at $corner, hold" -to $pin -corner $corner -path_delay min
    }
}
foreach iterm $gated_loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    new_path_slack "through [get_full_name $pin] at slow, setup" -through $pin -corner slow -path_delay max
    new_path_slack "through [get_full_name $pin] at fast, hold" -through $pin -corner fast -path_delay min
}
flush $report
if {$worst_new < 0} {
    eco_fail [format "a new path misses timing by %.1f ps before routing." [expr {-$worst_new}]]
}

# Route the touched nets again
set touched [list $base_write $reset_n $clock_net $half_empty_n $loss_next \
    $w1_next $w1_low $w1 $w2_next $w2_low $w2 $half_empty_gated_n $loss_next_eco]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "rerouted: [$net getName]"
}
flush $report
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco1.rpt -output_maze $::env(RESULTS_DIR)/maze_eco1.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Route, and route again where a pin lost its access
# The router can stop on a pin of an untouched net with no access point
# (DRT-1231), since it judges every pin's access anew with the old wires
# in place. That net's wires are removed, and the route is run again.
proc route_touched {route_args report} {
    for {set round 1} {$round <= 5} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins]} {
            eco_fail "detailed routing stopped: $message"
        }
        foreach {line pin_name} $pins {
            set slash [string last / $pin_name]
            set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
            }
            if {$inst eq "NULL"} {
                eco_fail "the router names $pin_name, whose cell is not found."
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $report "rerouted after DRT-1231 in round $round: [$net getName] (pin $pin_name)"
            lappend ::touched $net
        }
        flush $report
    }
    eco_fail "detailed routing still stops after five rounds."
}

route_touched $route_args $report

# Repair antennas of the rerouted nets
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    route_touched $route_args $report
    incr antenna_rounds
}
if {[check_antennas]} {
    eco_fail "antenna violations remain after $antenna_rounds rounds."
}
puts $report "antenna repair rounds: $antenna_rounds"

# Put the filler cells back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    eco_fail "the design has unrouted nets."
}

puts $report "cells added: [llength $added]"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 1102 "ECO 1: [llength $added] cells added, [llength $::touched] nets routed again by the script."
