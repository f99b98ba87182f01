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

The top's figures in these notes come from run F2, and the partition's from
run F1, unless a row names another run. Run F1 was a ``make signoff`` from a
clean checkout, started at commit ``dba1db0`` and restarted at commit
``611c1a2``. Its partition was built from the same RTL with the same flow and
thread count as run B6, and its layout gives the same figures (final report
+17.5 ps setup at SS and +8.3 ps hold at FF, 38,957 placed instances, 728 hold
buffers). Run F2 rebuilt the top from synthesis to GDS in run F1's build
folder on run F1's partition, whose layout stayed exactly as it was. The top
was synthesized and placed at commit ``b51019b``, its tree and routing took
the scripts of commits ``c869fb5`` and ``03e03c0``, and the project's own
checks and the top's sign-off run were made at commit ``a1d1d61``. The
floorplan check was made again, and the hand-off written, at commit
``37ba320``. The
partition's release run passed again on run F2's build folder (``SIGNOFF PASS
rltc_port: 29 passed``). Where a figure of run F2 has not yet been read, the
text says so and names the report that will give it.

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
run. Run F2's hand-off was written by ``make handoff`` at commit ``37ba320``
with no such note, so no source file of either database's stages had changed
since its run. Its manifest names run F1 for the partition's files and run F2
for the top's.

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
  and the scan inputs that they feed. OpenSTA passes no clock edge through
  such a gate and leaves them untimed, while sign-off times them, so time
  shift mode with a timer that passes the clock through the open gates.

Each netlist session also prints its worst setup and hold slack.

.. list-table::
   :header-rows: 1

   * - Session of ``make handoff-check`` (run F2)
     - Result
   * - Partition, timing views with the abstract, three corners
     - pass
   * - Partition, netlist in both modes at three corners
     - pass. In run F1 shift mode left 760 endpoints untimed behind open clock
       gates, and functional mode at SS gave +5.0 ps setup and +10.6 ps hold.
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
nets. The band now names its nets apart, and run F2's top parasitics annotate
every driver. The top's netlist sessions give a worst functional setup
slack of +32.9 ps at SS and a worst hold slack of +2.6 ps at FF in both
modes, and shift mode leaves 2,526 endpoints untimed behind open clock
gates, as in run F1.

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

   * - Item (top: run F2)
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

In run F2 the floorplan check found 1,132 pins on the south edge (283 under
each partition), 136 on the north edge and 103 on the west edge, with
``core_clk`` at x = 255.708 um, 0.009 um from the middle of the north edge.
The 135 event pins run from 188.508 to 318.108 um (``FLW-0982``) and the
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
figures come from ``make top-clock-tree`` on run F2 (``clock_tree.txt`` in the
top's report folder), and the last two rows from the partition's own clock tree
report of run F1 (``6_clock_tree.txt`` of ``make port-backend``), counted from
the partition's pins. A range covers the four ports.

.. list-table::
   :header-rows: 1

   * - Figure (top: run F2, last two rows: run F1)
     - SS
     - TT
     - FF
     - Limit
   * - ``prt_clkN`` insertion to the latest register (a capture register)
     - 236.6 to 241.4 ps
     - 181.2 to 184.3 ps
     - 151.6 to 153.6 ps
     - 350 ps
   * - ``prt_clkN`` to the partition's ``prt_clk`` pin
     - 55.4 to 56.5 ps
     - 41.3 to 41.9 ps
     - 33.3 to 33.9 ps
     -
   * - Capture registers after the partition's latest port register
     - 9.1 to 15.0 ps
     - 5.6 to 9.6 ps
     - 1.0 to 3.9 ps
     - 0 to 40 ps at FF
   * - ``core_clk`` insertion to the deepest register
     - 413.6 ps
     - 322.0 ps
     - 273.4 ps
     - 595 ps
   * - ``core_clk`` skew through the hierarchy, banks included
     - 69.3 ps
     - 53.1 ps
     - 50.4 ps
     - 100 ps at SS and FF
   * - Spread of the top's 7,182 ``core_clk`` registers
     - 52.0 ps
     - 44.9 ps
     - 45.5 ps
     -
   * - Bank clock lead ahead of the core registers, both links
     - 13.0 to 29.4 ps
     - 11.1 to 25.2 ps
     - 10.9 to 23.6 ps
     - every bank ahead
   * - Hold at the bank inputs, with no hold buffer
     -
     -
     - +17.4 ps
     - 0 ps
   * - ``core_clk`` skew inside a partition, from its view
     - 17.2 ps
     - 11.4 ps
     - 11.6 ps
     - 30 ps
   * - ``reg_clk`` arrival at the top's 199 registers
     - 340.6 to 413.4 ps
     - 264.8 to 318.2 ps
     - 225.7 to 268.3 ps
     -
   * - Clock-pin slew, worst
     -
     - 76.8 ps, not met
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

``make top-clock-tree`` failed at TT on the clock-pin slew, and passed every
other check at every corner::

    FAIL typical clock-pin slew: worst 76.8 ps at u_top_regs.u_prt_reset_state.stage1[0]$_DFF_P_/CLK, 2 of 8585 pins over (limit 60 ps)

The two pins are the two stages of port 0's reset-state synchronizer at the
end of chain 7 (76.8 and 73.8 ps). The chain end's clock mux stands beside the
second stage and drives the first stage over 39 um of wire. The stitching
script now places the first stage beside the second (commit ``3f5c3e5``), but
the top has not been built again with it (see `Open items`_). Run F1's 27
pins in ``u_qp_checker0`` are gone, because the tree builder now moves far
leaf buffers to their registers.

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
``rltc_top_fast.lib`` of run F1's ``make handoff``. Run F2's views were not
read again for this table. In run F1 the maximum arcs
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
     - Reference pin in the hand-off's ``rltc_top_func.sdc`` (run F2)
   * - ``prt_clk0`` to ``prt_clk3``
     - ``u_pcs_capture0.data[155]$_DFF_P_``,
       ``u_pcs_capture1.data[8]$_DFF_P_``,
       ``u_pcs_capture2.data[99]$_DFF_P_``,
       ``u_pcs_capture3.link[6]$_DFF_P_``
   * - ``core_clk``
     - ``u_qp_checker1.g_lane[0].u_lane.acc_data[37]$_DFF_P_``
   * - ``reg_clk``
     - ``u_top_regs.u_prt_reset_state.stage1[2]$_DFF_P_``

Each budget names the ``CLK`` pin of its register.

Each capture register is an RVT ``SDFHx1`` on the same port clock as its
partition, clocked at or slightly after the partition's port registers. The
partition's own PCS budget, 225 ps max and 30 ps min after its mean
``prt_clk`` arrival, is derived from that flop's clock to output, the inverter
behind it and the short wire to the pin (see the section "PCS inputs of the
partition" of the specification). A PCS word therefore reaches the partition
one port cycle after it is at the die pins.

``make flat-timing`` times both levels flat with their own parasitics. In run
F2 it passed in both modes at SS and FF with no failing endpoint. In
functional mode the worst setup slack is +5.0 ps at SS, inside a partition,
and the worst hold slack +2.6 ps at FF. The PCS paths give:

.. list-table::
   :header-rows: 1

   * - Path, functional mode (run F2, ``flat_timing.tsv``)
     - SS
     - FF
   * - PCS pins to the capture registers, worst setup and hold
     - +360.9 ps, +28.9 ps
     - +420.2 ps, +16.3 ps
   * - Capture registers into the partitions, worst setup and hold
     - +577.9 ps, +87.2 ps
     - +757.6 ps, +29.3 ps
   * - Capture registers after the partition's port registers, per pair
     - 13.0 to 27.9 ps
     - 0.2 to 10.7 ps

In shift mode no path failed either, with a worst hold slack of +41.5 ps at SS
and +2.6 ps at FF.

Resets
======

Each domain has its own active-low reset pin. You can assert and release the
pins asynchronously and in any order. Each pin passes a two-flop synchronizer,
and the flip-flops then reset synchronously, so a domain's clock must run while
its reset is low. Hold a reset low for at least four rising edges of its
domain's clock. A domain leaves reset two cycles of its own clock after its pin
rises, and an access in the first cycle after that is served.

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
       partition's ``qp_base`` returns to 0, so write it again and then clear
       the link's table (see `Queue-pair table`_). STATUS bit 4 + N is set
       meanwhile. The other partitions, the checkers and the sequencer run on.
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

   * - Figure (top: run F2)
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
       chain 6 and 6 on chain 7, and so has run F2.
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
nothing but the second. In run F2 chain 7 ends this way on port 0's
reset-state synchronizer (``u_top_regs.u_prt_reset_state.stage1[0]`` and
``stage2[0]``, behind ``scan_lockup_7_end``).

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

The shift of the whole chains (``make top-scan-shift``) passed in run F2 on
the routed top's netlist as written, with no instance renamed::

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

   * - Figure (partition: run F1, top: run F2)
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

Write ``qp_base`` before traffic starts. After a later change of ``qp_base``,
and after a reset of a port's prt domain, which returns its ``qp_base`` to 0,
write ``qp_base`` and then clear the link's table (CONTROL bit 0 or 1). The
table's entries stand for the QPs of the old base, and the block does not
restart them itself, so without the clear false flags follow (case Q3 of the
design review, which stays open).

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
     - Top (run F2)
   * - Verdict
     - ``SIGNOFF PASS rltc_port: 29 passed``, again on run F2's build folder
     - ``SIGNOFF FAIL rltc_top (not signed off): 25 passed; failed:
       routing, drc, lvs, clocks``
   * - Flow's final report, worst setup at SS and hold at FF
     - +17.5 ps, +8.3 ps
     - +103.9 ps, +2.6 ps
   * - Worst setup slack, functional mode at SS
     - +5.0 ps
     - +32.9 ps
   * - Worst hold slack, functional mode at FF
     - +8.0 ps
     - +2.6 ps
   * - Worst hold slack, shift mode at FF
     - +8.6 ps
     - +2.6 ps
   * - Clock-pin slew at TT (60 ps)
     - 22.4 ps
     - 76.8 ps, not met (2 of 8,524 pins)
   * - Source
     - ``6_final_slack.txt`` of ``make port-backend``, and ``report.json`` of
       the partition's release run, with the same figures in its run with
       ``--record``
     - the flow's final report (``6_report.log``), and ``report.json`` of
       ``make top-signoff``

The partition's release run compared its figures with those recorded from run
B6 and found every one within its margin.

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
   * - Top (run F2)
     - 1,661, 121.09 um\ :sup:`2`
     - 1.77% of 6,856.2 um\ :sup:`2`
     - 10%
     - +2.6 ps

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

The block is not signed off. The partition passed its sign-off in run F1, and
again on run F2's build folder. The top's sign-off run of run F2 failed four
checks, whose causes are mended in the scripts, but the top has not been
routed again with the mends. These items stand open:

* ``routing`` passed 5 of 21 items. The detailed router's patches are missing
  from the final database, so 23,412 ``Min_Area`` markers stand on M2, with
  spacing and end-of-line markers on M2 to M7 besides::

      FAIL  routing      5 of 21 items passed, 1718 s
              fail rules/Min_Area/M2: 23412 in build/signoff/rltc_top/routing/violations.txt: _00003_ at 135.189 178.353 um, _00004_ at 131.301 171.405 um, _00005_ at 130.329 170.829 um and 23409 more

  The ECO stage wrote the routed database from the session in which it had
  extracted the wires, and extraction drops the patches from the database in
  memory. The stage now applies its swaps in a session that never extracts
  (commit ``afb5b01``).
* ``lvs`` passed 6 of 7 items. Its ``gds/wires`` item finds 13 wires, vias or
  pins of the database missing from the GDS (the first five on M2), from the
  same cause.
* ``clocks`` passed 23 of 25 items. In both modes at TT, 2 of 8,524 clock
  pins exceed the 60 ps slew limit, worst 76.8 ps at
  ``u_top_regs.u_prt_reset_state.stage1[0]$_DFF_P_/CLK``, and ``make
  top-clock-tree`` fails on the same two pins (see `Clocks`_). They are the
  synchronizer pair at chain 7's end, which the end mux drives over 39 um of
  wire. The stitching script now stands the first stage beside the second
  (commit ``3f5c3e5``).
* The kit's DRC deck finds 32,137 markers in six rules on run F2's top
  (29,370 of them V1.M2.EN.2), all from the router's patches that the ECO
  stage dropped, as in the routing item above. Run F1's top passed the
  deck.
* Run F1's ``make signoff`` stopped its own partition sign-off step before
  any check, because the command refused a run that both applies the release
  bars and records its figures::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The partition's sign-off was then run by itself on the same build, once
  with ``--record`` (``SIGNOFF PASS rltc_port: 28 passed``) and once as a
  release run with ``--release`` (``SIGNOFF PASS rltc_port: 29 passed``),
  and both gave the figures under `Sign-off`_. ``make signoff`` now records
  and ``make release`` applies the bars, and the step runner now passes its
  command as ``STEP_MAKE``, since run F1's runner also stopped both scan
  shift steps on Verilator's ``MAKE``. Run F2 made its steps one make target
  at a time, and its ``make top-scan-shift`` passed, so no whole ``make
  signoff`` has yet shown either mend.
* A QP_BASE change or a port reset needs a clear of the link's table from you
  (case Q3, see `Queue-pair table`_).

The hand-off views have weaknesses of their own:

* Each level has one set of parasitics, written under each corner's name.
* The timing views cover functional mode only. Time shift mode on the netlist
  with the shift constraints.
* A timing view gives ``VDD`` and ``VSS`` as plain input pins. Its area is set
  to the outline's by the hand-off, because the writer gives the sum of the
  cells' areas.
* In the top's layout, 174 of the 179 cells under ``rltc_port`` hold each
  shape twice, because the merge met them in both layouts (runs F1 and F2).
  The shapes are equal, and the merged partition equals its own layout
  otherwise (layout session of ``make handoff-check``).
* The reference registers of the port budgets were chosen at SS.
* Run F2's top layout and routed database lack the detailed router's patches,
  so its GDS carries the routing and LVS faults under `Open items`_. Take the
  top's layout from a run routed after commit ``afb5b01``.
* At FF the maximum fall arcs of ``prt_clk0`` to ``prt_clk2`` in run F1's
  ``rltc_top_fast.lib`` are shorter than their rise arcs by about 112 ps,
  unlike ``prt_clk3`` and every other corner. The cause is not known, and run
  F2's view was not read again for it.
* ``make handoff-check`` shows that the views load, agree with each other and
  leave nothing unconstrained. It judges no timing, which is sign-off's.
