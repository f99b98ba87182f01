=================
Integration notes
=================

Rosendale-LTC checks one pair of 4x HDR InfiniBand links in both directions.
The analyzer ASIC carries two copies, one for each pair of links, and each copy
is the hard block ``rltc_top``. Inside it, four port partitions (``rltc_port``,
placed as ``u_port0`` to ``u_port3``) take one link direction each from the PCS
and pass packet summaries to the top, whose queue-pair checkers, trigger
sequencer and register block run on the core and register clocks. The top
captures every PCS input in a register of its own before the partition takes
it. These notes tell you how to place, clock, constrain, power and test the
block. Every port and register is described in the Rosendale-LTC interface
description.

The top's figures in these notes come from run F3, and the partition's from
run F1, unless a row names another run. Run F1 was a ``make signoff`` from a
clean checkout, started at commit ``dba1db0`` and restarted at commit
``611c1a2``. Its partition was built from the same RTL with the same flow and
thread count as run B6, and its layout gives the same figures (final report
+17.5 ps setup at SS and +8.3 ps hold at FF, 38,957 placed instances, 728 hold
buffers). Run F2 rebuilt the top from synthesis in run F1's build folder on
run F1's partition, whose layout stayed exactly as it was, and the top was
synthesized and placed at commit ``b51019b``. Run F3 took run F2's top again
from its tree step, in the same build folder and on the same partition. Its
tree step and global routing ran with the scripts of commit ``3f5c3e5``, and
its detailed routing, ECO stage and finishing steps at commit ``03c6add``.
The project's own checks and the top's whole sign-off run were made at
``03c6add`` with the pending rows of run F2's misses taken out, and that
change was committed as ``3e350c7``. The partition's release run passed again
on this build folder (``SIGNOFF PASS rltc_port: 29 passed``). Where run F3 did
not measure a figure again, the row or the text names the run that did.

Run F5 then built the whole block again by one ``make signoff`` from a clean
checkout with an empty build folder, at commit ``0ed549d``, with no step made
by hand, and passed every step in 2 hours 37 minutes. Its layouts are those of
runs F1 and F3: the same final reports of the flow, the same router passes,
the same sign-off figures (its whole runs recorded them again and left the
record unchanged) and the same figures from every own check, hold-buffer
report, clock-tree report, flat timing, scan shift, four-state runs and cell
report, and the same picture of the routed top. Its build folder is release
1.0's. Figures that none of run F5's steps reports, such as the timing views'
arcs and the second draw of the top's DRC windows, were not measured again.

Run F6 built the block once more by the same ``make signoff`` on a new
machine that held no earlier build folder, at commit ``8fbb79d``, whose
design, flow and scripts are those of ``0ed549d``, in 2 hours 35 minutes. It
passed every step and gave the same final reports, router passes, sign-off
figures, own checks' figures and picture as run F5, and its release runs
passed (see the run record "Run F6: make signoff from a clean checkout on a
new machine").

Release 2.0
===========

Release 2.0 is release 1.1 with its memory and register clocks gated, to
lower the power of both levels. The function, the ports and their positions,
the outlines, the modes, the constraints and the supply grid are those of
release 1.1, and the partition's LEF is equal to release 1.1's byte for byte.
The top's LEF and every timing view are written again from the new layouts
(see `Hand-off views`_). What changes for you is listed below, and the other
sections of these notes give release 1.0's figures unless a row names a run
of release 2.0. Release 2.0's partition is signed off on the present RTL
(run W8), but its top is not yet signed off on that partition, so the top's
rows below give run W7's top, laid out and signed off on the partition of
the design before the FCCL sender's reset change, which does not touch the
top's own logic or any port of the block.

* The clock of each of the sixteen ``fakeram_256x64`` banks comes from a
  clock gate (``ICGx8DC_ASAP7_75t_SL``) beside the bank, opened only in
  cycles in which the bank is read, written, cleared or refreshed. On the
  top's workload each bank's clock pin now sees 17.3% of the ``core_clk``
  edges (run G1). The gate's test enable is tied low, so in shift mode the
  banks are clocked only when the functional enables, which come from
  scanned registers, happen to open them, as their accesses did in release
  1.1. Your own memories, put in place of the stand-ins, must therefore take
  a gated clock, whose pulses are whole pulses of ``core_clk`` because the
  gate holds its enable in a latch.
* The crossing buffer's register file in each partition has its write clock
  gated by its write enable and its read clock gated whenever the buffer is
  empty or the core side is stopped. Its test enable is the crossing
  buffer's own, so both clocks run in shift mode.
* Each partition has 47 register-group clock gates (``ICGx1``) with
  ``scan_en`` as their test enable. In shift mode every flop shifts as in
  release 1.1, so the chains, their lengths and the shift timing do not
  change. In the capture cycle the gated flops load only when their enables
  are high, which an ATPG tool reads from the netlist's gate cells.
* Each partition's ``prt_clk`` tree is deeper than release 1.1's, so its
  timing view's clock arcs and the partition's skew figures change (see the
  table below). The top's tree is built on those views, with the capture
  registers aimed after the partition's latest register as before.

.. list-table::
   :header-rows: 1

   * - Figure (release 2.0: partition of run W8, top of run W7)
     - Release 1.1
     - Release 2.0
   * - Power of one block on the top bench's workload, at TT
     - 192.26 mW
     - 128.80 mW (run W7)
   * - Power of one partition on its own bench's workload, at TT
     - 26.07 mW
     - 19.06 mW
   * - Clock-pin power of the sixteen banks
     - 43.0 mW
     - not yet measured
   * - Clock-pin power of a partition's register file
     - 5.55 mW
     - 1.52 mW (run W3's breakdown)
   * - Static drop inside the partition, worst rail
     - 0.38%
     - 0.29%
   * - Static drop at the top, worst rail
     - 1.01% (release 1.0, run F3)
     - 0.94% (run W7)
   * - Partition sign-off clock skew
     - 127.1 ps
     - 179.5 ps
   * - Partition setup slack at SS, hold slack at FF
     - +4.8 ps, +8.0 ps
     - +15.8 ps, +11.3 ps
   * - Top setup slack at SS, hold slack at FF
     - +14.8 ps, +1.6 ps
     - +19.7 ps, +0.3 ps (run W7)

The release 1.1 figures are those of runs E4 and W1, except the top's drop,
which run F3 gave for release 1.0 and no run of release 1.1 reported. The banks' and the
register file's figures are estimates, because their views are typical
timing and internal power only (see `Estimates`_): the kit's views charge
each clock edge the same energy whether or not the memory is enabled, which
is the power that the gates recover. A real memory whose own clock power
follows its enable saves less from its gate.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff`` from the
final routed databases that the flow's make targets produce. It runs again
whenever the content of a database, a view of the partition, a constraint file
or one of its own scripts changes. To hand off another build, point
``HANDOFF_PORT_WORK`` and ``HANDOFF_TOP_WORK`` at its work folders and name its
runs in ``HANDOFF_PORT_RUN`` and ``HANDOFF_TOP_RUN``.

.. list-table::
   :header-rows: 1

   * - File (in ``rltc_port/`` and ``rltc_top/``)
     - Contents
   * - ``LEVEL.gds``
     - routed layout. The top's layout holds the four partitions' layouts,
       merged.
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF for functional mode
   * - ``LEVEL.v``
     - routed netlist. The top's instantiates ``rltc_port``, ``fakeram_256x64``
       and the kit's standard cells.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted parasitics for each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of both modes
   * - ``manifest.tsv``
     - every file with its level, view, corner, mode, run, commit, database and
       checksum
   * - ``databases.tsv``
     - the two databases with their runs, commits and checksums

The partition's abstract and timing views are the ones the top was built
against (``make port-views``). The top's timing views are written by
``flow/rltc_top/views_write.tcl``, one corner in each session, with that
corner's partition view, from the functional constraints without
``set_driving_cell`` and ``set_timing_derate``. A view written with the port
driver would count it into every arc, and your own derate applies to the arcs.
Each view's area is its outline's.

The constraints are the project's own files as the timer reads them on the
routed database with its parasitics at SS. Each port budget's reference register
is then named in ``-reference_pin``, so you need neither the sign-off command's
helper nor the routed database to read them. Use these files rather than the
project's own. Read on a netlist without the database, the helper takes the
partitions' clock pins for registers and chooses other references than
sign-off does. The functional constraints also hold ``scan_en`` at 0, as
sign-off times that mode. The kit's extraction rules have one corner, so the
three parasitics files of a level hold the same parasitics.

The commit in the manifest is the checkout that wrote the hand-off. The hand-off
compares every source file that the flow recorded for a database's stages with
that checkout, and the commit carries a note when any of them changed since the
run. Run F3's hand-off was written by ``make handoff`` at commit ``03c6add``
with no such note, because all 52 recorded sources of the partition's database
and all 79 of the top's were as in that commit. Its manifest names run F1 for
the partition's files and run F3 for the top's, with every file at commit
``03c6add``. Run F5's ``make handoff`` wrote its manifest at commit
``0ed549d`` with the run named ``unnamed``, because ``make signoff`` does not
set ``HANDOFF_PORT_RUN`` and ``HANDOFF_TOP_RUN``; it was written again on the
same build folder with both set to ``F5``, and ``make handoff-check`` passed
again on it. Both names can be given on the command line of ``make signoff``:
run F6 gave ``HANDOFF_PORT_RUN=F6 HANDOFF_TOP_RUN=F6``, and its manifest names
run F6 in every row, at commit ``8fbb79d``.

``make handoff-check`` loads every view in a fresh session, as you would:

* each timing view with the abstract, in a wrapper that places the level twice
  (the top) or four times (the partition), with a clock on every clock pin, and
  with the abstract's and the view's pins compared with the netlist's ports and
  the view's area with the abstract's outline,
* the netlist at every corner and in both modes, with that corner's parasitics
  and the mode's constraints, where every driver must have parasitics and every
  endpoint a constraint,
* the layout, with one top cell of the abstract's size, no empty cell besides
  the kit's memories, the four partitions and sixteen banks placed in the top,
  and the merged partition equal to its own layout.

A session fails on its own findings and on any warning or error in its log.
Three kinds of finding of the timer are counted rather than failed, because
they come from the timer and not from the views:

* endpoints that only a ``set_max_delay`` bounds (asynchronous inputs and the
  synchronizers behind them), which ``check_setup`` calls unconstrained,
* register pins that ``check_setup`` lists with several clocks behind a clock
  mux whose select is held, when only one clock reaches them,
* in shift mode, registers behind a clock gate whose test enable is held at 1,
  and the scan inputs that they feed. OpenSTA drops the gate's rising clock
  arc while its SE pin is held at 1 and leaves them untimed, while sign-off
  times them. To time shift mode in OpenSTA, hold the scan flops' SE pins at
  1 in place of ``scan_en`` and leave the gates' SE pins free, as the
  project's flat timing and hold-buffer reports do (see the section "Flat
  timing" of the specification).

Each netlist session also prints its worst setup and hold slack.

.. list-table::
   :header-rows: 1

   * - Session of ``make handoff-check`` (run F3)
     - Result
   * - Partition, timing views with the abstract, three corners
     - pass
   * - Partition, netlist in both modes at three corners
     - pass. Shift mode leaves 760 endpoints untimed behind open clock gates,
       and functional mode at SS gives +5.0 ps setup and +10.6 ps hold, as in
       run F1.
   * - Partition, layout
     - pass
   * - Top, timing views with the abstract, three corners
     - pass
   * - Top, netlist in both modes at SS, TT and FF
     - pass in all six sessions
   * - Top, layout
     - pass, with the four partitions and sixteen banks placed and the merged
       partition equal to its own layout

Source: ``summary.tsv`` and the session logs of ``make handoff-check``.

The run ended with ``handoff-check: PASS, every view loaded without an error
or warning``. In run F1 every top netlist session had failed on parasitics
missing at the capture band's delay buffers, whose names clashed with their
nets. The band now names its nets apart, and run F3's top parasitics annotate
every driver. The top's netlist sessions give a worst functional setup slack
of +14.8 ps at SS and a worst hold slack at FF of +1.6 ps in functional mode
and +7.1 ps in shift mode (run F2: +32.9 ps and +2.6 ps in both modes). Shift
mode leaves 2,526 endpoints untimed behind open clock gates, as in run F1.
The load test still holds ``scan_en`` at 1 in shift, so its shift figure
leaves out the registers behind the clock gates. On the same endpoints as
sign-off, flat timing and the hold-buffer report give +1.6 ps at FF in shift
(see `Port budgets`_).

``make handoff-check-test`` plants a renamed pin in the abstract, a wrong area
in a timing view, a renamed net in the parasitics, a port that does not exist
in the constraints and one partition fewer in the layout of a copy of the top's
views, and passes only when each of them is caught.

Outline and pins
================

The block is a rectangle of 2.5 to 1. The four partitions stand in a row along
the south edge, each above its own PCS pins, with the capture band of ten rows
between them and the die edge. The sixteen banks form a row above the
partitions, and the checkers, the sequencer, the record FIFO and the register
block fill the band along the north edge. Every partition is placed in R0, so
the PCS pins keep the PCS's lane order. Signals use M1 to M7, and M8 and M9
carry the supply mesh.

.. list-table::
   :header-rows: 1

   * - Item (top: run F3)
     - Value
     - Source
   * - Block outline
     - 511.434 x 204.660 um, core (1.080, 1.080) to (510.354, 203.580) um
     - ``outline`` line of ``make top-floorplan-check``, and ``SIZE`` in the
       hand-off's ``rltc_top.lef``
   * - Partition outline (run F1)
     - 119.826 x 108.270 um, 9.990 um apart
     - ``SIZE`` in ``rltc_port.lef`` (``make port-views``), ``FLW-0962``
   * - Capture band
     - partitions from y = 5.940 um, 4.860 um above the core's south edge
     - ``clock mux`` lines of ``make top-floorplan-check``
   * - Channel under the macro row, widest gap in the row
     - 10.014 um (partitions up to 114.210 um, banks from 124.224 um),
       11.800 um
     - ``macro row`` and ``channels`` lines
   * - North band
     - 166.224 um to the die edge at 204.660 um, 38.436 um high
     - ``north band`` note
   * - Process monitor keep-out, free of cells and of M1 to M4
     - 20 x 20 um from (190.477, 119.224) um, over ``u_port1``, centre at
       39.2% of the die width, 5.014 um above the partitions, with no
       instance and no wire or via on M1 to M4 inside
     - ``keep-out`` lines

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
     - under partition N, in the PCS's lane order
   * - ``core_clk``
     - north
     - M5
     - middle of the edge
   * - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``, ``trig_out``
     - north
     - M5
     - west of ``core_clk``
   * - ``core_rst_n``, ``evt_data[127:64]``
     - north
     - M5
     - east of ``core_clk``
   * - ``reg_*``, ``scan_*``
     - west
     - M4
     - along the north band, beside the register block
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - straps over the whole height (see `Power`_)

Run F3 kept the floorplan and placement of run F2, and its floorplan check
found 1,132 pins on the south edge (283 under each partition), 136 on the
north edge and 103 on the west edge, with ``core_clk`` at x = 255.708 um,
0.009 um from the middle of the north edge. In run F2's floorplan step the
135 event pins were placed from 188.508 to 318.108 um (``FLW-0982``) and the
register and scan pins from y = 166.224 to 203.580 um (``FLW-0983``). In
each port's band the 281 capture registers are fed from their own pins, none
offset from its pin, and the port clock mux stands at most 0.618 um beside its
``prt_clk`` pin. Each PCS pin thus stands straight under
its capture register, which stands straight under the partition pin that it
feeds, so the PCS must bring its lanes to the south edge in the partition's pin
order.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Functional mode
     - Shift mode
   * - ``prt_clk0`` to ``prt_clk3``
     - south, under each partition
     - each port's PCS
     - 941.176 ps (1.0625 GHz)
     - stopped
   * - ``core_clk``
     - north, middle
     - chip PLL
     - 1.000 ns
     - stopped
   * - ``reg_clk``
     - west
     - management controller
     - 5.0 ns
     - 10.0 ns, clocks every domain

The clocks are asynchronous to each other, and the block synchronizes every
crossing itself. A clock mux at each domain root selects the functional clock
while ``scan_mode`` is 0 and ``reg_clk`` while it is 1, so in shift mode you only
run ``reg_clk`` at 100 MHz. Hold ``scan_mode`` static in each mode, because the
muxes do not switch without glitches. Each port clock mux stands in the capture
band under its partition, and it clocks both the partition's ``prt_clk`` pin
and the 281 capture registers of that port.

The insertion delays and skews below are as built, from the die pin with the
extracted parasitics and the 5% derates, one corner in each session. The top's
figures come from ``make top-clock-tree`` on run F3 (``clock_tree.txt`` in the
top's report folder), and the last two rows from the partition's own clock tree
report of run F1 (``6_clock_tree.txt`` of ``make port-backend``), counted from
the partition's pins. A range covers the four ports.

.. list-table::
   :header-rows: 1

   * - Figure (top: run F3, last two rows: run F1)
     - SS
     - TT
     - FF
     - Limit
   * - ``prt_clkN`` insertion to the latest register (a capture register)
     - 237.0 to 241.4 ps
     - 181.5 to 184.3 ps
     - 151.9 to 153.6 ps
     - 350 ps
   * - ``prt_clkN`` to the partition's ``prt_clk`` pin
     - 55.5 to 56.4 ps
     - 41.3 to 41.9 ps
     - 33.3 to 33.9 ps
     -
   * - Capture registers after the partition's latest port register
     - 9.5 to 15.0 ps
     - 5.8 to 9.6 ps
     - 1.2 to 3.9 ps
     - 0 to 40 ps at FF
   * - ``core_clk`` insertion to the deepest register
     - 419.8 ps
     - 328.4 ps
     - 280.2 ps
     - 595 ps
   * - ``core_clk`` skew through the hierarchy, banks included
     - 76.9 ps
     - 60.6 ps
     - 57.4 ps
     - 100 ps at SS and FF
   * - Spread of the top's 7,182 ``core_clk`` registers
     - 58.1 ps
     - 51.4 ps
     - 53.0 ps
     -
   * - Bank clock lead ahead of the core registers, both links
     - 14.0 to 29.4 ps
     - 12.6 to 24.7 ps
     - 12.8 to 23.2 ps
     - every bank ahead
   * - Hold at the bank inputs, with no hold buffer
     -
     -
     - +17.0 ps
     - 0 ps
   * - ``core_clk`` skew inside a partition, from its view
     - 17.2 ps
     - 11.4 ps
     - 11.6 ps
     - 30 ps
   * - ``reg_clk`` arrival at the top's 199 registers
     - 340.8 to 382.9 ps
     - 264.8 to 297.7 ps
     - 225.7 to 253.4 ps
     -
   * - Clock-pin slew, worst
     -
     - 37.9 ps
     -
     - 60 ps
   * - Skew inside a partition, ``prt_clk``, ``core_clk``, ``reg_clk``
     - 23.2, 12.1, 8.2 ps
     - not reported
     - 13.9, 8.3, 9.4 ps
     - 80 ps each
   * - Insertion inside a partition from its pin, ``prt_clk``
     - 183.0 to 206.2 ps
     - not reported
     - 114.3 to 128.2 ps
     -

``make top-clock-tree`` passed every check at every corner in run F3. Its
clock-pin slew line reads::

    PASS typical clock-pin slew: worst 37.9 ps at u_qp_checker0.stage2_length[11]$_SDFF_PP0_/CLK, 0 of 8585 pins over (limit 60 ps)

In run F2 two pins missed the slew limit at TT (worst 76.8 ps). They were the
two stages of port 0's reset-state synchronizer at the end of chain 7, whose
first stage the chain end's clock mux drove over 39 um of wire. The stitching
script now places the first stage beside the second (commit ``3f5c3e5``), and
run F3 was built with it. Run F1's 27 pins in ``u_qp_checker0`` stay mended,
because the tree builder moves far leaf buffers to their registers (20 of
them in run F3's tree step).

The top's timing views carry the clock latency that a chip-level tree must
allow for, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each
clock pin. The table gives the shortest minimum arc and the longest maximum
arc, rise or fall, over the four ports for ``prt_clkN``.

.. list-table::
   :header-rows: 1

   * - Clock pin, arcs of the timing view (run F1)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 316.7 to 413.9 ps
     - 245.8 to 325.4 ps
     - 202.8 to 279.1 ps
   * - ``reg_clk``
     - 229.2 to 353.0 ps
     - 183.3 to 279.8 ps
     - 155.1 to 241.4 ps
   * - ``prt_clkN``
     - 45.3 to 241.2 ps
     - 34.2 to 180.5 ps
     - 28.2 to 148.6 ps

These arcs are read from ``rltc_top_slow.lib``, ``rltc_top_typical.lib`` and
``rltc_top_fast.lib`` of run F1's ``make handoff``. The views of runs F2 and
F3 were not read again for this table. In run F1 the maximum arcs
of ``prt_clkN`` (220.6 to 241.2 ps at SS) matched the capture registers'
latency, while the minimum arcs were far shorter. Note that at FF the maximum
fall arcs of ``prt_clk0`` to ``prt_clk2`` were 30.6 to 31.0 ps against rise
arcs of 142.2 to 143.6 ps, while ``prt_clk3`` had 148.6 ps for both edges.
This has not been explained, so take the rise arcs at FF (see `Open items`_).

Port budgets
============

A port budget counts from the mean clock arrival at the block's own port
registers. The constraints name the register nearest that mean as the
reference pin of each budget, chosen at SS. The PCS budgets count from the
capture registers ``u_pcs_captureN``, which take every PCS input at the die
pins, so the 425 ps and 25 ps apply at those registers. Sign-off takes a ``BUFx4_ASAP7_75t_R``
driver on every input and a load of 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``pcsN_data``, ``pcsN_valid``, ``pcsN_sop``, ``pcsN_eop``, ``pcsN_link``
     - ``prt_clkN``
     - input delay 425 ps max, 25 ps min
     - static, bounded by 10 ns, no hold check
   * - ``evt_valid``, ``evt_data``, ``trig_out``
     - ``core_clk``
     - output delay 400 ps, external hold 15 ps
     - bounded by 10 ns, no hold check
   * - ``evt_ready``
     - ``core_clk``
     - input delay 400 ps max, 0 min
     - static, bounded by 10 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 2.5 ns max, 0 min
     - bounded by 10 ns, no hold check
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 2.5 ns max, 0 min
     - bounded by 10 ns, no hold check
   * - ``scan_in``, ``scan_out``
     - ``reg_clk``
     - as the register port
     - input and output delay 2.5 ns max, 0 min
   * - ``prt_rst_nN``, ``core_rst_n``, ``reg_rst_n``
     - none
     - bounded by 941 ps from the pin, no hold check
     - bounded by 10 ns
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``scan_mode``
     - none
     - held at 0
     - held at 1

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin in the hand-off's ``rltc_top_func.sdc`` (run F3)
   * - ``prt_clk0`` to ``prt_clk3``
     - ``u_pcs_capture0.data[197]$_DFF_P_``,
       ``u_pcs_capture1.data[43]$_DFF_P_``,
       ``u_pcs_capture2.data[163]$_DFF_P_``,
       ``u_pcs_capture3.data[220]$_DFF_P_``
   * - ``core_clk``
     - ``u_sequencer.upcoming_payload_q[45]$_DFF_P_``
   * - ``reg_clk``
     - ``u_top_regs.u_acknowledge_sync.stage2[1]$_DFF_P_``

Each budget names the ``CLK`` pin of its register.

Each capture register is an RVT ``SDFHx1`` on the same port clock as its
partition, clocked at or slightly after the partition's port registers. The
partition's own PCS budget, 225 ps max and 30 ps min after its mean
``prt_clk`` arrival, is derived from that flop's clock to output, the inverter
behind it and the short wire to the pin (see the section "PCS inputs of the
partition" of the specification). A PCS word therefore reaches the partition
one port cycle after it is at the die pins.

``make flat-timing`` times both levels flat with their own parasitics. In run
F3 it passed in both modes at SS and FF with no failing endpoint. In
functional mode the worst setup slack is +5.0 ps at SS, inside a partition,
and the worst hold slack +1.6 ps at FF. The PCS paths give:

.. list-table::
   :header-rows: 1

   * - Path, functional mode (run F3, ``flat_timing.tsv``)
     - SS
     - FF
   * - PCS pins to the capture registers, worst setup and hold
     - +360.9 ps, +28.5 ps
     - +420.2 ps, +15.6 ps
   * - Capture registers into the partitions, worst setup and hold
     - +578.6 ps, +87.6 ps
     - +758.1 ps, +29.5 ps
   * - Capture registers after the partition's port registers, per pair
     - 13.3 to 27.7 ps
     - 0.4 to 10.7 ps

In shift mode no path failed either. The worst hold slack at FF is +1.6 ps,
as in the sign-off run and on the same path, from
``u_event_fifo.g_entry[10].data[1]`` to the SI pin of
``u_sequencer.record_data[74]``, which is also the worst functional hold path
at FF. The launching register stands behind the clock gate
``u_event_fifo.g_entry[10].u_gate.u_icg``. In shift mode ``scan_en`` holds
the gate's SE at 1, and OpenSTA then drops the gate's rising clock arc, so
the own shift sessions first left every register behind a clock gate
untimed and read +42.6 ps at SS and +7.1 ps at FF. Flat timing and the
hold-buffer report now hold the scan flops' SE pins at 1 in place of
``scan_en`` and leave the gates' SE pins free, and they fail when a register
clock pin gets no clock edge (see the section "Flat timing" of the
specification). On run F3's databases they then give the sign-off command's
shift hold at FF on the same endpoints: +1.6 ps at the top and +8.6 ps in
the partition. The netlist sessions of the load test still hold ``scan_en``
at 1 (see `Hand-off views`_).

Resets
======

Each domain has its own active-low reset pin. You can assert and release the
pins asynchronously and in any order. Each pin passes a two-flop synchronizer,
and the flip-flops then reset synchronously, so a domain's clock must run while
its reset is low. Hold a reset low for at least four rising edges of its
domain's clock. A domain leaves reset two cycles of its own clock after its pin
rises. An access to a top register or a register domain in the first cycle
after that is served. An access to a partition's port or core registers
completes with ``0xDEAD0000`` and sets the dropped-access bit until that
partition's STATUS (bit 0 or 1) shows the domain out of reset, up to three
``reg_clk`` cycles later.

The capture registers have no reset. Drive ``pcsN_valid`` to a defined level
from the first edge of ``prt_clkN`` on, also while ``prt_rst_nN`` is low. The
other PCS inputs may be unknown while ``pcsN_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What you see at the block
   * - ``prt_rst_nN``
     - Partition N's port domain stops and its PCS words are ignored. Its
       credit exchange with the paired partition returns to idle, and the
       partner stops checking credits until it has new limits. Its first
       summary afterwards is a loss summary, which restarts the table entries
       of the other side of its link with their path-MTU codes kept. The
       partition's ``qp_base`` returns to 0, so write it again, and in
       release 1.0 clear the link's table after the write (see `Queue-pair
       table`_). STATUS bit 4 + N is set meanwhile. The other partitions,
       the checkers and the sequencer run on.
   * - ``core_rst_n``
     - The sequencer is disarmed and its configuration cleared, the record FIFO
       is emptied, and ``evt_valid`` and ``trig_out`` are 0. The checkers stop
       taking summaries and clear their tables after the reset. Every crossing
       buffer is emptied. Core register accesses complete with ``0xDEAD0000``,
       while ID, STATUS and the partitions' registers answer.
   * - ``reg_rst_n``
     - The register block and the partitions' register slices return to idle,
       ``reg_ack`` stays low and an access in progress is abandoned. Every other
       register keeps its value, and the sequencer and outputs run on.

Register port
=============

Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold
them until ``reg_ack`` has been high for one ``reg_clk`` cycle. ``reg_rdata`` is
valid in that cycle. Drop ``reg_req`` before the next access.

An access never waits on another domain for long. An access to a top register
in the core domain completes within 26 ``reg_clk`` cycles, and one to a
partition within 29, even when the domain that holds the register is in reset or
its clock has stopped. Such an access returns ``0xDEAD0000`` on a read, drops a
write and sets the dropped-access bit of STATUS.

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
*i* runs through chain *i* of ``u_port0``, ``u_port1``, ``u_port2`` and
``u_port3`` and then through a segment of the top's flip-flops, the capture
registers among them. To shift, drive ``scan_mode`` and ``scan_en`` to 1 and
clock ``reg_clk`` at 10 ns. Every flip-flop is an ``SDFHx1``, whose only output
is QN, so each flop passes on the inverse of its bit, and a chain of odd length
returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Figure (top: run F3)
     - Value
     - Source
   * - Whole chain
     - 4,277 flops, every chain
     - ``make top-scan-shift``, from ``scan_chains.rpt`` in the top's report
       folder (tree step)
   * - Part in each partition (run F1)
     - 803 to 804 flops (6,430 in all)
     - ``total`` line of the partition's ``scan_chains.rpt``
   * - Top segment
     - 1,061 to 1,065 flops (8,496 in all)
     - ``make top-scan-shift`` and ``make top-floorplan-check``
   * - Lockup latches (``DLLx1_ASAP7_75t_R``) in each partition (run F1)
     - 2 in each chain and 3 in chain 7, 17 in all
     - ``lockup`` lines of the partition's ``scan_chains.rpt``
   * - Lockup latches in the top's segments, and in the whole block
     - 28, and 96 in the whole block. Run F1 had 3 on chains 0 to 5, 4 on
       chain 6 and 6 on chain 7, and so have runs F2 and F3.
     - ``make top-scan-shift``, and ``lockup`` lines of both reports

The top's segments of chains 0 to 5 cross the core domain, and those of
chains 6 and 7 hold the 1,124 capture registers (chain 6 crosses the core
domain and part of port 0's band, chain 7 the rest of the four bands). A
lockup latch stands at every change of clock domain inside a chain, on the
launching domain's clock. Every chain starts and ends on ``reg_clk``
flip-flops, and ``scan_out[i]`` is driven through a buffer from the last flop
of the top's segment. That flop is clocked through a mux of its own
(``scan_end_clock_i``), which in shift mode takes ``reg_clk`` from a point of
the tree near the mean arrival of all registers, behind one more lockup latch.
No chain ends on the first stage of a synchronizer. Where a chain ends on a
synchronizer's pair, the end lockup latch stands ahead of the first stage and
both stages take the chain end's clock, so that the first stage still drives
nothing but the second. The stitching script places the first stage beside
the second, because the chain end's clock mux stands beside the second stage
and a long wire to the first stage breaks the clock-pin slew limit. In run F3
chain 7 ends this way on port 0's reset-state synchronizer
(``u_top_regs.u_prt_reset_state.stage1[0]`` and ``stage2[0]``, behind
``scan_lockup_7_end``).

The chain links between domains carry data only in shift, but the timer keeps
each scan flop's SI setup check in functional mode too, because the SI arc of
``SDFHx1`` has no condition on ``scan_en``. The functional constraints
therefore bound every link between ``core_clk`` or ``reg_clk`` and the port
clocks, and between the ports, by 941 ps like any other crossing, with no hold
check (see the section "Crossings and asynchronous inputs" of the
specification). Run F1, before these bounds, timed the link from ``core_clk``
into ``prt_clk0`` as a synchronous path and missed setup by 591.1 ps at SS.

The partition's shift (``make port-scan-shift``) passed on run F1's netlist.
It shifted 1,060 cycles through all eight chains of 803 and 804 flops in
Verilator, and every chain returned its 256 or 257 compared bits right.

The shift of the whole chains (``make top-scan-shift``) passed in run F3 on
the routed top's netlist as written, with no instance renamed. Every chain
returned its 256 compared bits right::

    scan-shift: rltc_top: chains of 1061 to 1065 flops, 28 lockup latches, from build/rltc_top/reports/asap7/rltc_top/base/scan_chains.rpt
    scan-shift: 34216 scan flops in the netlists, 34216 on the chains
    scan-shift: shifting with chain lengths 4277 4277 4277 4277 4277 4277 4277 4277
    SCAN SHIFT PASS

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, both always on. Its
supply pins are the 2 um M9 straps of its mesh, two of each net under every
column of the chip's bump grid. Sign-off fed the mesh from bumps on a 40 um grid,
with ``VDD`` and ``VSS`` alternating like a checkerboard and the grid centred on
the block, and took three source points on each strap under each bump. Place
the bumps on that grid, or the drop figures below do not hold.

The static drop limit is 2% of the supply on each rail. Of it, 0.5% is the
partition's and 1.5% the top's, measured from the bumps at the nominal supply,
so the block uses the whole 2% and leaves none of it to the chip. The drop of
the chip's bumps, package and grid comes on top, and the chip's grid must keep
it within the ASIC's own budget at the bumps.

.. list-table::
   :header-rows: 1

   * - Figure (partition: run F1, top: run F3)
     - Value
     - Limit
     - Source
   * - Static drop inside the partition, worst rail
     - 0.38% on ``VSS`` (2.68 mV), 0.36% on ``VDD``
     - 0.5%
     - ``ir_drop_pct`` and the drop items of the partition's release run
   * - Static drop at the top, worst rail
     - 1.01% (7.07 mV)
     - 1.5%
     - ``ir_drop_pct`` in ``build/signoff/rltc_top/report.json``
   * - Power of one block on the top bench's workload, at TT
     - 191.8 mW, of which 173.6 mW in the banks, counting each partition at
       the 26.09 mW of its own run
     -
     - ``power_mw`` and ``macro_power_mw`` in
       ``build/signoff/rltc_top/report.json``
   * - Power of one partition on its own bench's workload, at TT
     - 26.1 mW, of which 6.7 mW in its crossing buffer
     -
     - ``power_mw`` and ``macro_power_mw`` of the partition's release run

The chip carries two blocks, so count each figure of power twice.

Queue-pair table
================

Each link's table has 2,048 entries in eight banks, and an entry is one queue
pair as seen from the packets addressed to it. The table is keyed by
destination QP. A summary from lane *d* was sent by side *d*, so it updates
the entry of its destination QP on side 1 - *d*, with the index *k* =
destination QP - ``qp_base`` of that side. A QP is tracked from its side's
base to the base plus 1,023. Requests update the responder's expected PSN, and
acknowledgements, NAKs and read responses update the requester's oldest
unacknowledged PSN, its retry count and whether a read response is open.

The PCS must present each link direction on its own port, side A's traffic on
ports 0 and 2 and side B's on ports 1 and 3. Program ``qp_base`` in each
partition with the base of the QPs that its port's packets are addressed to:
side B's base on ports 0 and 2 and side A's base on ports 1 and 3. Any two QPs
within those ranges can then form a connection. Set the path-MTU code of each
QP that serves RDMA reads with MTU_WRITE, reading STATUS until bit 8 + link is
0 before each write, or set MTU_DEFAULT before a clear.

Write ``qp_base`` before traffic starts. What a later write needs from you
depends on the release:

* In release 1.1 (ECO 1) a QP_BASE write restarts the entries of the other
  side of its link by itself, because the partition reports it with a loss
  summary between the summaries of the old base and those of the new one. No
  clear is needed. Expect one loss event (bit 14) of the port at the
  sequencer for each loss summary, and under traffic some summaries of the
  new base dropped and counted, which the specification's section on the
  summary writer bounds. A second loss can follow the write's restart, and
  its restart is then owed for up to one refresh pass, as the interface
  description states.
* After a reset of a port's prt domain, which returns its ``qp_base`` to 0,
  write ``qp_base`` again as soon as STATUS shows the port out of reset. In
  release 1.1 the write's loss summary comes after the reset's, so its
  restart can be owed for up to one refresh pass, and the other side raises
  no duplicate, gap or read order flag meanwhile.
* In release 1.0 the block does not restart the entries on a QP_BASE write.
  They stand for the QPs of the old base, so after every later write of
  ``qp_base``, and after every port reset, write ``qp_base`` and then clear
  the link's table (case Q3 of the design review, which release 1.0 leaves
  open).

To clear the table of link N div 2 after a write to port N, write CONTROL
(0x001 of the top) with bit N div 2 set and bit 8 at the sequencer's arm
state, because the same write sets the arm bit. The clear restarts both sides
of the link and loads MTU_DEFAULT into all 2,048 entries, so write again every
code that you set with MTU_WRITE, reading STATUS until bit 8 + link is 0
before each write. In release 1.1 the clear also ends an owed restart, so
checking resumes as soon as it has run.

In release 1.1 each entry keeps its path-MTU code across the restart. Where
the QP of the new base with index *k* needs another code than the QP of the
old base with the same index, change the base as follows, because a read
request counted with the other code gives a false gap or duplicate flag:

#. Stop RDMA READ requests to both QPs of every such index.
#. Write ``qp_base``.
#. Wait until the write's loss summary has passed the checker. On a port
   without traffic, read the summaries of the port (0x030 + N) until the
   count has risen by one. Under traffic, wait 1 us after the write's
   acknowledge.
#. Write the new codes with MTU_WRITE, reading STATUS until bit 8 + link is 0
   before each write.
#. Resume the read requests.

The wait of 1 us is derived, not measured. The loss summary is written into
the crossing buffer once the buffer has drained to half full, and at most 32
summaries are then ahead of it. At about one summary a core cycle on a lane,
it passes the checker within about 80 core cycles even when the buffer is
full at the write.

In release 1.1, arm the sequencer only after the loss summary of a QP_BASE
write has passed, or a state that matches loss events of the port counts the
write. Write ``qp_base`` while the port carries no traffic, and read the
summaries of the port (0x030 + N) until the count has risen by one before you
arm. The write's acknowledge alone does not show it, because it can come
before the loss summary exists.

Releases 1.0 and 1.1 read the same ID, so you can tell them apart only by
their release notes.

The keying leaves some things unchecked:

* The entry has no read-response window. A read request names only the
  responder's QP, so the requester's entry cannot be found from it. Read
  responses are checked for order only inside one response, so a response to
  a later read that arrives first, or a response one packet short or long,
  is taken without a flag (case Q2 of the design review).
* A resend after a NAK is seen at the responder's entry as a duplicate, while
  the NAK itself is flagged at the requester's entry.
* An acknowledgement is not compared with the requests that were sent.
* Packets to a QP outside its side's 1,024 are counted as untracked and not
  checked.

The section "What the checks give up" of the specification states these in
full.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (run F1)
     - Top (run F3)
   * - Verdict
     - ``SIGNOFF PASS rltc_port: 29 passed``, again in the release runs on
       the build folder of runs F2 and F3
     - ``SIGNOFF PASS rltc_top: 29 passed``
   * - Flow's final report, worst setup at SS and hold at FF
     - +17.5 ps, +8.3 ps
     - +98.9 ps, +1.6 ps
   * - Worst setup slack, functional mode at SS
     - +5.0 ps
     - +14.8 ps
   * - Worst hold slack, functional mode at FF
     - +8.0 ps
     - +1.6 ps
   * - Worst hold slack, shift mode at FF
     - +8.6 ps
     - +1.6 ps
   * - Clock-pin slew at TT (60 ps)
     - 22.4 ps
     - 37.9 ps (0 of 8,524 pins over)
   * - Source
     - ``6_final_slack.txt`` of ``make port-backend``, and ``report.json`` of
       the partition's release run, with the same figures in its run with
       ``--record``
     - the flow's final report (``6_report.log``), and ``report.json`` of
       ``make top-signoff``

Both levels pass the sign-off command's whole run. The top's run in run F3
(``make top-signoff`` at commit ``03c6add``, with ``--record``) ended with::

    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routing, drc, lvs and clocks checks, which failed in run F2, now pass
with every other check. The routing check finds no violation, open or short,
and the lvs check finds no wire of the database missing from the GDS. Note
that the drc check does not run the kit's deck on the whole die. On run F3's
top the deck ran on 219 of the die's 1,092 windows, as the command draws
them, and the other windows were not checked. In those 219 windows the
command notes 176,767 markers in 18 rules that stock blocks break too, and it
does not judge them. The partition's release run drew 36 of its 132 windows
and noted 12,415 such markers in 12 rules. A second draw on the top (``--only drc --seed 2``, no sign-off run)
passed on another 219 windows, with 173,428 unjudged markers; the windows
that neither draw took have not been run through the deck.

The partition's release run (``--release``) on this build folder passed
again with ``SIGNOFF PASS rltc_port: 29 passed``. It compared its figures
with those recorded from run B6 and found every one within its margin. The
top's release run on the same build folder, at commit ``3e350c7``, compared
its figures with those that run F3's whole run recorded, and passed::

    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 was first named on that build folder. The RTL was frozen again
at commit ``891ee70`` after one change in the header extractor's slot, which
lists the inputs of one block for Icarus. The partition's synthesized netlist
from it is the same as before, byte for byte once the clone's path is taken
out of the source attributes (see the section "RTL freeze" of the
specification). Run F5's ``make signoff`` at commit ``0ed549d``, with the
RTL of ``891ee70``, gave the same layouts, and its sign-off runs gave::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and its release runs on the same build folder, each comparing its figures
with the record::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is the design at ``0ed549d`` as run F5 built it.

Run F3's sign-off run passed its mutant check with two survivors of the
top's draw (21 and 109, the notes of the ``mutants`` group). The top bench
has had tests for both since (see the section "Surviving mutants" of the Top
testbench). At commit ``caf8c88``, ``signoff run signoff/rltc_top.toml
--only lock,design,bench,coverage,mutants -j 3`` caught 30 of 30 mutants,
and 20 of 20 in control logic, with 98.35% of lines (1,611 of 1,638) and
96.10% of branches (592 of 616). The partition's function check at the same
commit caught 28 of 30 and 19 of 20, as before, and its three survivors are
explained in the Port partition testbench.

Hold buffers stay well inside their budgets in both modes at every corner
(``hold_buffers.tsv`` of ``make port-hold-buffers`` and ``make
top-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share of standard-cell area
     - Limit
     - Worst hold slack, functional mode at FF
   * - Partition (run F1)
     - 728, 53.07 um\ :sup:`2`
     - 0.90% of 5,914.9 um\ :sup:`2`
     - 8%
     - +8.0 ps
   * - Top (run F3)
     - 1,681, 122.54 um\ :sup:`2`
     - 1.79% of 6,857.0 um\ :sup:`2`
     - 10%
     - +1.6 ps

Estimates
=========

The kit's ``fakeram_256x64`` banks and the partitions' ``fakeregfile_64x64``
crossing buffers have a typical timing view only, which every corner uses with
a derate of 10% each way, and no layout. Every figure that they enter is
therefore an estimate:

* setup and hold of the paths into and out of the banks, the queue-pair loop
  among them, and of the crossing buffers' paths,
* the bank clock lead and the skew figures that count the banks' clock pins,
* the memories' power, which sign-off takes as their typical views' internal
  power at the workload's activity plus the specification's 1.5 mW for each
  bank and 1.0 mW for each crossing buffer, and every power and drop figure
  that rests on it,
* the layout, which holds empty cells of both memories for you to replace with
  their real layouts.

Open items
==========

Both levels are signed off: each passes the sign-off command's whole run and
its release run, on the build folder of run F5's ``make signoff`` from a clean
checkout at ``0ed549d``, and this is release 1.0. These items stand open:

* The top's functional setup slack at SS is +14.8 ps in the sign-off runs of F3 and F5
  (run F2: +32.9 ps). The worst path runs on ``core_clk`` inside the
  sequencer, from ``u_sequencer.upcoming_match[11]`` to
  ``u_sequencer.upcoming_payload_q[34]``. Run F3's routing departs from run
  F2's at global routing, which ended at +20.6 ps after its repair (run F2:
  +30.4 ps) on the same tree, and the path was not analysed further.
* The top's hold slack at FF is +1.6 ps in the sign-off runs of F3 and F5 in both modes
  (run F2: +2.6 ps), on the scan input of ``u_sequencer.record_data[74]``
  from ``u_event_fifo.g_entry[10].data[1]``.
* The ECO stage of runs F3 and F5 found nothing to mend (no slew or capacitance violation),
  so it made no swap, and the final DEF of each holds 80,055 patches of the
  router.
  That the patches survive a swap rests on the probe on run F1's routed top,
  where the stage kept all 78,254 of them.
* The early run of the top's constraints on the synthesized netlist finds the
  four bounds on the scan links into and out of the capture registers
  (``rltc_top_func.sdc``, lines 122 to 128) matching no path, because that
  netlist has no chain yet. The command's help on early runs says that it does
  not judge this with unstitched chains, so the item stands in
  ``tb/pending`` (``signoff/pending`` until release 2.0) as an early row with a 'tool:' reason. It was run again
  under ``signoff`` 1.6d with the same result. The whole run judges the same
  bounds on the routed top, and the ``exceptions`` check of run F3's whole
  run passed.
* Both levels are well over their planned instance counts (run F3: 45,517
  top instances, and 38,957 in each partition from run F1). The locked
  ``cells`` figures, 52,000 for the partition and 34,000 for the top, are
  twice the specification's planned sizes, so the size check passes. At the
  specification's sizes the top's synthesized netlist would fail it.
* The banks and the crossing buffers have typical timing views only, so every
  figure that they enter is an estimate (see `Estimates`_).
* The queue-pair table keeps no read-response window, so a response to a
  later read that comes first is not flagged (case Q2 of the design review).
  In release 1.0 a QP_BASE change or a port reset needs a clear of the
  link's table from you (case Q3, see `Queue-pair table`_). Release 1.1
  answers it with ECO 1, whose sign-off has not been run.
* In release 1.1 a QP_BASE write can be followed by a second loss, whose
  restart is owed for up to one refresh pass, and a path-MTU code that
  differs between the old and the new QP of one index needs the procedure of
  `Queue-pair table`_ (cases D1 and D4 of the design review).
* Releases 1.0 and 1.1 read the same ID registers, so software can tell them
  apart only by the release notes (case D9 of the design review).

The hand-off views have weaknesses of their own:

* Each level has one set of parasitics, written under each corner's name.
* The timing views cover functional mode only. Time shift mode on the netlist
  with the shift constraints.
* A timing view gives ``VDD`` and ``VSS`` as plain input pins. Its area is set
  to the outline's by the hand-off, because the writer gives the sum of the
  cells' areas.
* In the top's layout, 174 of the 179 cells under ``rltc_port`` hold each
  shape twice, because the merge met them in both layouts (runs F1 to F3).
  The shapes are equal, and the merged partition equals its own layout
  otherwise (layout session of ``make handoff-check``).
* The reference registers of the port budgets were chosen at SS.
* At FF the maximum fall arcs of ``prt_clk0`` to ``prt_clk2`` in run F1's
  ``rltc_top_fast.lib`` are shorter than their rise arcs by about 112 ps,
  unlike ``prt_clk3`` and every other corner. The cause is not known, and the
  views of runs F2 and F3 were not read again for it.
* ``make handoff-check`` shows that the views load, agree with each other and
  leave nothing unconstrained. It judges no timing, which is sign-off's.
