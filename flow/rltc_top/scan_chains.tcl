# rltc_top scan chains

source $::env(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# Find the driver of a net
proc net_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 829 "[$net getName] has no driver."
}

# Tell whether a flop's D pin takes another flop's output
# Directly, or through one inverter or buffer, as a synchronizer's second
# stage takes its first stage's output.
proc net_driver_inst {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc drives_data {from to} {
    set driver [net_driver_inst [[$to findITerm D] getNet]]
    if {$driver eq ""} {
        return 0
    }
    if {$driver eq $from} {
        return 1
    }
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        return [expr {[net_driver_inst [[$driver findITerm A] getNet]] eq $from}]
    }
    return 0
}

# Check the chains through the partitions
set partitions {u_port0 u_port1 u_port2 u_port3}
scan_check_block_chains 8 $partitions reg_clk

# Count the partitions' flops ahead of the top on each chain
if {![info exists ::env(SCAN_PORT_REPORT)]} {
    utl::error FLW 825 "SCAN_PORT_REPORT must name the partition's chain report."
}
set port_lengths [scan_read_chain_lengths $::env(SCAN_PORT_REPORT) 8]
set prefix_lengths [lmap length $port_lengths {expr {[llength $partitions] * $length}}]

# Stitch the top's own segment behind u_port3
# The partitions' chains end on reg_clk flops, so the segment starts and
# ends on the top's reg_clk flops and crosses the core domain between.
stitch_scan_chains -chains 8 -end_domain reg_clk -domain_order {core_root_clk} \
    -source_pins u_port3 -source_clock u_port3/reg_clk -prefix_lengths $prefix_lengths \
    -report $::env(REPORTS_DIR)/scan_chains.rpt

# Clock the chain ends from the shift tree
# In shift the scan_out budget counts from the mean arrival of all
# registers, most of them core registers behind the core clock mux and
# the core tree, while the chains end on reg registers that reg_clk reaches
# almost directly. Each chain's last flop takes its clock through an AO22:
# its own reg_clk branch while scan_mode is 0, and a leaf of the core tree,
# which carries reg_clk in shift, while scan_mode is 1. Input B1 stays open
# until the tree step joins both inputs to the leaves next to the flop
# (branches_cts.tcl), so that no wire across the die loads the core clock
# mux while the tree is built. A lockup
# latch on the launching clock separates the flop from the one before it,
# which stays on the reg tree in shift.
set block [ord::get_db_block]
set db [ord::get_db]
set select_net [[$block findBTerm scan_mode] getNet]
set select_inverse ""
foreach iterm [$select_net getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set select_inverse [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$select_inverse eq ""} {
    utl::error FLW 826 "No inverter of scan_mode drives the clock muxes."
}
set mux_master [$db findMaster AO22x1_ASAP7_75t_SL]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set handle [open $report_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set rewritten {}
for {set chain 0} {$chain < 8} {incr chain} {
    set output_buffer [$block findInst scan_output_buffer_$chain]
    set last [[net_driver_of [[$output_buffer findITerm A] getNet]] getInst]
    if {![string match SDFH* [[$last getMaster] getName]]} {
        utl::error FLW 827 "Chain $chain does not end on a scan flop."
    }
    set end_flops [list $last]
    set head $last
    set previous [[net_driver_of [[$last findITerm SI] getNet]] getInst]

    # Keep a synchronizer's first stage whole
    # A synchronizer's second stage takes its scan input from its first
    # stage's output, which also reaches its D pin, so that the first stage
    # drives nothing but the second. Where the chain ends on such a pair,
    # as chain 7 did on the reg_clk synchronizer of a port's reset state in
    # run F1, a lockup between the stages would load the first stage, which
    # the sign-off command's crossing check refuses. The lockup then goes
    # ahead of the pair, and both stages take the chain end's clock.
    if {[drives_data $previous $last]} {
        set head $previous
        set end_flops [list $previous $last]
        set previous [[net_driver_of [[$head findITerm SI] getNet]] getInst]

        # Stand the first stage beside the second
        # The end's clock mux drives both stages. In run F2 the first stage
        # stood 39 um from the second and the mux, and its clock pin took
        # 76.8 ps of slew at TT against the 60 ps limit. Beside the second
        # stage, the first also drives only a short wire to it.
        lassign [$last getLocation] last_x last_y
        $head setLocation [expr {$last_x - [[$head getMaster] getWidth]}] $last_y
        $head setOrient [$last getOrient]
        $head setPlacementStatus PLACED
    }

    # Hold the bit ahead of the chain end in a latch on the launching clock
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_end]
    scan_place $latch [scan_pin_point [$head findITerm SI]]
    set latch_net [odb::dbNet_create $block scan_lockup_${chain}_end_out]
    [$latch findITerm D] connect [[$head findITerm SI] getNet]
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    [$head findITerm SI] disconnect
    [$head findITerm SI] connect $latch_net

    # Select the flop's clock by scan_mode
    set clock_mux [odb::dbInst_create $block $mux_master scan_end_clock_$chain]
    scan_place $clock_mux [scan_pin_point [$last findITerm CLK]]
    set reg_net [[$last findITerm CLK] getNet]
    set end_net [odb::dbNet_create $block scan_end_clock_${chain}_out]
    $end_net setSigType CLOCK
    [$clock_mux findITerm A1] connect $reg_net
    [$clock_mux findITerm A2] connect $select_inverse
    [$clock_mux findITerm B2] connect $select_net
    [$clock_mux findITerm Y] connect $end_net
    foreach flop $end_flops {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $end_net
    }
    utl::info FLW 828 "Chain $chain ends on [join [lmap flop $end_flops {$flop getName}] { and }], clocked through [$clock_mux getName] behind lockup [$latch getName]."
    dict set ends $chain [list [lmap flop $end_flops {$flop getName}] [$latch getName]]
}
global_connect

# Add the end lockups to the chain report
foreach line $lines {
    if {[regexp {^flop ([0-9]+) (\S+) } $line -> chain name] && $name in [lindex [dict get $ends $chain] 0]} {
        if {$name eq [lindex [dict get $ends $chain] 0 0]} {
            lappend rewritten "lockup $chain [lindex [dict get $ends $chain] 1] reg_clk"
        }
        set line "flop $chain $name scan_end_clock_${chain}_out"
    }
    if {[regexp {^chain ([0-9]+) flops ([0-9]+) lockups ([0-9]+) (.*)$} $line -> chain flops lockups rest]} {
        set line "chain $chain flops $flops lockups [expr {$lockups + 1}] $rest"
    }
    if {[regexp {^total (.*) lockups ([0-9]+) (.*)$} $line -> head lockups tail]} {
        set line "total $head lockups [expr {$lockups + 8}] $tail"
    }
    lappend rewritten $line
}
set handle [open $report_file w]
puts $handle [join $rewritten "\n"]
close $handle
