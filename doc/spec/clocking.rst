Clock trees and hold repair
===========================

Port partition
--------------

The partition has one clock tree for each of its clock pins. ``prt_clk`` enters at
the middle of the south edge and clocks the port logic and the write side of the
crossing buffer. ``core_clk`` clocks the crossing buffer's read side and
``reg_clk`` the register slice, and both enter on the north edge. Several
registers sit behind clock gates (``rltc_clock_gate``, an ``ICGx1``): the
filters' configuration and snapshot registers, the error counters' snapshot, the
register slice's ``qp_base`` and the crossing buffer's loss snapshot. Each gate
drives a subtree of its own.

The trees are built after detailed placement by the flow's tree builder with
the settings below. The scan stitching script, when ``SCAN_STITCH_TCL`` names
one, runs on the placed partition just before.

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
     - the tree is routed on M4 to M6, and M5 is nearer those wires than the
       platform's estimate (about 51 ohm/um). The two were not compared on a
       routed tree
   * - Clustering
     - the builder's own, 20 sinks within 50 um for the ``prt_clk`` registers
     - larger clusters and ``-no_insertion_delay`` gave no better tree (run B1)
   * - Clock routing layers
     - M4 to M6
     - the platform's setting, within the partition's M1 to M6

The builder balances the gated subtrees and the crossing buffer's ``wclk`` and
``rclk`` branches against the main tree with delay buffers and dummy loads, so
that every register of a domain sees nearly the same arrival. Three of the
delay buffers stand in front of the ``prt_clk`` register tree and add about
55 ps at SS to every register, because the gated branches (a branch down to the
clock gate, the gate and its own subtree) are the deeper ones. The routed
partition of run B3 holds 365 clock buffers, 25 delay buffers and 335 dummy
loads.

Once the tree is built, the constraints are read again with
``clock_tree_built`` set, so that ``at_mean_arrival`` picks the register nearest
the mean arrival as each port budget's reference pin. Setup and hold are then
repaired on the tree, and the new cells are legalized.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the routed partition of run B3, with extracted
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
     - 240.9
     - 23.9
     - 157.8
     - 24.2
     - 57.8
     - 80
   * - ``core_clk``
     - 302
     - 137.6
     - 11.2
     - 87.1
     - 8.2
     - 30.5
     - 30
   * - ``reg_clk``
     - 110
     - 65.1
     - 3.7
     - 41.5
     - 4.1
     - 14.0
     - 80

The top's budget for ``prt_clkN`` is 350 ps from the die pin through its clock
mux, and the partition aims at 250 ps of it. The timing views are written without
the port driver and without the derates (see below), and there the latest
``prt_clk`` arrival is 199.2 ps at SS, ``core_clk`` 112.5 ps and ``reg_clk``
47.5 ps. The difference to the table is the port driver (about 28 ps for
``prt_clk`` at SS), which the top replaces by its own, and the 5% late derate.
The top delivers each partition's ``core_clk`` pin earlier by the view's own core
latency.

Note that the core domain's spread from early to late (30.5 ps at SS) is just over
the 30 ps that the hierarchy allots to it, while its skew at one corner is
11.2 ps.

Hold repair
~~~~~~~~~~~

Hold is repaired twice, on the built tree and again on the global routes, in a
session that holds the slow and the fast corner at once, with the 5% derates and
a margin of 10 ps. The flow reads the functional constraints only. ``scan_en``
is free there, so the scan paths are timed and repaired as well. The shift mode
is judged by sign-off and by the hold buffer report.

.. list-table::
   :header-rows: 1

   * - Stage (run B3)
     - Endpoints below the margin
     - Hold buffers added
   * - after the clock tree
     - 360
     - 521
   * - after global routing
     - 58
     - 58

More than half of the buffers (314 in run B3) sit behind the PCS input pins.
Their minimum input delay of 25 ps, counted from the mean arrival of
``prt_clk``, is less than the 8 ps hold uncertainty, the 5% derate between the
two clock paths and the input register's hold time take together at FF.
Another 69 lead to the crossing buffer's inputs. The macro's Liberty asks for
50 ps of hold on every input, 55 ps with its 10% derate, and the registers that
drive them are clocked at nearly the same time as ``wclk``.

Hold buffers must stay under 8% of the standard-cell area in every mode and at
every corner. ``make port-hold-buffers`` loads the routed partition with its
extracted parasitics in one session for each mode, counts the cells that hold
repair added (named ``hold`` and a number), and writes one row for each mode and
corner to ``build/rltc_port/hold_buffers.tsv``. The standard-cell area leaves out
the macro, taps, fill and decap cells. The target fails when a share reaches the
limit, when a cell with a hold buffer's name is not a buffer, or when a row is
missing. ``make port-hold-buffers-test`` plants buffers worth 10% of the area and
a logic gate with a hold buffer's name, and must see both caught. The report of
run B3 is below.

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
     - 579
     - 42.21
     - 0.68%
     - 44.9
   * - func
     - TT
     - 579
     - 42.21
     - 0.68%
     - 27.7
   * - func
     - FF
     - 579
     - 42.21
     - 0.68%
     - 12.1
   * - shift
     - SS
     - 579
     - 42.21
     - 0.68%
     - 43.6
   * - shift
     - TT
     - 579
     - 42.21
     - 0.68%
     - 22.6
   * - shift
     - FF
     - 579
     - 42.21
     - 0.68%
     - 8.3

The count is the same in every row, because one database serves every mode and
corner. The rows show that these buffers are enough in each of them. The
standard-cell area is 6,180.0 um\ :sup:`2`. The scan chains were not stitched
in run B3, so the shift paths from one scan flop to the next are not yet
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
