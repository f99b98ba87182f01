# rltc_top fanout bound for the design repair after global placement

# Sourced before the stock repair_design of the placement (PRE_RESIZE_TCL).
# The bound binds only this session: the constraints carry none, so the
# later stages and the sign-off run judge slew and capacitance alone.
#
# Why: on run W3's routed top the extracted wires of high-fanout nets came
# out far slower than any estimate before routing. net15311 (BUFx10_L, 73
# loads in a box of 25 by 7 um) read 122 to 139 ps of slew at its loads on
# the placement's estimate and 364.6 ps extracted, against the 320 ps
# limit, because its route runs through about 8 kilohm of short segments
# and via stacks to reach every pin; the nets of 32 loads or more read up
# to 243 to 298 ps, those of 16 to 31 up to 239. A slew margin cannot
# close a factor of 2.6 on a net whose wire capacitance was estimated
# within 15%, while a buffer tree with fewer loads on each net shortens
# that resistance.
set fanout $::env(TOP_MAX_FANOUT)
if {![string is integer -strict $fanout] || $fanout < 2} {
    error "TOP_MAX_FANOUT must be an integer of at least 2, not '$fanout'."
}
set_max_fanout $fanout [current_design]
utl::info FLW 960 "Design repair of the placement bounds the fanout of signal nets at $fanout."
