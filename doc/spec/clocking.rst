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
drives a subtree of its own. Release 2.0 adds 49 gates. Two of them gate the
crossing buffer's ``wclk`` and ``rclk``, each a net with the macro pin as its
one sink, and 47 gate register groups of 8 to 240 flops in the credit
ledger, the header extractor, the counters and the register slice (see
"Clock gates" in the back end's section).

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

In release 2.0 the crossing buffer's two gated clocks are taken off the
tree before it is built, because the builder counted each gate's unbuffered
25 fF macro load as latency and put about 100 ps of delay buffers in front
of the whole register tree. After the build each gate gets a
``BUFx6f_ASAP7_75t_SL`` beside its macro pin and is tapped from the clock net
that brings the pin nearest the mean arrival of its domain's registers
(``flow/rltc_port/prepare_cts.tcl``, ``repair_cts.tcl`` and
``crossing_clocks.tcl``). Only nets that buffers alone lead back to the clock
pin can be taps, never a subtree behind a register-group gate, and the stage
stops if a gate ends up clocked behind another gate. At the clock tree stage both pins land within 7 ps
of their register means, and the worst clock-pin slew at TT is 26.9 ps.

Before the gates are tapped, each trunk buffer of the built tree (one that
drives other tree buffers) is centred on its nearest M5 strap pair and held
FIRM, and legalization moves its neighbours, to keep the trunk buffers'
rail drop low (see the floorplan section's "Power grid").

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
a margin of 14 ps. Sign-off's hold at FF, on the extracted wires with one corner
loaded, has read 2.3 to 5.4 ps below the flow's own final figure (runs W3 and
W7, worst at the PCS input registers), and a margin of 10 ps left 7.7 ps in
run W7; with 14 ps, run W8 read +11.3 ps at FF in sign-off. The flow reads the functional constraints only. ``scan_en``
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
two clock paths and the input register's hold time take together at FF. With
the minimum of 30 ps that the top's capture flops give, 222 of run B6's 728
hold buffers sit there, because the PCS port registers are clocked 7 to 14 ps
after the mean arrival at FF.
Another 69 lead to the crossing buffer's inputs. The macro's Liberty asks for
50 ps of hold on every input, 55 ps with its 10% derate, and the registers that
drive them are clocked at nearly the same time as ``wclk``.

The top repairs hold with a margin of 10 ps on the tree and on the global
routes, the margin that its bank leads aim at (see "Bank lead" below). Its
detailed routes took 9.7 ps of hold at the worst FF endpoint in run W7 and
11.3 ps in run W8, from +10.0 ps on the global routes to +0.3 and -1.3 ps. The
top's ECO stage on the routed database therefore mends hold as well: after
its flavor swaps, one session extracts the routes and lists every endpoint
under 5 ps of hold at either corner (``flow/lib/route_hold_eco.tcl``), with one
``BUFx2_ASAP7_75t_R`` for each 5 ps short of that, at most three, and none
where the endpoint's setup slack would fall under the setup target plus 25 ps
a buffer. Another session puts the buffers in front of those endpoints, named
``route_hold_`` and a number, places them with every other cell held where it
is, destroys the wires of the changed nets and routes them again after an
incremental global route (``flow/lib/route_hold_eco_apply.tcl``). The hold
buffers and flops are already of the slowest flavor, so no swap can add that
delay.

Hold buffers must stay under 8% of the standard-cell area in every mode and at
every corner. ``make port-hold-buffers`` loads the routed partition with its
extracted parasitics in one session for each mode and corner, with only that
corner's libraries, counts the cells that hold repair added (named ``hold`` and
a number, or at the top ``shift_hold_`` or ``route_hold_`` and a number, and
the capture band's ``_hold_a`` and ``_hold_b`` cells), and writes one row for
each mode and corner to ``build/rltc_port/hold_buffers.tsv``. Each row also
gives the worst hold slack and the number of endpoints that miss hold. In shift
mode the report holds the scan flops' SE pins at 1 in place of ``scan_en`` and
leaves the clock gates' SE pins free, because OpenSTA drops a gate's rising
clock arc while its SE pin is held at 1 and the registers behind it would go
untimed (see the section "Flat timing" of the Sign-off document). The
standard-cell area leaves out the macro, taps, fill and decap cells. The target fails when a share reaches the
limit, when a cell with a hold buffer's name is not a buffer, when a register
clock pin gets no rising or no falling clock edge, or when a row is
missing. ``make port-hold-buffers-test`` plants buffers worth 10% of the area and
three logic gates named as a repair's, a hold ECO's and a capture band's
hold buffer, and must see each caught. The report of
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
in these figures, and the report of that time left the registers behind the
clock gates untimed in shift.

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

``make port-placed-views`` writes the LEF and the three timing views from the
placed partition in the same way, with wires estimated from the placement and
ideal clocks, so that the top can start before the partition is routed. Their
arcs hold no clock latency. The routed views replace them.

Top
---

The top has three kinds of clock tree. ``core_clk`` enters at the middle of the
north edge and passes the core clock mux, after which one tree clocks the top's
own core registers, the sixteen banks and the four partitions' ``core_clk``
pins. Each ``prt_clkN`` enters under its partition and passes its clock mux in
the capture band, after which it clocks the partition's ``prt_clk`` pin and the
281 capture registers of that port. ``reg_clk`` enters on the west edge and
clocks the register block and the partitions' ``reg_clk`` pins. In shift mode
every mux passes ``reg_clk``, and the same trees carry it into every domain.

Every tree is built in two parts. The flow's tree builder builds only the lower
part, a compact subtree under each clock gate and under each group of
registers. The flow's own scripts build the upper part, from the root to those
subtrees, the banks and the partitions' pins, and set the time at which each of
them sees the clock.

.. list-table::
   :header-rows: 1

   * - Part
     - Built by
     - Contents
   * - Gates
     - ``prepare_cts.tcl``
     - each clock gate moved to the centre of its registers
   * - Groups
     - ``prepare_cts.tcl``
     - the registers that hang directly on a root, cut into groups of at most
       400 within 60 um, each behind a ``BUFx12f_ASAP7_75t_SL`` at its centre
   * - Subtrees
     - the tree builder
     - one under each gate and each group buffer, and nothing above them
   * - Feed and H-tree
     - ``branches_cts.tcl``
     - trunk buffers from the root to the middle of its groups, then an H-tree
       of up to three levels over them, a ``BUFx12f_ASAP7_75t_SL`` at each node
   * - Trunk pads
     - ``branches_cts.tcl``
     - ``BUFx4f_ASAP7_75t_SL`` cells between the feed and the H-tree, which
       delay every group of a root alike
   * - Branches
     - ``branches_cts.tcl``
     - one from a tap to each group, bundle of gates, bank pair and partition
       pin: a trunk buffer at the tap, another at least every 60 um, then pads,
       and a head buffer for a bank pair, a partition pin or a bundle

Groups and gates
~~~~~~~~~~~~~~~~

Before the tree, ``prepare_cts.tcl`` stitches the scan chains, moves the core
clock mux to the row under ``core_clk`` and fixes it there, and takes the banks'
clock pins and the partitions' ``core_clk`` and ``reg_clk`` pins off their root
nets. It then moves each clock gate to the centre of the registers that it
clocks, so that the gate's subtree is short and even, and cuts the registers
left on each root into groups (``CLOCK_GROUP_SIZE``, ``CLOCK_GROUP_SPAN`` in
``flow/rltc_top/cts.mk``). A group is cut across its longer side in the widest
gap of its middle half, so that a dense cluster stays whole. Each group gets a
buffer at its centre.

The tree builder is then given the gates' outputs and the group buffers'
outputs as its only clock nets (``-clk_nets``), and builds nothing above
them. It cannot find a net whose name holds an escaped bracket, so each gate's
output net is renamed ``clknet_gate_N`` first. Its other settings are those of
the partition, except that it repairs no wires of its own
(``-repair_clock_nets`` is left out), since the root nets are the flow's.

The builder can leave a leaf buffer at its parent's place, away from the
registers that it drives. In run F1 two leaves of group ``core_3`` were
driven from 31 and 37 um east of their registers, and their routed wires
gave 27 clock pins up to 130.0 ps of slew at TT against the 60 ps limit.
Before the upper trees are built, every leaf buffer that stands farther than
``CLOCK_LEAF_REACH`` (10 um) from the centre of its registers moves there,
with the builder's dummy loads on its net, and the placement is legalized
(``place_leaf_buffers`` in ``groups_cts.tcl``). Run F2 moved 19 leaf
buffers, the farthest from 43.8 um away, and run F3 20; run F3's worst
clock-pin slew at TT was 37.9 ps, with no pin over the limit.

Upper trees
~~~~~~~~~~~

``branches_cts.tcl`` builds the upper part of every root. A feed of trunk
buffers runs from the root to the middle of its groups, and an H-tree of up to
three levels spans them at the height of their mean, above the macro row for
the core and register roots. Each group taps its nearest H-tree leaf. Every
branch starts with a trunk buffer next to its tap, so that no branch's wire or
pads load the tap and a change to one branch leaves the others' arrivals
alone. Clock gates that stand within 5 um of each other, such as the event
FIFO's sixteen entry gates, share one branch with a head buffer among them.

Each load of a root is aimed at the root's common arrival, the latest mean
register arrival of its groups as first built, plus an offset of its own. A
group that comes more than a pad's delay after the root's median group first
moves up to the nearest H-tree node one level nearer the root, up to twice,
so that one slow group does not make all the others wait. In run C2 the event
FIFO's sixteen gates, behind which 2,016 registers stand, were that group.

.. list-table::
   :header-rows: 1

   * - Load
     - Judged by
     - Aim
     - Judged at
   * - Group or gate bundle
     - mean arrival at its registers
     - the common arrival
     - mean of SS and FF
   * - Bank pair
     - mean arrival at both banks' clock pins
     - the common arrival less the lead
     - the later of SS and FF
   * - Partition ``core_clk`` or ``reg_clk`` pin
     - the pin's arrival plus the middle of the view's two latency arcs
     - the common arrival
     - mean of SS and FF
   * - Partition ``prt_clk`` pin
     - the pin's arrival plus the view's ``max_clock_tree_path``
     - sets the port root's common arrival
     -
   * - Capture group
     - mean arrival at its capture registers
     - the common arrival plus ``CAPTURE_LAG_PS``
     - FF

Where a partition's ``core_clk`` or ``reg_clk`` pin cannot lead the groups by
its own latency, trunk pads delay the groups until it can. On a port root the
trunk pads delay the capture registers until they follow the partition's
latest register. The loads are then built in rounds. In the first round a
bank pair or a partition pin chooses its tap, any net of the upper tree for a
bank pair and the root, the feed or the trunk pads for a partition pin, and
its pads from a guess of the branch's delay. It chooses again whenever it
comes late without pads, with the guess corrected by its last error. After
that each load keeps its tap and takes or gives pads by its error, from the
third round on one at a time.
Every load is measured again in each round, since legalizing one branch can
move another's arrival. A load whose error changes sign keeps the better of its
last two builds. The search stops when every load lies within
``CLOCK_BALANCE_TOLERANCE_PS`` (6 ps) of its aim or after eight rounds. Its
lines in the tree step's log give every rebuilt branch (``FLW-1016``) and the
final arrival and aim of each load (``FLW-1017``).

Bank lead
~~~~~~~~~

In release 2.0 each bank sits behind a clock gate of its own. The flow finds
the gate in each bank wrapper (and stops if a bank has none), swaps it for
``ICGx8DC_ASAP7_75t_SL`` by script, places it beside the bank's clock pin and
takes its clock input off the core root. The pair's branch head then drives
the pair's two gates, and the pair's arrival is read at the bank pins, so the
gate counts in the branch's delay. The swap was chosen from the kit's
Liberty at 27 fF: an ``ICGx1`` alone gives 237 ps of slew at TT and spreads by
111 ps from FF to SS, an ``ICGx1`` with a ``BUFx6f`` 34 ps and 30 ps, and the
``ICGx8DC`` 26 ps and 12.5 ps, about the spread of the head buffer that it
follows. Its small delay also makes its enable due least early. The swap
keeps the function (the two cells share one state table), and equivalence
judges it on the netlist.

A bank pair's branch is aimed ahead of the core registers by as much as the
banks' hold needs at FF, so that no hold buffer is needed at a bank input. In
each round the flow reads the worst hold slack at the pair's ``ce_in``,
``we_in``, ``addr_in`` and ``wd_in`` pins at FF and sets the lead to what makes
that slack the hold margin (10 ps) plus a reserve of 5 ps for the setup repair
(``BANK_HOLD_RESERVE_PS``), within ``BANK_LEAD_MIN_PS`` (15 ps) and
``BANK_LEAD_MAX_PS`` (40 ps). At SS the aim is the smallest lead, and a pair
is judged by the later of its two corners, so that no bank comes after its
registers. Unlike the fixed window of 30 to 50 ps of run T8, which a branch
cannot hold at both corners, the lead then follows its purpose at each corner,
and every pair is checked at each corner by ``make top-clock-tree``.

Port clocks and capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port clock mux stands in the capture band under its partition's
``prt_clk`` pin and becomes ``AO21x2_ASAP7_75t_SL``. A trunk buffer next to the
mux drives the partition's pin, which sets the port root's common arrival: the
pin's arrival plus the partition's latest register from its view. The capture
registers of the port form two groups along the band, and their subtrees hang
on a one-level H-tree behind the trunk pads. They are aimed ``CAPTURE_LAG_PS``
(20 ps) after the partition's latest register at FF, never ahead of any
register of the partition, so that the capture flop's clock to output and its
short wire keep the partition's hold at its ``pcs`` pins, and both stay well
within the 350 ps from the die pin. The view's latest register is not the
latest port register on the routed top: with an aim of 8 ps, run W9's capture
registers came 1.0 to 6.3 ps after the view's latest register at FF, and flat
timing read them up to 4.1 ps ahead of the port registers of port 3. With
20 ps, run W10's tree put them 19.0 to 19.9 ps after it.

The capture registers' latency, about 245 ps at SS, costs the PCS inputs
their hold. The PCS budget counts from the capture registers' mean arrival
through a reference pin, the timer removes no common path between that pin
and the capturing flop's clock, and the 5% derates of the latency then take
about 25 ps of the 25 ps minimum at SS. The two fixed ``BUFx2`` cells that the
band places in front of each capture flop give that delay (see the floorplan
section). The partition's PCS budget holds for the RVT ``SDFHx1`` capture flop
only, so ``repair_cts.tcl`` notes each capture flop's cell before its repair and
puts back any that the repair resized or swapped (``FLW-1030``). Keeping the
flops by ``dont_touch`` instead stopped the hold repair at the first PCS wire
on run T11's first placement, whose wires were then free (``RSZ-3009``, see
run C4).

Register clock
~~~~~~~~~~~~~~

``reg_clk`` is built like the core clock from its die pin on the west edge.
Its registers form groups under an H-tree, and each partition's ``reg_clk`` pin
gets a branch of its own, aimed by the middle of the view's ``reg_clk``
latency, with a ``BUFx12f_ASAP7_75t_SL`` head next to the pin. The partitions'
pins thereby get a strong driver close by, where the tree builder of run T8
left a long net with 272.5 ps of slew at ``u_port2/reg_clk``.

PCS inputs
~~~~~~~~~~

The PCS budget (25 ps to 425 ps) counts from the clock's arrival at the port
registers. These are now the capture registers ``u_pcs_captureN`` at the top
(see the top's section), so the top's functional constraints take the arrival
from ``at_mean_arrival`` on its own registers, and the path from a capture
register into its partition is a ``prt_clkN`` path between registers. The
clock must reach the capture registers at the partition's port registers or up
to about 40 ps after them at FF, never ahead, and both within 350 ps of the die
pin.

Up to run T8 the port registers stood only inside the partitions.
``at_mean_arrival`` leaves hardened blocks out, so there the PCS delays counted
from the clock edge at the die pin. Against the partition's view, which asks
for each PCS bit about 105 ps after the clock reaches the partition's pin at
FF, every PCS input would then need hold buffers worth the whole port clock
latency (run T4). The flow of those runs therefore read the PCS budget as the
specification means it. ``repair_cts.tcl`` counted it from each partition's
``prt_clk`` pin plus the partition's own latency from its view, the earliest at
FF for hold and the latest at SS for setup. Each PCS pin kept the port buffer
of the stock flow, and ``prepare_cts.tcl`` moved it into the band of rows under
its partition, straight above the pin (see the floorplan section). The buffers
and both of their nets were then marked do-not-touch, so that no hold buffer
landed in a gap beside a partition, where its detour under the partition
stopped global routing (run T5). The committed constraints were not changed,
so the sign-off command still counted the PCS budget from the die pin and
reported every PCS input as a hold miss of about the partition's port clock
latency, and the flat timing of both levels stood in for that check.

Shift mode
~~~~~~~~~~

In shift mode ``reg_clk`` passes every clock mux, so a register path from the
reg domain into the core domain becomes a ``reg_clk`` path whose capture side
runs through the core clock mux and the whole core tree, while its launching
register sees ``reg_clk`` almost directly. On the tree of run T7 such paths
missed hold by up to 389 ps. Those paths that end on a D pin are
false paths in shift, because ``scan_en`` selects SI there. The clock gates'
enables in ``u_top_regs`` keep their hold check, and so do the chains' ends at
``scan_out``, whose budget counts from the mean arrival of all registers.

The chains end on reg registers, and in shift the scan_out budget counts from
the mean arrival of all registers, most of them core registers behind the core
clock mux and the core tree. In run T8 the chain ends came 0.59 ns before that
mean at SS, over the sign-off limit of 0.5 ns, and 259 buffers held their
outputs back. The chain ends now take their clock where the shift clock
arrives with the core registers. ``scan_chains.tcl`` puts an
``AO22x1_ASAP7_75t_SL`` in front of each chain's last flop, which passes the
flop's own ``reg_clk`` leaf while ``scan_mode`` is 0 and a leaf of the core tree,
which carries ``reg_clk`` in shift, while ``scan_mode`` is 1. The tree step
joins both inputs to the leaves of the nearest reg and core registers whose
leaves lie outside the register-group clock gates (a gated leaf passes only
the edges that its gate's enable allows, and a gate's SE held at 1 in shift
leaves the flop untimed), and a
lockup latch on the launching clock separates the flop from the reg register
before it. In func the flop stays a reg register, about one cell later than the
others, and the chain report counts the extra latch of each chain.

The shift clock reaches the five clock muxes from one ``AND2`` of ``reg_clk``
and ``scan_mode``, the core clock mux under the north edge and the four port
clock muxes in the capture band. Its net is a clock in shift only, so neither
the tree builder nor the repairs buffer it, and on run T11's tree its 600 um of
wire left 1.1 to 1.8 ns of slew at the muxes' test inputs (estimated
parasitics), over the 320 ps limit of the constraints. ``shift_clock_cts.tcl``,
which the tree step runs after the branches, gives each mux a chain of trunk
buffers of its own, at most 60 um apart, and a port mux's chain runs down a gap
between the partitions and along the band. In run C5 it took 32 buffers and
brought that slew to 25.2 ps at most. The mean arrival in shift at SS, from
which the shift budgets count, fell from 907.7 to 611.2 ps, and the chain ends
stand 42.3 to 82.1 ps after it.

The chains also pass from core and reg registers into the capture registers
and out again, and these SI links join ``prt_clkN`` to ``core_clk`` and
``reg_clk``. The functional constraints leave ``scan_en`` free, so the flow's
timer sees them as paths between asynchronous clocks, and in run C2 they
missed setup by up to 489 ps. Sign-off holds ``scan_en`` at 0 in func, where
they are no path, so an exception in the committed constraints would match
nothing there and fail its exceptions check. ``repair_cts.tcl`` therefore
bounds them in its own session only, by one port period with the clock
latency ignored and no hold check, after it reads the constraints. Their hold
in shift is judged in the shift mode.

After the functional repair on the built tree, ``hold_shift.tcl`` loads the
tree with the shift constraints alone and puts ``BUFx2_ASAP7_75t_R`` buffers in
front of the last cell before any ``scan_out`` pin that still misses hold by
less than the 10 ps margin, one for every 12 ps missing, measuring again after
each round. It writes the tree stage's database again (log
``4_2_hold_shift.log``), and global routing then repairs the functional mode on
that database.

The enables take no delay. Every place on those paths also lies on a
functional path: the enable pin and the gates that join ``core_store`` carry
core-domain paths at 1 GHz, and the address decode feeds the core read data.
The reg-domain paths themselves cross into the core domain under the bound of
one core period, and the buffers that cover 390 ps at FF take about twice that
at SS. On the tree of run T7 a stock hold repair of the enables left the
functional setup at -282 ps at global routing, and delay placed on the
reg-domain inputs of the enable gates alone gave -547 ps against that bound.
The shift constraints therefore treat the enables of clock gates that another
domain drives as they treat D pins, since ``scan_en`` holds every gate open
through its SE pin (see the constraints section), and ``hold_shift.tcl`` reports
and leaves alone any miss that does not end at a port.

Clock mux selects
~~~~~~~~~~~~~~~~~

``scan_mode`` drives the five clock muxes through one inverter, and the muxes
stand at the four partitions' clock pins and under ``core_clk``. Both modes hold
``scan_mode`` by case analysis, so no timed repair sees that net, and its slew
reached 1.45 ns at SS in run T6. ``repair_cts.tcl`` lifts the case analysis for
one pass of ``repair_design`` before it reads the constraints again, and
``global_route_repair.tcl`` does the same on the global routes, after the timing
repair there.

Results
~~~~~~~

The figures below are from run C4, the tree step on the final RTL and the
first placement of run T11, with the views of the routed partition of run B6,
from ``report_clock_tree.tcl`` with estimated placement parasitics in place of
the SPEF, one corner loaded at a time. They are estimates until the routed top
is measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - TT
     - FF
   * - Skew through the hierarchy, banks included
     - 100 ps
     - 49.3 ps
     - 37.8 ps
     - 35.5 ps
   * - Spread among the top's 7,181 core registers
     -
     - 32.6 ps
     - 25.1 ps
     - 28.2 ps
   * - ``core_clk`` insertion to the deepest register
     - 595 ps
     - 406.2 ps
     - 309.2 ps
     - 261.2 ps
   * - Bank lead, both links
     - ahead
     - 12.4 to 32.5 ps
     - 11.4 to 24.6 ps
     - 11.6 to 20.7 ps
   * - Worst hold at the bank inputs
     - 0 ps, no buffer
     -
     -
     - +18.0 ps, no buffer
   * - Partitions' core domain centres from the top's mean
     -
     - -4.0 to +5.9 ps
     - -2.7 to +7.0 ps
     - -1.4 to +9.3 ps
   * - Capture lag after the partition's latest register
     - 0 to 40 ps at FF
     - 15.6 ps
     - 10.1 ps
     - 4.5 ps
   * - ``prt_clkN`` insertion, worst port
     - 350 ps
     - 246.2 ps
     - 186.1 ps
     - 154.7 ps
   * - Clock-pin slew
     - 60 ps at TT
     -
     - 34.9 ps
     -
   * - Shift: chain ends from the mean arrival
     - 500 ps at SS
     - 50.2 to 54.3 ps
     -
     -

Against run T8 (168.2 ps through the hierarchy at SS, 147.2 ps among the top's
registers, 272.5 ps of clock-pin slew and 588 ps at the chain ends in shift),
the groups and the H-tree take the spread out of the register tree itself, and
the branches hold the banks, the partitions and the capture registers to their
aims. The records of runs C2 to C4 give the other figures and what was not
run.

Checking the tree
~~~~~~~~~~~~~~~~~

``make top-clock-tree`` measures the routed top with its extracted parasitics,
in one OpenROAD session for each corner with only that corner's libraries and
partition view loaded. It writes ``clock_tree.txt`` in the top's report folder
and fails on any figure outside the limits below. Skew is judged at SS and FF,
and clock-pin slew at TT. The spread among the top's own core registers and the
arrivals of the register clock are written to the report without a limit of
their own, since the hierarchy's 100 ps covers them.

.. list-table::
   :header-rows: 1

   * - Figure
     - How it is measured
     - Limit
   * - Bank lead
     - mean late arrival of the registers that drive a link's banks, less each
       bank's own arrival
     - above 0 at every corner
   * - Bank hold
     - worst hold slack at the banks' ``ce_in``, ``we_in``, ``addr_in`` and
       ``wd_in`` pins at FF, and the hold buffers that drive them
     - at least 0 ps, no buffer
   * - Skew inside a partition's core domain
     - the view's ``max_clock_tree_path`` less its ``min_clock_tree_path``
     - 30 ps
   * - Skew through the hierarchy
     - from the earliest to the latest of the top's registers, the banks' clock
       pins and each partition's registers (its pin's arrival plus the view's
       two arcs)
     - 100 ps
   * - ``core_clk`` insertion
     - from the die pin to the latest of those registers
     - 595 ps
   * - Capture lag
     - each port's earliest capture register less the partition's latest
       register, and its latest capture register less the partition's
       earliest register, at FF
     - 0 to 40 ps
   * - ``prt_clkN`` insertion
     - from the die pin to the later of the partition's latest register (its
       pin plus the view's ``max_clock_tree_path``) and the latest capture
       register
     - 350 ps
   * - Clock-pin slew
     - worst slew at any register, latch, clock gate, bank or partition clock
       pin, at TT, with each pin over the limit listed
     - 60 ps

The capture lag takes the partition's whole register spread from its view,
because the view does not tell the port registers apart, so it is stricter
than the specification's 0 to 40 ps after the port registers.

``make top-clock-tree-test`` plants two faults on the routed database before it
measures: one register of link 0's checker gets four buffers in front of its
clock pin, and one bank of link 0 is clocked behind the same buffers. The
target passes only when the skew through the hierarchy and the bank lead fail
at SS and the bank hold fails at FF.

Note that the partition's figures come from its views, not from its netlist. A
flat analysis of both levels, with the partition's netlist and parasitics, has
not been written for the top.
