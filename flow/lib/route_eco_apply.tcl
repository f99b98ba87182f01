# ECO swaps on the routed database, for the partition and the top

# Apply the swaps that route_eco.tcl listed, in a session that never
# extracts, so that the router's patches stay in the database. Each new
# master must have its old master's size, so that no wire moves.
read_db $::env(ROUTE_ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(ROUTE_ECO_SWAPS)]
set swaps [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $swaps]} {
    utl::info FLW 1055 "ECO: no swap listed, the routed database is left as it is."
    exit
}

foreach line $swaps {
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1056 "ECO: $name is not in the routed database."
    }
    set old [$inst getMaster]
    set new [$db findMaster $new_name]
    if {[$old getName] ne $old_name || $new eq "NULL"} {
        utl::error FLW 1057 "ECO: $name is [$old getName] here, where the list has $old_name for $new_name."
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        utl::error FLW 1058 "ECO: $new_name has another size than $old_name."
    }
    $inst swapMaster $new
}
utl::info FLW 1059 "ECO: [llength $swaps] cells swapped on the routed database."
write_db $::env(ROUTE_ECO_ODB)
