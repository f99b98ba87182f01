# Hand-off netlist with its parasitics and constraints

set failures 0
proc fail {reason} {
    global failures
    incr failures
    puts "handoff_check: FAIL $::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER) netlist: $reason"
}

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
file delete $::env(CHECK_VERDICT)
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} {
        error "handoff_check: $::env($name) is missing"
    }
}
puts "handoff_check: $level $mode $corner, [file tail $::env(CHECK_NETLIST)] with [file tail $::env(CHECK_SPEF)] and [file tail $::env(CHECK_SDC)]"

# Read the kit's and the macros' views of this corner
# The kit's own libraries put timing groups on some output ports, and the
# reader warns of each one, so that warning alone is silenced.
suppress_msg 1212
foreach library $::env(CHECK_LIBS) {
    if {![file exists $library]} {
        error "handoff_check: $library is missing"
    }
    read_liberty $library
}

# Link the netlist
read_verilog $::env(CHECK_NETLIST)
link_design $level
set instances 0
set unlinked {}
foreach instance [get_cells *] {
    incr instances
    if {[get_lib_cells -quiet -of_objects $instance] eq ""} {
        lappend unlinked [get_name $instance]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] of $instances instances have no timing view: [lrange $unlinked 0 4]"
}
puts "handoff_check: $level links $instances instances"

# Read the parasitics and count the drivers left without them
# The clock tree's dummy loads drive no net, so they need none.
read_spef $::env(CHECK_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report could not be read"
} else {
    set missing {}
    set floating 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr floating
            continue
        }
        lappend missing $name
    }
    if {[llength $missing] || $partial} {
        fail "[llength $missing] drivers without parasitics and $partial partly without: [lrange $missing 0 4]"
    } else {
        puts "handoff_check: every driver has parasitics, $floating outputs that drive no net left aside"
    }
}

# Find the cell that drives a pin through buffers and inverters
proc driving_cell {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
            return $cell
        }
        set pin [get_pins [get_name $cell]/A]
    }
    return ""
}

# Find whether a register is clocked through a clock gate held open
# OpenSTA passes no rising edge through an ICG whose test enable or enable
# is held at 1, so the registers behind it and the scan inputs that they
# feed are left untimed in shift mode.
proc behind_open_gate {cell} {
    set clock_pin [get_pins -quiet [get_name $cell]/CLK]
    if {$clock_pin eq ""} {
        return 0
    }
    set gate [driving_cell $clock_pin]
    if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
        return 0
    }
    foreach enable {SE ENA} {
        if {[sta::pin_sim_logic_value [get_pins [get_name $gate]/$enable]] eq "1"} {
            return 1
        }
    }
    return 0
}

# An endpoint is untimed by open gates when its own register is behind
# one, or when every register that launches into it is. Release 2.0's
# register-group gates leave such endpoints behind logic as well, such as
# the credit ledger's picked_required registers in shift, which only gated
# registers feed. A port among the startpoints keeps the endpoint open.
proc untimed_by_open_gate {pin} {
    set cell [get_cells -of_objects [get_pins $pin]]
    if {[behind_open_gate $cell]} {
        return 1
    }
    set starts [get_fanin -to [get_pins $pin] -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[catch {get_cells -of_objects $start} source] || $source eq ""
                || ![behind_open_gate $source]} {
            return 0
        }
    }
    return 1
}

# Read the constraints and check what they leave open
read_sdc $::env(CHECK_SDC)
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
    fail "check_setup reports: [lrange [split $setup \n] 0 6]"
}

# Check each pin listed with several clocks
# check_setup lists register pins behind a clock mux whose select is held
# by case analysis, although one clock reaches them.
sta::redirect_string_begin
check_setup -verbose -multiple_clock
set listed [sta::redirect_string_end]
set single 0
set several {}
foreach line [split $listed "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[llength [get_property [get_pins $name] clocks]] > 1} {
        lappend several $name
    } else {
        incr single
    }
}
if {[llength $several]} {
    fail "[llength $several] register pins have several clocks: [lrange $several 0 4]"
}

# Check each endpoint listed as unconstrained
# Asynchronous inputs and the synchronizers behind them are bounded by
# set_max_delay alone. Registers behind a clock gate held open, and the
# scan inputs that such registers feed, are counted apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
set bounded 0
set gated 0
set open {}
foreach line [split $listed "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set endpoint [get_pins -quiet $name]
    set is_pin [llength $endpoint]
    if {!$is_pin} {
        set endpoint [get_ports -quiet $name]
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {$path_end ne "" && [$path_end is_path_delay]} {
        incr bounded
    } elseif {$is_pin && [untimed_by_open_gate $name]} {
        incr gated
    } else {
        lappend open $name
    }
}
if {[llength $open]} {
    fail "[llength $open] endpoints are unconstrained: [lrange $open 0 4]"
}
puts "handoff_check: $bounded endpoints bounded by set_max_delay alone, $gated untimed by clock gates held open, $single register pins listed with several clocks of which one arrives"
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set inputs [string trim [sta::redirect_string_end]]
puts "handoff_check: [expr {$inputs eq "" ? 0 : [llength [split $inputs \n]] - 1}] inputs have no input delay"

# Report the worst slacks
foreach side {max min} name {setup hold} {
    set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        fail "no $name path"
        continue
    }
    puts [format "handoff_check: %s %s %s worst %s slack %.1f ps at %s" $level $mode $corner $name \
        [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
}

set verdict [open $::env(CHECK_VERDICT) w]
puts $verdict [expr {$failures ? "FAIL" : "PASS"}]
close $verdict
puts "handoff_check: $level $mode $corner netlist [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
