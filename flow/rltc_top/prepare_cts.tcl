# rltc_top clock tree preparation

# Stitch the chains and estimate the clock wires as M5
source $::env(PROJECT_ROOT)/flow/lib/cts_prepare.tcl
source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Put each PCS buffer between its pin and its partition
# Every PCS input keeps the port buffer of the stock flow. It goes to the
# band of rows under its partition, straight above its die pin, so that the
# net neither detours through the gaps beside the partitions nor runs
# under a partition through the 1 um margin, which overflowed global
# routing when the buffers stood in the gaps.
set band_top [[[lindex [instances_of rltc_port] 0] getBBox] yMin]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $band_top} {
        lappend band_rows $row
    }
}
if {![llength $band_rows]} {
    utl::error FLW 1009 "No row lies under the partitions for the PCS buffers."
}
set band_y [lindex [lsort -integer [lmap row $band_rows {[$row getBBox] yMin}]] 0]
set pcs_buffers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^pcs[0-3]_} [$bterm getName]]} {
        continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 1010 "[$bterm getName] should drive one port buffer, it drives [join [lmap inst $loads {$inst getName}] {, }]."
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation $x $band_y
    $buffer setPlacementStatus PLACED
    lappend pcs_buffers $buffer
}
detailed_placement
utl::info FLW 1007 "Placed [llength $pcs_buffers] PCS buffers in the band under the partitions, from y [microns $band_y] um."

# Keep repair off the PCS wires
# Hold at the PCS inputs is met inside the partitions against the PCS
# budget, and a hold buffer here could stand only in a gap beside the
# partition and bring back the detour under it.
set kept 0
foreach buffer $pcs_buffers {
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
utl::info FLW 1008 "Kept repair off [llength $pcs_buffers] PCS buffers and their $kept nets."

# Find the core clock mux
# It is the cell that drives the partitions' core_clk pins, and the
# core_clk pin must reach it directly.
set partitions [instances_of rltc_port]
set root_net [[[lindex $partitions 0] findITerm core_clk] getNet]
set root_drivers {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend root_drivers $iterm
    }
}
if {[llength $root_drivers] != 1} {
    utl::error FLW 1001 "Expected one driver of [$root_net getName], found [llength $root_drivers]."
}
set core_mux [[lindex $root_drivers 0] getInst]
set core_pin [$block findBTerm core_clk]
set pin_loads [lmap iterm [[$core_pin getNet] getITerms] {[$iterm getInst] getName}]
if {$pin_loads ne [list [$core_mux getName]]} {
    utl::error FLW 1002 "core_clk should reach only the core clock mux [$core_mux getName], it reaches [join $pin_loads {, }]."
}

# Move the core clock mux under its pin
# The placer pulls the mux toward the middle of its loads, about 90 um
# south of core_clk. It goes to the top row under the pin instead, so that
# the tree starts at the north edge, and takes the stronger size.
# The tree builder moves a clock driver that is merely placed, so the mux
# is fixed there.
set pin_box [$core_pin getBBox]
set site [[lindex [$block getRows] 0] getSite]
$core_mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
set mux_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$core_mux getMaster] getWidth] / 2}]
set mux_x [expr {[$core xMin] + round(double($mux_x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
set mux_y [expr {[$core yMax] - [$site getHeight]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $mux_y && [$box xMin] <= $mux_x && $mux_x < [$box xMax]} {
        $core_mux setOrient [$row getOrient]
    }
}
$core_mux setLocation $mux_x $mux_y
$core_mux setPlacementStatus FIRM
utl::info FLW 1003 "Core clock mux [$core_mux getName] moved to ([microns $mux_x], [microns $mux_y]) um under core_clk."

# Take the banks and the partitions off the core tree
# The tree builder would hang the banks and the partitions on a macro tree
# of their own, with arrivals that follow neither the bank lead nor the
# partitions' own latency. Their clock pins leave the root net here and
# get branches of their own once the register tree is built.
set taken 0
foreach bank [instances_of fakeram_256x64] {
    set iterm [$bank findITerm clk]
    if {[$iterm getNet] ne $root_net} {
        utl::error FLW 1004 "[$bank getName]/clk is not on [$root_net getName]."
    }
    $iterm disconnect
    incr taken
}
foreach partition $partitions {
    [$partition findITerm core_clk] disconnect
    incr taken
}
if {$taken != 20} {
    utl::error FLW 1005 "Expected 16 banks and 4 partitions on the core tree, found $taken clock pins."
}
utl::info FLW 1006 "Took 16 bank and 4 partition clock pins off [$root_net getName] before the tree."

# Strengthen the port clock muxes
# Each mux stands in the gap beside its partition, and drives about 65 um
# of wire back to the partition's prt_clk pin. The weakest size that
# synthesis chose would spend most of the port clock's insertion there.
foreach partition $partitions {
    set net [[$partition findITerm prt_clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
        }
    }
}
