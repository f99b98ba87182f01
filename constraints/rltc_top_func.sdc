# rltc_top functional mode

# Times are in ps and loads in fF, the units of the ASAP7 standard cell Liberty.

# Clocks
# The clocks are defined at the die pins. The muxes at the domain roots pass
# them through, because scan_mode is held at 0 below.
foreach port {0 1 2 3} {
    create_clock -name prt_clk$port -period 941.176 [get_ports prt_clk$port]
}
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [get_clocks {prt_clk0 prt_clk1 prt_clk2 prt_clk3 core_clk}]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so their own delays take 10% each
# way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Mode
# scan_mode selects the functional clock at every mux. scan_en stays free,
# so that the flow times and repairs the scan paths.
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# PCS inputs, prt_clkN
# The mean arrival is that of the capture registers u_pcs_captureN, which
# take every PCS input at its pin.
foreach port {0 1 2 3} {
    set reference [at_mean_arrival prt_clk$port]
    set pcs_inputs [get_ports "pcs${port}_data[*] pcs${port}_valid pcs${port}_sop[*] pcs${port}_eop[*] pcs${port}_link[*]"]
    set_input_delay {*}$reference -max 425 $pcs_inputs
    set_input_delay {*}$reference -min 25 $pcs_inputs
}

# Event records and trigger, core_clk
set core_reference [at_mean_arrival core_clk]
set event_outputs [get_ports {evt_valid evt_data[*] trig_out[*]}]
set_output_delay {*}$core_reference -max 400 $event_outputs
set_output_delay {*}$core_reference -min -15 $event_outputs
set_input_delay {*}$core_reference -max 400 [get_ports evt_ready]
set_input_delay {*}$core_reference -min 0 [get_ports evt_ready]

# Register and scan ports, reg_clk
set reg_reference [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack scan_out[*]}]
set_input_delay {*}$reg_reference -max 2500 $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max 2500 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# Asynchronous inputs
# Every reset pin reaches only reset synchronizers, here and in the
# partitions.
set reset_inputs [get_ports {prt_rst_n0 prt_rst_n1 prt_rst_n2 prt_rst_n3 core_rst_n reg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from $reset_inputs

# The partitions' reset pins, bounded at the block as well as at the die pin.
set partition_resets [get_pins {u_port*/prt_rst_n u_port*/core_rst_n u_port*/reg_rst_n}]
set_max_delay 941 -ignore_clock_latency -to $partition_resets
# Hold is meaningless on an asynchronous input.
set_false_path -hold -to $partition_resets

# scan_en is held at 0 in functional operation and changes only between
# shift and capture. It is bounded to half a shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
# Hold on scan_en is not checked, as for any static input.
set_false_path -hold -from [get_ports scan_en]

# Credit exchange between paired partitions
# fc_out_* of one partition reaches fc_in_* of its partner, and fc_in_ack
# returns to fc_out_ack. VL and FCCL are launched with the request, and the
# partner takes them two of its cycles after its first synchronizer stage has
# caught the request, so a path within one port period leaves them stable for
# a full period before use. A reset drops the request and leaves VL and FCCL
# as they are for five cycles, longer than this bound and the partner's three
# cycles to see the request low. The partition views count their own clock latency
# and inner paths into the arcs at these pins, and both ends are the same
# partition, so the bound covers the whole path from register to register.
set credit_inputs [get_pins {u_port*/fc_in_alive u_port*/fc_in_req u_port*/fc_in_vl[*] u_port*/fc_in_fccl[*] u_port*/fc_out_ack}]
set_max_delay 941 -ignore_clock_latency -to $credit_inputs
# The partner's synchronizers take the place of a hold check.
set_false_path -hold -to $credit_inputs

# Crossings between reg_clk and core_clk
# The register block's requests into synchronizers and its held address and
# write data towards the core domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledges and held read data from the core domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan links into and out of the capture registers
# The top's chain segments run through the capture registers on prt_clk0
# to prt_clk3: a segment enters them from a core_clk or reg_clk register,
# passes from one port's registers to the next, and leaves towards the
# reg_clk registers at the chain's end, each link behind a lockup latch
# on its launching clock. A link carries data only in shift, when every
# register takes the shift clock. In functional operation the capture
# register takes D, but the timer keeps the check at its SI pin, whose
# default setup arc in the cell's Liberty has no condition on SE, so run
# F1 timed the link from core_clk into prt_clk0 as a synchronous path and
# missed by 591 ps at SS. The links are bounded like any other crossing
# between these asynchronous clocks.
set port_clocks [get_clocks {prt_clk0 prt_clk1 prt_clk2 prt_clk3}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks {core_clk reg_clk}] -to $port_clocks
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk reg_clk}] -to $port_clocks
# Links from the capture registers towards the chain's end.
set_max_delay 941 -ignore_clock_latency -from $port_clocks -to [get_clocks reg_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from $port_clocks -to [get_clocks reg_clk]
# Links from one port's capture registers to the next port's.
foreach {launch capture} {prt_clk0 prt_clk1 prt_clk1 prt_clk2 prt_clk2 prt_clk3} {
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold relation exists between asynchronous clocks.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
