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
foreach clock_pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $clock_pin]]
    if {![string match {u_port[0-3]/*} $cell]} {
        continue
    }
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
    }
    set clocks [lsort -unique $clocks]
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

# Plant the faults of the script's own test
if {[info exists ::env(FLAT_FAULTS)] && $::env(FLAT_FAULTS) ne ""} {
    puts "flat_timing: planting the faults of $::env(FLAT_FAULTS)"
    source $::env(FLAT_FAULTS)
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

# Read the top's constraints on the built trees
# at_mean_arrival now sees the partitions' registers, so the PCS budget
# counts from the mean arrival at the port registers themselves.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read from $::env(FLAT_SDC) ([elapsed])"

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

# Time the PCS inputs into each partition
# The top alone, on the partitions' Liberty views, cannot judge their hold.
set pcs_worst ""
set pcs_failing 0
set pcs_lines {}
if {$flat_mode eq "func"} {
    foreach index {0 1 2 3} {
        set inputs [get_ports "pcs${index}_data[*] pcs${index}_valid pcs${index}_sop[*] pcs${index}_eop[*] pcs${index}_link[*]"]
        set hold [worst_slack_of min -from $inputs]
        set setup [worst_slack_of max -from $inputs]
        if {$hold eq "" || $setup eq ""} {
            fail "$flat_label: no timed path from the pcs${index} inputs"
            continue
        }
        set failing [expr {[failing_endpoints min -from $inputs] + [failing_endpoints max -from $inputs]}]
        set endpoint [get_full_name [[lindex [find_timing_paths -path_delay min -from $inputs -group_path_count 1 -sort_by_slack] 0] pin]]
        if {![string match "u_port$index/*" $endpoint]} {
            fail "$flat_label: the worst hold path from the pcs${index} inputs ends at $endpoint, outside u_port$index"
        }
        lappend pcs_lines [format "pcs%d into u_port%d: hold worst %.1f ps, setup worst %.1f ps, %d failing endpoints" $index $index $hold $setup $failing]
        puts "flat_timing: $flat_label: [lindex $pcs_lines end]"
        if {$hold < 0 || $setup < 0 || $failing} {
            fail [format "%s: PCS inputs pcs%d: hold %.1f ps, setup %.1f ps" $flat_label $index $hold $setup]
        }
        if {$pcs_worst eq "" || $hold < $pcs_worst} {
            set pcs_worst $hold
        }
        incr pcs_failing $failing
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
        # The shift constraints make every cross-domain D pin of a scan flop
        # a false path (review finding R12), and the synchronizers at the
        # end of these paths are such flops.
        set other {}
        foreach endpoint [get_fanout -from $into -endpoints_only -flat] {
            set cell [get_cells -of_objects $endpoint]
            if {[get_property $endpoint lib_pin_name] ne "D" || ![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]]} {
                lappend other [get_full_name $endpoint]
            }
        }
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
if {$flat_mode eq "func"} {
    foreach index {0 1 2 3} {
        lappend path_reports "report_checks -path_delay min -from \[get_ports {pcs${index}_*}\] -digits 1"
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

set summary [open $::env(FLAT_SUMMARY) a]
puts $summary [format "%s\t%s\t%.1f\t%d\t%.1f\t%d\t%s\t%d\t%s\t%d" $flat_mode $flat_corner $setup_worst $setup_failing $hold_worst $hold_failing \
    [expr {$pcs_worst eq "" ? "-" : [format %.1f $pcs_worst]}] $pcs_failing \
    [expr {$credit_worst eq "" ? "-" : [format %.1f $credit_worst]}] $credit_failing]
close $summary

# Write the verdict last, so that a session that stops leaves none
set verdict [open $::env(FLAT_VERDICT) w]
puts $verdict [expr {$failures ? "FAIL" : "PASS"}]
close $verdict
puts "flat_timing: $flat_label [expr {$failures ? "FAIL" : "PASS"}], $failures failures ([elapsed])"
