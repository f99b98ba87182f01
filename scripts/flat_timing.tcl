# Flat timing across the hierarchy

# Count and print each failure
set failures 0
proc fail {reason} {
    global failures
    incr failures
    puts "flat_timing: FAIL $reason"
}

# Read the settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_NETLIST FLAT_PORT_SPEF
              FLAT_SDC FLAT_REPORT FLAT_SUMMARY FLAT_VERDICT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL $name is not set"
        exit 1
    }
}
# The constraints run in the same global scope and set variables of
# their own, so this script's names start with flat_ where they must last.
set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set flat_label "$flat_mode $flat_corner"
file delete $::env(FLAT_VERDICT)
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_NETLIST FLAT_PORT_SPEF FLAT_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        puts "flat_timing: FAIL $flat_label: $::env($name) is missing or empty"
        exit 1
    }
}
puts "flat_timing: $flat_label, top [file normalize $::env(FLAT_TOP_NETLIST)], partition [file normalize $::env(FLAT_PORT_NETLIST)]"
set partitions {u_port0 u_port1 u_port2 u_port3}

# Time the session
set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# Read the libraries of this corner alone
# The kit's Liberty repeats one harmless warning on every output pin.
suppress_msg 1212
set library_count 0
foreach library $::env(FLAT_LIBS) {
    if {![file readable $library]} {
        puts "flat_timing: FAIL $flat_label: library $library is missing"
        exit 1
    }
    read_liberty $library
    incr library_count
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    if {![llength [get_lib_cells -quiet */$macro]]} {
        puts "flat_timing: FAIL $flat_label: no Liberty of $macro among the libraries"
        exit 1
    }
}
if {[llength [get_lib_cells -quiet */rltc_port]]} {
    puts "flat_timing: FAIL $flat_label: a Liberty view of rltc_port is loaded, and the partitions must be netlists"
    exit 1
}
puts "flat_timing: $library_count libraries read ([elapsed])"

# Link the top with the four partitions as netlists
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes rltc_top]} {
    puts "flat_timing: FAIL $flat_label: the top does not link"
    exit 1
}
set leaf_total [llength [get_cells -hierarchical *]]
foreach partition $partitions {
    set inside [llength [get_cells -quiet $partition/*]]
    if {$inside < 1000} {
        puts "flat_timing: FAIL $flat_label: $partition holds $inside cells and is not linked as a netlist"
        exit 1
    }
}
puts "flat_timing: linked, $leaf_total leaf cells, [llength [get_cells u_port0/*]] in each partition ([elapsed])"

# Read the parasitics, the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PORT_SPEF)
}

# Check that every driven net got its parasitics
# A driver without a load needs none: the tree builder's dummy loads
# (clkload) and unused bank outputs. Any other unannotated driver means
# that SPEF and netlist names differ.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set floating 0
set counted ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> counted]} {
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        if {$partial > 0} {
            fail "$flat_label: $partial drivers are partly annotated"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "$flat_label: unannotated driver line not understood: $line"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] < 2 && ![llength [get_ports -quiet -of_objects $net]])} {
        incr floating
    } else {
        lappend unannotated $name
    }
}
if {$counted eq ""} {
    fail "$flat_label: the annotation report has no count line"
} elseif {$counted != $floating + [llength $unannotated]} {
    fail "$flat_label: the annotation report counts $counted unannotated drivers and lists [expr {$floating + [llength $unannotated]}]"
}
if {[llength $unannotated]} {
    fail "$flat_label: [llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0]"
}
puts "flat_timing: parasitics read, $floating drivers without a load need none, [llength $unannotated] unannotated ([elapsed])"

# Sort the partitions' registers into their functional domains
# The functional clocks are defined for a moment with scan_mode at 0, and a
# register's domain is the one clock that reaches its clock pin. all_registers
# -clock would not do here, because it ignores the case analysis on the
# clock muxes. A cell reached by two clocks (the crossing buffer's macro) is
# left out, so paths into it keep the top's constraints alone.
set_case_analysis 0 [get_ports scan_mode]
foreach clock {prt_clk0 prt_clk1 prt_clk2 prt_clk3 core_clk reg_clk} {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set flat_domains {}
set flat_mixed {}
set top_domains {}
set flat_clock_pins {}
foreach clock_pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $clock_pin]]
    dict set flat_clock_pins $cell $clock_pin
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
    }
    set clocks [lsort -unique $clocks]
    if {![string match {u_port[0-3]/*} $cell]} {
        dict set top_domains $cell $clocks
        continue
    }
    if {[llength $clocks] != 1 || ([dict exists $flat_domains $cell] && [dict get $flat_domains $cell] ne $clocks)} {
        dict set flat_mixed $cell 1
    }
    dict set flat_domains $cell $clocks
}
foreach cell [dict keys $flat_mixed] {
    dict unset flat_domains $cell
}
delete_clock [all_clocks]
unset_case_analysis [get_ports scan_mode]
set counts {}
dict for {cell clock} $flat_domains {
    dict incr counts [regsub {[0-3]$} $clock N]
}
set sorted {}
dict for {clock count} $counts {
    lappend sorted "$count on $clock"
}
puts "flat_timing: partition registers by domain: [join [lsort $sorted] {, }], [dict size $flat_mixed] on two clocks left out"
if {![dict exists $counts prt_clkN] || ![dict exists $counts core_clk] || ![dict exists $counts reg_clk]} {
    fail "$flat_label: the partitions' registers could not be sorted into their domains"
}

# Find the PCS capture registers
# Every PCS input must reach only D pins of top registers on its own port
# clock, and every pcs pin of the partition must be fed from those
# registers alone and reach only the partition's registers on that clock.
# The capture registers' other fanout is left alone, because the scan chain
# runs from them to the next scan flop.
proc owner_of {object} {
    if {[catch {get_full_name [get_cells -of_objects $object]} name]} {
        return ""
    }
    return $name
}

proc pcs_inputs_of {index} {
    return [get_ports "pcs${index}_data[*] pcs${index}_valid pcs${index}_sop[*] pcs${index}_eop[*] pcs${index}_link[*]"]
}

proc partition_pcs_pins_of {index} {
    return [get_pins "u_port$index/pcs_data[*] u_port$index/pcs_valid u_port$index/pcs_sop[*] u_port$index/pcs_eop[*] u_port$index/pcs_link[*]"]
}

set flat_capture {}
set flat_receivers {}
foreach index {0 1 2 3} {
    set captures {}
    set strays {}
    foreach input [pcs_inputs_of $index] {
        set endpoints [get_fanout -from $input -endpoints_only -flat]
        if {![llength $endpoints]} {
            lappend strays "[get_full_name $input] reaches no register"
        }
        foreach endpoint $endpoints {
            set cell [owner_of $endpoint]
            if {[dict exists $top_domains $cell] && [dict get $top_domains $cell] eq "prt_clk$index"
                    && [get_property $endpoint lib_pin_name] eq "D"} {
                dict set captures $cell [get_cells -of_objects $endpoint]
            } else {
                lappend strays "[get_full_name $input] reaches [get_full_name $endpoint]"
            }
        }
    }

    # Pair each capture register with the partition registers it feeds
    set receivers {}
    set feeding {}
    foreach pin [partition_pcs_pins_of $index] {
        set feeders {}
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set feeder [owner_of $start]
            if {[dict exists $captures $feeder]} {
                lappend feeders $feeder
                dict set feeding $feeder 1
            } else {
                lappend strays "[get_full_name $pin] is fed from [get_full_name $start]"
            }
        }
        set endpoints [get_fanout -from $pin -endpoints_only -flat]
        if {![llength $endpoints]} {
            lappend strays "[get_full_name $pin] reaches no register"
        }
        foreach endpoint $endpoints {
            set receiver [owner_of $endpoint]
            if {![dict exists $flat_domains $receiver] || [dict get $flat_domains $receiver] ne "prt_clk$index"
                    || ![string match "u_port$index/*" $receiver]} {
                lappend strays "[get_full_name $pin] reaches [get_full_name $endpoint]"
                continue
            }
            foreach feeder $feeders {
                lappend receivers [list $feeder $receiver $endpoint]
            }
        }
    }
    foreach name [dict keys $captures] {
        if {![dict exists $feeding $name]} {
            lappend strays "capture register $name feeds no pcs pin of u_port$index"
        }
    }

    set receiver_count [llength [lsort -unique [lmap pair $receivers {lindex $pair 1}]]]
    puts "flat_timing: pcs$index: [dict size $captures] capture registers on prt_clk$index feed $receiver_count registers of u_port$index, [llength $strays] connections outside that path"
    if {![dict size $captures]} {
        fail "$flat_label: no capture register takes the pcs$index inputs"
    }
    if {[llength $strays]} {
        fail "$flat_label: [llength $strays] PCS connections of pcs$index do not run through its capture registers, first: [lindex $strays 0]"
    }
    dict set flat_capture $index $captures
    dict set flat_receivers $index $receivers
}

# Plant the faults of the script's own test
if {[info exists ::env(FLAT_FAULTS)] && $::env(FLAT_FAULTS) ne ""} {
    puts "flat_timing: planting the faults of $::env(FLAT_FAULTS)"
    source $::env(FLAT_FAULTS)
}

# Find the capture paths' D pins that only their own port clock launches
# The shift constraints find a register's domain by walking back its clock
# net, and the walk stops at a partition pin, so in a flat session every
# top register seems to cross into a partition. These D pins are taken out
# of the resulting false path, so that the capture paths are timed in shift
# as the partition's own registers on the same clock are.
set flat_same_domain {}
if {$flat_mode eq "shift"} {
    foreach index {0 1 2 3} {
        foreach pair [dict get $flat_receivers $index] {
            set endpoint [lindex $pair 2]
            set launches {}
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                set cell [owner_of $start]
                if {[dict exists $top_domains $cell]} {
                    dict set launches [dict get $top_domains $cell] 1
                } elseif {[dict exists $flat_domains $cell]} {
                    dict set launches [dict get $flat_domains $cell] 1
                } else {
                    dict set launches unknown 1
                }
            }
            if {[dict keys $launches] eq "prt_clk$index"} {
                dict set flat_same_domain [get_full_name $endpoint] 1
            }
        }
    }
    puts "flat_timing: [dict size $flat_same_domain] D pins of the capture paths are launched from their own port clock alone"
}

# Pass partition pins in the constraints as -through
# A partition pin is no endpoint in a flat netlist. OpenSTA drops it from
# -to or -from with a warning, and an exception whose list empties that way
# covers every path. Such a list is therefore passed as -through, which
# keeps the constraint on exactly the paths across those pins.
proc flat_partition_pins {objects} {
    if {![llength $objects]} {
        return 0
    }
    foreach object $objects {
        if {[catch {get_full_name [get_cells -of_objects $object]} owner] || $owner ni {u_port0 u_port1 u_port2 u_port3}} {
            return 0
        }
    }
    return 1
}

proc flat_exception {command arguments} {
    global flat_same_domain

    # Keep the capture paths' D pins out of the shift false path
    if {$command eq "set_false_path" && [llength $arguments] == 2 && [lindex $arguments 0] eq "-to" && [dict size $flat_same_domain]} {
        set kept {}
        foreach pin [lindex $arguments 1] {
            if {![dict exists $flat_same_domain [get_full_name $pin]]} {
                lappend kept $pin
            }
        }
        set timed [expr {[llength [lindex $arguments 1]] - [llength $kept]}]
        if {$timed} {
            puts "flat_timing: set_false_path -to keeps $timed D pins of the capture paths timed"
            if {![llength $kept]} {
                return
            }
            lset arguments 1 $kept
        }
    }

    # Pass partition pins as -through
    foreach option {-to -from} {
        set index [lsearch -exact $arguments $option]
        if {$index >= 0 && [flat_partition_pins [lindex $arguments $index+1]]} {
            lset arguments $index -through
            puts "flat_timing: $command $option with [llength [lindex $arguments $index+1]] partition pins taken as -through"
        }
    }
    # OpenSTA parses each calling command as a list to name the SDC line in
    # its messages, and {*} breaks that parse.
    eval [linsert $arguments 0 flat_sdc_$command]
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command flat_sdc_$command
    proc $command {args} "flat_exception $command \$args"
}

# Read a clock pin's rising arrivals of one clock
# The result is {earliest latest} in ps over the early and late paths, or
# empty when the clock does not reach the pin propagated.
proc clock_arrivals {pin clock} {
    set earliest ""
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
                continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$side eq "min" && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
            }
            if {$side eq "max" && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
            }
        }
        $paths finish
    }
    if {$earliest eq "" || $latest eq ""} {
        return {}
    }
    return [list $earliest $latest]
}

proc clock_middle {pin clock} {
    set arrivals [clock_arrivals $pin $clock]
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
}

# Pick the top register nearest the mean arrival of the top's own registers
# The mean leaves out the partitions and the banks, as the sign-off command
# leaves out hardened blocks. On prt_clkN the top's own registers are the
# capture registers.
proc own_reference {clock chosen} {
    global flat_clock_pins
    sta::worst_slack_cmd max
    set middles {}
    dict for {name pin} $flat_clock_pins {
        if {[string match {u_port[0-3]/*} $name] || [get_property [get_cells -of_objects $pin] ref_name] in {fakeram_256x64 fakeregfile_64x64}} {
            continue
        }
        set middle [clock_middle $pin $clock]
        if {$middle ne ""} {
            dict set middles $name $middle
        }
    }
    if {![dict size $middles]} {
        puts "flat_timing: $clock reaches none of the top's own registers, so its budgets keep the reference of the constraints"
        return ""
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
    set nearest ""
    dict for {name middle} $middles {
        if {$nearest eq "" || abs($middle - $mean) < abs([dict get $middles $nearest] - $mean)} {
            set nearest $name
        }
    }
    set chosen_middle [clock_middle $chosen $clock]
    puts [format "flat_timing: %s budgets count from %s at %.1f ps, the mean of %d top registers %.1f ps, in place of %s at %s ps" \
        $clock $nearest [dict get $middles $nearest] [dict size $middles] $mean [get_full_name $chosen] \
        [expr {$chosen_middle eq "" ? "no arrival" : [format %.1f $chosen_middle]}]]
    return [dict get $flat_clock_pins $nearest]
}

# Count the port budgets from the top's own registers
# In a flat session at_mean_arrival averages every register of a clock, the
# partitions' and the banks' among them, while the top's sign-off averages
# the top's own registers. The reference pin of every port delay is
# therefore moved to the top register nearest their mean.
set flat_references {}
proc flat_port_delay {command arguments} {
    global flat_references
    set option [lsearch -exact $arguments -reference_pin]
    set clock_option [lsearch -exact $arguments -clock]
    if {$option >= 0 && $clock_option >= 0} {
        set clock [lindex $arguments $clock_option+1]
        if {![catch {get_name $clock} name]} {
            set clock $name
        }
        if {![dict exists $flat_references $clock]} {
            dict set flat_references $clock [own_reference $clock [lindex $arguments $option+1]]
        }
        set reference [dict get $flat_references $clock]
        if {$reference ne ""} {
            lset arguments $option+1 $reference
        }
    }
    eval [linsert $arguments 0 flat_sdc_$command]
}

foreach command {set_input_delay set_output_delay} {
    rename $command flat_sdc_$command
    proc $command {args} "flat_port_delay $command \$args"
}

# Read the top's constraints on the built trees
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read from $::env(FLAT_SDC) ([elapsed])"

# Hold scan_en at 0 in functional mode
# The flow's constraints leave it free so that its repairs see the shift
# paths. With scan_en at 0 the timer still checks each scan flop's SI pin,
# whose default setup arc has no condition on SE, so the chain links
# between domains stay timed here as in the sign-off command's functional
# mode, under the functional constraints' bounds on those crossings.
if {$flat_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Free the clock gates in shift
source [file join [file dirname [info script]] shift_clock_gates.tcl]
if {$flat_mode eq "shift"} {
    set gate_enables [free_clock_gate_enables]
    puts "flat_timing: scan_en held at 1 on [llength [dict get $gate_enables held]] pins in its place, [llength [dict get $gate_enables freed]] clock gate SE pins left free"
    if {![llength [dict get $gate_enables held]]} {
        fail "$flat_label: scan_en reaches no scan flop's SE pin"
    }
    if {[llength [dict get $gate_enables other]]} {
        fail "$flat_label: scan_en reaches [llength [dict get $gate_enables other]] pins of another kind, first [lindex [dict get $gate_enables other] 0]"
    }
}
if {$flat_mode eq "func"} {
    foreach index {0 1 2 3} {
        if {[dict size [dict get $flat_capture $index]]
                && (![dict exists $flat_references prt_clk$index] || [dict get $flat_references prt_clk$index] eq "")} {
            fail "$flat_label: the pcs$index input delays do not count from the capture registers"
        }
    }
}

# Add the partitions' own exceptions
# The partitions' crossings are in their own SDC, which a flat session
# does not read. They are restated here on leaf pins with the same bounds
# and reasons.
if {$flat_mode eq "func"} {
    set capture_pins {}
    foreach pin [all_registers -data_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flat_domains $cell]} {
            dict lappend capture_pins "[string range $cell 0 6] [dict get $flat_domains $cell]" $pin
        }
    }
    set crossing_count 0
    foreach index {0 1 2 3} {
        set domains [list prt_clk$index core_clk reg_clk]
        foreach capture $domains {
            if {![dict exists $capture_pins "u_port$index $capture"]} {
                continue
            }
            set pins [dict get $capture_pins "u_port$index $capture"]
            foreach launch $domains {
                if {$launch eq $capture} {
                    continue
                }
                # Each crossing inside a partition ends in a two-flop
                # synchronizer or a register that a synchronized request
                # qualifies, bounded to one port period as in the partition.
                set_max_delay 941 -ignore_clock_latency -from [get_clocks $launch] -to $pins
                # No hold relation exists between asynchronous clocks.
                set_false_path -hold -from [get_clocks $launch] -to $pins
                incr crossing_count
            }
        }
    }
    puts "flat_timing: $crossing_count crossings between the partitions' own domains bounded"
} else {
    set cross_domain {}
    foreach index {0 1 2 3} {
        foreach launch [list prt_clk$index core_clk reg_clk] {
            set launch_pins {}
            dict for {name clock} $flat_domains {
                if {$clock eq $launch && [string match "u_port$index/*" $name]} {
                    lappend launch_pins {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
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
                set name [get_full_name $cell]
                if {![dict exists $flat_domains $name] || [dict get $flat_domains $name] eq $launch} {
                    continue
                }
                if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]]} {
                    lappend cross_domain $endpoint
                }
            }
        }
    }
    if {[llength $cross_domain]} {
        # Review finding R12, as in the partition's shift constraints:
        # scan_en selects SI, so these D pins capture nothing in shift.
        set_false_path -to $cross_domain
    }
    puts "flat_timing: [llength $cross_domain] cross-domain D pins inside the partitions take no check in shift"
}
puts "flat_timing: partition exceptions set ([elapsed])"

# Collect the failing endpoints of one kind of check
proc failing_endpoints {delay args} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$args -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        dict set pins [get_full_name [$path_end pin]] 1
    }
    return [dict size $pins]
}

proc worst_slack_of {delay args} {
    set path_end [lindex [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path_end slack]]
}

# Time the whole design
set setup_worst [worst_slack_of max]
set hold_worst [worst_slack_of min]
if {$setup_worst eq "" || $hold_worst eq ""} {
    fail "$flat_label: no setup or no hold path was found"
    set setup_worst 0
    set hold_worst 0
}
set setup_failing [failing_endpoints max]
set hold_failing [failing_endpoints min]
puts [format "flat_timing: %s: setup worst %.1f ps, %d failing endpoints; hold worst %.1f ps, %d failing endpoints (%s)" \
    $flat_label $setup_worst $setup_failing $hold_worst $hold_failing [elapsed]]
if {$setup_worst < 0 || $setup_failing} {
    fail [format "%s: setup slack %.1f ps at %d endpoints" $flat_label $setup_worst $setup_failing]
}
if {$hold_worst < 0 || $hold_failing} {
    fail [format "%s: hold slack %.1f ps at %d endpoints" $flat_label $hold_worst $hold_failing]
}

# Check that a clock reaches every register
lassign [unclocked_register_pins] clock_pins unclocked
if {!$clock_pins} {
    fail "$flat_label: no register clock pin found"
} elseif {[llength $unclocked]} {
    fail "$flat_label: [llength $unclocked] of $clock_pins register clock pins get no clock edge, first [lindex $unclocked 0]"
}
puts "flat_timing: $flat_label: [expr {$clock_pins - [llength $unclocked]}] of $clock_pins register clock pins clocked ([elapsed])"

# List the endpoints that are no scan flop's D pin
# The shift constraints make every cross-domain D pin of a scan flop a
# false path (review finding R12), so a path without timing in shift must
# end at such pins alone.
proc other_than_scan_d {endpoints} {
    set other {}
    foreach endpoint $endpoints {
        set cell [get_cells -of_objects $endpoint]
        if {[get_property $endpoint lib_pin_name] ne "D" || ![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]]} {
            lappend other [get_full_name $endpoint]
        }
    }
    return $other
}

# Time the PCS inputs from the die pins to the capture registers
# In shift the PCS clocks are stopped and the constraints hold the inputs
# static, so only functional mode times them.
set pins_setup_worst ""
set pins_hold_worst ""
set pins_failing 0
set pcs_lines {}
foreach index {0 1 2 3} {
    if {$flat_mode ne "func" || ![dict size [dict get $flat_capture $index]]} {
        continue
    }
    set inputs [pcs_inputs_of $index]
    set setup [worst_slack_of max -from $inputs]
    set hold [worst_slack_of min -from $inputs]
    if {$setup eq "" || $hold eq ""} {
        fail "$flat_label: no timed path from the pcs$index inputs"
        continue
    }
    set failing [expr {[failing_endpoints max -from $inputs] + [failing_endpoints min -from $inputs]}]
    lappend pcs_lines [format "pcs%d pins to the capture registers: setup worst %.1f ps, hold worst %.1f ps, %d failing endpoints" \
        $index $setup $hold $failing]
    puts "flat_timing: $flat_label: [lindex $pcs_lines end]"
    if {$setup < 0 || $hold < 0 || $failing} {
        fail [format "%s: pcs%d pins to the capture registers: setup %.1f ps, hold %.1f ps" $flat_label $index $setup $hold]
    }
    if {$pins_setup_worst eq "" || $setup < $pins_setup_worst} {
        set pins_setup_worst $setup
    }
    if {$pins_hold_worst eq "" || $hold < $pins_hold_worst} {
        set pins_hold_worst $hold
    }
    incr pins_failing $failing
}
if {$flat_mode eq "shift"} {
    lappend pcs_lines "PCS pins to the capture registers: not timed, the PCS inputs are static in shift"
    puts "flat_timing: $flat_label: [lindex $pcs_lines end]"
}

# Time the capture registers into each partition
# The top alone, on the partitions' Liberty views, cannot judge the hold of
# these paths.
set capture_setup_worst ""
set capture_hold_worst ""
set capture_failing 0
foreach index {0 1 2 3} {
    set captures [dict values [dict get $flat_capture $index]]
    if {![llength $captures]} {
        continue
    }
    set through [partition_pcs_pins_of $index]
    set setup [worst_slack_of max -from $captures -through $through]
    set hold [worst_slack_of min -from $captures -through $through]
    if {$setup eq "" && $hold eq "" && $flat_mode eq "shift"} {
        set other [other_than_scan_d [lmap pair [dict get $flat_receivers $index] {lindex $pair 2}]]
        if {[llength $other]} {
            fail "$flat_label: no timed path from the pcs$index capture registers into u_port$index, though [llength $other] of its endpoints are no scan flop's D pin, first [lindex $other 0]"
        } else {
            lappend pcs_lines "pcs$index capture registers into u_port$index: not timed, every endpoint is a scan flop's D pin and a false path in shift"
            puts "flat_timing: $flat_label: [lindex $pcs_lines end]"
        }
        continue
    }
    if {$setup eq "" || $hold eq ""} {
        fail "$flat_label: no timed [expr {$setup eq "" ? "setup" : "hold"}] path from the pcs$index capture registers into u_port$index"
        continue
    }
    set failing [expr {[failing_endpoints max -from $captures -through $through] + [failing_endpoints min -from $captures -through $through]}]
    lappend pcs_lines [format "pcs%d capture registers into u_port%d: setup worst %.1f ps, hold worst %.1f ps, %d failing endpoints" \
        $index $index $setup $hold $failing]
    puts "flat_timing: $flat_label: [lindex $pcs_lines end]"
    if {$setup < 0 || $hold < 0 || $failing} {
        fail [format "%s: pcs%d capture registers into u_port%d: setup %.1f ps, hold %.1f ps" $flat_label $index $index $setup $hold]
    }
    if {$capture_setup_worst eq "" || $setup < $capture_setup_worst} {
        set capture_setup_worst $setup
    }
    if {$capture_hold_worst eq "" || $hold < $capture_hold_worst} {
        set capture_hold_worst $hold
    }
    incr capture_failing $failing
}

# Measure the capture registers' clock against the partition's
# The lag is each capture register's clock arrival less that of every
# partition register it feeds, each taken midway between its early and
# late arrival. It is judged at FF, where hold is tightest, and shown at SS.
# Insertion is the latest late arrival from the die pin, at the capture
# registers and at the partition's port registers alike.
set lag_limits {0.0 40.0}
set insertion_limit 350.0
set lag_low ""
set lag_high ""
set insertion_worst ""
foreach index {0 1 2 3} {
    set receivers [dict get $flat_receivers $index]
    if {$flat_mode ne "func" || ![llength $receivers]} {
        continue
    }
    set clock prt_clk$index
    set middles {}
    set latest {}
    set missing {}
    foreach name [lsort -unique [concat [lmap pair $receivers {lindex $pair 0}] [lmap pair $receivers {lindex $pair 1}]]] {
        set arrivals [clock_arrivals [dict get $flat_clock_pins $name] $clock]
        if {![llength $arrivals]} {
            lappend missing $name
            continue
        }
        dict set middles $name [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
        dict set latest $name [lindex $arrivals 1]
    }
    if {[llength $missing]} {
        fail "$flat_label: $clock does not reach [llength $missing] capture or port registers, first [lindex $missing 0]"
        continue
    }
    set lags {}
    foreach pair $receivers {
        lassign $pair capture receiver
        lappend lags [expr {[dict get $middles $capture] - [dict get $middles $receiver]}]
    }
    set lags [lsort -real $lags]
    set capture_latest [tcl::mathfunc::max {*}[lmap pair $receivers {dict get $latest [lindex $pair 0]}]]
    set port_latest [tcl::mathfunc::max {*}[lmap pair $receivers {dict get $latest [lindex $pair 1]}]]
    lappend pcs_lines [format "pcs%d clock: capture registers lag u_port%d's port registers by %.1f to %.1f ps over %d pairs, insertion %.1f ps at the capture registers and %.1f ps at the port registers" \
        $index $index [lindex $lags 0] [lindex $lags end] [llength $lags] $capture_latest $port_latest]
    puts "flat_timing: $flat_label: [lindex $pcs_lines end]"
    if {$flat_corner eq "fast" && ([lindex $lags 0] < [lindex $lag_limits 0] || [lindex $lags end] > [lindex $lag_limits 1])} {
        fail [format "%s: pcs%d clock lag %.1f to %.1f ps, outside %.0f to %.0f ps" $flat_label $index [lindex $lags 0] [lindex $lags end] {*}$lag_limits]
    }
    foreach {where value} [list "capture registers" $capture_latest "port registers" $port_latest] {
        if {$value > $insertion_limit} {
            fail [format "%s: pcs%d clock insertion %.1f ps at the %s, above %.0f ps" $flat_label $index $value $where $insertion_limit]
        }
    }
    if {$lag_low eq "" || [lindex $lags 0] < $lag_low} {
        set lag_low [lindex $lags 0]
    }
    if {$lag_high eq "" || [lindex $lags end] > $lag_high} {
        set lag_high [lindex $lags end]
    }
    set highest [expr {max($capture_latest, $port_latest)}]
    if {$insertion_worst eq "" || $highest > $insertion_worst} {
        set insertion_worst $highest
    }
}

# Time the credit handshake between paired partitions
# The top's constraints bound these paths from register to register.
set credit_worst ""
set credit_failing 0
set credit_lines {}
foreach {sender receiver} {u_port0 u_port1 u_port1 u_port0 u_port2 u_port3 u_port3 u_port2} {
    set into [get_pins "$receiver/fc_in_alive $receiver/fc_in_req $receiver/fc_in_vl[*] $receiver/fc_in_fccl[*] $sender/fc_out_ack"]
    set setup [worst_slack_of max -through $into]
    if {$setup eq "" && $flat_mode eq "shift"} {
        # The synchronizers at the end of these paths are scan flops.
        set other [other_than_scan_d [get_fanout -from $into -endpoints_only -flat]]
        if {[llength $other]} {
            fail "$flat_label: no timed credit path from $sender to $receiver, though [llength $other] of its endpoints are no scan flop's D pin, first [lindex $other 0]"
        } else {
            lappend credit_lines "$sender to $receiver: not timed, every endpoint is a scan flop's D pin and a false path in shift"
            puts "flat_timing: $flat_label: [lindex $credit_lines end]"
        }
        continue
    }
    if {$setup eq ""} {
        fail "$flat_label: no timed credit path from $sender to $receiver"
        continue
    }
    set hold_checked [llength [find_timing_paths -path_delay min -through $into -group_path_count 1]]
    set failing [failing_endpoints max -through $into]
    lappend credit_lines [format "%s to %s: setup worst %.1f ps, %d failing endpoints, %d hold paths checked" \
        $sender $receiver $setup $failing $hold_checked]
    puts "flat_timing: $flat_label: [lindex $credit_lines end]"
    if {$setup < 0 || $failing} {
        fail [format "%s: credit paths %s to %s: slack %.1f ps" $flat_label $sender $receiver $setup]
    }
    if {$credit_worst eq "" || $setup < $credit_worst} {
        set credit_worst $setup
    }
    incr credit_failing $failing
}

# Write the report
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, $flat_label"
puts $report "top netlist [file normalize $::env(FLAT_TOP_NETLIST)]"
puts $report "partition netlist [file normalize $::env(FLAT_PORT_NETLIST)]"
puts $report "constraints $::env(FLAT_SDC)"
puts $report ""
puts $report [format "setup worst %.1f ps, %d failing endpoints" $setup_worst $setup_failing]
puts $report [format "hold worst %.1f ps, %d failing endpoints" $hold_worst $hold_failing]
foreach line [concat $pcs_lines $credit_lines] {
    puts $report $line
}

# Append the worst paths of each kind
set path_reports [list \
    {report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}} \
    {report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}}]
foreach index {0 1 2 3} {
    if {![dict size [dict get $flat_capture $index]]} {
        continue
    }
    foreach delay {min max} {
        if {$flat_mode eq "func"} {
            lappend path_reports "report_checks -path_delay $delay -from \[pcs_inputs_of $index\] -digits 1"
        }
        lappend path_reports "report_checks -path_delay $delay -from \[dict values \[dict get \$flat_capture $index\]\] -through \[partition_pcs_pins_of $index\] -digits 1"
    }
}
lappend path_reports {report_checks -path_delay max -through [get_pins {u_port*/fc_in_alive u_port*/fc_in_req u_port*/fc_in_vl[*] u_port*/fc_in_fccl[*] u_port*/fc_out_ack}] -group_path_count 4 -digits 1}
foreach command $path_reports {
    sta::redirect_string_begin
    set status [catch {eval $command} message]
    set paths [sta::redirect_string_end]
    if {$status} {
        fail "$flat_label: the report '$command' failed: $message"
        continue
    }
    puts $report $paths
}
close $report

# Add the session's row to the table
proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
set row [list $flat_mode $flat_corner [figure $setup_worst] $setup_failing [figure $hold_worst] $hold_failing \
    [figure $pins_setup_worst] [figure $pins_hold_worst] $pins_failing \
    [figure $capture_setup_worst] [figure $capture_hold_worst] $capture_failing \
    [figure $lag_low] [figure $lag_high] [figure $insertion_worst] [figure $credit_worst] $credit_failing]
set summary [open $::env(FLAT_SUMMARY) a]
puts $summary [join $row \t]
close $summary

# Write the verdict last, so that a session that stops leaves none
set verdict [open $::env(FLAT_VERDICT) w]
puts $verdict [expr {$failures ? "FAIL" : "PASS"}]
close $verdict
puts "flat_timing: $flat_label [expr {$failures ? "FAIL" : "PASS"}], $failures failures ([elapsed])"
