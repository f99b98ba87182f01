# Planted delays for flat timing

# Give the clock wire of one PCS register in u_port0 a delay of 300 ps, so
# that the PCS input into it misses hold
set capture [get_pins {u_port0/u_pcs_stage.p0_valid*/CLK}]
set clock_net [get_nets -of_objects $capture]
set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
set_assigned_delay -net -from $clock_driver -to $capture 300
puts "flat_timing_faults: clock wire of [get_full_name $capture] set to 300 ps"

# Give the output cell of u_port0's credit request a delay of 700 ps, so
# that the request misses its bound into u_port1
set request_driver [get_pins -of_objects [get_nets u_port0/fc_out_req] -filter "direction == output"]
set request_cell [get_cells -of_objects $request_driver]
foreach input [get_pins -of_objects $request_cell -filter "direction == input"] {
    set_assigned_delay -cell -from $input -to $request_driver 700
}
puts "flat_timing_faults: [get_full_name $request_cell] set to 700 ps"
