Constraints
===========

Each level has one constraint file for each mode, in ``constraints/``. Times are
in ps and loads in fF, as in the ASAP7 Liberty. The flow reads the functional
file of its level. Sign-off reads both, one mode at a time.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Shift mode
   * - Port partition
     - ``rltc_port_func.sdc``
     - ``rltc_port_shift.sdc``
   * - Top
     - ``rltc_top_func.sdc``
     - ``rltc_top_shift.sdc``

Clocks
------

In functional mode every clock is defined at its own pin. The partition defines
``prt_clk``, ``core_clk`` and ``reg_clk`` at its clock pins. The top defines
``prt_clk0`` to ``prt_clk3``, ``core_clk`` and ``reg_clk`` at the die pins, and
holds ``scan_mode`` at 0, so that each clock mux passes its functional clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``prt_clk``, ``prt_clk0`` to ``prt_clk3``
     - 941.176
     - 30
     - 8
   * - ``core_clk``
     - 1000
     - 30
     - 8
   * - ``reg_clk``
     - 5000
     - 150
     - 8
   * - ``reg_clk`` in shift
     - 10000
     - 150
     - 8

Every file derates cell and net delays by 5%, early and late. The register
file and the banks have a typical view only, so their own delays are derated by
10% each way. Note that
``write_sdc`` drops ``set_timing_derate`` from the copies that the flow passes
from stage to stage, so every stage applies the derate lines of the committed
file again (``flow/lib/stage_setup.tcl``).

In shift mode the top defines only ``reg_clk`` and holds ``scan_mode`` and
``scan_en`` at 1, so that every mux passes ``reg_clk``. The partition defines
``reg_clk`` on all three of its clock pins, with a source latency of 300 ps, an
estimate of the top's mean arrival at those pins until the top's clock tree is
built. The sign-off command takes a source latency only on a clock, not on a
pin, so the differences between the top's branches to the three pins are left
to the top's own timing.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of the level.
Each file sources the sign-off command's ``sdc.tcl`` and takes its reference
from ``at_mean_arrival``. Every input has a driver (``BUFx4_ASAP7_75t_R``) and
every output a load of 4 fF.

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``pcsN_*``
     - ``prt_clkN``
     - 425 / 25
     -
   * - ``evt_valid``, ``evt_data``, ``trig_out``
     - ``core_clk``
     -
     - 400 / -15
   * - ``evt_ready``
     - ``core_clk``
     - 400 / 0
     -
   * - ``reg_*``, ``scan_in``, ``scan_out``
     - ``reg_clk``
     - 2500 / 0
     - 2500 / 0

The partition's budgets are derived from the top's floorplan. The partitions
stand in a row on the south edge with their PCS pins directly over the die pins.
The macro row stands 10 um above them, 42 um tall, and the checkers' lanes, the
register block and the other partition of each pair lie north or beside it.

- A PCS input comes from a capture flop at the top on the partition's own
  ``prt_clk`` net, in the band straight below the pin. Its budget is derived
  below.
- A summary leaves its E0 register, crosses 10 um of channel, the macro row and
  up to 120 um of the north band to its lane register at E1, about 170 um on M5
  to M7 with one or two buffers. Of the 970 ps left after uncertainty, the top
  takes 600 ps and the partition 370 ps, which is a clock-to-output and a short
  wire to the north edge. ``sum_ready`` comes from the lane's arbitration, so the
  top takes 500 ps of that path and leaves 470 ps for the partition's read
  enable into the crossing buffer.
- The register slice sees the top's register block at the west end of the die,
  up to about 570 um away for ``u_port3``. Each side gets 2000 ps of the 5000 ps
  period, and the top's wire the rest.
- The credit exchange must settle within one port period. The sender launches
  VL and FCCL with its request, and the partner takes them two of its cycles
  after its first synchronizer stage has caught the request, so data that
  settles within one period is stable for a full period before it is used. The
  sending partition gets 300 ps, the top's wire between the partners (about
  120 um) 341 ps, and the receiving partition 300 ps. The top checks the sum,
  because the partition views put each partition's share and its clock latency
  into the arcs at the credit pins (see the crossings below).
- A minimum of 0 on the partition's internal ports assumes nothing of the top's
  wire, and so keeps hold on the partition's side.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``pcs_*``
     - ``prt_clk``
     - 225 / 30
     -
   * - ``fc_out_*``, ``fc_in_ack``
     - ``prt_clk``
     -
     - 611 / 0
   * - ``sum_valid``, ``sum_data``
     - ``core_clk``
     -
     - 600 / 0
   * - ``sum_ready``
     - ``core_clk``
     - 500 / 0
     -
   * - ``reg_*``, ``scan_in``, ``scan_out``
     - ``reg_clk``
     - 2000 / 0
     - 2000 / 0

These budgets also stand in ``signoff/rltc_port.toml``, so that sign-off holds the
partition's file to them.

The top's PCS budget counts from the mean clock arrival of the capture registers
``u_pcs_captureN``, the top's own registers on ``prt_clkN``, which take every
PCS input at the die pins (see the top's section). The 425 ps and 25 ps
therefore apply at those registers, as the specification states them.

Up to run T8 the top had no register on ``prt_clkN``. ``at_mean_arrival``
leaves hardened blocks out of the mean, so the budget counted from the ideal
edge at the clock pin, while the partition's view adds its own clock latency to
the hold arc at every ``pcs`` pin. Every PCS input missed hold there (-280.6 ps
at SS on run T6), and nothing else did. Those misses stand in ``signoff/pending``
as a fault of the command, with the flat timing check (``make flat-timing``)
judging the PCS inputs in their place. No layout with the capture registers has
had a sign-off run or flat timing yet. On the tree of run T11 the flow's timer
met hold at the capture flops' PCS inputs by 23.4 ps at SS and 13.8 ps at FF,
but that run has no final database.

PCS inputs of the partition
---------------------------

Each PCS input of the partition is launched by a capture flop (``SDFHx1``, RVT)
at the top. The flop hangs on the same ``prt_clk`` net as the partition's clock
pin and is clocked 0 to 40 ps after the partition's port registers at FF, never
ahead of them. Between its ``QN`` and the partition pin there is one inverter
(``INVx1``, because the flop has only ``QN``) and a short wire. The
derivation takes the slower ``BUFx2`` in its place for the latest arrival, and
no cell at all for the earliest.

The lag window is fixed at FF. At TT and SS it is scaled by the partition's own
mean ``prt_clk`` arrival (127.2, 151.5 and 199.4 ps at FF, TT and SS in run B5),
because both branches are built from the same clock buffers. The flop's clock
to ``QN`` is read from the ASAP7 Liberty at 20 to 40 ps of clock slew and 1 to
3 fF of load, and the buffer at 40 ps of input slew and 3 fF. The earliest
arrival takes the smallest delays with the 0.95 derate and no lag, and the
latest takes the largest delays with the 1.05 derate and the whole lag.

.. list-table:: PCS arrival at the partition pin after the mean ``prt_clk`` arrival (ps)
   :header-rows: 1

   * - Corner
     - Capture lag
     - Clock to ``QN``
     - ``BUFx2``
     - Earliest
     - Latest
   * - FF
     - 0 to 40
     - 38.95 to 51.82
     - 0 to 25.43
     - 37.0
     - 121.1
   * - TT
     - 0 to 48
     - 54.24 to 72.13
     - 0 to 33.64
     - 51.5
     - 159.1
   * - SS
     - 0 to 63
     - 79.32 to 106.36
     - 0 to 44.97
     - 75.4
     - 221.9

The maximum is the latest arrival at SS rounded up to 225 ps, which leaves
3 ps for the wire. The minimum is the earliest arrival at FF less 7 ps, that
is 30 ps. The 7 ps are kept inside the partition because flat timing found
hold worse than the partition's own sign-off did, by 5.6 ps at FF on runs B5
and T8 (+0.9 against +6.5 ps).

Note that the minimum holds for an RVT capture flop only. An LVT flop would
arrive at 29.3 ps at FF and an SLVT flop at 24.7 ps, below the minimum, so the
top must keep these flops at RVT. The lag at TT and SS is an estimate until
the top's capture branches are built, and the top's flat timing of these
paths at SS and FF in both modes is the final check.

Crossings and asynchronous inputs
---------------------------------

Every crossing and every asynchronous input keeps a bound, a ``set_max_delay
-ignore_clock_latency`` with a ``set_false_path -hold`` on the same paths. No file
uses clock groups or a full false path between clocks.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound (ps)
     - Paths
   * - ``prt_clk`` and ``core_clk``, both ways
     - 941
     - the crossing buffer's Gray pointers and reset handshake into two-flop
       synchronizers
   * - ``reg_clk`` to ``prt_clk`` and ``core_clk``
     - 941
     - the register slice's requests, and its address and write data, held from
       request to acknowledge
   * - ``prt_clk`` and ``core_clk`` to ``reg_clk``
     - 941
     - the acknowledges and the held read data
   * - ``fc_in_*``, ``fc_out_ack``
     - 300
     - the partner partition's handshake into synchronizers, and its VL and FCCL,
       which the synchronized request qualifies
   * - ``prt_rst_n``, ``core_rst_n``, ``reg_rst_n``
     - 300
     - each reset pin into its reset synchronizer
   * - ``scan_en`` (func)
     - 2500
     - every scan enable and clock gate test enable
   * - top ``reg_clk`` and ``core_clk``, both ways
     - 1000
     - the register block's requests, tags, held data and acknowledges
   * - top reset pins and the partitions' reset pins
     - 941
     - reset synchronizers at both levels
   * - top ``u_port*/fc_in_*``, ``u_port*/fc_out_ack``
     - 941
     - the whole path between paired partitions, from the sender's register to
       the partner's, as the partition views count it
   * - top ``core_clk`` and ``reg_clk`` to the port clocks, the port clocks
       to ``reg_clk``, and ``prt_clk0`` to ``prt_clk1`` to ``prt_clk2`` to
       ``prt_clk3`` (func)
     - 941
     - the scan chain links into, through and out of the capture registers,
       each behind a lockup latch, which carry data only in shift. The timer
       keeps the SI pin's setup check in functional mode, because the scan
       flop's default SI arc has no condition on ``scan_en``; run F1, before
       these bounds, timed the link from ``core_clk`` into ``prt_clk0`` as a
       synchronous path and missed by 591.1 ps at SS

One port period (941 ps) bounds every internal crossing, which keeps the skew
between the bits of a Gray pointer below one cycle of either clock. In a reset
a side clears its pointer only while the other side's handshake shows that
side held, and the other side leaves its hold no sooner than two of its own
edges after the clear and the fall of the handshake leave together, so the
same bound lets the cleared pointer arrive first even when the two
synchronizers resolve a cycle apart. The crossing
buffer's data passes through ``fakeregfile_64x64``, which is written on
``prt_clk`` and read on ``core_clk``, so it forms no timing path. Its order is
guaranteed by the pointers.

At the top the credit bound starts at the sending partition's clock pin, because
``-ignore_clock_latency`` drops only the top's tree. The partition view's arc to
``fc_out_*`` holds the partition's clock latency, its clock-to-output and its
300 ps share, and the setup arc at ``fc_in_*`` holds the partner's share less
the same latency. Both ends are one hardened partition, so the latencies cancel
and the bound sees the register-to-register path. On run T6 the worst such path
took 555 ps at SS (``u_port2/fc_out_vl[0]`` to ``u_port3/fc_in_vl[0]``: 396 ps
arc, 71 ps of buffer and wire, 88 ps setup arc). A bound of 341 ps on the same
paths, the top's wire alone, failed 71 of them by up to 214 ps.

``scan_en`` is free in functional mode, so that the flow times and repairs the
scan paths, and it is held at 1 in shift mode. It is never held at one value in
both modes.

Crossings at the top
--------------------

The top's sign-off configuration lists every crossing of the top's netlist. The
sign-off command checks the structure of the top's own synchronizers and
qualified data. It sees no flip-flop inside a partition, so a crossing that ends
on a partition pin is taken on its written reason, and the partition's own
configuration checks the synchronizers behind that pin.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - register block request (``core_request``)
     - core domain
     - synchronizer
   * - core side acknowledge and returned tag
     - register block
     - synchronizer
   * - register block address, write data and tag, core read data
     - the other side of the register handshake
     - qualified by the synchronized request or acknowledge
   * - each checker's registered clear status (``clear_status``)
     - STATUS bits 9:8
     - synchronizer
   * - synchronized core reset (``u_core_reset_sync``)
     - the register block's view of the core reset
     - reset
   * - reset pins
     - the top's reset synchronizers and the STATUS synchronizers
     - reset
   * - reset pins
     - the partitions' reset pins
     - other, synchronized inside the partition
   * - ``fc_out_req``, ``fc_out_alive``, ``fc_in_ack``
     - the partner's ``fc_in_req``, ``fc_in_alive``, ``fc_out_ack``
     - other, synchronized inside the partner
   * - ``fc_out_vl``, ``fc_out_fccl``
     - the partner's ``fc_in_vl``, ``fc_in_fccl``
     - other, qualified inside the partner
   * - ``scan_en`` in functional mode
     - every domain
     - static

Each checker registers its clear status before the register block synchronizes
it. The status was the OR of two registers, ``pending`` and ``clear_active``,
which hand over at one edge, and the crossings check of run T6 found that the
OR can glitch into the synchronizer.

Shift mode
----------

In shift mode every domain runs on ``reg_clk`` through its own branch of the
top's tree, so a path that crosses domains in functional mode becomes a
same-clock path with the skew between branches. Its capture register is a scan
flop, and ``scan_en`` selects SI, so the D pin captures nothing. Each shift file
therefore makes these D pins false paths (finding R12 of the design review).
It finds them by query: it walks each register's clock pin back through
buffers, inverters and clock gates to its root (a clock pin at the partition,
a clock mux or the ``reg_clk`` pin at the top), and takes the D pins of scan
flops that a register of another root reaches.

This false path lies inside one clock, so it rests on a proof in two parts.
``make scan-select-proof`` reads the ``next_state`` of ``SDFHx1`` in every
flavour and corner in use and shows that with SE at 1 the next state follows SI
for either value of D. It fails, as it must, on ``DFFHQNx1``. The flow's checks
then show that every SE pin of the placed partition is driven from ``scan_en``
through buffers only, so that the case analysis reaches all of them.

The top's shift file also makes false paths of the clock gate enables that a
register of another root reaches (16 in the register block, whose enables the
reg domain decodes for core-domain gates). These enables missed hold by up to
348 ps in shift, because ``reg_clk`` reaches the core domain through the core
clock mux and the whole core tree. ``scan_en`` holds SE at 1 at every clock
gate in shift, and ``make gate-enable-proof`` reads the statetable of
``ICGx1`` in every flavour and corner in use and shows that with SE at 1 the
gate's internal enable is set during every low phase of the clock for either
value of ENA, and that the gated clock is the clock and that enable. The gate
therefore passes ``reg_clk`` whatever ENA holds. The proof fails, as it must,
on a copy of the Liberty whose statetable drops the test enable.

The top's PCS inputs and ``evt_ready`` are static in shift, because their
clocks are stopped. The partition's PCS inputs are not, because the top's
capture flops that drive them shift on the chains. The partition's PCS,
register, summary and credit ports reach only D pins, at this level and at the
other end, and ``scan_en`` selects SI at every one, so nothing captures them.
The 281 PCS inputs reach 281 D pins, every one of them on an ``SDFHx1``
(run B5). All of these keep a bound of one shift period and no hold check.
Only the scan ports keep a clocked budget in shift, 2000 ps at the partition
and 2500 ps at the top, on ``reg_clk``.

Checks
------

``make check-flow`` reads the committed functional file on the globally placed
partition and fails on a query that matches nothing, an endpoint that no
constraint reaches, an illegal macro or a supply pin off its net (see the
floorplan section). ``make check-early`` runs the sign-off command's early checks
on the same database and on the top's synthesized netlist. The early run of
run P4 passed for the partition in both modes. Read on run P4's placement, the
partition's shift file makes 139 D pins false paths, and its worst hold slack
before any hold repair is -6.2 ps at the register file's write data, the same
pin as in func. The shift source latency is an estimate until the top's clock
tree is built.

The sign-off command's groups design, structure, crossings, equiv, sdc,
constrained, exceptions and slack were run on the routed top of run T6 with the
top's files as they stand here. The results that these files decide are below.
The layout groups (drc, lvs, grid, ir and the rest) were not run with them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run T6
   * - sdc, constrained, exceptions
     - pass, both modes
   * - setup, credit pins between paired partitions
     - +386 ps at SS (-214 ps with the bound of 341 ps)
   * - setup, other func paths at SS
     - 19 misses inside ``u_qp_checker0``, worst -24.4 ps, a lane's E1 register
       to the other lane's skid register (layout)
   * - hold, func, PCS inputs
     - -280.6 ps at SS, -214.0 ps at TT, -183.3 ps at FF, all 1,124 PCS inputs
       and nothing else (the reading of the budget above)
   * - hold, shift
     - -355 ps at SS, 16 clock gate enables in ``u_top_regs`` (layout)
   * - crossings
     - every entry passes except the checkers' clear status, which the layout
       of run T6 does not have yet
   * - structure
     - only ``scan_out``, which the top's chains will drive
