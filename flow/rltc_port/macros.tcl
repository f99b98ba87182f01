# rltc_port macro placement

# Find the crossing buffer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend buffers $inst
    }
}
if {[llength $buffers] != 1} {
    utl::error FLW 921 "Expected one fakeregfile_64x64, found [llength $buffers]."
}
set buffer [lindex $buffers 0]
set master [$buffer getMaster]

# Place it against the north edge
# Its pins lie on its west edge in R0, facing the summary writer and the
# core-side output register, which sit west of it under the summary pins.
# The macro starts 2 um east of the last summary pin.
set summary_east 0
foreach bterm [$block getBTerms] {
    if {[string match {sum_*} [$bterm getName]]} {
        set summary_east [expr {max($summary_east, [[[lindex [$bterm getBPins] 0] getBBox] xMax])}]
    }
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {$summary_east + 2 * $dbu}]
set x [expr {$x - ($x - [$core xMin]) % $site_width}]
set y [expr {[$core yMax] - [$master getHeight]}]

# Put its pins on the M4 tracks
# The pins are 24 nm squares at twice the track pitch, and the router
# finds no way into a pin that lies between two tracks. The macro drops
# to the highest place at which every pin centre is on a track.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set pin_centre ""
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
}
if {$pin_centre eq ""} {
    utl::error FLW 923 "[$master getName] has no signal pin."
}
set y [expr {$y - ($y + $pin_centre - $track_origin) % $track_step}]
$buffer setOrient R0
$buffer setLocation $x $y
$buffer setPlacementStatus FIRM
utl::info FLW 922 "Placed [$buffer getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um, R0."
