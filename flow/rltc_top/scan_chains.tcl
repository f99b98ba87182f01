# rltc_top scan chains

source $::env(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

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
