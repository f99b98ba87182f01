# rltc_port scan chains

source $::env(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# Stitch eight chains from reg_clk flops through prt_clk and core_clk
# The register slice and the core domain sit at the north edge with the
# scan pins, so a chain leaves north, crosses the port logic and returns.
stitch_scan_chains -chains 8 -end_domain reg_clk -domain_order {prt_clk core_clk} \
    -report $::env(REPORTS_DIR)/scan_chains.rpt
