Clock trees and hold repair
===========================

Port partition
--------------

The partition has one clock tree for each of its clock pins. ``prt_clk`` enters at
the middle of the south edge and clocks the port logic and the write side of the
crossing buffer. ``core_clk`` and ``reg_clk`` enter on the north edge and clock
the crossing buffer's read side and the register slice. Several registers sit
behind clock gates (``rltc_clock_gate``, an ``ICGx1``): the filters'
configuration and snapshot registers, the error counters' snapshot, the register
slice's ``qp_base`` and the crossing buffer's loss snapshot. Each gate drives a
subtree of its own.

The trees are built after detailed placement by the flow's tree builder with
these settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Clock buffer
     - ``BUFx12f_ASAP7_75t_SL`` only
     - strong SLVT buffers keep the insertion delay low
   * - Clock wire estimate
     - M5 (about 19 ohm/um)
     - the tree is routed on M4 to M6, and the platform's estimate (about
       51 ohm/um) makes the builder add buffers that the routed tree does
       not need
   * - Clustering
     - the builder's own, 20 sinks within 50 um for the ``prt_clk`` registers
     - larger clusters and ``-no_insertion_delay`` gave no better tree (run B1)
   * - Clock routing layers
     - M4 to M6
     - the platform's setting, within the partition's M1 to M6

The builder balances the gated subtrees and the crossing buffer's ``wclk`` and
``rclk`` branches against the main tree with delay buffers and dummy loads, so
that every register of a domain sees nearly the same arrival. The routed
partition of run B2 holds 365 clock buffers, 25 delay buffers and 335 dummy
loads.

Once the tree is built, the constraints are read again with
``clock_tree_built`` set, so that ``at_mean_arrival`` picks the register nearest
the mean arrival as each port budget's reference pin. Setup and hold are then
repaired on the tree, and the new cells are legalized.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the routed partition of run B2, with extracted
parasitics, the 5% derates and the sign-off port driver (``BUFx4_ASAP7_75t_R``)
on each clock pin. The insertion delay is the latest late arrival of a rising
edge at a register clock pin, counted from the partition's clock pin. The skew
is the spread of the late arrivals at one corner. The spread from the earliest
early arrival to the latest late one also counts the 5% derate between two
registers. The crossing buffer's clock pins are not counted here.

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
     - Early to late at SS (ps)
     - Skew limit (ps)
   * - ``prt_clk``
     - 6,019
     - 241.0
     - 23.1
     - 157.7
     - 23.8
     - 56.9
     - 80
   * - ``core_clk``
     - 302
     - 138.0
     - 11.8
     - 87.1
     - 8.4
     - 31.0
     - 30
   * - ``reg_clk``
     - 110
     - 65.0
     - 3.8
     - 41.4
     - 4.2
     - 14.0
     - 80

The top's budget for ``prt_clkN`` is 350 ps from the die pin through its clock
mux, and the partition aims at 250 ps of it. The timing views are written without
the port driver and without the derates (see below), and there the latest
``prt_clk`` arrival is 199.1 ps at SS, ``core_clk`` 112.9 ps and ``reg_clk``
47.4 ps. The difference to the table is the port driver, which the top replaces
by its own, and the 5% late derate. The top delivers each partition's
``core_clk`` pin earlier by the view's own core latency.

Note that the core domain's spread from early to late (31.0 ps at SS) is just over
the 30 ps that the hierarchy allots to it, while its skew at one corner is
11.8 ps.

Hold repair
~~~~~~~~~~~

Hold is repaired twice, on the built tree and again on the global routes, in a
session that holds the slow and the fast corner at once, with the 5% derates and
a margin of 10 ps. The flow reads the functional constraints only. ``scan_en``
is free there, so the scan paths are timed and repaired as well. The shift mode
is judged by sign-off and by the hold buffer report.

.. list-table::
   :header-rows: 1

   * - Stage (run B2)
     - Endpoints below the margin
     - Hold buffers added
   * - after the clock tree
     - 360
     - 521
   * - after global routing
     - 61
     - 61

Most of the buffers sit on the crossing buffer's write inputs. The macro's
Liberty asks for 50 ps of hold on every input, 55 ps with its 10% derate, and the
registers that drive them are clocked at nearly the same time as ``wclk``.

Hold buffers must stay under 8% of the standard-cell area in every mode and at
every corner. ``make port-hold-buffers`` loads the routed partition with its
extracted parasitics in one session for each mode, counts the cells that hold
repair added (named ``hold`` and a number), and writes one row for each mode and
corner to ``build/rltc_port/hold_buffers.tsv``. The standard-cell area leaves out
the macro, taps, fill and decap cells. The target fails when a share reaches the
limit, when a cell with a hold buffer's name is not a buffer, or when a row is
missing. ``make port-hold-buffers-test`` plants buffers worth 10% of the area and
a logic gate with a hold buffer's name, and must see both caught.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold buffers
     - Area (um\ :sup:`2`)
     - Share
     - Worst hold slack (ps)
   * - func
     - SS
     - 582
     - 42.43
     - 0.69%
     - 46.0
   * - func
     - TT
     - 582
     - 42.43
     - 0.69%
     - 28.8
   * - func
     - FF
     - 582
     - 42.43
     - 0.69%
     - 12.5
   * - shift
     - SS
     - 582
     - 42.43
     - 0.69%
     - 44.1
   * - shift
     - TT
     - 582
     - 42.43
     - 0.69%
     - 22.9
   * - shift
     - FF
     - 582
     - 42.43
     - 0.69%
     - 9.6

The count is the same in every row, because one database serves every mode and
corner. The rows show that these buffers are enough in each of them. The
standard-cell area is 6,156.5 um\ :sup:`2` (run B2). The scan chains were not
stitched in run B2, so the shift paths from one scan flop to the next are not yet
in these figures.

Partition views
~~~~~~~~~~~~~~~

``make port-views`` writes the views that the top uses into
``build/rltc_port/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rltc_port.lef``
     - abstract of the routed partition, occupied layers bloated
   * - ``rltc_port_slow.lib``, ``rltc_port_typical.lib``, ``rltc_port_fast.lib``
     - timing views at SS, TT and FF
   * - ``rltc_port.gds``, ``rltc_port.v``, ``rltc_port.spef``
     - layout, netlist and extracted parasitics of the routed partition

Each timing view is written in an OpenROAD session that loads only its own
corner, because a session with several corners gives every view the slow
clock-to-output. The views are written from a copy of the functional constraints
without ``set_driving_cell`` and ``set_timing_derate``. The view would otherwise
count the port driver into every arc, which the top counts again, and the top's
own 5% derate applies to the view's arcs.
