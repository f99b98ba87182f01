Partition floorplan and clocking
================================

The port partition is hardened once and placed four times in a row along the
top's south edge, each copy in R0 directly above its PCS pins. Data enters at
the south edge, runs north through the input stage, the delineator, the CRC
unit and the header extractor, and leaves at the north edge through the
crossing buffer, the summary pins and the register slice. The floorplan follows
that flow. The flow that builds it is driven by make and runs the ORFS scripts
under the settings and scripts in ``flow/rltc_port/``.

Outline
-------

The core is sized so that the routed cells, the taps and the macro fill 50% of
it. Run B5, the first routed partition with its chains stitched, had 6,227
um\ :sup:`2` of them. At 50% that is a core of 12,454 um\ :sup:`2`. Close to
the first outline's aspect and on whole rows and sites, the core is 117.666 x
106.110 um (2,179 sites by 393 rows, 12,485.6 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 119.826 x 108.270 um, 12,973.6 um\ :sup:`2`
   * - Core
     - (1.08, 1.08) to (118.746, 107.19) um, 117.666 x 106.110 um, 393 rows
   * - Routing
     - M2 to M6 for signals, M1 inside the cells
   * - Supply pins
     - VDD and VSS straps on M6

The die area stays under the specification's goal of 13,050 um\ :sup:`2`.
Cells that a later run adds raise the utilization a little above 50% inside
this outline. The floorplan check and the cell report therefore accept 49% to
55%.

The first outline, 126.036 x 113.400 um, was estimated from the first global
placement (run P2) with 15% for the clock tree and repair. It was larger than
the 110 x 89 um planned under Sizes and margins, because the synthesized
partition holds about 38,000 cells against the 26,000 that were planned (run
P4). Run B5 routed at 43.6% on it, since stitching removed the 6,438 scan tie
cells that the estimate had counted.

Pins
----

All 283 PCS pins lie on the south edge, spread evenly over the core's width on
M5 tracks in lane order, lane 0 in the west. Lane *i* carries ``pcs_data[32i+31:32i]``
followed by bit *i* of ``pcs_sop``, ``pcs_eop`` and ``pcs_link``. ``prt_clk``,
``prt_rst_n`` and ``pcs_valid`` sit between lanes 3 and 4, so that every lane's
input registers are equally far from the clock pin. The top's die pins stand
directly under them.

Every other pin is on the north edge, also on M5, in three groups from west to
east.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Span of the core width
     - Reason
   * - register and scan
     - ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 0 to 40%
     - the top's register block is at the die's west end
   * - summary
     - ``core_clk``, ``core_rst_n``, ``sum_ready``, ``sum_valid``, ``sum_data``
     - 40% to 66%
     - beside the crossing buffer and its core-side output register
   * - credit exchange
     - ``fc_out_*``, ``fc_in_*``
     - 80% to 100%
     - the partner partition is 136 um to the east or west, either way

The floorplan script stops if a port has no place in these lists.

Crossing buffer
---------------

``fakeregfile_64x64`` (8.36 x 28 um) has all its pins on one vertical edge on
M4. It stands against the north edge of the core, in R0, 2 um east of the last
summary pin, so that its pin edge faces west, toward the summary writer and the
core-side output register under the summary pins. Rotating it by 90 degrees would
put its M4 pins on a horizontal edge, so only R0 and MY are allowed.

The macro's pins are 24 nm squares at twice the M4 track pitch, and detailed
routing finds no path into a pin whose centre lies between two tracks (run B1).
The macro therefore stands at the highest place below the core's top edge at
which every pin centre is on an M4 track, 32 nm below that edge in the present
core. The floorplan check allows a gap of less than one track pitch (48 nm).

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps (0.288 um) run
at a 5.4 um pitch, and the M6 straps are the partition's supply pins, where the
top's M7 straps land. Over the crossing buffer, the macro's own grid adds M5
straps at 1.08 um, which take its current from its M4 rails up to the M6 straps.
The partition's share of the drop limit is 0.5%. Sign-off's static analysis gave
0.38% (2.7 mV) on VSS at a clock buffer and 0.36% on VDD at the macro on the
50% outline in run B6, against 0.37% on the larger first outline (run B3) and
1.10% in run B2 without the macro's straps. The grid keeps its pitch, because
the same power on a core 13% smaller raised the drop by a hundredth of a point
only.

A cell draws its current along the M1 and M2 rails from the nearest M2-to-M5
via stack, and the two rails together carry about 28 ohm/um, so the drop at a
cell grows with its current and its distance from the nearest M5 strap pair
(up to 2.7 um). The trunk buffers of the clock trees (those that drive other
tree buffers) switch the largest loads every cycle: in run W6 the level-4
buffer ``clkbuf_4_4__f_prt_clk_regs`` drew 41 uW, stood 2.5 um from its strap
pair and dropped 4.0 mV (0.571%). The clock tree stage therefore centres each
trunk buffer on its nearest M5 strap pair, in its own row, and holds it there
(FIRM) while the legaliser moves its neighbours (``flow/rltc_port/trunk_buffers.tcl``).
On run W6's database the drop solver with the 103 trunk buffers so moved
read 0.36% (placement alone, not a layout). Run W7, laid out with the trunk
buffers so placed, read 0.359% on VDD (2.51 mV, at a leaf buffer of the
``prt_clk`` tree) and 0.27% on VSS in its sign-off run, and run W8 on the
present RTL 0.285% on VDD and 0.287% on VSS (2.01 mV, at a leaf buffer of
the ``prt_clk`` tree).

Clocking
--------

``prt_clk`` enters at the middle of the south edge, beside the input registers,
and ``core_clk`` and ``reg_clk`` enter on the north edge beside their logic. Up to
placement the flow times the clocks as ideal, and the port budgets count from the
clock edge. The trees, their insertion delay and skew, and the hold repair are
described in the clocking section.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make port-synth``
     - synthesis at SS, flat, with both corners' views, no adder map, no
       ``DFFHQx4``
   * - ``make port-floorplan``
     - outline, pins, macro, taps, grid, then scan flops (``SDFHx1``, SE on
       ``scan_en``, SI tied low until the chains are stitched)
   * - ``make port-global-place``
     - global placement, timing driven at both corners
   * - ``make port-place``
     - repair of slew and load, detailed placement, setup repair at both
       corners with the derates and uncertainties, legalization
   * - ``make port-cts``
     - clock trees, the trunk buffers centred on their M5 strap pairs (see
       "Power grid"), the constraints read again on the tree, repair of slew,
       load and fanout (32 loads at most) with 10% margins, setup and hold
       repair at both corners, legalization (see the clocking section)
   * - ``make port-global-route``
     - global routing on M2 to M6, stopped by any overflow, repair on its
       parasitics
   * - ``make port-route``
     - detailed routing, antenna check; the ECO stage on the extracted routes
       at both corners (``flow/lib/route_eco.tcl``), which swaps the cells of
       every path below 10 ps of setup, and the drivers of any slew or load
       miss, to a faster flavor of the same layout, except a cell whose
       output has less than 14 ps of hold slack; filler cells
   * - ``make port-finish``
     - final database, extraction, slack at both corners, clock tree and cell
       reports, GDS
   * - ``make port-views``
     - LEF abstract and one Liberty view per corner, with the GDS, netlist and
       SPEF, in ``build/rltc_port/views/``
   * - ``make port-hold-buffers``
     - the hold buffer count in both modes at every corner, held to 8% of the
       standard-cell area
   * - ``make port-signoff``
     - the sign-off command on the routed partition, every check in both modes
       at every corner
   * - ``make check-flow``
     - the proof of the shift false paths, the floorplan check on a planted bad
       partition, and the checks below on the globally placed partition
   * - ``make check-early``
     - the sign-off command's early checks on the placed partition and on the
       top's synthesized netlist

Each stage saves its database. A stage reruns when the content of what it reads
changes (its netlist or database, its settings and its scripts), not when only
their dates change. Runs use six threads (``THREADS=6``).

The checks on the globally placed partition fail on a query in the constraints
that matches nothing, an endpoint that no constraint reaches, a macro that is
not fixed, not inside the core, turned or off the site grid, two macros that
overlap, a supply pin off its net, a grid that does not hold together, or an
SE pin that ``scan_en`` does not drive through buffers. ``scripts/check_floorplan.py``
then holds the placed DEF and the floorplan settings to the utilization (49% to
55% after global placement), the pin sides and lane order, the macro's orientation,
place and pin edge, the routing and supply layers, and the chains once they are
stitched. It runs in CI on ``tests/cases/floorplan_bad.def`` first and must catch
every fault planted there.
