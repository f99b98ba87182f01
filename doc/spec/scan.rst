Scan chains
===========

Every flip-flop of both levels is an ``SDFHx1`` scan flop, and every scan flop
sits on one of eight chains. Chain *i* runs from the top's ``scan_in[i]``
through chain *i* of ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3`` in
turn, and then through a segment of the top's own flops to ``scan_out[i]``.
In shift mode ``scan_mode`` and ``scan_en`` are 1, every clock mux selects
``reg_clk``, and every domain shifts on ``reg_clk`` at 10 ns. ``SDFHx1`` has
only a QN output, so each flop passes on the inverse of the bit that it took,
and a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Function
   * - ``scan_en``
     - both
     - selects SI at every scan flop and opens every clock gate (SE of ``ICGx1``)
   * - ``scan_mode``
     - top
     - selects ``reg_clk`` at every clock mux
   * - ``scan_in[7:0]``
     - both
     - chain inputs, unused in the partition's RTL and joined to the chains by the flow
   * - ``scan_out[7:0]``
     - both
     - chain outputs, tied to 0 in the RTL and driven by the chains after stitching

Chain structure
---------------

A partition chain starts and ends on ``reg_clk`` flops of the register slice,
which stand at the north edge next to the scan pins. Between them it crosses
the ``prt_clk`` flops, and one chain also crosses the ``core_clk`` flops of the
crossing buffer's read side. At the top, the RTL already joins the partitions
(``scan_between_01``, ``scan_between_12``, ``scan_between_23``), and the flow
adds the top's segment behind ``u_port3``. It starts and ends on the top's
``reg_clk`` flops and crosses the core domain (``core_root_clk``, behind the
core clock mux) between them. Each partition chain ends on a ``reg_clk`` flop
and the next part of the chain begins on one, so no lockup latch is needed at a
partition boundary. The stitching script checks that the four partitions'
``reg_clk`` pins share one root before it relies on this.

A lockup latch (``DLLx1_ASAP7_75t_R``) is placed at every change of clock
domain inside a chain. Its D takes the launching flop's QN and its CLK the
launching flop's own clock net, and it is open while that clock is low. It
therefore holds the launched bit through the high phase, which gives the
capturing flop half a period of hold margin against the difference between the
two domains' branches of ``reg_clk``. The latch adds no shift cycle.

A synchronizer's first stage is always followed directly by its second stage
on the chain. The first stage's QN then drives only the second stage, through
D and SI, and no chain or segment ends on a first stage. The stages are found
as the flops of every ``rltc_sync`` and ``rltc_reset_sync`` instance, which
Yosys lists from the hierarchy that synthesis started from
(``1_1_yosys_canonicalize.rtlil``).

At the top, each chain's last flop takes its clock through a mux
(``scan_end_clock_C``) and a lockup latch (``scan_lockup_C_end``) stands
ahead of it. Where the chain ends on a synchronizer's pair, the latch goes
ahead of the first stage and both stages take the mux's clock, so that the
first stage still drives nothing but the second. In run F1 chain 7 ended on
the second stage of the reset-state synchronizer of port 0, the latch stood
between the stages, and the sign-off command's crossing check failed the
first stage for its second load.

The chain links between domains at the top carry data only in shift, but
the timer keeps each scan flop's SI check in functional mode too, since the
SI setup arc of ``SDFHx1`` without a condition holds whatever ``scan_en``
is. The functional constraints therefore bound each link between
``core_clk`` or ``reg_clk`` and the port clocks, and between the ports, like
any crossing (see the constraints section).

The flops are shared out so that whole chains differ by at most one flop. At
the top, the balance counts the four partitions' flops ahead of the segment.

Stitching
---------

The flow stitches a level after detailed placement and before the clock tree.
The clock tree step sources the file that ``SCAN_STITCH_TCL`` names,
``flow/rltc_port/scan_chains.tcl`` or ``flow/rltc_top/scan_chains.tcl``, and
legalizes the cells that it adds. Both call ``stitch_scan_chains`` in
``flow/lib/scan_stitch.tcl``. At the top, ``SCAN_PORT_REPORT`` must name the
partition's chain report. The script needs ``yosys`` on the path. It takes
these steps:

#. It collects every ``SDFH`` flop and stops if any SI is not on a tie cell,
   so a database is never stitched twice.
#. It gives each flop the domain of its clock net's root. The trace passes
   buffers, inverters and clock gates and stops at a port or at any other cell,
   such as a clock mux.
#. It pairs the synchronizer stages.
#. It orders all ``reg_clk`` flops on one nearest-neighbour tour from the
   scan pins and cuts the tour into 16 pieces, the heads and tails of the eight
   chains. The other domains follow each other on a second tour, in the order
   that the level's file gives, which is cut into the middles of the chains.
   Only a chain that holds the seam between two domains crosses between them.
#. It orders each segment of a chain by nearest neighbour, starting from where
   the previous segment ended.
#. It connects SI pins, places a lockup latch at each change of domain next to
   its launching flop, buffers ``scan_in[i]`` and ``scan_out[i]`` with
   ``BUFx2_ASAP7_75t_R`` (``scan_input_buffer_i``, ``scan_output_buffer_i``),
   and removes the tie cells that no longer drive anything.
#. It writes the chain report, ``scan_chains.rpt`` in the level's report
   folder.

The new cells and nets are named ``scan_lockup_C_K`` (latch *K* of chain *C*,
with output net ``scan_lockup_C_K_out``), ``scan_input_i`` and
``scan_source_i`` (the net from ``u_port3/scan_out[i]`` at the top).

.. list-table:: Lines of the chain report
   :header-rows: 1

   * - Line
     - Fields
   * - ``source``
     - chain, the chain's source pin, and its domain where it has one
   * - ``flop``
     - chain, instance, domain, in shift order
   * - ``lockup``
     - chain, latch, launching domain, at its place in the order
   * - ``chain``
     - chain, flops, lockup latches, source and sink, after the chain's last flop
   * - ``total``
     - chains, flops, shortest and longest chain of this level, shortest and
       longest whole chain, lockup latches, tie cells removed, run time

Shift simulation
----------------

``scripts/sim_scan_shift.py`` shifts a pattern through every chain of a
netlist. For the partition you run::

    python3 scripts/sim_scan_shift.py --level rltc_port

and for the top, with the partition's netlist standing for all four copies::

    python3 scripts/sim_scan_shift.py --level rltc_top --simulator verilator

By default the script reads each level's final netlist (``6_final.v``) and
chain report from the flow's folders under ``build/``. ``--netlist`` and
``--chains`` (``--port-netlist`` and ``--port-chains`` at the top) name other
files, and ``--odb`` writes the netlist from any database with OpenROAD, so
that a placed design can be simulated too. ``--simulator`` picks Icarus (the
default) or Verilator, and ``--build`` the output folder.

The cells are modelled from the kit's TT Liberty files (``read_liberty`` in
Yosys), so every flop updates on a non-blocking assignment and the simulation
has no race between domains. ``read_liberty`` takes no function from the clock
gate's statetable, so the script writes that model itself (the enable latch is
open while CLK is low). Cells without signal pins, such as taps, get empty
models, and the macros use the models in ``tb/models``.

The testbench ties every functional input low, holds ``scan_en`` (and
``scan_mode`` at the top) at 1, and clocks every domain from one 10 ns clock.
It drives a 32-bit LFSR sequence into each ``scan_in[i]`` on the falling edge
and samples ``scan_out[i]`` there. For a chain of *L* flops it expects the bit
driven *L* cycles earlier, inverted when *L* is odd, and it compares at least
256 bits of every chain after the chain has filled. A wrong or unknown bit
fails the run. The chain lengths come from the chain reports, and before the
simulation the script checks that they add up to the ``SDFH`` cells of the
netlists, counting the partition four times at the top, so that a flop outside
every chain also fails.

A fault run plants a break in a scratch copy of the netlist with a sed script
and passes only if the simulation then fails on a wrong bit::

    python3 scripts/sim_scan_shift.py --level rltc_port --fault tests/scan/rltc_port_open_chain.sed

.. list-table:: Planted faults
   :header-rows: 1

   * - File
     - Break
   * - ``tests/scan/rltc_port_open_chain.sed``
     - ties the input of chain 3's output buffer high
   * - ``tests/scan/rltc_port_short_chain.sed``
     - feeds chain 7's last lockup latch from the one before it, so the chain skips its ``core_clk`` flops
   * - ``tests/scan/rltc_top_open_chain.sed``
     - ties ``u_port2/scan_in[5]`` low

Results
-------

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What was run
   * - SC1
     - ``rltc_port`` at commit 60b0bcc, ``make port-place`` with ``THREADS=4``,
       then the clock tree step (``do-4_1_cts do-4_cts``) with
       ``SCAN_STITCH_TCL`` set to ``flow/rltc_port/scan_chains.tcl``, on the
       clock tree settings and scripts as they stood before their commit.
       The shift simulation ran on the netlist written from ``4_cts.odb``,
       after the tree and its setup and hold repair, in Icarus and in
       Verilator, and each partition fault ran in Icarus.
   * - SC2
     - ``rltc_top`` on a top database after detailed placement, with the
       placed partition's abstract, from a trial run made before the top's
       placement targets were committed. The stitching ran in
       an OpenROAD session that sourced ``flow/rltc_top/scan_chains.tcl`` with
       the chain report of SC1, then ``detailed_placement`` and
       ``global_connect``, as the clock tree step does. The shift simulation
       ran on the netlist of that session with the SC1 partition netlist, in
       Verilator and in Icarus, and the top fault ran in Verilator.

.. list-table:: Chains
   :header-rows: 1

   * - Figure
     - Partition (SC1)
     - Top (SC2)
   * - scan flops of the level
     - 6,430 (``reg_clk`` 110, ``prt_clk`` 6,019, ``core_clk`` 301)
     - 7,210 (``reg_clk`` 199, ``core_root_clk`` 7,011)
   * - flops per chain, this level
     - 803 to 804
     - 900 to 904
   * - flops per whole chain
     - 803 to 804
     - 4,116 to 4,117
   * - lockup latches
     - 17 (2 on chains 0 to 6, 3 on chain 7)
     - 16 (2 on every chain), 84 on the whole design
   * - synchronizer stages kept in pairs
     - 38 bits in 12 instances
     - 12 bits in 7 instances
   * - tie cells removed
     - 6,438
     - 7,218
   * - stitching time
     - 2.6 s
     - 3.7 s
   * - scan wire, sum of flop-to-flop distances
     - 10.1 mm, 33 hops over 20 um, longest 141 um
     - 14.6 mm, 56 hops over 20 um, longest 423 um

The scan wire figure is the Manhattan distance between the origins of
successive flops of each chain, taken on the placed database. It leaves out
latches, buffers and the hops to and from the pins.

.. list-table:: Shift simulation
   :header-rows: 1

   * - Run
     - Simulator
     - Cycles
     - Result
     - Time
   * - SC1, partition
     - Icarus 13
     - 1,060
     - pass, every chain right
     - 77 s (compile 7 s, shift 69 s)
   * - SC1, partition
     - Verilator 5.046
     - 1,060
     - pass, every chain right
     - 99 s (build 97 s, shift under 1 s)
   * - SC1, ``rltc_port_open_chain.sed``
     - Icarus 13
     - 1,060
     - fails on chain 3 only, 136 wrong bits, as it must
     - 79 s
   * - SC1, ``rltc_port_short_chain.sed``
     - Icarus 13
     - 1,060
     - fails on chain 7 only, 133 wrong bits, as it must
     - 73 s
   * - SC2, top
     - Verilator 5.046
     - 4,373
     - pass, every chain right
     - 567 s (build 565 s, shift under 1 s)
   * - SC2, top
     - Icarus 13
     - 4,373
     - pass, every chain right
     - 1,457 s (compile 43 s, shift 1,411 s)
   * - SC2, ``rltc_top_open_chain.sed``
     - Verilator 5.046
     - 4,373
     - fails on chain 5 only, 122 wrong bits, as it must
     - 506 s

Limits
------

The simulation has no delays. It shows that every chain is connected, in
order, with the expected length and inversion, but not that it meets timing.
A missing lockup latch, or a hold miss between two branches of ``reg_clk``,
passes it. Shift timing, lockup latches included, is checked by the timing of
the ``shift`` mode at sign-off. The whole sign-off runs of B5, B6 and T8 timed
that mode at SS, TT and FF. Each met shift hold at every corner, with its least
margin at FF: +6.5 ps in run B5, +8.6 ps in run B6 and +0.9 ps in run T8. In
run T8 the chain ends came 0.588 ns before the mean register arrival at SS,
over the 0.5 ns limit of the port skew check (see "Clock trees and hold
repair").

Runs SC1 and SC2 were made before either level was routed. The partition's
netlist was taken after the clock tree and its repair, and the top's after
detailed placement on a trial database. In them the partition's planted faults
ran only in Icarus, and the top's only in Verilator, whose two-state values
cannot show an unknown bit.

The routed netlists were simulated later, with every chain right. ``make
port-scan-shift`` shifted through all 8 chains of 803 to 804 flops of the
partitions of runs B4 and B6. ``make top-scan-shift``, which ``make
top-backend`` runs, shifted through the whole chains of 4,116 to 4,117 flops of
run T8, on the partition of run B5. The top's planted fault was not run on
run T8, only on the global routes of run T7. Run T11, the first top whose
chains pass through the PCS capture registers, has no final netlist, so no
shift has yet been simulated through those registers.

The sign-off command does not trace scan chains, so this simulation is the
only check of them. CI does not run it.

Each chain returns to ``reg_clk`` flops at its end, and the end of a
nearest-neighbour tour gathers the flops left behind, so a few scan nets are
long (see the scan wire figures). They are timed and buffered like other
nets, because the functional constraints leave ``scan_en`` free.
