# Planted faults for the cell report

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Move the first bank 5 um north, away from the partition row
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
lassign [lindex [lsort -index 0 $banks] 0] bank_name bank
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 5 * $dbu}]
puts "cell_report_faults: $bank_name moved 5 um north"

# Swap every second RVT cell to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr index
    if {$index % 2} {
        continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "cell_report_faults: $swapped RVT cells swapped to SLVT"

write_db $::env(FAULT_OUT)
