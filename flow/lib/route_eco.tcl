# ECO on the routed database, for the partition and the top

# The repairs before routing see estimated wires. The routed wires of a
# few long nets come out slower: in run F1 one buffer input of the top,
# place16552/A, reached 329.8 ps of slew at SS against the 320 ps limit,
# though global routing had left it under the limit less its margin, and
# run W8's partition came out of detailed routing 1.1 ps short of setup at
# SS on an FCCL CRC path (u_delineator.d_first[2] to
# u_credit_ledger.u_parse.fc_crc_difference[27]) that global routing had
# left at +0.2 ps. This stage reads the detailed routes of ROUTE_ECO_ODB
# before the filler cells go in, extracts them, and mends slew,
# capacitance and setup misses on the extracted wires at both corners by
# swapping cells to a faster flavor of the same layout, which needs no new
# routing. A detailed route of the whole top after an incremental global
# route, tried on F1's routed top for one added buffer, started again from
# every net (482,831 violations at a fifth of its first pass) and was
# stopped.
#
# Extraction drops the router's patches from the database in memory, so
# this session writes no database. It lists its swaps in
# ROUTE_ECO_SWAPS, and route_eco_apply.tcl applies them to the routed
# database in a session of its own.

# Setup target and hold guard (ps), given by the level's make rule
# Every path below the setup target has its cells swapped, so that a level
# keeps its setup margin and not only a positive slack. The top's target,
# 15 ps, is release 1.1's setup margin at SS (+14.8 ps in its sign-off
# runs): run T12's routed top came out at +1.8 ps on a queue-pair checker's
# lane load path, whose launch clock arrives 53.7 ps after its capture
# clock. The partition's, 10 ps, lies above release 1.1's +4.8 ps. A cell
# with an output of less hold slack than the guard is not swapped, since a
# faster cell takes hold slack away: 8 ps at the top, and at the partition
# its hold repair margin of 14 ps, which keeps its hold at FF above
# release 1.1's +8.0 ps.
set setup_target $::env(ROUTE_ECO_SETUP_TARGET)
set hold_guard $::env(ROUTE_ECO_HOLD_GUARD)

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_ECO_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_2_route_eco.rpt
set report [open $report_file w]
puts $report "# $::env(DESIGN_NAME) ECO on the routed database (flow/lib/route_eco.tcl)"
puts $report "setup target $setup_target ps, hold guard $hold_guard ps"

# Extract the routed wires and read them at both corners
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Count what the repair must mend
proc eco_state {} {
    return [dict create \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        setup [worst_slack -max] \
        hold [worst_slack -min]]
}

proc eco_line {label state} {
    return [format "%s: slew violations %d, capacitance violations %d, worst setup %.1f ps, worst hold %.1f ps" \
        $label [dict get $state slew] [dict get $state capacitance] [dict get $state setup] [dict get $state hold]]
}

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_routed $spef
set before [eco_state]
puts $report [eco_line before $before]
utl::info FLW 1050 [eco_line "ECO before" $before]
report_check_types -max_slew -max_capacitance -violators

if {[dict get $before slew] == 0 && [dict get $before capacitance] == 0
        && [dict get $before setup] >= $setup_target && [dict get $before hold] >= 0} {
    puts $report "nothing to repair; the routed database is left as it is"
    close $report
    file delete $spef
    set handle [open $::env(ROUTE_ECO_SWAPS) w]
    close $handle
    utl::info FLW 1051 "ECO: nothing to repair."
    exit
}

# Swap a cell to a faster flavor of the same footprint
# The kit's R, L and SL flavors of a cell share their layout, so a swap
# needs no new routing. From slow to fast they run R, L, SL: on run W3's
# routed top a swap of place15240 from L to R cost 19.3 ps of setup. The
# result is the new master's name, or "" where no faster flavor exists.
proc faster_flavor {inst} {
    set name [[$inst getMaster] getName]
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $faster] ne "NULL"
                    && [llength [get_lib_cells -quiet */$faster]]} {
                return $faster
            }
        }
    }
    return ""
}

# Swap one cell and time the design again at once
# With many swaps made before the timer ran again, the timer of this build
# read run T12's routed top at -497.6 ps after 28 swaps, while the same
# swaps timed one by one, and a session of its own on the swapped
# database, read +23.7 ps.
proc swap_cell {name master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    worst_slack -max
}

# The least hold slack at a cell's outputs, at either corner
proc hold_slack_of {name} {
    set least 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# List the drivers of the nets with slew or capacitance violations
# The violating pins are read from report_check_types, whose lines give
# a pin's name first and end with (VIOLATED).
proc violating_drivers {} {
    set drivers [dict create]
    with_output_to_variable listing {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $listing "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex [split [string trim $line]] 0]
        }
    }
    if {![llength $pins]} {
        error "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations counted, but none read from report_check_types."
    }
    foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            error "ECO: the violating pin $pin_name is not found."
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# Note every cell's master before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair without moving a cell
# Each round swaps the drivers of the violating nets, then the cells on
# the setup paths below the target, to faster flavors, until nothing is left or no
# faster flavor is left. Hold misses need delay, which a swap cannot give:
# they are reported and left to the sign-off run.
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set state [eco_state]
    set drivers [expr {[dict get $state slew] || [dict get $state capacitance] ? [violating_drivers] : {}}]
    set swapped_now 0
    foreach name $drivers {
        set inst [$block findInst $name]
        set faster [faster_flavor $inst]
        if {$faster ne ""} {
            puts $report "round $round: $name [[$inst getMaster] getName] -> $faster (slew or capacitance)"
            swap_cell $name $faster
            incr swapped_now
        }
    }
    # Swap the logic cells on every failing setup path
    # repair_timing -sequence vt_swap crashes on a routed top in the global
    # router's callback (run W3), while replace_cell does not. The cells are
    # named before any swap, because a swap frees the paths found.
    if {[dict get $state setup] < $setup_target} {
        set path_cells {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                # A port has no cell to swap, and reading a property of a
                # port's pin stopped OpenROAD with signal 11 on run W8's
                # partition (fc_in_vl[3], an input path below the target).
                if {[string first / [get_full_name $pin]] < 0} {
                    continue
                }
                if {[get_property $pin is_clock]} {
                    continue
                }
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne ""} {
                    lappend path_cells [get_full_name $cell]
                }
            }
        }
        foreach name [lsort -unique $path_cells] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential]
                    || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set hold_slack [hold_slack_of $name]
            if {$hold_slack < $hold_guard} {
                puts $report [format "round %d: %s kept, its output has %.1f ps of hold slack" $round $name $hold_slack]
                continue
            }
            set faster [faster_flavor $inst]
            if {$faster ne ""} {
                puts $report "round $round: $name [[$inst getMaster] getName] -> $faster (setup)"
                swap_cell $name $faster
                incr swapped_now
            }
        }
    }
    incr swapped $swapped_now
    if {!$swapped_now} {
        break
    }
}

set after [eco_state]
puts $report "cells swapped to a faster flavor: $swapped"
puts $report [eco_line after $after]
utl::info FLW 1053 [eco_line "ECO after $swapped swaps" $after]
report_check_types -max_slew -max_capacitance -violators
if {[dict get $after hold] < 0} {
    puts $report "hold misses remain, which a swap cannot mend; the sign-off run judges them"
}
close $report
file delete $spef

# List each swapped cell with its last master
set handle [open $::env(ROUTE_ECO_SWAPS) w]
set listed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "ECO: $name was added, which would need new routing."
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        puts $handle [list $name [dict get $masters_before $name] [[$inst getMaster] getName]]
        incr listed
    }
}
close $handle
utl::info FLW 1054 "ECO: $listed cells to swap, listed in $::env(ROUTE_ECO_SWAPS)."

