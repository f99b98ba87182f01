# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl

set failures {}
proc fail {reason} {
    global failures
    lappend failures $reason
    puts "checks: FAIL $reason"
}

# Write the verdict last, so that a check which stops the script leaves
# none and the make target fails.
proc write_verdict {} {
    global failures
    set verdict [open $::env(CHECK_VERDICT) w]
    puts $verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    close $verdict
    puts "checks: [llength $failures] failures"
}

# Load the database without its stage constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "checks: [$block getName] from $::env(CHECK_ODB)"

# Plant the faults of the checks' own test
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    puts "checks: planting the faults in $::env(CHECK_FAULTS)"
    source $::env(CHECK_FAULTS)
}

# Count the object queries that find nothing
# Each query of the constraints is wrapped, so that a name which matches
# nothing is caught even where the timer only warns.
namespace eval query_watch {
    variable misses {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::query_watch::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::query_watch::COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::query_watch::misses "COMMAND $args"
        }
        return $found
    }]
}

puts "checks: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "the constraints do not read: $message"
}

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::query_watch::$command ::$command
}
foreach miss $::query_watch::misses {
    fail "a constraint matches nothing: $miss"
}
puts "checks: [llength $::query_watch::misses] queries matched nothing"

# Find unconstrained endpoints
# Every data pin of a register or macro and every output must end a timed
# path. A
# pin that a tie cell drives carries a constant and has none, which is
# counted apart, since the scan inputs stay tied until the chains are
# stitched. The timer's own check_setup is not used here, because it lists
# endpoints that only a set_max_delay bounds and misses outputs whose paths
# are all cut.
estimate_parasitics -placement
set timed {}
foreach path_end [find_timing_paths -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_unconstrained]} {
        dict set timed [get_full_name [$path_end pin]] 1
    }
}
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![llength [get_property $pin clocks]]} {
                lappend endpoints $pin
            }
        }
    }
}
set unconstrained 0
set tied 0
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[dict exists $timed $name]} {
        continue
    }
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr tied
        continue
    }
    incr unconstrained
    fail "unconstrained endpoint $name"
}
puts "checks: [llength $endpoints] endpoints, [dict size $timed] timed, $unconstrained unconstrained, $tied tied to a constant"

# Check that scan_en reaches every scan enable
# The shift constraints hold scan_en at 1 and rest on every SE pin
# following it, through buffers and inverter pairs only.
proc enable_source {pin} {
    set inversions 0
    set net [get_nets -of_objects $pin]
    while {1} {
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} {
            return [list [get_name $port] $inversions]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return [list "" $inversions]
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            return [list $master $inversions]
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
}
set enables 0
foreach pin [get_pins -quiet -hierarchical */SE] {
    lassign [enable_source $pin] source inversions
    if {$source ne "scan_en" || $inversions % 2} {
        fail "[get_full_name $pin] is driven from [expr {$source eq {} ? {no single source} : $source}], not scan_en"
    }
    incr enables
}
if {!$enables} {
    fail "no scan enable pin found"
}
puts "checks: $enables scan enable pins checked"

# Check the macros
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name is turned to [$inst getOrient], which puts its M4 pins on a horizontal edge"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        fail "macro $name is off the site grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "checks: [llength $macros] macros"

# Check the supplies
# Every supply pin of every instance must be on a supply net, and each
# supply net must hold together from its pins through the grid. Cells are
# not yet on their rows after global placement, so the grid check covers
# the straps, the macro and the fixed cells.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 20} {
    fail "[expr {$open_supplies - 20}] more supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        fail "supply net $net_name is missing"
    } elseif {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "supply net $net_name does not hold together: $message"
    }
}
puts "checks: $open_supplies supply pins off their nets"

# Write the DEF for the floorplan check
write_def $::env(CHECK_DEF)

write_verdict
