# Hold buffer faults

set block [ord::get_db_block]
set db [ord::get_db]

# Add hold buffers worth 10% of the standard-cell area
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set planted [expr {int(ceil(0.10 * $cell_area / $buffer_area))}]
for {set index 0} {$index < $planted} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
puts "hold_buffers: planted $planted BUFx2 cells named as hold buffers"

# Give a logic gate a hold buffer's name
odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] hold899999

# Give a logic gate the name of a hold ECO's delay buffer
odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] route_hold_999999

# Give a logic gate a capture delay buffer's name
odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] planted_pin_hold_a
