# Scan chain stitching

# Find the root of a clock net
# The trace passes buffers, inverters and clock gates, and stops at a port
# or at any other cell, such as the top's clock muxes. The root net names
# the domain. Results are kept by net, because a clock net with thousands
# of sinks is slow to search for its driver.
proc scan_clock_root {net} {
    global scan_clock_roots
    if {[info exists scan_clock_roots($net)]} {
        return $scan_clock_roots($net)
    }
    set scan_clock_roots($net) [scan_trace_clock $net]
    return $scan_clock_roots($net)
}

proc scan_trace_clock {net} {
    set inversions 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list [$net getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 801 "Clock net [$net getName] has no driver."
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$net getName] $inversions]
        }
    }
}

# List the synchronizer stages
# Synthesis flattens the design, so the instances of rltc_sync and
# rltc_reset_sync are read from the hierarchy that synthesis started from.
# The result maps each first-stage flop to its second stage.
proc scan_synchronizer_pairs {block rtlil top} {
    set listing [file join $::env(REPORTS_DIR) scan_synchronizers.txt]
    set selection "t:\$scopeinfo a:module_hdlname=rltc_sync a:module_hdlname=rltc_reset_sync %u %i"
    exec yosys -q -p "read_rtlil $rtlil; hierarchy -top $top; flatten; select -write $listing $selection"
    set handle [open $listing]
    set paths {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp "^$top/(.+)\$" [string trim $line] -> path]} {
            lappend paths $path
        }
    }
    close $handle
    if {![llength $paths]} {
        utl::error FLW 802 "No rltc_sync or rltc_reset_sync instance found in $rtlil."
    }

    # Match the stages by instance path and bit
    set stages {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        foreach path $paths {
            set prefix "$path.stage"
            if {[string first $prefix $name] != 0} {
                continue
            }
            if {![regexp {^([12])(\\?\[([0-9]+)\\?\])?(\$.*)?$} [string range $name [string length $prefix] end] -> stage - bit]} {
                continue
            }
            dict set stages "$path/$bit" $stage $inst
        }
    }

    set pairs {}
    foreach path $paths {
        set found 0
        dict for {key pair} $stages {
            if {[string first "$path/" $key] != 0} {
                continue
            }
            if {![dict exists $pair 1] || ![dict exists $pair 2]} {
                utl::error FLW 803 "Synchronizer $key has no complete pair of stages in the netlist."
            }
            dict set pairs [dict get $pair 1] [dict get $pair 2]
            incr found
        }
        if {!$found} {
            utl::error FLW 804 "Synchronizer $path has no flop in the netlist."
        }
    }
    utl::info FLW 805 "Found [dict size $pairs] synchronizer bits in [llength $paths] instances."
    return $pairs
}

# Order units by nearest neighbour
# A unit is one flop or a synchronizer's two stages. The search runs over
# square bins, so that a domain of thousands of flops takes seconds.
proc scan_nearest_order {units entries exits start} {
    set count [llength $units]
    if {!$count} {
        return {}
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lassign [dict get $entries $unit] x y
        lappend xs $x
        lappend ys $y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
    set size [expr {max(1.0, sqrt(double($width) * $height * 8.0 / $count))}]
    set columns [expr {int($width / $size) + 1}]
    set rows [expr {int($height / $size) + 1}]

    set bins {}
    foreach unit $units {
        lassign [dict get $entries $unit] x y
        dict lappend bins "[expr {int(($x - $left) / $size)}] [expr {int(($y - $bottom) / $size)}]" $unit
    }

    set order {}
    lassign $start current_x current_y
    while {[llength $order] < $count} {
        set column [expr {int(floor(($current_x - $left) / $size))}]
        set row [expr {int(floor(($current_y - $bottom) / $size))}]
        set reach [expr {max(abs($column), abs($columns - $column), abs($row), abs($rows - $row)) + 1}]
        set best ""
        set best_distance 0
        for {set ring 0} {$ring <= $reach} {incr ring} {
            if {$best ne "" && ($ring - 1) * $size > $best_distance} {
                break
            }
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                if {$i < 0 || $i >= $columns} {
                    continue
                }
                set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                    if {![dict exists $bins "$i $j"]} {
                        continue
                    }
                    foreach unit [dict get $bins "$i $j"] {
                        lassign [dict get $entries $unit] x y
                        set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best $unit
                            set best_distance $distance
                            set best_bin "$i $j"
                        }
                    }
                }
            }
        }
        set members [dict get $bins $best_bin]
        set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
        if {[llength $members]} {
            dict set bins $best_bin $members
        } else {
            dict unset bins $best_bin
        }
        lappend order $best
        lassign [dict get $exits $best] current_x current_y
    }
    return $order
}

# Cut an ordered list of units into pieces of given flop counts
# A synchronizer pair is never split, so a piece can come out one flop
# long and the next one short.
proc scan_cut {units sizes flop_counts} {
    set pieces {}
    set piece {}
    set filled 0
    set index 0
    foreach unit $units {
        if {$index < [llength $sizes] - 1 && $filled >= [lindex $sizes $index]} {
            lappend pieces $piece
            set piece {}
            set filled [expr {$filled - [lindex $sizes $index]}]
            incr index
        }
        lappend piece $unit
        incr filled [dict get $flop_counts $unit]
    }
    lappend pieces $piece
    while {[llength $pieces] < [llength $sizes]} {
        lappend pieces {}
    }
    return $pieces
}

# Find the point of a pin
proc scan_pin_point {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Place a new cell on a point, inside the core
proc scan_place {inst point} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Follow a net through buffers to the pins that it finally reaches
proc scan_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[scan_net_loads $next]
                continue
            }
        }
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

# Check the chains through hardened blocks
# Chain i must run from scan_in[i] through scan_in[i] and scan_out[i] of
# each block in turn, with nothing else on the way, and every block's
# chains must end in one domain, so that no lockup latch is needed between
# blocks.
proc scan_check_block_chains {chains blocks clock_pin} {
    set block [ord::get_db_block]
    set domains {}
    foreach name $blocks {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 817 "Block $name is missing."
        }
        lappend domains [lindex [scan_clock_root [[$inst findITerm $clock_pin] getNet]] 0]
    }
    if {[llength [lsort -unique $domains]] != 1} {
        utl::error FLW 818 "The blocks' $clock_pin pins lie in different domains: $domains."
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set from "scan_in\[$chain\]"
        foreach name $blocks {
            set loads [scan_net_loads $net]
            if {$loads ne [list "$name/scan_in\[$chain\]"]} {
                utl::error FLW 819 "$from reaches {$loads}, not $name/scan_in\[$chain\] alone."
            }
            set net [[[$block findInst $name] findITerm "scan_out\[$chain\]"] getNet]
            set from "$name/scan_out\[$chain\]"
            if {$net eq "NULL"} {
                break
            }
        }
    }
    utl::info FLW 820 "Chains 0 to [expr {$chains - 1}] run through [join $blocks {, }], all ending in [lindex $domains 0]."
}

# Read the chain lengths from a chain report
proc scan_read_chain_lengths {report chains} {
    if {![file exists $report]} {
        utl::error FLW 823 "Chain report $report is missing."
    }
    set handle [open $report]
    set lengths {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain ([0-9]+) flops ([0-9]+) } $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $handle
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {![dict exists $lengths $chain]} {
            utl::error FLW 824 "Chain report $report has no chain $chain."
        }
        lappend result [dict get $lengths $chain]
    }
    return $result
}

# Stitch the chains
# Options:
#   -chains N              number of chains, scan_in[i] to scan_out[i]
#   -end_domain ROOT       domain whose flops start and end this level's part of each chain
#   -domain_order LIST     order of the other domains along the chains
#   -source_pins INST      chain i starts at INST/scan_out[i] in place of scan_in[i]
#   -source_clock PIN      clock pin of that instance, for its domain
#   -prefix_lengths LIST   flops ahead of the source on each chain, counted in the balance
#   -report FILE           chain report
proc stitch_scan_chains {args} {
    set start_time [clock milliseconds]
    set options [dict merge {-chains 8 -end_domain reg_clk -domain_order {} -source_pins "" -source_clock "" -prefix_lengths {} -report ""} $args]
    set chains [dict get $options -chains]
    set end_domain [dict get $options -end_domain]
    set block [ord::get_db_block]
    set db [ord::get_db]
    set top [$block getName]

    # Collect the scan flops and their domains
    set flops {}
    set domain_of {}
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set select_net [[$inst findITerm SI] getNet]
        set tie ""
        if {$select_net ne "NULL"} {
            foreach iterm [$select_net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                    set tie [$iterm getInst]
                }
            }
        }
        if {$tie eq ""} {
            utl::error FLW 806 "Scan flop [$inst getName] has its SI on no tie cell, so the chains may be stitched already."
        }
        dict set ties [$tie getName] $tie
        lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root inversions
        if {$inversions % 2} {
            utl::error FLW 807 "Scan flop [$inst getName] is clocked on the falling edge of $root."
        }
        lappend flops $inst
        dict set domain_of $inst $root
    }
    utl::info FLW 808 "Found [llength $flops] scan flops."

    # Build the units
    # A synchronizer's second stage follows its first at once, so the
    # first stage drives nothing but the second, and no segment or chain
    # ends on it.
    set rtlil [file join $::env(RESULTS_DIR) 1_1_yosys_canonicalize.rtlil]
    set pairs [scan_synchronizer_pairs $block $rtlil $top]
    set second_stages {}
    dict for {first second} $pairs {
        if {[dict get $domain_of $first] ne [dict get $domain_of $second]} {
            utl::error FLW 809 "Synchronizer stages [$first getName] and [$second getName] are in different domains."
        }
        dict set second_stages $second 1
    }
    set units_of {}
    set members {}
    set entries {}
    set exits {}
    set flop_counts {}
    foreach inst $flops {
        if {[dict exists $second_stages $inst]} {
            continue
        }
        set unit [$inst getName]
        set unit_flops [list $inst]
        if {[dict exists $pairs $inst]} {
            lappend unit_flops [dict get $pairs $inst]
        }
        dict set members $unit $unit_flops
        dict set flop_counts $unit [llength $unit_flops]
        dict set entries $unit [[lindex $unit_flops 0] getLocation]
        dict set exits $unit [[lindex $unit_flops end] getLocation]
        dict lappend units_of [dict get $domain_of $inst] $unit
    }

    # Order the domains
    if {![dict exists $units_of $end_domain]} {
        utl::error FLW 810 "No scan flop is clocked from $end_domain."
    }
    set middle_domains {}
    foreach domain [dict get $options -domain_order] {
        if {[dict exists $units_of $domain]} {
            lappend middle_domains $domain
        }
    }
    foreach domain [lsort [dict keys $units_of]] {
        if {$domain ne $end_domain && $domain ni $middle_domains} {
            utl::warn FLW 811 "Domain $domain is not in the domain order and goes last."
            lappend middle_domains $domain
        }
    }

    # Find the chain ends
    set sources {}
    set sinks {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set sink [$block findBTerm "scan_out\[$chain\]"]
        if {$sink eq "NULL"} {
            utl::error FLW 812 "Port scan_out\[$chain\] is missing."
        }
        lappend sinks $sink
        if {[dict get $options -source_pins] eq ""} {
            set source [$block findBTerm "scan_in\[$chain\]"]
        } else {
            set source_inst [$block findInst [dict get $options -source_pins]]
            set source [$source_inst findITerm "scan_out\[$chain\]"]
        }
        if {$source eq "NULL"} {
            utl::error FLW 813 "The source of chain $chain is missing."
        }
        lappend sources $source
    }
    set source_domain ""
    if {[dict get $options -source_clock] ne ""} {
        lassign [split [dict get $options -source_clock] /] source_name clock_pin
        set source_clock_net [[[$block findInst $source_name] findITerm $clock_pin] getNet]
        set source_domain [lindex [scan_clock_root $source_clock_net] 0]
    }
    set x_sum 0
    set y_sum 0
    foreach source $sources {
        lassign [scan_pin_point $source] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set port_center [list [expr {$x_sum / $chains}] [expr {$y_sum / $chains}]]

    # Share the flops out so that whole chains come out even
    # Each flop goes to the chain that is shortest so far, counting the
    # flops that lie ahead of this level's segment.
    set total [llength $flops]
    set prefix [dict get $options -prefix_lengths]
    if {![llength $prefix]} {
        set prefix [lrepeat $chains 0]
    }
    if {[llength $prefix] != $chains} {
        utl::error FLW 821 "-prefix_lengths gives [llength $prefix] lengths for $chains chains."
    }
    set targets [lrepeat $chains 0]
    for {set flop 0} {$flop < $total} {incr flop} {
        set shortest 0
        for {set chain 1} {$chain < $chains} {incr chain} {
            if {[lindex $prefix $chain] + [lindex $targets $chain] < [lindex $prefix $shortest] + [lindex $targets $shortest]} {
                set shortest $chain
            }
        }
        lset targets $shortest [expr {[lindex $targets $shortest] + 1}]
    }
    set end_units [dict get $units_of $end_domain]
    set end_flops 0
    foreach unit $end_units {
        incr end_flops [dict get $flop_counts $unit]
    }
    if {[llength $end_units] < 2 * $chains} {
        utl::error FLW 814 "$end_domain has [llength $end_units] scan units, too few to start and end $chains chains."
    }
    set end_sizes {}
    for {set piece 0} {$piece < 2 * $chains} {incr piece} {
        lappend end_sizes [expr {$end_flops / (2 * $chains) + ($piece < $end_flops % (2 * $chains) ? 1 : 0)}]
    }

    # Cut the end domain into heads and tails
    set end_tour [scan_nearest_order $end_units $entries $exits $port_center]
    set end_pieces [scan_cut $end_tour $end_sizes $flop_counts]
    set heads [lrange $end_pieces 0 [expr {$chains - 1}]]
    set tails [lrange $end_pieces $chains end]

    # Cut the other domains into the middle of each chain
    # The domains follow each other on one tour, so only a chain that
    # holds the seam between two domains crosses between them.
    set middle_tour {}
    set point $port_center
    foreach domain $middle_domains {
        set tour [scan_nearest_order [dict get $units_of $domain] $entries $exits $point]
        lappend middle_tour {*}$tour
        set point [dict get $exits [lindex $tour end]]
    }
    set middle_sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set used 0
        foreach unit [concat [lindex $heads $chain] [lindex $tails $chain]] {
            incr used [dict get $flop_counts $unit]
        }
        lappend middle_sizes [expr {max(0, [lindex $targets $chain] - $used)}]
    }
    set middles [scan_cut $middle_tour $middle_sizes $flop_counts]

    # Create the report
    set report ""
    if {[dict get $options -report] ne ""} {
        set report [open [dict get $options -report] w]
        puts $report "# $top scan chains"
    }

    set dll [$db findMaster DLLx1_ASAP7_75t_R]
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set lockups 0
    set lengths {}
    set whole_lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set source [lindex $sources $chain]
        set sink [lindex $sinks $chain]

        # Order each segment from where the last one ended
        set segments [list [list $end_domain [lindex $heads $chain]]]
        set run {}
        set run_domain ""
        foreach unit [lindex $middles $chain] {
            set domain [dict get $domain_of [lindex [dict get $members $unit] 0]]
            if {$domain ne $run_domain && [llength $run]} {
                lappend segments [list $run_domain $run]
                set run {}
            }
            set run_domain $domain
            lappend run $unit
        }
        if {[llength $run]} {
            lappend segments [list $run_domain $run]
        }
        lappend segments [list $end_domain [lindex $tails $chain]]

        set point [scan_pin_point $source]
        set elements {}
        foreach segment $segments {
            lassign $segment domain units
            foreach unit [scan_nearest_order $units $entries $exits $point] {
                lappend elements {*}[dict get $members $unit]
                set point [dict get $exits $unit]
            }
        }

        # Bring the scan input to the first flop
        if {[string match *dbBTerm* $source]} {
            set input_net [$source getNet]
            set input_buffer [odb::dbInst_create $block $buffer "scan_input_buffer_$chain"]
            scan_place $input_buffer [scan_pin_point $source]
            set net [odb::dbNet_create $block "scan_input_$chain"]
            [$input_buffer findITerm A] connect $input_net
            [$input_buffer findITerm Y] connect $net
            set previous_domain ""
            set previous_clock ""
            set source_name [$source getName]
        } else {
            set net [$source getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_source_$chain"]
                $source connect $net
            }
            set previous_domain $source_domain
            set previous_clock $source_clock_net
            set source_name "[[$source getInst] getName]/[[$source getMTerm] getName]"
        }
        set previous_point [scan_pin_point $source]
        if {$report ne ""} {
            puts $report "source $chain $source_name $previous_domain"
        }

        # Link the flops, with a lockup latch at each change of domain
        # The latch is clocked with the launching flop and is open while
        # that clock is low, so it holds the launched bit through the high
        # phase and the capturing flop gets half a period of hold margin.
        set chain_lockups 0
        foreach flop $elements {
            set domain [dict get $domain_of $flop]
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set name "scan_lockup_${chain}_$chain_lockups"
                set latch [odb::dbInst_create $block $dll $name]
                scan_place $latch $previous_point
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect $previous_clock
                set net [odb::dbNet_create $block "${name}_out"]
                [$latch findITerm Q] connect $net
                incr chain_lockups
                if {$report ne ""} {
                    puts $report "lockup $chain $name $previous_domain"
                }
            }
            set select [$flop findITerm SI]
            $select disconnect
            $select connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$flop getName]"]
                [$flop findITerm QN] connect $net
            }
            set previous_domain $domain
            set previous_clock [[$flop findITerm CLK] getNet]
            set previous_point [$flop getLocation]
            if {$report ne ""} {
                puts $report "flop $chain [$flop getName] $domain"
            }
        }

        # Drive the scan output from the last flop
        set output_net [$sink getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set ties [[$iterm getInst] getName] [$iterm getInst]
                $iterm disconnect
            }
        }
        set output_buffer [odb::dbInst_create $block $buffer "scan_output_buffer_$chain"]
        scan_place $output_buffer [scan_pin_point $sink]
        [$output_buffer findITerm A] connect $net
        [$output_buffer findITerm Y] connect $output_net

        set length [llength $elements]
        lappend lengths $length
        lappend whole_lengths [expr {$length + [lindex $prefix $chain]}]
        incr lockups $chain_lockups
        if {$report ne ""} {
            puts $report "chain $chain flops $length lockups $chain_lockups source $source_name sink [$sink getName]"
        }
        utl::info FLW 815 "Chain $chain: $length flops, $chain_lockups lockup latches, from $source_name to [$sink getName]."
    }

    # Remove the tie cells that no longer drive anything
    set removed 0
    dict for {name tie} $ties {
        set tie_net [[$tie findITerm L] getNet]
        if {$tie_net ne "NULL"} {
            if {[llength [$tie_net getITerms]] > 1 || [llength [$tie_net getBTerms]]} {
                continue
            }
            odb::dbNet_destroy $tie_net
        }
        odb::dbInst_destroy $tie
        incr removed
    }

    # Connect the supplies of the new cells
    global_connect

    set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set summary "$chains chains of $shortest to $longest flops, $total flops, $lockups lockup latches, $removed tie cells removed, [format %.1f $seconds] s"
    utl::info FLW 816 "Stitched $summary."
    set whole_shortest [tcl::mathfunc::min {*}$whole_lengths]
    set whole_longest [tcl::mathfunc::max {*}$whole_lengths]
    if {[tcl::mathfunc::max {*}$prefix] > 0} {
        utl::info FLW 822 "Whole chains, with the flops ahead of this level: $whole_shortest to $whole_longest flops."
    }
    if {$report ne ""} {
        puts $report "total chains $chains flops $total shortest $shortest longest $longest whole_shortest $whole_shortest whole_longest $whole_longest lockups $lockups ties_removed $removed seconds [format %.1f $seconds]"
        close $report
    }
}
