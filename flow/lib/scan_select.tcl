# Scan select proof

# The shift constraints make the D pins of cross-domain capture registers
# false paths, because scan_en selects SI. This proves from the Liberty
# next_state of a scan flop that, with SE at 1, the next state equals SI for
# every value of D. Arguments: the Liberty file and the cell.

lassign $argv liberty cell
puts "scan_select: $cell in $liberty"

set handle [open $liberty]
set text [read $handle]
close $handle

set start [string first "cell ($cell)" $text]
if {$start < 0} {
    puts "scan_select: FAIL, $cell is not in the library"
    exit 1
}
set end [string first "  cell (" $text [expr {$start + 1}]]
if {$end < 0} {
    set end [string length $text]
}
set body [string range $text $start $end]
if {![regexp {ff \((\w+),\w+\)\s*\{[^\}]*?next_state : "([^"]+)"} $body -> state next_state]} {
    puts "scan_select: FAIL, no flip-flop group with a next_state in $cell"
    exit 1
}
puts "scan_select: next_state of $state is $next_state"

# Evaluate the next state for every D and SI with SE held at 1
# The state must follow SI, directly or inverted, and never D.
set expression [regsub -all {\m(D|SE|SI)\M} [string map {* && + ||} $next_state] {$\1}]
set SE 1
set failures 0
foreach SI {0 1} {
    set values {}
    foreach D {0 1} {
        lappend values [expr $expression]
    }
    puts "scan_select: SE=1 SI=$SI gives $state [join $values { and }] for D=0 and D=1"
    if {[lindex $values 0] != [lindex $values 1]} {
        puts "scan_select: FAIL, with SE=1 and SI=$SI the next state depends on D"
        incr failures
    }
    set by_select($SI) [lindex $values 0]
}
if {$by_select(0) == $by_select(1)} {
    puts "scan_select: FAIL, with SE=1 the next state does not follow SI"
    incr failures
}
if {$failures} {
    exit 1
}
puts "scan_select: PASS, with SE=1 the next state of $cell follows SI whatever D is"
