# Bank enable timing by source

# Count and print each failure
set failures 0
proc fail {reason} {
    global failures
    incr failures
    puts "bank_timing: FAIL $reason"
}

# Read the settings
foreach name {BANK_TIMING_ODB BANK_TIMING_SPEF BANK_TIMING_LIBS BANK_TIMING_SDC BANK_TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "bank_timing: FAIL $name is not set"
        exit 1
    }
}
foreach name {BANK_TIMING_ODB BANK_TIMING_SPEF BANK_TIMING_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        puts "bank_timing: FAIL $::env($name) is missing or empty"
        exit 1
    }
}
puts "bank_timing: [file normalize $::env(BANK_TIMING_ODB)]"

# Read the libraries, the layout and its parasitics
# The kit's Liberty repeats one harmless warning on every output pin.
suppress_msg 1212
foreach library $::env(BANK_TIMING_LIBS) {
    if {![file readable $library]} {
        puts "bank_timing: FAIL library $library is missing"
        exit 1
    }
    read_liberty $library
}
read_db $::env(BANK_TIMING_ODB)
read_spef $::env(BANK_TIMING_SPEF)

# Read the constraints with the built tree's arrivals
# The constraints run in the global scope, so this script's own names
# start with bank_ where they must last.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(BANK_TIMING_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
puts "bank_timing: layout, parasitics and constraints read"

# Group the enable sources by register name inside a checker
# The write-back bank and the clear are registers. The read enable comes
# from the arbiter, whose inputs are the lane, forwarding, command,
# refresh and priority registers.
set bank_groups {
    writeback  {^u_writeback\.select[01]}
    clear      {^u_clear\.(clear_active|clear_row)}
    clear_wait {^u_clear\.pending}
    lane       {^g_lane\[\d\]\.u_lane\.e1_(valid|update|k)}
    forward    {^stage[23]_(valid|k)}
    command    {^command_(valid|slot|k)}
    refresh    {^g_restart\[\d\]\.u_restart\.refresh_(valid|k)}
    priority   {^u_arbiter\.priority_slot}
}

# Sort the checkers' registers into the groups
set bank_members {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp {^u_qp_checker([01])\.(.*)$} $name -> link local]} {
        continue
    }
    foreach {group pattern} $bank_groups {
        if {[regexp $pattern $local]} {
            dict lappend bank_members "$link $group" $register
        }
    }
}
foreach link {0 1} {
    foreach {group pattern} $bank_groups {
        if {![dict exists $bank_members "$link $group"]} {
            fail "link $link: no register matches the $group group ($pattern)"
        }
    }
}
if {$failures} {
    exit 1
}

# Report the worst setup slack from each group to each bank pin, and to
# the bank's clock gate enable where the layout has a gate
set bank_report [open $::env(BANK_TIMING_REPORT) w]
puts $bank_report "link\tbank\tpin\tgroup\tslack_ps\tstart"
set bank_rows 0
foreach link {0 1} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set prefix "u_qp_checker$link.g_bank\\\[$bank\\\].u_bank"
        set ram [get_cells -quiet "$prefix.u_ram"]
        if {![llength $ram]} {
            fail "link $link bank $bank: no bank found"
            continue
        }
        set targets [list ce_in [get_pins "$prefix.u_ram/ce_in"] we_in [get_pins "$prefix.u_ram/we_in"] \
                         addr_in [get_pins "$prefix.u_ram/addr_in*"]]
        set gate_pins [get_pins -quiet "$prefix.u_clock_gate*/ENA"]
        if {[llength $gate_pins]} {
            lappend targets gate_enable $gate_pins
        }
        foreach {pin_name pins} $targets {
            set reached 0
            foreach {group pattern} $bank_groups {
                set paths [find_timing_paths -from [dict get $bank_members "$link $group"] -to $pins \
                               -path_delay max -group_path_count 1]
                if {![llength $paths]} {
                    continue
                }
                set path [lindex $paths 0]
                set start [get_full_name [get_property $path startpoint]]
                puts $bank_report [format "%d\t%d\t%s\t%s\t%.1f\t%s" $link $bank $pin_name $group \
                                       [get_property $path slack] $start]
                incr reached
                incr bank_rows
            }
            if {$reached == 0} {
                fail "link $link bank $bank: no timed path reaches $pin_name from any group"
            }
        }
    }
    puts "bank_timing: link $link done"
}
close $bank_report

if {$failures} {
    puts "bank_timing: FAIL, $failures failures"
    exit 1
}
puts "bank_timing: done, $bank_rows rows in $::env(BANK_TIMING_REPORT)"
