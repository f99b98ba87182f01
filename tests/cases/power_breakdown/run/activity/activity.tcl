set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(din)" {4e+08 0.3}
set "::so::activity(u_alpha.count\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_alpha.count\[0\]\$_DFF_P_.D)" {4e+08 0.3}
set "::so::activity(u_alpha.count\[0\]\$_DFF_P_.QN)" {5e+08 0.5}
set "::so::activity(u_alpha.count\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_alpha.count\[1\]\$_DFF_P_.D)" {5e+08 0.5}
set "::so::activity(u_alpha.count\[1\]\$_DFF_P_.QN)" {2.5e+08 0.25}
set "::so::activity(u_beta.hold\[0\]\$_DFFE_PP_.CLK)" {2e+08 0.05}
set "::so::activity(u_beta.hold\[0\]\$_DFFE_PP_.D)" {4e+08 0.3}
set "::so::activity(u_beta.hold\[0\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_beta.u_gate.CLK)" {2e+09 0.5}
set "::so::activity(u_beta.u_gate.ENA)" {2.5e+08 0.25}
set "::so::activity(u_beta.u_gate.GCLK)" {2e+08 0.05}
set "::so::activity(u_beta.u_ram.clk)" {2e+09 0.5}
set "::so::activity(u_beta.u_ram.ce_in)" {2.5e+08 0.25}
set "::so::activity(u_beta.u_ram.we_in)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
