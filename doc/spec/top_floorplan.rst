Top floorplan
=============

The top is a rectangle of 2.5 to 1 in three bands. The four port partitions
stand in a row along the south edge, ``u_port0`` in the west to ``u_port3`` in
the east, each directly above the PCS pins that feed it. Above them, across a
10 um channel, runs the macro row with the sixteen ``fakeram_256x64`` banks of
the two queue-pair checkers and the keep-out of the process monitor. The north
band above the row holds the checkers' lanes and check stages, the trigger
sequencer, the record FIFO under the north pins and the register block at the
west end. Summaries therefore flow north from the partitions, through the
channel and the gaps of the row, to the checkers, and events leave at the north
edge.

The floorplan is built by the scripts in ``flow/rltc_top/``. They find the
partitions, the banks and the ports by query and derive every position from
the partition's abstract, so that you never type in coordinates. When the
partition changes size, the top follows on its next floorplan.

Outline
-------

The die is sized from the partition row, and its height from the 2.5 to 1
outline. The sizes below are from run T7 (see the table of runs), on the
abstract of the routed partition of run B3.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Partition
     - its abstract
     - 128.196 x 115.560 um
   * - Margin
     - four rows on every side
     - 1.080 um
   * - Partition spacing
     - 10 um, rounded to whole sites
     - 9.990 um
   * - Die width
     - 4 *W* + 3 spacings + 2 margins
     - 544.914 um
   * - Die height
     - die width / 2.5, rounded to whole rows
     - 217.890 um
   * - Core
     - die less the margins
     - (1.080, 1.080) to (543.834, 216.810) um
   * - PCS buffer band
     - two rows, below the tap cells' 2 um halo around the partitions
     - 2.700 um from the core's edge to the partitions
   * - Channel under the macro row
     - 10 um, rounded up to an M4 track of the banks' pins
     - 10.020 um
   * - Macro row
     - bank height
     - 129.360 to 171.360 um
   * - North band
     - what the outline leaves above the row
     - 45.450 um

The partitions are placed at equal pitch across the core, all in R0, so each
keeps the lane order of its PCS pins. They stand ten rows above the core's
south edge. The lowest two rows hold the input buffers of the PCS pins, one
straight above each pin, and the tap cells' halo keeps the next eight free. A
PCS input then runs about 1 um from its pin to its buffer and 2.5 um on to the
partition's pin. Without the band, the only rows for those 1,124 buffers lay in
the gaps between the partitions, and the detours through them overflowed
global routing (run T5).

Macro row
---------

Each checker's eight banks stand in four facing pairs. All pins of a
``fakeram_256x64`` lie on its west edge on M4, so the west bank of a pair is
mirrored (MY) and the east bank is not (R0). Both pin edges then face the
pair's 10 um channel, which the plan gives to that pair's bank registers. Link 0's pairs
(``u_qp_checker0``) stand over ports 0 and 1, and link 1's (``u_qp_checker1``)
over ports 2 and 3. The mirrored banks are placed with ``place_macro``, which
keeps their pins on the M4 tracks.

Every free gap between two hard objects (partitions, banks, the keep-out and
the die edge) must be at most 12 um wide. The row holds eight pairs of 43.44 um
and the 20 um keep-out, and leaves ten free gaps besides the pair channels: one
at each die edge, six between pairs and two beside the keep-out. At a die width
of 544.914 um that leaves 177.394 um for the ten gaps, or 17.7 um each, so the
row cannot be spread evenly. Each gap is therefore set to 11.8 um, which leaves
room for the snapping of the banks to their tracks, and the remaining
59.394 um go into two hard placement blockages of 29.697 um at the ends of the
row, under the register block in the west and under the band's east end. You
can see these blockages in the picture of the placed top.

.. list-table:: Gaps of the macro row, runs T3 and T7
   :header-rows: 1

   * - Gap
     - Width (um)
   * - die edge to the end blockage
     - 0
   * - end blockage to the first bank
     - 11.800
   * - pair channel
     - 10.000
   * - between pairs
     - 11.800
   * - bank to keep-out column, both sides
     - 11.800
   * - widest, over the whole row
     - 11.800

The floorplan script prints every gap of the row as it places it.

Keep-out
--------

The process monitor needs a 20 x 20 um area that is free of cells and of
M1 to M4. It takes a slot of the macro row between link 0's third and fourth
pairs, which is the slot nearest 40% of the die width (39.9%, over port 1). It
reaches 5 um down into the channel, so it stands 5.02 um above ``u_port1``. The
keep-out is a hard placement blockage and a routing obstruction on each of M1
to M4. The slot above it, up to the top of the row, is a hard placement
blockage too, because otherwise it would leave a notch of about 44 um between
its two banks.

Note that the keep-out lies on the shortest path from the summary pins of
port 1 to link 0's banks. Those summaries must be routed over it on M5 to M7
or around it through the gaps beside it.

Tap and end cells ignore placement blockages, and the detailed placer then
rejects them. The floorplan script therefore cuts every row under the
keep-out, its slot and the end blockages.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``pcsN_data``, ``pcsN_valid``, ``pcsN_sop``, ``pcsN_eop``,
       ``pcsN_link``, ``prt_clkN``, ``prt_rst_nN``
     - south
     - M5
     - each at the x of the partition pin that it feeds, under ``u_portN``,
       so in the PCS's lane order
   * - ``core_clk``
     - north
     - M5
     - middle of the edge (272.460 um)
   * - ``trig_out``, ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
     - north
     - M5
     - west of ``core_clk``, one every 20 tracks (0.96 um)
   * - ``core_rst_n``, ``evt_data[127:64]``
     - north
     - M5
     - east of ``core_clk``, one every 20 tracks
   * - ``reg_*``, ``scan_*``
     - west
     - M4
     - spread over the height of the north band, beside the register block

``prt_clkN`` reaches the partition's ``prt_clk`` pin through its clock mux,
which is placed between the two. The pin script stops if any port is left
without a place.

Power grid
----------

The grid is a mesh on M8 and M9 over straps on M5 to M7. The partitions'
supply pins are their own M6 straps, and the banks' are M4 rails across them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - standard cell straps, and over the banks, where they meet the banks'
       M4 rails
   * - M6
     - 0.288
     - 5.4
     - standard cell straps, as in the partition
   * - M7
     - 0.544
     - 10.8
     - over the whole core, where they meet the partitions' M6 pins
   * - M8
     - 1.6
     - 10
     - mesh
   * - M9
     - 1.6
     - 40
     - two straps (VDD, VSS) under each bump column; the supply pins of the top

Each bump column of the chip's 40 um grid gets a VDD strap 3 um west of the
bump centre and a VSS strap 3 um east of it, so that a 16 um bump pad lands on
a strap of its own net whichever net it carries. The bumps alternate VDD and
VSS in a checkerboard, and the grid is centred on the die, since the chip's
bump origin is not yet known. The vias from M6 to M7 and from M8 to M9 use cut
pitches of 0.078 and 0.114 um, because the default via arrays there break the
kit's via spacing rules. DRC has not been run on the top's grid yet.

The sign-off power sources are the bumps. ``flow/rltc_top/bump_sources.tcl``
reads the grid from the database and writes three source points on each M9
strap under each bump, at the bump's centre and 6 um either side of it. The
static drop at the top has not been analysed yet. The top's share of the drop
limit is 1.5%.

Placement
---------

The top is placed with the partitions' slow and fast views, at SS for setup
with the derates and uncertainties of the functional constraints, and repaired
for setup after detailed placement. Hold is repaired after the clock tree. The
settings are in ``flow/rltc_top/place.mk``. The figures below are from run T3,
at the slow corner with estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run T3
   * - Own standard cells
     - about 17,000
     - 45,515, of them 7,220 scan tie cells that leave when the chains are
       stitched
   * - Setup WNS, ``core_clk``
     - 0 or more
     - +18.5 ps
   * - Setup WNS, ``prt_clk0`` to ``prt_clk3``
     - 0 or more
     - +151.0 ps at the worst
   * - Setup WNS, ``reg_clk``
     - 0 or more
     - +358.5 ps
   * - Setup TNS, every clock
     - 0
     - 0
   * - SLVT share of the top's cells
     - at most 28%
     - 9.4%

Each checker placed 12,000 cells against its estimate of 4,000. The checker
registers nothing beside its banks, since each bank captures its address and
enable from the arbiter at E2, so the pair channels hold few cells. The placer pulled
each checker's lanes toward the middle of the die, where the summaries, the
sequencer and the record FIFO are, so the E1 registers of a lane stand about
140 to 150 um (Manhattan) from the farthest bank of their link. The worst paths run from a
lane's E1 register through the bank arbiter to the address and enable pins of
the farthest bank, and the 30 to 50 ps clock lead that the banks are to get
would take all of their margin. The record FIFO sits under the north pins as
planned. The register block's registers spread from the west pins to the
middle of the band, where its core-side registers meet the sequencer and the
checkers, because nothing holds it to the west end.

.. figure:: ../runs/rltc_top_placed.png
   :width: 100%

   The placed top of run T3, drawn from its database by ``picture.py`` with
   KLayout: partitions (dark blue), banks (red), keep-out (orange), placement
   blockages of the slot and the row's ends (grey), standard cells (light
   blue) and the M9 straps (black).

Scripts
-------

The top runs after the partition, because its floorplan needs the partition's
abstract and timing views. Every stage runs the ORFS scripts with the settings
in ``flow/rltc_top/config.mk``, ``floorplan.mk`` and ``place.mk``, and sources
these hooks and tools.

.. list-table::
   :header-rows: 1

   * - Script
     - Does
   * - ``write_partition_views.tcl``
     - writes the partition's abstract and its slow, typical and fast timing
       views, each corner in a session of its own, from the functional
       constraints without their port drivers
   * - ``outline.tcl``
     - derives the die and core from the partition's abstract
   * - ``floorplan.tcl``
     - places the partitions and the banks, and blocks the keep-out, its slot
       and the ends of the macro row
   * - ``pins.tcl``
     - places every port, and stops if one is left without a place
   * - ``scan.tcl``
     - swaps the flops for ``SDFHx1`` with SE on ``scan_en``
   * - ``pdn.tcl``
     - builds the power grid
   * - ``report_placement.tcl``
     - counts the top's cells by unit and reports setup slack by clock and
       the worst path into each unit
   * - ``bump_sources.tcl``
     - writes the sign-off power sources under the bumps
   * - ``picture.py``, ``write_def.tcl``
     - draw the placed top with KLayout
   * - ``guard_test.sh``, ``guard_case.tcl``
     - run each guard of these scripts on a bad input, which must stop it

What is not done
----------------

The clock trees, routing and the ECO scripts of the top are not written yet.
The banks' clock pins are to be taken off the macro tree and clocked 30 to
50 ps ahead of the registers that drive them, as the clocking section states.
The static drop of the grid and the bump source points have not been run in
the sign-off command. The figures of this section rest on views of a placed,
not routed, partition with ideal clocks, so they are estimates. Because that
partition has no clock tree yet, its ``prt_clk`` pin carries an unbuffered net
of 2.8 pF, and hold at the partitions' pins cannot be judged at the top until
the views come from the partition after its clock tree.
