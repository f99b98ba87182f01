# Constraints with planted faults

source [file join [file dirname [info script]] .. .. constraints rltc_port_func.sdc]

# Cut every path to an output
set_false_path -to [get_ports sum_valid]

# Name a port that does not exist
set_input_delay 100 -clock prt_clk [get_ports pcs_spare]
