# rltc_top hold repair in shift mode

# Load the built tree with the shift constraints alone
# In shift, reg_clk reaches the core domain through the core clock mux and
# the whole core tree, so register paths from the reg domain into it become
# same-clock hold paths that the functional repair never sees.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_SHIFT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Report shift hold before repair
report_worst_slack -min
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# Collect the delay that each chain end needs
# In shift the scan_out budget counts from the mean arrival of all
# registers, most of them behind the core clock mux, so the chains' last
# registers in the reg domain launch too early. Each such path gets delay
# in front of the last cell before its port, which drives nothing else.
# The other misses run from reg-domain registers into clock gate enables of
# the core domain. Any delay on them also lies on a functional path, either
# a core-domain one at 1 GHz or a crossing under the bound of one core
# period, and the buffers that FF needs take about twice as long at SS, so
# they are reported and left alone.
proc delay_needs {margin {report 0}} {
    set needs [dict create]
    set skipped [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_property $path_end endpoint]
        if {![get_property $endpoint is_port]} {
            dict set skipped [get_full_name $endpoint] $slack
            continue
        }
        set target ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
                set target $pin
            }
        }
        if {$target eq ""} {
            dict set skipped [get_full_name $endpoint] $slack
            continue
        }
        dict set needs [get_full_name $target] [list $target [expr {$margin - $slack}]]
    }
    dict for {name slack} [expr {$report ? $skipped : {}}] {
        utl::warn FLW 1032 [format "Shift hold at %s misses by %.1f ps and is left alone." $name [expr {-$slack}]]
    }
    return $needs
}

# Delay the chain ends
# Each round puts buffers in front of a chain end, one for every 12 ps
# still missing, about a buffer's delay at FF, and measures again.
set margin $::env(HOLD_SLACK_MARGIN)
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set added 0
for {set round 1} {$round <= 12} {incr round} {
    set needs [delay_needs $margin]
    if {![dict size $needs]} {
        break
    }
    set worst 0
    dict for {name entry} $needs {
        lassign $entry pin need
        set worst [expr {max($worst, $need)}]
        set count [expr {max(1, int(ceil($need / 12.0)))}]
        for {set index 0} {$index < $count} {incr index} {
            incr added
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name shift_hold_$added -net_name shift_hold_net_$added
        }
    }
    utl::info FLW 1034 [format "Shift hold round %d: %d chain ends, worst need %.1f ps, %d buffers in all." \
        $round [dict size $needs] $worst $added]
    detailed_placement
    estimate_parasitics -placement
}
set left [dict size [delay_needs 0 1]]
if {$left} {
    utl::warn FLW 1035 "$left chain ends still miss shift hold."
}
global_connect

# Report shift hold and setup after repair
report_worst_slack -min
report_worst_slack -max
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
write_db $::env(HOLD_SHIFT_ODB)
