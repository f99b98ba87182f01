# Top clock tree report

# Read one rising clock arrival of a pin at one scene
# The side is max for the latest late arrival and min for the earliest
# early one, of any clock or of the one named. An empty result means that
# no propagated clock reaches the pin.
proc clock_arrival {pin scene side {clock_name ""}} {
    set vertex [lindex [$pin vertices] 0]
    set result ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock]} {
            continue
        }
        if {$path_scene ne $scene || ($clock_name ne "" && $clock ne $clock_name)} {
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$result eq "" || ($side eq "max" && $arrival > $result) || ($side eq "min" && $arrival < $result)} {
            set result $arrival
        }
    }
    $paths finish
    return $result
}

# Average a list of numbers
proc average {values} {
    if {![llength $values]} {
        error "clock_tree: no values to average"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read the partition's own clock latency from its timing view
# write_timing_model gives each clock pin a min_clock_tree_path and a
# max_clock_tree_path arc, the earliest and latest arrival at the
# partition's registers. The result is {earliest latest} in ps for a
# rising edge.
proc view_clock_latency {liberty pin_name} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "clock_tree: $liberty has no pin $pin_name"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set latency {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) .\s*values\("([-0-9.eE]+)"\)} $kind]
        if {![regexp $pattern $body -> value]} {
            error "clock_tree: $liberty has no $kind arc on $pin_name"
        }
        lappend latency $value
    }
    return $latency
}

# Find the partition's view of a scene in the stage's library list
proc view_of_scene {scene} {
    set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $scene]
    foreach library $::env($variable) {
        if {[string match *rltc_port_*.lib $library]} {
            return $library
        }
    }
    error "clock_tree: no rltc_port view among $variable"
}

# Pick the latency that a partition's pin must be driven ahead by
# The middle of the view's earliest and latest arrival. A view without a
# tree gives an earliest arrival of 0, and then its latest counts.
proc partition_latency {scene} {
    lassign [view_clock_latency [view_of_scene $scene] core_clk] earliest latest
    if {$earliest <= 0} {
        return $latest
    }
    return [expr {($earliest + $latest) / 2.0}]
}

# List the top's own core_clk register clock pins
# Banks and partitions are left out, and so are registers that only the
# shift clock reaches.
proc top_core_registers {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        set name [get_full_name $pin]
        if {[string match u_port* $name] || [string match *u_ram/* $name]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# List the registers that drive a set of bank pins
proc bank_drivers {banks} {
    set inputs {}
    foreach bank $banks {
        foreach pin_name {ce_in we_in addr_in* wd_in*} {
            lappend inputs {*}[get_pins $bank/$pin_name]
        }
    }
    set pins {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
        if {[llength $clock_pin]} {
            lappend pins {*}$clock_pin
        }
    }
    return $pins
}

# Bring the arrivals up to date
# The path iterators read what the last timing update left, so a full
# update runs first.
proc update_arrivals {} {
    sta::worst_slack_cmd max
}

# Collect the late arrivals of a pin list at one scene
proc late_arrivals {pins scene {clock_name ""}} {
    update_arrivals
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene max $clock_name]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "clock_tree: no propagated arrival at the $scene corner"
    }
    return $arrivals
}

# Report the routed top at one corner
# Runs in an OpenROAD session of the flow, once for each corner, with only
# that corner's libraries loaded. The environment names the corner
# (CLOCK_TREE_CORNER), the database and its parasitics (CLOCK_TREE_ODB,
# CLOCK_TREE_SPEF), the functional constraints (CLOCK_TREE_SDC), the
# partition's views (CLOCK_TREE_VIEWS), the report (CLOCK_TREE_REPORT), the
# verdict file (CLOCK_TREE_VERDICT) and faults to plant for the report's
# own test (CLOCK_TREE_FAULTS).
if {[info exists ::env(CLOCK_TREE_REPORT)]} {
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
    foreach name {CLOCK_TREE_ODB CLOCK_TREE_SPEF CLOCK_TREE_SDC} {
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
    if {[info exists ::env(CLOCK_TREE_FAULTS)] && $::env(CLOCK_TREE_FAULTS) ne ""} {
        puts "clock_tree: planting the faults in $::env(CLOCK_TREE_FAULTS)"
        source $::env(CLOCK_TREE_FAULTS)
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_TREE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CLOCK_TREE_SPEF)
    set scene [lindex [sta::scenes] 0]
    update_arrivals

    # Limits of the specification
    set core_insertion_limit 595.0
    set port_insertion_limit 350.0
    set hierarchy_skew_limit 100.0
    set top_skew_limit 15.0
    set partition_skew_limit 30.0
    set lead_range {30.0 50.0}
    set slew_limit 60.0

    set report_handle [open $::env(CLOCK_TREE_REPORT) a]
    puts $report_handle "Corner $corner"

    # Judge the top's own core registers
    set top_pins [top_core_registers]
    set late [lsort -real [late_arrivals $top_pins $scene]]
    set top_first [lindex $late 0]
    set top_last [lindex $late end]
    set top_mean [average $late]
    set skewed [expr {$corner eq "typical" || $top_last - $top_first <= $top_skew_limit}]
    judge $skewed [format "%s core_clk skew among the top's registers: %.1f ps, %d registers from %.1f to %.1f ps, mean %.1f ps (limit %.0f ps at SS and FF)" \
        $corner [expr {$top_last - $top_first}] [llength $late] $top_first $top_last $top_mean $top_skew_limit]

    # Judge the bank lead of each link
    # The lead is the mean arrival of the registers that drive a link's
    # banks less each bank's own arrival.
    set sinks_first $top_first
    set sinks_last $top_last
    foreach checker {u_qp_checker0 u_qp_checker1} {
        set banks [lmap pin [get_pins $checker.*u_ram/clk] {get_full_name [get_cells -of_objects $pin]}]
        set driver_mean [average [late_arrivals [bank_drivers $banks] $scene]]
        set leads {}
        foreach bank $banks {
            set arrival [clock_arrival [get_pins $bank/clk] $scene max]
            if {$arrival eq ""} {
                error "clock_tree: no clock reaches $bank/clk"
            }
            lappend leads [expr {$driver_mean - $arrival}]
            set sinks_first [expr {min($sinks_first, $arrival)}]
            set sinks_last [expr {max($sinks_last, $arrival)}]
        }
        set leads [lsort -real $leads]
        lassign $lead_range lowest highest
        judge [expr {[lindex $leads 0] >= $lowest && [lindex $leads end] <= $highest}] \
            [format "%s %s bank lead: %.1f to %.1f ps over %d banks, drivers at %.1f ps (limit %.0f to %.0f ps)" \
                $corner $checker [lindex $leads 0] [lindex $leads end] [llength $leads] $driver_mean $lowest $highest]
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
        [format "%s core_clk skew through the hierarchy with the banks' clock pins: %.1f ps, %.1f to %.1f ps (limit %.0f ps)" \
            $corner [expr {$sinks_last - $sinks_first}] $sinks_first $sinks_last $hierarchy_skew_limit]
    judge [expr {$deepest <= $core_insertion_limit}] \
        [format "%s core_clk insertion from the pin to the deepest register: %.1f ps (limit %.0f ps)" $corner $deepest $core_insertion_limit]

    # Judge each port clock
    # Its insertion runs from the die pin through the mux to the
    # partition's pin, and on to the partition's latest register.
    lassign [view_clock_latency $view prt_clk] port_earliest port_latest
    foreach port {0 1 2 3} {
        set arrival [clock_arrival [get_pins u_port$port/prt_clk] $scene max]
        if {$arrival eq ""} {
            error "clock_tree: no clock reaches u_port$port/prt_clk"
        }
        judge [expr {$arrival + $port_latest <= $port_insertion_limit}] \
            [format "%s prt_clk%d insertion: %.1f ps, %.1f ps to the partition's pin and %.1f ps inside (limit %.0f ps)" \
                $corner $port [expr {$arrival + $port_latest}] $arrival $port_latest $port_insertion_limit]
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
    if {$corner eq "typical"} {
        set worst 0.0
        set worst_pin ""
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set slew [sta::time_sta_ui [$vertex slew rise max]]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        judge [expr {$worst <= $slew_limit}] [format "%s clock-pin slew: worst %.1f ps at %s (limit %.0f ps)" $corner $worst $worst_pin $slew_limit]
    }

    close $report_handle
    set handle [open $verdict_file w]
    puts $handle [expr {$failures ? "FAIL" : "PASS"}]
    close $handle
    puts "clock_tree: $corner [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
}
