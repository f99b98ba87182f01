# rltc_top scan flops

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# Replace the flops after the floorplan's timing repair
replace_scan_flops scan_en
