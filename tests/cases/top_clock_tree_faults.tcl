# Clock tree report faults

set block [ord::get_db_block]
set db [ord::get_db]

# Find a bank and a register of link 0's checker
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists bank] && $master_name eq "fakeram_256x64" && [string match u_qp_checker0.* [$inst getName]]} {
        set bank $inst
    }
    if {![info exists register] && [string match SDFH* $master_name] && [string match u_qp_checker0.* [$inst getName]]} {
        set register $inst
    }
}

# Delay one register behind four buffers
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
set input [[$register findITerm CLK] getNet]
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master clock_fault_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block clock_fault_net_$index]
    [$buffer findITerm Y] connect $input
}
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $input
puts "clock_tree: planted four buffers ahead of [$register getName]/CLK"

# Clock the bank behind the same buffers
# The bank then comes after the registers that drive it, with no lead.
[$bank findITerm clk] disconnect
[$bank findITerm clk] connect $input
puts "clock_tree: planted [$bank getName]/clk behind the same buffers"

# Give another bank's clock gate the weakest cell
# An ICGx1 alone on the bank's 25 fF pin is far over the slew limit at TT.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && $inst ne $bank} {
        set weak_net [[$inst findITerm clk] getNet]
        break
    }
}
foreach iterm [$weak_net getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [$db findMaster ICGx1_ASAP7_75t_R]
        puts "clock_tree: planted ICGx1 as the clock gate [[$iterm getInst] getName]"
    }
}
