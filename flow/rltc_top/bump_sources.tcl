# rltc_top bump sources

# Read the top with its grid
source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pad_half [expr {8 * $dbu}]

# Collect the M9 straps of each supply net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 992 "The database has no $net_name net, so its grid is not built yet."
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

# Place the source points under each bump
# A bump covers a 16 um pad. Every M9 strap of its net under the pad gets
# three points, at the bump's centre and 6 um either side along the strap.
set points [dict create VDD {} VSS {}]
set bumps 0
foreach bump [bump_grid] {
    lassign $bump x y net_name
    set found 0
    foreach strap [dict get $straps $net_name] {
        lassign $strap left bottom right top
        set centre [expr {($left + $right) / 2}]
        if {abs($centre - $x) > $pad_half} {
            continue
        }
        foreach step {-1 0 1} {
            set point_y [expr {$y + $step * 6 * $dbu}]
            if {$point_y >= $bottom && $point_y <= $top} {
                dict lappend points $net_name [format {["M9", %.3f, %.3f]} [expr {double($centre) / $dbu}] [expr {double($point_y) / $dbu}]]
                incr found
            }
        }
    }
    if {!$found} {
        utl::error FLW 991 "No $net_name strap on M9 under the bump at ([microns $x], [microns $y]) um."
    }
    incr bumps
}

# Write the power table's source lines
set output [open $::env(BUMP_SOURCES) w]
foreach net_name {VDD VSS} {
    puts $output "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $output
puts "bump_sources: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $::env(BUMP_SOURCES)"
