# rltc_port functional mode

# Times are in ps and loads in fF, the units of the ASAP7 standard cell Liberty.

# Clocks
create_clock -name prt_clk -period 941.176 [get_ports prt_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [get_clocks {prt_clk core_clk}]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {prt_clk core_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The crossing buffer's macro has a typical view only, so its own delays
# take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# PCS inputs, prt_clk
# Each comes from a capture flop at the top on the same clock net, clocked
# 0 to 40 ps after this partition's registers at FF. The maximum is the
# latest arrival at SS, and the minimum the earliest at FF less 7 ps, which
# covers hold being a few ps worse in flat timing than here.
set prt_reference [at_mean_arrival prt_clk]
set pcs_inputs [get_ports {pcs_data[*] pcs_valid pcs_sop[*] pcs_eop[*] pcs_link[*]}]
set_input_delay {*}$prt_reference -max 225 $pcs_inputs
set_input_delay {*}$prt_reference -min 30 $pcs_inputs

# Credit exchange outputs, prt_clk
# 300 ps of a port period are left inside this partition, 341 ps on the top
# and 300 ps in the partner partition.
set credit_outputs [get_ports {fc_out_alive fc_out_req fc_out_vl[*] fc_out_fccl[*] fc_in_ack}]
set_output_delay {*}$prt_reference -max 611 $credit_outputs
set_output_delay {*}$prt_reference -min 0 $credit_outputs

# Summary interface, core_clk
set core_reference [at_mean_arrival core_clk]
set summary_outputs [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$core_reference -max 600 $summary_outputs
set_output_delay {*}$core_reference -min 0 $summary_outputs
set_input_delay {*}$core_reference -max 500 [get_ports sum_ready]
set_input_delay {*}$core_reference -min 0 [get_ports sum_ready]

# Register and scan ports, reg_clk
# Every chain starts and ends on a reg_clk register of the slice.
set reg_reference [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack scan_out[*]}]
set_input_delay {*}$reg_reference -max 2000 $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max 2000 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# Asynchronous inputs
# The resets and the partner's credit handshake reach only two-flop
# synchronizers, or VL and FCCL registers that the synchronized request
# qualifies. The bound keeps the partner's held VL and FCCL settled before
# its request can pass the synchronizer.
set async_inputs [get_ports {prt_rst_n core_rst_n reg_rst_n fc_in_alive fc_in_req fc_in_vl[*] fc_in_fccl[*] fc_out_ack}]
set_max_delay 300 -ignore_clock_latency -from $async_inputs
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from $async_inputs

# scan_en is held at 0 in functional operation and changes only between
# shift and capture, so it needs a bound and no hold check. It is left free
# here so that the flow times and repairs the scan paths.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en]
# Hold on scan_en is not checked, as for any static input.
set_false_path -hold -from [get_ports scan_en]

# Crossings between prt_clk and core_clk
# The crossing buffer's Gray pointers and its reset handshakes, each into a
# two-flop synchronizer. One port period bounds the skew between pointer
# bits to less than a cycle of either clock. A side clears its pointer in
# a reset only while the other side's handshake shows that side held, and
# the other side is released no sooner than two of its own edges after
# the clear leaves, so the same bound lets the cleared pointer arrive
# first even when a synchronizer resolves a cycle apart.
set_max_delay 941 -ignore_clock_latency -from [get_clocks prt_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks prt_clk] -to [get_clocks core_clk]
# The read pointer and the core side of the reset handshake.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks prt_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks prt_clk]

# Crossings between reg_clk and the other domains
# The register slice's requests into synchronizers, and its held address
# and write data, which the synchronized request qualifies.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks prt_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks prt_clk]
# The same requests, address and data towards the core domain.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledges into synchronizers and held read data from the prt domain.
set_max_delay 941 -ignore_clock_latency -from [get_clocks prt_clk] -to [get_clocks reg_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks prt_clk] -to [get_clocks reg_clk]
# Acknowledges and held read data from the core domain.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
