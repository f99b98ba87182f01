# Clock tree preparation

# Stitch the scan chains
# The stitching script named by SCAN_STITCH_TCL runs on the legal
# placement, so that the chains follow the cells' places, and whatever it
# adds is legalized before the tree is built.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
    utl::info FLW 951 "Stitching the scan chains with $::env(SCAN_STITCH_TCL)."
    source $::env(SCAN_STITCH_TCL)
    detailed_placement
    global_connect
} else {
    utl::info FLW 952 "No scan stitching script, chains stay unstitched."
}

# Estimate clock wires as M5
# The platform's clock wire RC is about 51 ohm/um, the lower layers'. The
# tree is routed on M4 to M6, and M5 has 19 ohm/um, so the stock value
# makes the builder add buffers that the routed tree does not need.
set_wire_rc -clock -layer M5
