# rltc_top clock tree preparation

# Stitch the chains and estimate the clock wires as M5
source $::env(PROJECT_ROOT)/flow/lib/cts_prepare.tcl
source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl
source $::env(PROJECT_ROOT)/flow/rltc_top/groups_cts.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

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

# Find each bank's clock gate
# A gate of its own takes core_clk and drives the bank's clock pin alone.
set bank_gates {}
foreach bank [instances_of fakeram_256x64] {
    set bank_net [[$bank findITerm clk] getNet]
    if {$bank_net eq "NULL"} {
        utl::error FLW 1004 "[$bank getName]/clk is not connected."
    }
    set gate [[net_driver $bank_net] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 1060 "[$bank getName]/clk is driven by [$gate getName], which is no clock gate."
    }
    if {[llength [$bank_net getITerms]] != 2 || [llength [$bank_net getBTerms]]} {
        utl::error FLW 1061 "The clock gate [$gate getName] drives more than [$bank getName]/clk."
    }
    if {[[$gate findITerm CLK] getNet] ne $root_net} {
        utl::error FLW 1062 "The clock gate [$gate getName] of [$bank getName] is not on [$root_net getName]."
    }
    lappend bank_gates $gate
}

# Give each bank gate the strong cell
# An ICGx1 drives the bank's 25 fF clock pin with about 237 ps of slew at
# TT, and its delay spreads 111 ps from FF to SS. The gate cell set in the
# flow settings has the same function and drives the pin alone. Synthesis
# may not use any gate cell, so the swap is made here.
set gate_master [[ord::get_db] findMaster $::env(BANK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 1063 "No cell $::env(BANK_GATE_CELL) in the kit."
}
foreach gate $bank_gates {
    if {[$gate getMaster] ne $gate_master} {
        $gate swapMaster $gate_master
    }
}
utl::info FLW 1064 "[llength $bank_gates] bank clock gates take $::env(BANK_GATE_CELL)."

# Place each bank gate beside its bank's clock pin
# The gate stands in the pair's channel at the height of the pin, so that
# its output wire is a few um long.
foreach gate $bank_gates {
    set bank_pin [lindex [lsearch -all -inline -exact -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]] 0]
    set bank_box [[$bank_pin getInst] getBBox]
    lassign [pin_centre [list $bank_pin]] pin_x pin_y
    set width [$gate_master getWidth]
    if {abs($pin_x - [$bank_box xMax]) < abs($pin_x - [$bank_box xMin])} {
        set gate_x [expr {[$bank_box xMax] + [$site getWidth]}]
    } else {
        set gate_x [expr {[$bank_box xMin] - $width - [$site getWidth]}]
    }
    $gate setLocation $gate_x [expr {$pin_y - [$site getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

# Take the bank gates and the partitions off the core tree
# The tree builder would hang the gates and the partitions on a tree of
# their own, with arrivals that follow neither the bank lead nor the
# partitions' own latency. Their clock pins leave the root net here and
# get branches of their own once the register tree is built.
set taken 0
foreach gate $bank_gates {
    [$gate findITerm CLK] disconnect
    incr taken
}
foreach partition $partitions {
    [$partition findITerm core_clk] disconnect
    incr taken
}
if {$taken != 20} {
    utl::error FLW 1005 "Expected 16 bank gates and 4 partitions on the core tree, found $taken clock pins."
}
utl::info FLW 1006 "Took 16 bank gate and 4 partition clock pins off [$root_net getName] before the tree."

# Take the partitions off the register clock
# Their reg_clk pins get branches of their own after the tree, like the
# core_clk pins.
foreach partition $partitions {
    set iterm [$partition findITerm reg_clk]
    if {[[$iterm getNet] getName] ne "reg_clk"} {
        utl::error FLW 1044 "[$partition getName]/reg_clk is not on the reg_clk pin's net."
    }
    $iterm disconnect
}

# Strengthen the port clock muxes
# Each mux stands in the capture band under its partition's prt_clk pin and
# drives the pin and the capture registers' tree, so it takes the stronger
# size, for which the band leaves room.
foreach partition $partitions {
    set net [[$partition findITerm prt_clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
        }
    }
}

# Place the clock gates and group the registers
# Each clock gate goes to the centre of its registers, and the registers
# that hang directly on a clock root are cut into compact groups, each
# behind a buffer of its own. The tree builder then builds only the
# subtrees below the gates and the group buffers, and the upper tree is
# built from the roots to them after it (branches_cts.tcl).
set gates [place_clock_gates $bank_gates]
detailed_placement
utl::info FLW 1045 "Placed [llength $gates] clock gates at the centres of their registers."

# Rename the gates' output nets
# The tree builder finds no net whose name holds an escaped bracket, so
# each gate's output net takes a plain name.
set tree_nets {}
set index 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    $net rename clknet_gate_[incr index]
    lappend tree_nets $net
}

# Group the registers of each root
lappend tree_nets {*}[make_groups $root_net core $::env(CLOCK_GROUP_SIZE) $::env(CLOCK_GROUP_SPAN)]
lappend tree_nets {*}[make_groups [$block findNet reg_clk] reg $::env(CLOCK_GROUP_SIZE) $::env(CLOCK_GROUP_SPAN)]
foreach partition $partitions {
    set port_net [[$partition findITerm prt_clk] getNet]
    lappend tree_nets {*}[make_groups $port_net [$port_net getName] $::env(CLOCK_GROUP_SIZE) $::env(CLOCK_GROUP_SPAN)]
}
detailed_placement

# Build only the subtrees
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets {$net getName}]]]
utl::info FLW 1046 "The tree builder gets [llength $tree_nets] nets."
