# Bank clock gate overhead

# Read the settings
foreach name {BANK_GATE_LIBS BANK_GATE_DECK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "bank_gate: FAIL $name is not set"
        exit 1
    }
}

# Read the kit's slow Liberty and the deck
suppress_msg 1212
foreach library $::env(BANK_GATE_LIBS) {
    if {![file readable $library]} {
        puts "bank_gate: FAIL library $library is missing"
        exit 1
    }
    read_liberty $library
}
read_verilog $::env(BANK_GATE_DECK)
link_design bank_gate_deck

# Load each output like a bank clock pin
# A bank's clock pin is 25 fF, and 5 fF stands for the short wire from a
# gate placed beside it. The 20 ps input slews stand for a strong branch
# buffer close to the gate.
create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports {clk enable}]
set_input_delay 0 -clock core_clk [get_ports enable]
set_load 30 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report the rising insertion and the enable setup of each choice
# The enable is due at the gate's clock pin by its setup, and that pin is
# ahead of the bank's by the insertion. Against the bank's own ce_in setup
# of 50 ps the enable is therefore due earlier than ce_in by the sum less
# 50 ps.
proc reported {pattern args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full
    set text [sta::redirect_string_end]
    if {![regexp $pattern $text -> value]} {
        return ""
    }
    return $value
}

set rows 0
foreach {output gate} {icgx1_bufx4f u_icgx1_bufx4f icgx1_bufx6f u_icgx1_bufx6f icgx2_bufx12f u_icgx2_bufx12f
                       icgx4 u_icgx4 icgx8dc u_icgx8dc} {
    set insertion [reported {(-?[0-9.]+)\s+data arrival time} -unconstrained -from [get_ports clk] -rise_to [get_ports $output]]
    set setup [reported {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} -to [get_pins $gate/ENA]]
    if {$insertion eq "" || $setup eq ""} {
        puts "bank_gate: FAIL $output: no path to report"
        exit 1
    }
    set setup [expr {-$setup}]
    puts [format "bank_gate: %-14s insertion %5.1f ps, enable setup %5.1f ps, enable due %5.1f ps ahead of ce_in" \
              $output $insertion $setup [expr {$insertion + $setup - 50.0}]]
    incr rows
}
puts "bank_gate: done, $rows choices"
