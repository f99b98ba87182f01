# rltc_port timing views

# Pick the corner of this session
# Each corner is written in a session of its own, because a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_libraries [dict create \
    slow $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $corner_libraries $corner]} {
    utl::error FLW 951 "Unknown view corner $corner."
}
file mkdir $::env(VIEW_DIR)
puts "views: rltc_port at the $corner corner from $::env(VIEW_ODB)"

# Read the partition at that corner
foreach library [concat [dict get $corner_libraries $corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without their port drivers
# write_timing_model counts a port's driving cell into every arc, and the
# top would then see it twice. The copy is made next to the views.
set source [open $::env(VIEW_SDC)]
set stripped_sdc [file join $::env(VIEW_DIR) rltc_port_views.sdc]
set copy [open $stripped_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped != 1} {
    utl::error FLW 952 "Expected one set_driving_cell line in $::env(VIEW_SDC), found $dropped."
}
read_sdc $stripped_sdc

# Take the wires from the routing where there is one
set block [ord::get_db_block]
set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
    puts "views: parasitics from $spef"
    read_spef $spef
} else {
    puts "views: parasitics estimated from the placement"
    estimate_parasitics -placement
}

# Propagate the clocks once a tree exists
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match *clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
if {$clock_buffers} {
    puts "views: $clock_buffers clock tree cells, clocks propagated"
    set_propagated_clock [all_clocks]
} else {
    puts "views: no clock tree yet, ideal clocks"
}
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name rltc_port_$corner [file join $::env(VIEW_DIR) rltc_port_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) rltc_port.lef]
}
puts "views: wrote rltc_port_$corner.lib in $::env(VIEW_DIR)"
