# Placed design faults

set block [ord::get_db_block]

# Turn the crossing buffer so that its pins face north
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}

# Take one flop off its supply
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

# Drive one scan enable from a tie cell
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] planted_tie]
        set net [odb::dbNet_create $block planted_tie_net]
        [$tie findITerm L] connect $net
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $net
        break
    }
}
