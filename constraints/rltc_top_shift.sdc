# rltc_top scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 standard cell Liberty.

# Clocks
# Only reg_clk runs. The muxes at the domain roots pass it to every domain
# because scan_mode is held at 1 below.
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so their own delays take 10% each
# way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Mode
# scan_mode puts reg_clk on every domain's clock mux.
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival reg_clk]

# Scan ports
set_input_delay {*}$reference -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[*]}]

# Static and asynchronous inputs
# The PCS clocks and core_clk are stopped in shift, so the PCS inputs and
# evt_ready hold still. The resets stay asynchronous as in func.
set quiet_inputs [get_ports {pcs*_data[*] pcs*_valid pcs*_sop[*] pcs*_eop[*] pcs*_link[*] evt_ready prt_rst_n0 prt_rst_n1 prt_rst_n2 prt_rst_n3 core_rst_n reg_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $quiet_inputs
# Hold is meaningless on a static or asynchronous input.
set_false_path -hold -from $quiet_inputs

# Functional ports
# The register port reaches only D pins, and scan_en selects SI at every one
# of them. The event and register outputs come from shifting registers, and
# what they carry is not used outside in shift. All keep a bound of one
# shift period and no hold.
set functional_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# scan_en selects SI at every register these inputs reach.
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports {reg_rdata[*] reg_ack evt_valid evt_data[*] trig_out[*]}]
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
# Nothing outside captures these outputs in shift.
set_false_path -hold -to $functional_outputs

# The partitions' asynchronous pins keep their functional bounds.
set partition_async_pins [get_pins {u_port*/prt_rst_n u_port*/core_rst_n u_port*/reg_rst_n u_port*/fc_in_alive u_port*/fc_in_req u_port*/fc_in_vl[*] u_port*/fc_in_fccl[*] u_port*/fc_out_ack}]
set_max_delay 941 -ignore_clock_latency -to $partition_async_pins
# The partner's synchronizers take the place of a hold check.
set_false_path -hold -to $partition_async_pins

# Cross-domain capture registers
# Each register's domain is the cell or pin that its clock network starts
# from, found by walking back through buffers, inverters and clock gates.
# At the top that is a domain's clock mux or the reg_clk pin.
proc clock_root {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} {
            return [get_name $port]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {![llength $input]} {
            set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
        if {[llength $input] != 1} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects $input]
    }
}

set domain_of {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    dict set domain_of [get_full_name [get_cells -of_objects $clock_pin]] [clock_root $clock_pin]
}

# In func these paths cross between asynchronous domains. In shift they
# become reg_clk paths with the skew between the domains' branches, but
# scan_en selects SI at every such scan flop, so D captures nothing.
set capture_pins {}
foreach root [lsort -unique [dict values $domain_of]] {
    set launch_pins {}
    foreach output_pin [all_registers -edge_triggered -output_pins] {
        set cell [get_full_name [get_cells -of_objects $output_pin]]
        if {[dict get $domain_of $cell] eq $root} {
            lappend launch_pins $output_pin
        }
    }
    if {![llength $launch_pins]} {
        continue
    }
    foreach endpoint [get_fanout -from $launch_pins -endpoints_only -flat] {
        if {[get_property $endpoint lib_pin_name] ne "D"} {
            continue
        }
        set cell [get_cells -of_objects $endpoint]
        if {![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]]} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $root} {
            lappend capture_pins $endpoint
        }
    }
}
if {[llength $capture_pins]} {
    # Review finding R12: scan_en selects SI, so these D pins capture nothing
    # in shift. make scan-select-proof and the flow's scan enable check prove it.
    set_false_path -to $capture_pins
}

# Cross-domain clock gate enables
# scan_en holds SE at 1 at every clock gate on it, and the gate then passes
# reg_clk whatever ENA holds (make gate-enable-proof), so an enable that
# another domain's branch drives captures nothing in shift either. The
# banks' gates have SE tied to 0 and keep their enables timed.
proc test_enable_source {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} {
            return [get_name $port]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

set gate_enables {}
foreach enable [get_pins -quiet */ENA] {
    set gate [get_cells -quiet -of_objects $enable]
    if {[llength $gate] != 1 || ![string match ICGx* [get_property $gate ref_name]]} {
        continue
    }
    if {[test_enable_source [get_pins -of_objects $gate -filter "lib_pin_name == SE"]] ne "scan_en"} {
        continue
    }
    set root [clock_root [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $start]
        if {[llength $cell] != 1} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $root} {
            lappend gate_enables $enable
            break
        }
    }
}
if {[llength $gate_enables]} {
    # SE at 1 opens the gate, so these enables time nothing in shift.
    set_false_path -to $gate_enables
}
