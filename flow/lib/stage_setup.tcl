# Stage timing setup

# Every stage loads its database and the stage's copy of the constraints,
# then sources this file in place of the platform's RC settings.

# Set the wire RC of the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply the derates again
# write_sdc leaves set_timing_derate out of the stage copies, so the lines
# are taken from the committed constraints.
set constraints [open $::env(FLOW_SDC)]
set derates 0
foreach line [split [read $constraints] "\n"] {
    if {[regexp {^set_timing_derate\s} $line]} {
        eval $line
        incr derates
    }
}
close $constraints
if {!$derates} {
    utl::error FLW 941 "No set_timing_derate in $::env(FLOW_SDC)."
}
utl::info FLW 942 "Applied $derates derates from $::env(FLOW_SDC)."
