# Scan flop replacement

# ASAP7 has no scan twin of DFFHQx4, so synthesis leaves it out and maps
# every flop to DFFHQN. Each DFFHQN is rebuilt here as SDFHx1 of the same
# threshold flavour, with the same name and D, CLK and QN nets. SE joins
# scan_enable_port. SI is tied low until the chains are stitched.
proc replace_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set tie [odb::dbInst_create $block $tie_master scan_tie_low]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm L] connect $tie_net

    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets {
            [$scan_flop findITerm $term] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        [$scan_flop findITerm SI] connect $tie_net
        incr count
    }
    utl::info FLW 901 "Replaced $count flops by SDFHx1, SE on $scan_enable_port, SI tied low."

    # Give each SI its own tie cell, as the floorplan does for other constants
    set tie_library [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_R] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/TIELOx1_ASAP7_75t_R/L

    set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^ASYNC_DFF}]]
    if {$left} {
        utl::error FLW 902 "$left flops without a scan twin remain after scan replacement."
    }
}
