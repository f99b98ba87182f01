# Top floorplan queries

# List the instances of one master in dictionary order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Convert database units to microns
proc microns {value} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [format %.3f [expr {double($value) / $dbu}]]
}

# List the chip's bumps over the die
# VDD and VSS alternate on a 40 um grid, centred on the die, in a
# checkerboard. Each entry is {x y net} in database units.
proc bump_grid {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set pitch [expr {40 * $dbu}]
    set columns [expr {int([$die dx] / $pitch)}]
    set rows [expr {int([$die dy] / $pitch)}]
    set x_first [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
    set y_first [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
    set bumps {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            lappend bumps [list [expr {$x_first + $column * $pitch}] [expr {$y_first + $row * $pitch}] $net]
        }
    }
    return $bumps
}
