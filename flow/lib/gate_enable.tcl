# Clock gate test enable proof

# The shift constraints make the enables of clock gates false paths where
# other domains drive them, because scan_en holds every gate's SE at 1. This
# proves from the Liberty statetable of the gate that, with SE at 1, the
# internal enable is set during every low phase of CLK whatever ENA is, and
# that the gated clock is CLK and that enable. Arguments: the Liberty file
# and the cell.

lassign $argv liberty cell
puts "gate_enable: $cell in $liberty"

set handle [open $liberty]
set text [read $handle]
close $handle

set start [string first "cell ($cell)" $text]
if {$start < 0} {
    puts "gate_enable: FAIL, $cell is not in the library"
    exit 1
}
set end [string first "  cell (" $text [expr {$start + 1}]]
if {$end < 0} {
    set end [string length $text]
}
set body [string range $text $start $end]
if {![regexp {statetable \("([^"]+)", "(\w+)"\)\s*\{\s*\\?\s*table : "([^"]+)"} $body -> inputs state table]} {
    puts "gate_enable: FAIL, no statetable in $cell"
    exit 1
}
if {![regexp {pin \(GCLK\)\s*\{[^\}]*?state_function : "([^"]+)"} $body -> gated]} {
    puts "gate_enable: FAIL, no state_function on GCLK in $cell"
    exit 1
}
puts "gate_enable: statetable ($inputs) -> $state, GCLK = $gated"

# Read the rows
set names [split $inputs]
foreach name {CLK ENA SE} {
    if {$name ni $names} {
        puts "gate_enable: FAIL, the statetable has no input $name"
        exit 1
    }
}
set rows {}
foreach row [split [string map {"\\" ""} $table] ","] {
    set fields [split $row ":"]
    if {[llength $fields] != 3} {
        puts "gate_enable: FAIL, cannot read the row '[string trim $row]'"
        exit 1
    }
    lappend rows [list [string trim [lindex $fields 0]] [string trim [lindex $fields 2]]]
}

# Find the next state for each input combination
# A row matches when every input is equal or a don't care (-).
proc next_state {rows names values} {
    foreach row $rows {
        lassign $row pattern next
        set match 1
        foreach name $names level [split $pattern] {
            if {$level ne "-" && $level ne [dict get $values $name]} {
                set match 0
                break
            }
        }
        if {$match} {
            return $next
        }
    }
    return ""
}

# Check every ENA with SE at 1
# While CLK is low the state must be set for both values of ENA, and while
# CLK is high it must hold.
set failures 0
foreach clk {L H} {
    foreach ena {L H} {
        set next [next_state $rows $names [dict create CLK $clk ENA $ena SE H]]
        puts "gate_enable: CLK=$clk ENA=$ena SE=H gives $state $next"
        if {$clk eq "L" && $next ne "H"} {
            puts "gate_enable: FAIL, with SE=1 and CLK low the enable is not set for ENA=$ena"
            incr failures
        }
        if {$clk eq "H" && $next ne "N"} {
            puts "gate_enable: FAIL, with CLK high the enable does not hold"
            incr failures
        }
    }
}
if {[string map {" " ""} $gated] ni [list "CLK&$state" "$state&CLK"]} {
    puts "gate_enable: FAIL, GCLK is not CLK and the enable"
    incr failures
}
if {$failures} {
    exit 1
}
puts "gate_enable: PASS, with SE=1 $cell passes CLK whatever ENA is"
