# rltc_port clock tree preparation

# Stitch the chains and estimate the clock wires as M5
source $::env(PROJECT_ROOT)/flow/lib/cts_prepare.tcl
source $::env(PROJECT_ROOT)/flow/rltc_port/crossing_clocks.tcl

# Take the register file's clock gates off the tree
# The builder puts each gate on the tree of its clock's macros and counts
# the gate's unbuffered 25 fF load as that tree's latency (193 ps at SS),
# and it then delays the whole register tree to match, by 100 ps in the
# first run with the gates. Each gate leaves its clock net here, stands
# beside its pin, and gets its clock after the tree (repair_cts.tcl).
set ::crossing_roots [dict create]
foreach entry [crossing_gates] {
    lassign $entry gate pin
    place_beside $gate $pin 0
    set clock_pin [$gate findITerm CLK]
    dict set ::crossing_roots [$gate getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
    utl::info FLW 1073 "Placed [$gate getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName], off [dict get $::crossing_roots [$gate getName]]."
}
detailed_placement
