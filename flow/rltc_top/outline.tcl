# rltc_top outline

source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl

# Find the partition's abstract and the row site
set db [ord::get_db]
set partition [$db findMaster rltc_port]
if {$partition eq "NULL"} {
    utl::error FLW 961 "The rltc_port abstract is not loaded, so the outline cannot be derived."
}
foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Derive the core from the partition row
# Four partitions stand 10 um apart, rounded to whole sites, with a margin
# of four rows on every side.
set margin [expr {4 * $row_height}]
set spacing [expr {round(10.0 * $dbu / $site_width) * $site_width}]
set core_width [expr {4 * [$partition getWidth] + 3 * $spacing}]
set core_width [expr {int(ceil(double($core_width) / $site_width)) * $site_width}]

# Derive the height from the 2.5:1 outline
set die_width [expr {$core_width + 2 * $margin}]
set rows [expr {int(round(($die_width / 2.5 - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) "0 0 [microns $die_width] [microns $die_height]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin] [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]"
utl::info FLW 962 "Partition [microns [$partition getWidth]] x [microns [$partition getHeight]] um, spacing [microns $spacing] um."
utl::info FLW 963 "Die 0 0 to [microns $die_width] [microns $die_height] um (ratio [format %.2f [expr {double($die_width) / $die_height}]]), core $::env(CORE_AREA)."
