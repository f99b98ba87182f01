# rltc_port floorplan

# Find the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# List the PCS pins lane by lane
# Lane i carries pcs_data[32i+31:32i] and bit i of pcs_sop, pcs_eop and
# pcs_link. The clock, reset and valid pins sit between lanes 3 and 4, so
# that the input registers of every lane are equally far from them.
set south_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend south_pins prt_clk prt_rst_n pcs_valid
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend south_pins "pcs_data\[[expr {32 * $lane + $bit}]\]"
    }
    lappend south_pins "pcs_sop\[$lane\]" "pcs_eop\[$lane\]" "pcs_link\[$lane\]"
}

# Group the north pins by interface
# West to east: the register slice and the scan ports (the top's register
# block is at its west end), the summary interface next to the crossing
# buffer, and the credit exchange with the partner partition.
proc bus_names {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set register_pins [concat reg_clk reg_rst_n reg_req reg_write [bus_names reg_addr 12] \
    [bus_names reg_wdata 32] [bus_names reg_rdata 32] reg_ack \
    scan_en [bus_names scan_in 8] [bus_names scan_out 8]]
set summary_pins [concat core_clk core_rst_n sum_ready sum_valid [bus_names sum_data 64]]
set credit_pins [concat fc_out_alive fc_out_req [bus_names fc_out_vl 4] [bus_names fc_out_fccl 12] \
    fc_in_ack fc_out_ack fc_in_alive fc_in_req [bus_names fc_in_vl 4] [bus_names fc_in_fccl 12]]

# Check that every port has a side
set assigned [concat $south_pins $register_pins $summary_pins $credit_pins]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $assigned [$bterm getName]] < 0} {
        utl::error FLW 911 "Port [$bterm getName] has no place in the floorplan."
    }
}
if {[llength $assigned] != [llength [$block getBTerms]]} {
    utl::error FLW 912 "The floorplan lists [llength $assigned] pins for [llength [$block getBTerms]] ports."
}

# Spread a group of pins along an edge
# Pins run vertically on M5 and land on its tracks, evenly spaced between
# left and right, in the order given.
proc spread_pins {names edge left right die_top} {
    set track_offset 0.012
    set track_pitch 0.048
    set pin_length 0.084
    set step [expr {($right - $left) / [llength $names]}]
    set y [expr {$edge eq "south" ? $pin_length / 2 : $die_top - $pin_length / 2}]
    set index 0
    foreach name $names {
        set x [expr {$left + ($index + 0.5) * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        incr index
    }
    utl::info FLW 913 "Placed [llength $names] pins on the $edge edge between $left and $right um."
}

set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Place the PCS pins across the whole south edge
spread_pins $south_pins south $core_left $core_right $die_top

# Place the north pins by interface
# The crossing buffer's macro takes the north edge between the summary and
# credit pins, so the summary span ends where it starts.
set register_end [expr {$core_left + 0.40 * $core_width}]
set summary_end [expr {$core_left + 0.66 * $core_width}]
set credit_start [expr {$core_left + 0.80 * $core_width}]
spread_pins $register_pins north $core_left $register_end $die_top
spread_pins $summary_pins north $register_end $summary_end $die_top
spread_pins $credit_pins north $credit_start $core_right $die_top
