# rltc_port scan flops

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# Replace the flops after the floorplan's timing repair
# Until the placement buffers scan_en, its thousands of SE pins show a
# setup miss that the floorplan's repair cannot mend.
replace_scan_flops scan_en
