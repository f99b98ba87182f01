=====================================
Rosendale-LTC block specification
=====================================

Rosendale-LTC checks one pair of 4x HDR InfiniBand links in both directions. Four
port partitions (``rltc_port``, one for each link direction) delineate packets,
check the ICRC and VCRC, keep the link credits, run header match filters and error
counters, and write a 64-bit summary of each data packet into a two-clock crossing
buffer. The top (``rltc_top``) reads the summaries on the core clock, checks
transport sequencing in a queue-pair table of sixteen SRAM banks, and runs a
trigger sequencer whose event records leave on the north edge. The analyzer ASIC
carries two of these blocks, one for each pair of links.

The block is built in ASAP7. Setup and hold are signed off at SS (0.63 V, 100 C)
with 5% on-chip variation, hold also at FF, and power and static IR drop at TT.
The ports and registers are given in the Rosendale-LTC interface description.

.. contents::
   :local:
   :depth: 1

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed instances
     - Macros
     - Clock ports
   * - Port partition
     - ``rltc_port``, placed four times as ``u_port0`` to ``u_port3``
     - about 26,000 each
     - one ``fakeregfile_64x64``
     - ``prt_clk``, ``core_clk``, ``reg_clk``
   * - Top
     - ``rltc_top``
     - about 17,000 of its own
     - 16 ``fakeram_256x64``
     - ``prt_clk0`` to ``prt_clk3``, ``core_clk``, ``reg_clk``

An instance count is the number of placed standard cells without fill, tap and
decap cells. Partition *n* serves port *n*. Ports 0 and 1 are the two directions
of link 0, ports 2 and 3 those of link 1. Ports 0 and 2 carry the traffic that
side A of each link sends, ports 1 and 3 the traffic that side B sends. The
partition is hardened once and placed four times.

``FILTER_COUNT`` is the number of header match filters in each partition. It is a
default parameter value of ``rltc_port`` and is never overridden where the
partition is instantiated. Its value is set from the first synthesized cell count
(see `Sizes and margins`_).

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional mode
     - Shift mode
     - Clocks
   * - ``prt_clk0`` to ``prt_clk3``
     - each port's PCS, south edge
     - 941.176 ps (1.0625 GHz)
     - replaced by ``reg_clk``
     - the port logic and the write side of its crossing buffer
   * - ``core_clk``
     - chip PLL, north edge
     - 1.000 ns
     - replaced by ``reg_clk``
     - the top, the table banks, the read side of each crossing buffer
   * - ``reg_clk``
     - management controller, west edge
     - 5.0 ns
     - 10.0 ns, for every domain
     - the register block and each partition's register slice

The clocks are asynchronous to each other. Setup uncertainty is 30 ps on the port
and core clocks and 150 ps on ``reg_clk``. Hold uncertainty is 8 ps on all of
them.

There are two modes. In functional mode (``func``) every clock runs and
``scan_mode`` is 0. In scan shift mode (``shift``) ``scan_mode`` and ``scan_en``
are 1 and every chain shifts on ``reg_clk`` at 100 MHz. All clock muxes are at the
top: one in front of each partition's ``prt_clk`` pin selects ``prt_clkN`` or
``reg_clk``, and one at the core root selects ``core_clk`` or ``reg_clk`` for the
top's core domain and for the four partitions' ``core_clk`` pins. The partition
therefore holds no clock mux, and one set of partition timing views serves both
modes.

Each domain has its own active-low reset pin. Each pin goes through a reset
synchronizer (two flip-flops) and then acts synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. A domain is in reset from two cycles after
its pin falls until two cycles after the pin rises. The following rules hold for
every level:

- A domain in reset accepts no transfer. Its ready and acknowledge outputs stay
  low, and its valid outputs stay low.
- A reset of either side of a crossing buffer empties the buffer on both sides.
  Each side's reset is synchronized into the other domain, and neither side
  leaves reset until both sides have. Summaries offered meanwhile are dropped and
  counted, and the first summary after the reset is a loss summary.
- A reset of one port's prt domain returns its credit handshakes with the paired
  port to idle on both sides. The paired port marks its imported credit limits as
  not yet valid and does no credit check until new ones arrive.
- The register block and each register slice see the synchronized reset of every
  domain that they reach. An access to a domain in reset, or whose reset asserts
  while the access waits, completes within 26 ``reg_clk`` cycles at the
  partition's register port and within 29 at the top's, where the register block
  adds its decode and return stages. The interface description gives the bound of
  each kind of access. A read then returns ``0xDEAD0000``, a write is
  dropped, and a status bit records it. The register
  port therefore never waits on another domain's reset.

What a reset of each domain alone does at each level is listed in the interface
description.

Summary format
==============

A summary is written for every data packet, for every flow-control packet with an
error, and after summaries have been lost. In release 1.1 a loss summary also
reports every QP_BASE write (see the summary writer in the back end). A
summary is 64 bits wide and has two layouts, selected by bit 63. Layout R
carries a tracked, error-free RDMA READ request, whose response count the
checker needs. Layout G carries everything else.

.. list-table:: Layout G (bit 63 = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 62
     - tracked
   * - 61:52
     - QP index *k* (DestQP - ``qp_base``), its low ten bits
   * - 51:44
     - BTH opcode; for a flow-control packet {Op, VL}
   * - 43:20
     - PSN; for a flow-control packet {FCCL, FCTBS}; for a loss summary the number
       of summaries lost, saturating at 2\ :sup:`24` - 1
   * - 19:14
     - filter hits, bit *i* for filter *i*, unused bits 0
   * - 13:12
     - kind: 0 data packet, 1 flow-control packet or credit check with an error,
       2 loss
   * - 11:8
     - error class
   * - 7:0
     - AETH syndrome for an acknowledge or read response, else 0

Flow-control, credit and loss summaries have bits 62:52, 19:14 and 7:0 at 0,
and a loss summary also has bits 51:44 and 11:8 at 0.

.. list-table:: Layout R (bit 63 = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 62:53
     - QP index *k* (DestQP - ``qp_base``)
   * - 52:29
     - PSN
   * - 28:23
     - filter hits
   * - 22:0
     - DMA length in 256-byte units, minus one: max(ceil(DMALength / 256), 1) - 1

.. list-table:: Error classes
   :header-rows: 1

   * - Code
     - Class
   * - 0
     - none
   * - 1
     - ICRC
   * - 2
     - VCRC
   * - 3
     - length (PktLen against the lanes seen, or headers longer than the packet)
   * - 4
     - header (LVer, LNH or TVer not supported)
   * - 5
     - credit
   * - 6
     - LPCRC (or a flow-control Op other than 0 and 1)
   * - 7
     - FCTBS
   * - 8
     - delineation
   * - 9
     - summary loss, counted only and carried by no summary

A data packet with several errors carries the first class in the order ICRC,
VCRC, length, header. A credit error is not carried by the data packet's own
summary, because the credit check holds an over-limit result for longer than the
worst-case transfer of a new limit from the paired port (see the credit section).
It leaves later in a summary of its own, kind 1 with class 5, which gives the VL,
the limit read (in the FCCL field) and the blocks seen (in the FCTBS field).

The partition computes *k* = DestQP - ``qp_base`` (24-bit, unsigned). A data
packet is tracked when *k* is below 1,024, its opcode is a reliable-connection
opcode (bits 7:5 are 0), and it has no error. Port *d* carries side *d*'s traffic,
so its destination QPs belong to the other side: ports 0 and 2 hold side B's
``qp_base``, ports 1 and 3 side A's. A tracked summary therefore names QP
``qp_base`` + *k* of the receiving side, and the checker keeps one table entry for
each such QP. Every QP of either side from its base to its base plus 1,023 is
tracked, whatever QP it is connected to.

.. include:: spec/frontend.rst
.. include:: spec/crc.rst
.. include:: spec/port_backend.rst
.. include:: spec/qp_checker.rst
.. include:: spec/top.rst
.. include:: spec/sequencer.rst
.. include:: spec/constraints.rst
.. include:: spec/floorplan.rst
.. include:: spec/top_floorplan.rst
.. include:: spec/clocking.rst
.. include:: spec/power.rst
.. include:: spec/signoff.rst

Sizes and margins
=================

The cell counts below were derived from the first synthesis and placement runs
(runs P2, P4 and T3 of the table of runs), and the outlines from the layouts of
runs B6 and T11. The derivations are in the partition and top floorplan
sections.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Derived
   * - Partition cells
     - 26,000
     - 37,907 synthesized at two filters (run P4)
   * - ``FILTER_COUNT``
     - 4 (2 to 6)
     - 2, about 770 cells for each filter
   * - Partition core
     - 110 x 89 um
     - 117.666 x 106.110 um, 49.7% routed (run B6)
   * - Top's own cells
     - 17,000
     - 45,515 placed, 7,220 of them scan tie cells (run T3)
   * - Die
     - about 482 x 193 um
     - 511.434 x 204.660 um (2.5 to 1, run T11)
   * - Channel under the macro row
     - 10 um
     - 10.014 um (run T11)
   * - North band
     - about 47 um
     - 37.356 um (run T11)
   * - Widest free gap between hard objects
     - at most 12 um
     - 11.8 um (runs T3 and T11)

Both levels are larger than planned. The partition's credit ledger (about 11,000
cells) and header extractor (about 5,500) and the top's two queue-pair checkers
(about 12,000 cells each) are the largest departures from the estimates.

RTL freeze
==========

The RTL is frozen again as of the merge ``b402e42``, where the two changes
that followed the first full pass first met: the PCS capture registers at the
top (``d840da0``, for the hold of the PCS inputs) and the queue-pair table
keyed by destination QP (``ca4a678`` and ``8b07a5f``, for finding S2 of the
design review). One change followed, in the header extractor's slot: the block
that picks the header lanes lists its inputs, because Icarus left the route
flags, read only inside a function, out of ``always @(*)`` (see the section
"Header extraction" of the front end). The partition's synthesized netlist from it is the same
as that from the merge, byte for byte once the clone's path is taken out of the
source attributes, so the layouts built from the merged RTL stand. The RTL is
frozen again with that change, at the commit that brought it in.

The sign-off function run (bench, coverage and mutants) at commit
``caf8c88``, on the RTL as it is now frozen, passed all eleven runs of the
top bench and caught every mutant of the top's draw (30 of 30, and 20 of 20
in control logic). The partition's function run at the same commit caught 28
of 30 and 19 of 20, as before the header slot's change. The figures are in
the Top testbench and the Port partition testbench under Results. The
function runs of both levels on the merged RTL pass in continuous
integration from commit ``524deb5`` on, and the README gives the figures of
the run at the commit of its status. The partition's RTL did not change from
``d0c66c9`` until the header slot's change, so the partition of run B6 was
built from the same RTL as that of run B5, and the partition bench results
in the Port partition testbench (commit ``3efa995``) were run on it. The tops
of runs T11, F1, F2 and F3 were built from the merged RTL. Run F5 built both
levels from the RTL of ``891ee70`` at commit ``0ed549d`` and gave the layouts
of runs F1 and F3, and its sign-off runs caught the same mutants (30 of 30
and 20 of 20 at the top, 28 of 30 and 19 of 20 in the partition).

A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and that reason goes into its commit message and into the
section of this specification that the change touches.

Release 1.1 added ECO 1 as a patch on a copy of the sources, so ``rtl/``
stayed as frozen. For release 2.0, ECO 1 is folded into ``rtl/``, ``model/``,
``tb/`` and ``tests/``, and the freeze is lifted for the power changes only:
clock gates and enables for the memories, the crossing buffer and registers
that are clocked while they hold. The reason is the power that release 1.1
spends on clock pins that do no work (192.26 mW at the top and 26.07 mW a
partition in run E3). Nothing seen at the ports and registers changes, so
the sign-off benches of release 1.1 stay as they are. The RTL is frozen
again at the end of release 2.0, at the commit that the README names.

The partition is laid out at 50% routed utilization: a core of 117.666 x
106.110 um and a partition of 119.826 x 108.270 um (run B6, 49.7% routed).
Four such partitions 9.99 um apart, with a margin of four rows, give a die of
511.434 x 204.660 um (104,670 um\ :sup:`2`) at 2.5 to 1.
