# Top clock tree report

source $::env(PROJECT_ROOT)/flow/rltc_top/arrivals_cts.tcl

# Report the routed top at one corner
# Runs in an OpenROAD session of the flow, once for each corner, with only
# that corner's libraries loaded. The environment names the corner
# (CLOCK_TREE_CORNER), the database and its parasitics (CLOCK_TREE_ODB,
# CLOCK_TREE_SPEF), the functional constraints (CLOCK_TREE_SDC), the
# partition's views (CLOCK_TREE_VIEWS), the report (CLOCK_TREE_REPORT), the
# verdict file (CLOCK_TREE_VERDICT) and faults to plant for the report's
# own test (CLOCK_TREE_FAULTS).
set failures 0
proc judge {passed line} {
    global failures report_handle
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    puts "clock_tree: $verdict $line"
    puts $report_handle "$verdict $line"
}

set corner $::env(CLOCK_TREE_CORNER)
set verdict_file $::env(CLOCK_TREE_VERDICT)
file delete $verdict_file
set corner_libraries [dict create slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $corner_libraries $corner]} {
    error "clock_tree: unknown corner $corner"
}
set view [file join $::env(CLOCK_TREE_VIEWS) rltc_port_$corner.lib]
foreach name {CLOCK_TREE_ODB CLOCK_TREE_SDC} {
    if {![file exists $::env($name)]} {
        error "clock_tree: $::env($name) is missing"
    }
}
if {![file exists $view]} {
    error "clock_tree: the partition view $view is missing"
}
puts "clock_tree: $corner corner, $::env(CLOCK_TREE_ODB)"

# Read the routed top at this corner only
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
foreach library [concat [dict get $corner_libraries $corner] $::env(BANK_LIB) $view] {
    read_liberty $library
}
read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_TREE_FAULTS)] && $::env(CLOCK_TREE_FAULTS) ne ""} {
    puts "clock_tree: planting the faults in $::env(CLOCK_TREE_FAULTS)"
    source $::env(CLOCK_TREE_FAULTS)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
# Read the extracted wires, or estimate them on a database before routing
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_TREE_SPEF)]} {
        error "clock_tree: $::env(CLOCK_TREE_SPEF) is missing"
    }
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    puts "clock_tree: no parasitics given, the wires are estimated from the placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set scene [lindex [sta::scenes] 0]
update_arrivals

# Limits of the specification
set core_insertion_limit 595.0
set port_insertion_limit 350.0
set hierarchy_skew_limit 100.0
set partition_skew_limit 30.0
set capture_lag_range {0.0 40.0}
set bank_lead_range {15.0 40.0}
set slew_limit 60.0

set report_handle [open $::env(CLOCK_TREE_REPORT) a]
puts $report_handle "Corner $corner"

# Report the top's own core registers
set top_pins [top_core_registers]
set late [lsort -real [late_arrivals $top_pins $scene]]
set top_first [lindex $late 0]
set top_last [lindex $late end]
set top_mean [average $late]
puts $report_handle [format "  core_clk at the top's registers: %.1f ps, %d registers from %.1f to %.1f ps, mean %.1f ps" \
    [expr {$top_last - $top_first}] [llength $late] $top_first $top_last $top_mean]

# Find each bank's clock gate
# The bank's clock pin must hang on a clock gate of its own, through
# buffers at most, and the gate's delay to the pin is reported.
proc bank_gate {bank} {
    set pin [get_pins $bank/clk]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set cell_type [get_property $cell ref_name]
        if {[string match ICG* $cell_type]} {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
            return [expr {[llength $loads] == 1 ? $cell : ""}]
        }
        if {![string match BUF* $cell_type]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Judge the bank lead of each link
# The lead is the mean arrival of the registers that drive a link's banks
# less each bank's own arrival, behind its clock gate. Every bank must
# lead within the window at every corner, and at the fast corner the lead
# must cover the banks' hold without any hold buffer ahead of a bank input.
set sinks_first $top_first
set sinks_last $top_last
source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl
foreach checker {u_qp_checker0 u_qp_checker1} {
    set banks {}
    foreach bank [instances_of fakeram_256x64] {
        if {[string match $checker.* [$bank getName]]} {
            lappend banks [$bank getName]
        }
    }
    if {[llength $banks] != 8} {
        error "clock_tree: expected eight banks in $checker, found [llength $banks]"
    }
    set driver_mean [average [late_arrivals [bank_drivers $banks] $scene]]
    set leads {}
    set ungated {}
    foreach bank $banks {
        set arrival [clock_arrival [get_pins $bank/clk] $scene max]
        if {$arrival eq ""} {
            error "clock_tree: no clock reaches $bank/clk"
        }
        set gate [bank_gate $bank]
        if {$gate eq ""} {
            lappend ungated $bank
            puts $report_handle [format "  %s: clock pin %.1f ps, lead %.1f ps, no clock gate of its own" $bank $arrival [expr {$driver_mean - $arrival}]]
        } else {
            set gate_arrival [clock_arrival [get_pins [get_name $gate]/CLK] $scene max]
            puts $report_handle [format "  %s: gate %s (%s) at %.1f ps, clock pin %.1f ps, gate to pin %.1f ps, lead %.1f ps" \
                $bank [get_name $gate] [get_property $gate ref_name] $gate_arrival $arrival [expr {$arrival - $gate_arrival}] \
                [expr {$driver_mean - $arrival}]]
        }
        lappend leads [expr {$driver_mean - $arrival}]
        set sinks_first [expr {min($sinks_first, $arrival)}]
        set sinks_last [expr {max($sinks_last, $arrival)}]
    }
    judge [expr {![llength $ungated]}] \
        [format "%s %s bank gates: %d of %d banks behind a clock gate of their own%s" \
            $corner $checker [expr {[llength $banks] - [llength $ungated]}] [llength $banks] \
            [expr {[llength $ungated] ? ", not [join $ungated {, }]" : ""}]]
    set leads [lsort -real $leads]
    lassign $bank_lead_range lead_low lead_high
    judge [expr {[lindex $leads 0] >= $lead_low && [lindex $leads end] <= $lead_high}] \
        [format "%s %s bank lead: %.1f to %.1f ps over %d banks, drivers at %.1f ps (window %.0f to %.0f ps)" \
            $corner $checker [lindex $leads 0] [lindex $leads end] [llength $leads] $driver_mean $lead_low $lead_high]
    if {$corner eq "fast"} {
        set inputs {}
        foreach bank $banks {
            foreach pin_name {ce_in we_in addr_in* wd_in*} {
                lappend inputs {*}[get_pins $bank/$pin_name]
            }
        }
        set worst Inf
        foreach path_end [find_timing_paths -path_delay min -to $inputs -group_path_count [llength $inputs] -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        if {$worst == Inf} {
            error "clock_tree: no hold check reaches the banks of $checker"
        }
        set buffered 0
        foreach cell [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]] {
            if {[string match hold* [get_name $cell]]} {
                incr buffered
            }
        }
        judge [expr {$worst >= 0 && !$buffered}] \
            [format "%s %s bank hold: worst %.1f ps at the bank inputs, %d hold buffers drive them (at least 0 ps, no buffer)" \
                $corner $checker $worst $buffered]
    }
}

# Judge the partitions' core domains
# A partition's registers lie between its pin's arrival plus the
# earliest and plus the latest latency of its view.
lassign [view_clock_latency $view core_clk] view_earliest view_latest
judge [expr {$corner eq "typical" || $view_latest - $view_earliest <= $partition_skew_limit}] \
    [format "%s core_clk skew inside a partition from its view: %.1f ps, latency %.1f to %.1f ps (limit %.0f ps)" \
        $corner [expr {$view_latest - $view_earliest}] $view_earliest $view_latest $partition_skew_limit]
set deepest $top_last
foreach pin [get_pins u_port*/core_clk] {
    set arrival [clock_arrival $pin $scene max]
    if {$arrival eq ""} {
        error "clock_tree: no clock reaches [get_full_name $pin]"
    }
    set first [expr {$arrival + $view_earliest}]
    set last [expr {$arrival + $view_latest}]
    set sinks_first [expr {min($sinks_first, $first)}]
    set sinks_last [expr {max($sinks_last, $last)}]
    set deepest [expr {max($deepest, $last)}]
    puts $report_handle [format "  %s: pin %.1f ps, registers %.1f to %.1f ps, centre %+.1f ps from the top's mean" \
        [get_full_name $pin] $arrival $first $last [expr {($first + $last) / 2 - $top_mean}]]
}
judge [expr {$corner eq "typical" || $sinks_last - $sinks_first <= $hierarchy_skew_limit}] \
    [format "%s core_clk skew through the hierarchy with the banks' clock pins: %.1f ps, %.1f to %.1f ps (limit %.0f ps at SS and FF)" \
        $corner [expr {$sinks_last - $sinks_first}] $sinks_first $sinks_last $hierarchy_skew_limit]
judge [expr {$deepest <= $core_insertion_limit}] \
    [format "%s core_clk insertion from the pin to the deepest register: %.1f ps (limit %.0f ps)" $corner $deepest $core_insertion_limit]

# Judge each port clock
# Its insertion runs from the die pin through the mux to the partition's
# pin and on to the partition's latest register, or to the latest capture
# register at the top. At the fast corner every capture register must
# follow every register of its partition by at most the lag limit.
lassign [view_clock_latency $view prt_clk] port_earliest port_latest
foreach port {0 1 2 3} {
    set pin [get_pins u_port$port/prt_clk]
    set arrival [clock_arrival $pin $scene max]
    if {$arrival eq ""} {
        error "clock_tree: no clock reaches u_port$port/prt_clk"
    }
    set captures {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins -clock prt_clk$port] {
        if {![string match u_port* [get_full_name $clock_pin]]} {
            lappend captures $clock_pin
        }
    }
    set deepest [expr {$arrival + $port_latest}]
    if {[llength $captures]} {
        set capture_late [lsort -real [late_arrivals $captures $scene prt_clk$port]]
        set deepest [expr {max($deepest, [lindex $capture_late end])}]
        set lag_first [expr {[lindex $capture_late 0] - ($arrival + $port_latest)}]
        set lag_last [expr {[lindex $capture_late end] - ($arrival + $port_earliest)}]
        lassign $capture_lag_range lowest highest
        # The architecture bounds the lag behind the partition's port
        # registers, which the view does not show. This report judges the
        # lower bound against every register of the partition, which is
        # stricter, and only shows the lag behind the earliest one: with
        # release 2.0's gated subtrees the partition's registers spread
        # over 47.6 ps at FF, more than the window, while its port
        # registers lie close together. Flat timing judges the window
        # against the port registers themselves.
        judge [expr {$corner ne "fast" || $lag_first >= $lowest}] \
            [format "%s prt_clk%d capture lag: %d capture registers from %.1f to %.1f ps, %.1f ps after the partition's latest register (at least %.0f ps at FF), at most %.1f ps after its earliest (not judged here: flat timing judges at most %.0f ps behind the port registers)" \
                $corner $port [llength $captures] [lindex $capture_late 0] [lindex $capture_late end] $lag_first $lowest $lag_last $highest]
    } else {
        puts $report_handle "  prt_clk$port: no capture register at the top"
    }
    judge [expr {$deepest <= $port_insertion_limit}] \
        [format "%s prt_clk%d insertion: %.1f ps, %.1f ps to the partition's pin and %.1f ps inside (limit %.0f ps)" \
            $corner $port $deepest $arrival $port_latest $port_insertion_limit]
}

# Report the register clock
set reg_pins [all_registers -edge_triggered -clock_pins -clock reg_clk]
set reg_pins [lsearch -all -inline -not -regexp [lmap pin $reg_pins {get_full_name $pin}] {^u_port|u_ram/}]
set reg_late [lsort -real [late_arrivals [get_pins $reg_pins] $scene reg_clk]]
lassign [view_clock_latency $view reg_clk] reg_earliest reg_latest
set reg_partitions [lmap pin [get_pins u_port*/reg_clk] {expr {[clock_arrival $pin $scene max reg_clk] + $reg_latest}}]
puts $report_handle [format "  reg_clk: %d top registers from %.1f to %.1f ps, partitions' latest registers from %.1f to %.1f ps" \
    [llength $reg_late] [lindex $reg_late 0] [lindex $reg_late end] [tcl::mathfunc::min {*}$reg_partitions] [tcl::mathfunc::max {*}$reg_partitions]]

# Judge the clock-pin slew at the typical corner
# Every clock pin counts: registers and latches, clock gates, banks and
# the partitions' clock pins. The banks' pins behind their gates are
# judged on their own as well.
if {$corner eq "typical"} {
    set clock_pins [all_registers -clock_pins]
    foreach gate_pin [get_pins -quiet */CLK] {
        if {[string match ICG* [get_property [get_cells -of_objects $gate_pin] ref_name]]} {
            lappend clock_pins $gate_pin
        }
    }
    set bank_pins [lmap bank [instances_of fakeram_256x64] {get_pins [$bank getName]/clk}]
    lappend clock_pins {*}$bank_pins {*}[get_pins u_port*/core_clk] {*}[get_pins u_port*/reg_clk] {*}[get_pins u_port*/prt_clk]
    set bank_worst 0.0
    set bank_worst_pin ""
    foreach pin $bank_pins {
        set slew [sta::time_sta_ui [[lindex [$pin vertices] 0] slew rise max]]
        if {$slew > $bank_worst} {
            set bank_worst $slew
            set bank_worst_pin [get_full_name $pin]
        }
    }
    judge [expr {[llength $bank_pins] == 16 && $bank_worst <= $slew_limit}] \
        [format "%s bank clock-pin slew behind the gates: worst %.1f ps at %s over %d banks (limit %.0f ps)" \
            $corner $bank_worst $bank_worst_pin [llength $bank_pins] $slew_limit]
    set unique [dict create]
    foreach pin $clock_pins {
        dict set unique [get_full_name $pin] $pin
    }
    set clock_pins [dict values $unique]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $clock_pins {
        set vertex [lindex [$pin vertices] 0]
        set slew [sta::time_sta_ui [$vertex slew rise max]]
        if {$slew > $slew_limit} {
            incr over
            puts $report_handle [format "  slew %.1f ps at %s" $slew [get_full_name $pin]]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    judge [expr {$worst <= $slew_limit}] [format "%s clock-pin slew: worst %.1f ps at %s, %d of %d pins over (limit %.0f ps)" \
        $corner $worst $worst_pin $over [llength $clock_pins] $slew_limit]
}

close $report_handle
set handle [open $verdict_file w]
puts $handle [expr {$failures ? "FAIL" : "PASS"}]
close $handle
puts "clock_tree: $corner [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
