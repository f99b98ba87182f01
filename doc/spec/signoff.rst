Sign-off
========

The design is signed off by the ``signoff`` command, configured in
``signoff/rltc_port.toml`` and ``signoff/rltc_top.toml``, together with a few
scripts of the project's own for what the command does not measure: flat timing
across the hierarchy, the cell counts, utilization and channels, the hold buffer
and clock tree reports, the scan shift simulations, the four-state simulations
of the RTL and of both routed netlists, and the top's floorplan check.
``make signoff`` runs all of them from the sources.

Running make signoff
--------------------

You start ``make signoff`` from a clean checkout, whose build folder is empty:

.. code-block:: sh

   make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=4

It takes several hours, so run it outside CI and in the background. Every level
is rebuilt from its RTL to GDS, in these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - ``port-backend``
     - the partition from synthesis to GDS and its hand-off views
   * - ``top-synth``
     - the top's synthesis, which needs nothing of the partition
   * - ``port-signoff``
     - ``signoff run signoff/rltc_port.toml --record``, every check, into
       ``$(BUILD)/signoff/rltc_port``
   * - ``top-backend``
     - the top from synthesis to GDS on the partition's views
   * - ``top-signoff``
     - ``signoff run signoff/rltc_top.toml --record``, every check, into
       ``$(BUILD)/signoff/rltc_top``
   * - ``flat-timing``
     - flat timing across the hierarchy
   * - ``cell-report``
     - instances, SLVT share, partition utilization and top channels
   * - ``port-hold-buffers``, ``top-hold-buffers``
     - hold buffers of each level in both modes at every corner
   * - ``top-clock-tree``
     - insertion delay, skew and bank lead of every domain of the top
   * - ``port-scan-shift``, ``top-scan-shift``
     - a shift through every scan chain of each level's final netlist
   * - ``four-state``
     - the four-state simulation of both levels' RTL
   * - ``port-four-state``, ``top-four-state``
     - the four-state simulation of each level's routed netlist
   * - ``top-floorplan-check``
     - the top's floorplan and routed databases against the floorplan rules
   * - ``handoff``
     - the hand-off views of both levels into ``$(BUILD)/handoff``, with their
       manifest
   * - ``handoff-check``
     - every hand-off view loaded in a fresh session, as the chip team loads it

The steps run in three lanes, one after another, and the steps of a lane that
do not read each other's results run side by side:

1. the partition's layout (``port-backend``) beside the top's synthesis
   (``top-synth``) and the four-state simulation of the RTL;
2. the partition's sign-off run and its own checks, in order, beside the top's
   layout (``top-backend``), which reads the partition's views;
3. the top's sign-off run beside three sequences of the other checks: flat
   timing, the cell report, the floorplan check and the top's four-state run;
   the top's hold buffer, clock tree and scan shift reports; the hand-off
   views and their load test.

A failing step stops none of the others. A step is reported as ``NOT RUN``
only when a file that it reads was never built, for example the top's database
after the top's layout failed. Each step writes its log to
``$(BUILD)/signoff_steps/STEP.log``, and the run ends with a table of every
step, its result and its time in ``$(BUILD)/signoff_steps/summary.tsv``.
Both sign-off runs write their figures to ``runs/signoff.csv``. Commit that
file with the figures of the run that the README cites, and then run ``make
release``: it runs ``signoff run --release`` on both levels, which fails any
item of ``tb/pending`` and compares each level's figures with the
committed record. The command refuses to record and apply the release bars in
one run.
``make signoff`` fails unless every step passed. The design is signed off when
both ``signoff`` runs end ``SIGNOFF PASS`` and every other step passes.

``THREADS`` is passed to every step; with four steps side by side, four
threads each keep the machine's fifteen cores within bounds. ``PORT_THREADS`` and
``TOP_THREADS`` pin the thread count of each level's flow steps, which repeat
exactly only at the same count: the partition is built on eight threads and
the top on four, with detailed routing on twelve (``TOP_ROUTE_THREADS``), as
the command above gives. ``SIGNOFF_LANES`` can name a subset of the steps
while you work, but a sign-off run uses the whole list.

Each script below also runs on its own, and each has a test target that plants
a fault in a copy of its input and passes only when the script fails on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Test target
     - Planted fault
   * - ``flat-timing``
     - ``flat-timing-test``
     - in the functional session at FF, by ``set_assigned_delay``
       (``tests/cases/flat_timing_faults.tcl``): the clock wire of the port
       register in ``u_port0`` that takes ``pcs_valid`` set to 300 ps, the
       clock wire of the capture register of ``pcs1_valid`` set to 400 ps and
       the output cell of ``u_port0``'s credit request set to 900 ps, and one
       net of a copy of the partition's SPEF renamed
       (``tests/cases/flat_timing_spef.sed``)
   * - ``cell-report``
     - ``cell-report-test``
     - a copy of the top's database with one bank moved 5 um north and every
       second RVT cell swapped to SLVT (``tests/cases/cell_report_faults.tcl``),
       and a copy of the partition's database whose core is widened to
       126.036 x 113.400 um (``tests/cases/cell_report_port_faults.tcl``)
   * - ``four-state``
     - ``four-state-test``
     - scratch copies of the RTL without the reset of the crossing buffer's
       output valid flag (partition) or of the trigger output (top)
   * - ``port-four-state``, ``top-four-state``
     - ``port-four-state-test``, ``top-four-state-test``
     - a copy of the level's netlist in which the flop of the crossing
       buffer's output valid flag (partition) or of ``trig_out[0]`` (top)
       takes its D from its own output, so that no reset reaches it
   * - ``top-floorplan-check``
     - ``top-floorplan-check-test``
     - copies of both databases with ``u_port1`` turned, ``u_port2`` lifted
       60 um, one bank of a pair not mirrored, the keep-out open on M3, one
       capture flop out of its band and ``trig_out[0]`` on the south edge
       (``tests/cases/floorplan_top_faults.sed``), a routing setting of M8
       (``tests/cases/floorplan_top_bad.mk``), and M2 wires across the
       keep-out with ``scan_out[3]`` cut from its chain
       (``tests/cases/floorplan_top_routed_faults.sed``)
   * - ``handoff-check``
     - ``handoff-check-test``
     - a copy of the top's views with a pin renamed in the abstract
       (``tests/cases/handoff_lef.sed``), a wrong area in the slow timing view
       (``tests/cases/handoff_lib.sed``), a net renamed in the slow parasitics
       (``tests/cases/handoff_spef.sed``), a port that does not exist in the
       functional constraints (``tests/cases/handoff_bad.sdc``) and one
       partition removed from the layout (``tests/cases/handoff_gds_fault.py``)

Release 1.1
-----------

This section describes the make targets and files of release 1.1 as they
stand at its commit ``3021cd9``. For release 2.0, ECO 1's changes were folded
into ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and ``eco/``,
``flow/eco1.mk``, the ECO's script and its two sign-off configurations left
the tree. Both earlier releases are rebuilt from their own commits in
worktrees under the build folder (see Earlier releases below).

Release 1.1 is release 1.0 with ECO 1, in which a QP_BASE write restarts the
queue-pair table's entries of its side (see the summary writer in the back
end). It is made as an ECO. Release 1.0's RTL, benches, tests, reference
model and flow scripts stay as they are, and so does ``make signoff``, which
rebuilds release 1.0's databases. The changes of ECO 1 to the RTL, the
reference model and the two benches are patches in ``eco/``. ``make
eco1-copy`` applies them to a copy of ``rtl/``, ``tb/``, ``tests/`` and
``model/`` in ``$(BUILD)/eco1/src`` and writes the test cases there again
with the patched generators, and ``make check-function-eco1`` runs the
function checks of both levels on that copy.

``make signoff-releases`` builds both releases from a clean checkout. It runs
release 1.0's ``make signoff`` first, unchanged, and then ``make
signoff-eco1``, which builds release 1.1 on release 1.0's results and writes
its own summary of steps to ``$(BUILD)/signoff_steps_eco1/summary.tsv``. It
runs release 1.1 even when release 1.0 fails, and it fails when either does.
The targets of release 1.1 are:

.. list-table::
   :header-rows: 1

   * - Target
     - What it makes
   * - ``eco1-copy``, ``check-function-eco1``
     - the patched copy, and the function checks of both levels on it
   * - ``port-eco1-synth``
     - the synthesis of the patched partition with release 1.0's settings
   * - ``port-eco1-route``, ``port-eco1-finish``, ``port-eco1``
     - the ECO on release 1.0's routed partition, its fill, GDS and reports,
       and its views, whose LEF must equal release 1.0's byte for byte
   * - ``top-eco1-gds``, ``top-eco1-gds-test``
     - release 1.0's top GDS with the partition's cell replaced, and the
       check that the replacement fails on a wrong GDS
   * - ``port-eco1-signoff``, ``top-eco1-signoff``, ``release-eco1``
     - the sign-off runs of ``rltc_port_eco1`` and ``rltc_top_eco1``, and
       their release runs
   * - ``port-eco1-hold-buffers``, ``top-eco1-hold-buffers``,
       ``port-eco1-scan-shift``, ``top-eco1-scan-shift``,
       ``eco1-flat-timing``, ``eco1-cell-report``,
       ``top-eco1-floorplan-check``
     - the project's own checks on the ECO databases
   * - ``handoff-eco1``, ``handoff-check-eco1``
     - the hand-off views of release 1.1 and their check

The four-state simulations of the patched RTL and of the ECO netlists
(``eco1-four-state``, ``port-eco1-four-state``, ``top-eco1-four-state``) run
release 1.0's scripts inside the copy, against the cases that its patched
generator writes, and each has a test target that plants release 1.0's
faults in a scratch copy.

The partition's ECO is a script on release 1.0's routed partition database.
It places the new cells in free sites beside their pins without moving any
placed cell, routes only the nets that it touched again (incremental global
routing, then detailed routing), redoes the fill, and writes the GDS and the
timing views again. The abstract does not change. Release 1.0 has no spare
cells, so the ECO may use every layer of the partition. The top's own layout
is unchanged, and its GDS is merged again with the partition's new one.

Each level has its own sign-off configuration, ``rltc_port_eco1`` and
``rltc_top_eco1``, which includes the same limits as release 1.0's and adds a
``[frozen]`` table against release 1.0's databases. In the partition the
placement, clock tree, pins, pin order and outline are frozen, with the ECO's
two registers listed as exceptions, since they join the clock tree as sinks. At the top the netlist,
placement, base layers, pins, pin order and outline are frozen, against
release 1.0's final DEF of the top, because the sign-off command refuses a
start that is the final layout itself. Both judge
the equivalence of the ECO netlist with the synthesis of the patched RTL, and
the bench, coverage and mutants on the patched copy. Their own goals are a
ceiling on the cells that the partition's ECO adds, set from the ECO netlist
before the layout run, no cell moved, and no cell added at the top. The
project's own scripts (flat timing with the ECO partition's netlist and
parasitics, hold buffers, scan shift, the four-state simulations and the
cell report) run on the ECO databases. Run E1 made the ECO step by step on
release 1.0's build and passed both whole sign-off runs and every own check
(see the runs table); runs E3 and E4 built and signed off both releases by ``make
signoff-releases`` from a clean checkout.

Earlier releases
----------------

``make release-1.0`` and ``make release-1.1`` rebuild an earlier release from
its own commit (``0ed549d`` and ``3021cd9``). Each target checks the commit
out as a detached worktree in ``$(BUILD)/releases/1.0`` or
``$(BUILD)/releases/1.1``, runs that commit's own ``make signoff`` (release
1.0) or ``make signoff-releases`` (release 1.1, which builds release 1.0
first) inside it with its own build folder, and then its release runs. The
thread counts are passed on (``PORT_THREADS``, ``TOP_THREADS``,
``TOP_ROUTE_THREADS`` and ``THREADS``). A worktree that is already there is
used again only when it holds that commit with no change to a tracked file;
``make release-worktrees-test`` shows that one of another commit is refused.
The clone must hold both commits, so a shallow clone cannot run these targets.

No locked files stand beside a worktree, so the sign-off runs there report
the lock check as not applicable. The locked benches are those of the
current tree, which an earlier release does not have.

Flat timing
-----------

The top's own timing reads each partition through its Liberty view, so it
cannot see a path that ends inside a partition. The main case is the path from
the PCS capture registers (``u_pcs_capture0`` to ``u_pcs_capture3``) into the
partition's port registers. Its hold depends on the clock arrival at both ends,
which only a flat timing run knows. ``make flat-timing`` runs
``scripts/flat_timing.tcl`` in OpenSTA (``sta``) in one session for each mode
(func, shift) and corner (slow, fast). Each session reads:

* the kit's Liberty of that corner alone, as the flow lists it, and the
  ``fakeram_256x64`` and ``fakeregfile_64x64`` Liberty,
* the top's final netlist and the partition's final netlist, linked so that
  ``u_port0`` to ``u_port3`` are netlists and no Liberty view of ``rltc_port``
  is loaded,
* the top's SPEF, and the partition's SPEF once for each copy with
  ``read_spef -path u_portN``,
* the top's constraints of that mode (``constraints/rltc_top_func.sdc`` or
  ``rltc_top_shift.sdc``) with the clocks propagated.

The script fails when a driver with a load has no parasitics, so that SPEF and
netlist names that differ (escaped names in particular) cannot pass unseen. The
tree builder's dummy loads and the unused bank read bits drive nothing and need
none.

The capture registers are found from the connections, not from their names.
Every PCS input must reach only D pins of top registers on its own
``prt_clkN``. Every ``pcs`` pin of the partition must be fed from those
registers alone and reach only the partition's registers on the same clock, and
every capture register must feed a ``pcs`` pin. Any other connection fails the
session, and so does a port whose inputs reach no capture register. The capture
registers' other fanout is left alone, because the scan chain runs on from
them. A top without capture registers, such as run T8, fails here.

The session adjusts the constraints in five ways that the flat netlist needs.

* The top's constraints name partition pins in ``-to`` lists (the partitions'
  resets and the credit pins). A partition pin is no endpoint in a flat
  netlist, and OpenSTA would drop it with a warning and leave an exception that
  covers every path. The script passes such a list as ``-through`` instead and
  logs each one.
* The partitions' own crossings between ``prt_clk``, ``core_clk`` and
  ``reg_clk`` are in the partition's constraints, which a flat session does not
  read. The script restates them on the partitions' leaf pins with the
  partition's bound of 941 ps and no hold check. In shift mode it restates the
  partition's false paths to cross-domain D pins (finding R12 of the design
  review). A register's domain is the one functional clock that reaches its
  clock pin with ``scan_mode`` at 0.
* Every port budget of the top counts from ``at_mean_arrival``. In a flat
  session that mean takes in the partitions' registers and the banks as well,
  while the sign-off command counts the top's own registers alone and leaves
  hardened blocks out. The script therefore moves the reference pin of every
  port delay to the top register nearest the mean of the top's own registers on
  that clock, each taken at its rising arrival midway between early and late,
  and logs the pin that it replaced. On ``prt_clkN`` the top's own registers
  are the capture registers, so the PCS budget counts from them, as the
  specification states it.
* The shift constraints find a register's domain by walking back its clock
  net, and the walk stops at a partition pin, so in a flat session every top
  register seems to cross into a partition and the D pins that it reaches
  become false paths. The script keeps the capture paths' D pins out of that
  false path where every register that launches into them is on the same port
  clock, so that the capture paths are timed in shift as well.
* In shift mode ``scan_en`` holds SE at 1 at every ``ICGx1``, and OpenSTA then
  drops the gate's rising clock arc, which has no condition of its own, so the
  registers behind each gate would go untimed. The script takes the case
  analysis off ``scan_en`` and sets it on the pins that ``scan_en`` reaches
  through its buffers instead (the scan flops' SE pins, and the partition
  view's ``scan_en`` pin in a level's own session), which leaves the gates' SE
  pins free while SE still selects SI. A load of ``scan_en`` of any other kind
  fails the session, and so does a shift session in which ``scan_en`` reaches
  no scan flop. The hold-buffer report does the same
  (``scripts/shift_clock_gates.tcl``).

Each session fails when any register clock pin gets no rising or no falling
arrival, in both modes. On run F3's databases before this change, 762 of the
partition's 6,448 register clock pins, 2,530 of the top's 8,552 and 5,578 of
the flat 34,332 got none in shift, and none get none since. With it, the own
reports give the sign-off command's shift figures on the same endpoints: hold
+1.6 ps at FF at the top (``u_event_fifo.g_entry[10].data[1]`` to
``u_sequencer.record_data[74]/SI``, until then +7.1 ps) and +8.6 ps in the
partition (``u_regs.qp_base[12]/SI``, until then +11.0 ps). A copy of the
scripts with the case analysis left on ``scan_en`` failed the new check on
both levels, for example::

    FAIL shift fast: 762 of 6448 register clock pins get no clock edge, first scan_lockup_3_1/CLK

Each session checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Modes
     - Limit
   * - Setup and hold of the whole design
     - both
     - no negative slack
   * - PCS pins to the capture registers, setup and hold, each port
     - func
     - no negative slack
   * - Capture registers into their partition, setup and hold, each port
     - both
     - no negative slack
   * - Clock lag of the capture registers behind the partition's port
       registers
     - func, judged at FF
     - 0 to 40 ps
   * - ``prt_clkN`` insertion at the capture registers and at the partition's
       port registers
     - func
     - at most 350 ps
   * - Credit paths between paired partitions
     - both
     - no negative slack

The partition's port registers are those that a capture register feeds. The
lag is taken for every such pair, with each register's clock arrival midway
between its early and late arrival, as the sign-off command takes it for the
mean. It is judged at FF, where the capture flop's clock to output and the
short wire leave the partition's hold the least margin, and shown at SS. The
insertion is the latest late arrival from the die pin.

In shift mode the PCS clocks are stopped and the shift constraints hold the
PCS inputs static, so the die pins are not timed. The credit paths end only at
the partner's synchronizers, whose D pins the shift constraints make false
paths (finding R12 of the design review). The script checks that every
endpoint is a scan flop's D pin and reports these paths as not timed. It does
the same for a capture path that is left without any timed path in shift.

For each session the script prints, and writes to
``$(BUILD)/flat_timing/MODE_CORNER.rpt`` with the worst paths of each kind,
every figure of the table above and the number of failing endpoints. The table
of all four sessions is ``$(BUILD)/flat_timing/flat_timing.tsv``. A session
fails on any limit above, on a PCS connection outside the capture path, on a
check with no timed path other than the shift cases above, and on anything that
it cannot read.

You can point the script at a copy of another run's results, each folder
holding that level's ``6_final.v`` and ``6_final.spef``:

.. code-block:: sh

   make flat-timing FLAT_PORT_RESULTS=runs_copy/port FLAT_TOP_RESULTS=runs_copy/top

The cell report takes ``CELL_PORT_ODB`` and ``CELL_TOP_ODB`` the same way.

Cell report
-----------

``make cell-report`` runs ``scripts/report_cells.py`` inside OpenROAD's Python
(``openroad -python``) on the final database of each level. It reports:

* the instances of each level without fill, tap and decap cells, and how many
  of them are tie cells,
* the SLVT share of those instances against the specification's 28%,
* the partition's utilization (cells, taps and the macro over the core area)
  against the specification's 50%, met from 49% to 55%,
* the top's widest free gap between hard objects (partitions, banks, the
  keep-out and the die edge) against 12 um.

The partition's outline is fixed from the cells of the routed partition that
it was sized from, so cells that a later rebuild or repair adds raise the
figure a little above 50% inside the same outline. The band therefore reaches
5 points above the target and 1 point below it.

Utilization and channels are measured with the functions of
``scripts/check_floorplan.py``, which holds the placed levels to the same
targets in CI. The table is ``$(BUILD)/cell_report/cells.tsv``.

Four-state simulation
---------------------

``scripts/sim_four_state.sh`` simulates the partition and then the top in
Icarus Verilog from the RTL, with the memory and clock gate models of
``tb/models``. The partition's testbench is described with the partition
bench. The top's testbench, ``tests/rltc_top_four_state_tb.v``, holds all six
resets for 12 ``reg_clk`` cycles and from the sixth cycle on samples every
100 ps the top's ``evt_valid``, ``trig_out``, ``reg_ack``, ``scan_out`` and the
checkers' ``sum_ready`` (at the partitions' pins), and each partition's
``sum_valid``, ``reg_ack``, ``fc_out_alive``, ``fc_out_req``, ``fc_in_ack`` and
``scan_out``. After the reset it reads the identity of the top and of each
partition, writes QP_BASE 0x400 into each partition and programs the
sequencer: every state counts 4 + *s* events of any kind from every port,
writes a record when it is left, moves on to state *s* + 1 and shows *s* + 1
on ``trig_out``. It then arms the sequencer, drives the first 1,500 words of
the partition's workload case into every port on its own clock (unknown data
whenever ``pcs_valid`` is low) with ``evt_ready`` low for the first 300 core
cycles, so that the record FIFO fills and drops records, and waits 600 core
cycles for the last credit windows to close. It reads the link counters, the
summary count of each port and the records written and dropped. Last it resets
``prt_rst_n0``, ``core_rst_n`` and ``reg_rst_n`` alone, each followed by a
register access.

Both testbenches compare each summary that leaves a partition with the
reference model's stream for their case, bit for bit and in order, and the
number taken with the number expected. ``tests/gen_four_state_cases.py`` runs
the partition's reference model on the words that each testbench plays, with
the testbench's own settings (QP_BASE 0x400, no filter enabled, no limit from
a partner), and writes the expected streams into
``tests/cases/four_state_port_*.hex`` and ``tests/cases/four_state_top_*.hex``.
No field is masked, so the filter hits must be zero. The generator stops
unless the partition's stream equals the workload case's own summaries that
end before word 3,000 with their filter hits cleared. Each stream starts with
the loss summary that follows the reset and ends with one loss summary for
each later reset of the port or core domain.

At the top each partition takes its limits from its partner's flow-control
packets, at a time that the testbench does not fix, so the model cannot say
which data packets go over a limit. The top's testbench therefore leaves each
credit summary (layout G, kind 1, error class 5) out of the comparison and
counts it, and it compares the other summaries of each partition in order.
Each credit summary is checked on its own, not against the model: no bit may
be unknown, the bits of its format that are fixed (63 to 48, the hits and the
syndrome) must be zero, its VL must be one that the credit check covers (0 to
14), and its blocks must exceed its limit by 1 to 2,047 modulo 4,096, the
over-limit relation of the credit check. Which credit summaries come, and the
values of their limits, are not checked. The link counters 0x020 to
0x02E must equal the counts of the checker model over the expected streams,
with each port's credit summaries added to its link's untracked count, and the
summary count of each port must equal the summaries that the testbench took
from it. The event records are not compared with a model, because all four
ports match each state and the order in which the sequencer takes their events
is not fixed. The run only requires that records leave and that ``trig_out``
shows all eight values.

An unknown control bit fails a run, and so does a summary or counter that
differs from the expected one, a count of summaries that differs, and at the
top a run in which no record left on ``evt_data`` or ``trig_out`` did not
show all eight trigger values. You regenerate the expected streams with
``python3 tests/gen_four_state_cases.py`` and can limit a run to one level:

.. code-block:: sh

   scripts/sim_four_state.sh build/four_state rtl top

``scripts/sim_four_state_netlist.py`` runs the same testbenches on the routed
netlists (``make port-four-state`` and ``make top-four-state``). The top runs
with the partition's netlist in each of its four places. The cells are the
kit's Verilog models, written into the build folder for each threshold flavour
from the RVT file, and the macros are the models of ``tb/models``. Three
changes keep the simulation faithful to the layout rather than to the
simulator.

* The clock trees have no delay, so every flop and latch output of the copied
  models gets 10 ps. Otherwise a flop on a short branch would update before a
  flop on a long branch of the same clock samples it.
* A flop without a reset holds 0 or 1 in silicon, but left unknown in the
  simulation it keeps logic unknown that does not depend on it, wherever
  synthesis has folded a mask into an XOR network. The CRC slots are the case:
  their running state is masked at the start of a packet, and the XOR network
  keeps it unknown. The script therefore runs the RTL to the moment at which
  the bench starts checking and lists the registers that are still unknown
  there, which are those without a reset. Each netlist flop named after such a
  register is loaded with a random value (``--seed``) at that moment. Every
  other flop keeps what the layout's reset gave it. A flop that carries no RTL
  register name is seeded only when synthesis named it as a kind without a
  reset.
* The netlist runs drive random data in place of unknown data while
  ``pcs_valid`` is low (``+idle_random``), for the same reason.

The seeding forces the storage of each flop through a clock and a data net
that the copied model gives it alone, because the cell's own pin nets are
shared with its neighbours on the same clock leaf.

The test targets cut the flop of a control output off its reset in a copy of
the netlist and stop at the first unknown control output, which must come.
You can point either target at another run's netlists:

.. code-block:: sh

   make port-four-state FOUR_STATE_PORT_NETLIST=runs_copy/port/6_final.v
   make top-four-state FOUR_STATE_TOP_NETLIST=runs_copy/top/6_final.v \
       FOUR_STATE_TOP_PORT_NETLIST=runs_copy/port/6_final.v

Release 1.1
~~~~~~~~~~~

In release 1.1 a QP_BASE write makes the partition's summary writer send a
loss summary. Both testbenches write QP_BASE 0x400 during the set-up, so each
partition's stream now begins with two loss summaries, the reset's and the
write's, ahead of the traffic. The testbenches themselves are unchanged. The
ECO's patch ``eco/four_state.patch`` changes only
``tests/gen_four_state_cases.py``: the reference model starts at QP_BASE 0 and
is given the write of 0x400 16 port cycles ahead of the first word, so that it
places the write's loss summary and its count (0) itself. The generator stops
unless the stream begins with exactly these two loss summaries and its rest
equals the workload case's summaries. The workload case begins with one loss
summary, or with two where its own testbench writes QP_BASE before the
traffic, and both forms are accepted.

The runs of release 1.1 use the patched copy that ``make eco1-copy`` writes
into ``$(BUILD)/eco1/src``. Each target below makes that copy first, runs
release 1.0's scripts inside it, so that they read the copy's RTL, testbenches
and cases, and writes under ``$(BUILD)/eco1/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Test target
     - What it simulates
   * - ``eco1-four-state``
     - ``eco1-four-state-test``
     - the patched RTL of both levels; the test plants release 1.0's three
       faults in scratch copies of the patched RTL
   * - ``port-eco1-four-state``
     - ``port-eco1-four-state-test``
     - the ECO partition's routed netlist; the test cuts off its reset the
       crossing buffer's output valid flag and then the ECO's own
       ``u_summary_writer.base_in_w2``
   * - ``top-eco1-four-state``
     - ``top-eco1-four-state-test``
     - release 1.0's routed top with the ECO partition's netlist in its four
       places; the test cuts off ``trig_out[0]``

The netlists can be pointed at other results with
``ECO1_FOUR_STATE_PORT_NETLIST``, ``ECO1_FOUR_STATE_TOP_NETLIST`` and
``ECO1_FOUR_STATE_TOP_PORT_NETLIST``.

The figures below come from the targets and patch of commit ``b5dd641``,
run with the patches ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/four_state.patch`` alone, because the testbench patches of both levels
were still empty. They ran on a loaded machine, at most two runs at a time,
and the netlist runs and their tests took the synthesis netlist of the
patched partition in place of the routed one, which did not exist yet. Run
E1 then ran the three targets with every patch, on the ECO partition's
routed netlist: the RTL of both levels passed (partition 1,101 summaries of
1,101, top 2,229 taken besides 36 credit summaries, 0 differences), the
routed partition passed in 173 s (39,700 samples, 0 unknown, 1,101 of 1,101
summaries equal), and release 1.0's top with the ECO partition passed in
1,295 s (49,400 samples, 0 unknown, 0 differences).

.. list-table:: Four-state simulation of release 1.1 (``make eco1-four-state``, ``make port-eco1-four-state``, ``make top-eco1-four-state``)
   :header-rows: 1

   * - Run
     - Samples
     - Unknown
     - Summaries taken, expected
     - Credit summaries
     - Differences
     - Records written, dropped
     - Time
   * - partition RTL
     - 39,700
     - 0
     - 1,101, 1,101
     -
     - 0
     -
     - 8 s
   * - top RTL
     - 49,400
     - 0
     - 2,229, 2,193
     - 36 (9 a port)
     - 0
     - 245, 52
     - 29 s
   * - partition, synthesis netlist
     - 39,700
     - 0
     - 1,101, 1,101
     -
     - 0
     -
     - 85 s
   * - top netlist with the synthesis netlist of the partition
     - 49,400
     - 0
     - 2,229, 2,193
     - 36 (9 a port)
     - 0
     - 248, 52
     - 11.5 min

Every partition gave one summary more than in release 1.0, the write's loss
summary, which is the second summary of each stream. The link counters read as
in release 1.0 except the untracked count, which is 252 on each link (234 and
the 9 credit summaries of each of its two ports), because the checker counts
the two extra loss summaries of each link as untracked. The event records are
not compared with a model, and the RTL and the netlist gave different counts.
In the partition's netlist 4,109 flops were seeded and 2,156 left to their
reset, with 167 that carry no RTL register name. At the top the counts were
22,655, 10,901 and 668. The top's netlist run took 17 s to compile and 665 s
to simulate.

``eco1-four-state-test`` (106 s with the copy) caught all three faults on the
patched RTL::

   four-state: port: ERROR at 27.6 ns: control outputs unknown: sum_valid=x reg_ack=0 ...
   four-state: top: ERROR at 27.6 ns: control outputs unknown: evt_valid=0 trig_out=xxxx ...
   four-state: top: ERROR at 2112.5 ns: port 1 credit summary 1 is 0000c01801701500, not a credit error ...

``port-eco1-four-state-test`` (32 s with the copy) stopped at 27.6 ns with
``sum_valid`` unknown for the crossing buffer's flag, and at 74.6 ns, after
the resets were released at 57.5 ns, for ``base_in_w2``.
``top-eco1-four-state-test`` (56 s with the copy) stopped at 27.6 ns with
``trig_out[0]`` unknown.

Each expected stream was also seen to fail on the wrong design. Release 1.0's
RTL against the streams of release 1.1 fails at the second summary of each
partition, where the first summary of the traffic (``1b704317b3b00000``) comes
in place of the write's loss summary, and each link's untracked count reads 250
against 252. Release 1.0's routed partition netlist fails the partition's run
in the same way (1,100 summaries taken against 1,101, in 180 s). Before the
generator was patched, the patched RTL against release 1.0's streams failed the
other way round: the partition took 1,101 summaries against 1,100, the first
difference at summary 2 (``0000000000002000``, the write's loss summary), and
at the top each link's untracked count read 252 against 250.

The RTL run does not judge the reset of the ECO's two new flops. A scratch copy
of the patched RTL in which ``base_in_w1`` and ``base_in_w2`` keep their value
under reset passes both levels, with no unknown sample. Icarus takes an
unknown condition of an ``if`` as false, and both flops load known values
within two ``prt_clk`` cycles after the reset is released, while the reset's
loss flag is still set. The netlist run does see the flop, as the test above
shows, but only as a flop cut off its reset entirely.

Top floorplan check
-------------------

``make top-floorplan-check`` runs ``scripts/check_floorplan.py`` on the top's
floorplan database and on its routed database, each written out as DEF from the
flow's database, because the flow's own final DEF leaves the keep-out's routing
blockages out. The core is taken from the rows of the DEF. The check holds the
top to these rules:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Partitions
     - ``u_port0`` to ``u_port3`` placed west to east, all R0
   * - Banks
     - 16, in eight facing pairs of one link each, the west bank MY and the
       east bank R0, link 0 west of link 1, above the partitions
   * - Keep-out
     - one hard placement blockage of 20 x 20 um, covered by routing blockages
       on M1 to M4, with no instance inside and, in the routed database, no
       wire or via on M1 to M4 inside; over ``u_port1``, above the partitions
       and reaching into the channel under the macro row
   * - Channels
     - no free gap wider than 12 um between two facing hard objects, which are
       the partitions, the banks, every hard blockage and the south, west and
       east die edges
   * - Capture band
     - each of the 281 PCS inputs of a port feeds exactly one flop of
       ``u_pcs_captureN``, which lies between the die's south edge and its
       partition with its pin under it or at most 1 um beside it; the cell that
       drives ``prt_root_clkN`` (the port clock mux) stands in the band in the
       same way under ``prt_clkN``
   * - Pins
     - PCS, ``prt_clkN`` and ``prt_rst_nN`` pins on the south edge under their
       partition in lane order, the event, trigger and core pins on the north
       edge with ``core_clk`` in the middle, the register and scan pins on the
       west edge
   * - Layers
     - ``MAX_ROUTING_LAYER`` M7, no signal wire or pin above M7, the supply
       pins on M9 and the grid up to M9
   * - Scan
     - every flop a scan flop with SE on ``scan_en``, eight ``scan_in`` and
       ``scan_out`` pins, and in the routed database every SI on a chain and
       every ``scan_out`` driven

The north band between the macro row and the north edge holds the top's logic
and is no channel, so the north die edge is not counted as a hard object. The
floorplan and placed databases have no chains yet, because the flow stitches
them before the clock tree, and the check says so on a line of its own. You can
run the script on a placed DEF with ``--stage placed``.

The check needs the partition's abstract, and the flow writes the partition's
views only from the routed partition, which takes hours. CI stops at the
partition's global placement, so the check runs in ``make signoff`` with every
top build and not in CI. A CI run on views of the globally placed partition
would add their writing (about 2 minutes) and the top's synthesis and floorplan
(about 4 minutes, figures of runs B5 and T8) after the partition's placement,
and it would need view rules of its own. You can point the check at another
run's results:

.. code-block:: sh

   make top-floorplan-check FLOORPLAN_TOP_RESULTS=runs_copy/top PORT_VIEWS=runs_copy/port_views

Power breakdown
---------------

``make power-breakdown`` sums the power check of each level's sign-off run by
unit and class, gives each memory's enable duty and clock pin power, and ranks
the register groups by the power that a clock gate could save. It runs
``scripts/power_breakdown.py`` on the partition's run first and then on the
top's, because the sign-off command counts each partition instance at the top
with the ``power_mw`` of the partition's own run. It is no sign-off check and
changes no figure of the command.

The script reads the run folder of ``signoff run ... --out``: the rows of
``power/instances.tsv``, the figures of ``report.json``, the activity in
``activity/activity.tcl``, the registers and clock cells that the clock session
lists in ``power/clocks.log``, and the Liberty files that ``power/power.tcl``
loads. The fixed power of each macro comes from ``power.macro_mw`` in the
level's configuration. The command splits the power into these classes, and
the script reproduces them:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Clock network
     - every cell with an output on a clock network: clock buffers and
       inverters, their dummy loads, the clock gates and the top's clock muxes
   * - Sequential
     - every other register that the timer finds (flops, scan lockup latches)
   * - Macro
     - the memories with their fixed power, and each partition with its own
       run's power
   * - Pad
     - pad cells, of which neither level has any
   * - Combinational
     - every other cell

The command's classes include leakage. In the unit table leakage is a class of
its own, so the other classes hold internal and switching power only.

A unit is a hierarchy level below the level's top (``u_credit_ledger``,
``u_qp_checker0``, ``u_port0`` and so on). A cell whose name begins with a unit
belongs to that unit. The flow's cells (``_12345_``, hold buffers, port
buffers, ``wire123``) are placed through the routed netlist: a cell takes the
unit of all of its loads, or else of all of its drivers, until nothing changes.
A clock cell takes the unit of every register and macro that it clocks. What
is left is ``glue``, or ``(shared clock tree)`` for clock cells that clock more
than one unit, and the shared tree is also split by its sinks for reference.
Each partition instance at the top is expanded into the partition's own units.

A register group holds the flops of one name in one unit, without the bit
indices and the suffix that synthesis adds (``$_DFF_P_`` and so on). Each
flop's change rate is its output's toggle rate over its clock's rising edges.
The share of cycles in which any flop of a group changes lies between the
largest change rate and the sum of the change rates, and the two savings
(high and low) follow from these bounds. A saving counts the flops' clock pin
power, estimated from the flops of the same cell whose output never toggles,
and the clock buffers that clock that group alone, less one clock gate.

The script fails, with a line ``power-breakdown: FAIL, ...``, on a missing
file, figure or pin activity, on a line that it cannot parse, on a row whose
total is not its internal, switching and leakage power within one part in a
million (the timer writes single precision), and when the rows do not give the
report's total, its three kinds of power and its five classes within
0.001 mW. The outputs in ``$(BUILD)/power_breakdown/rltc_port`` and
``rltc_top`` are:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``report.txt``
     - the tables below in readable form, with the rules
   * - ``classes.tsv``
     - each figure of the report beside the sum of the rows
   * - ``units.tsv``
     - each unit's cells and power by class, with the rules that placed them
   * - ``shared_clock.tsv``
     - the shared clock tree split by the units that it clocks
   * - ``memories.tsv``, ``memory_pins.tsv``
     - each memory's power, fixed power and clock pin power, and each input's
       toggle rate and duty over the whole workload
   * - ``registers.tsv``, ``register_entries.tsv``
     - the register groups, and the same with each entry of an array as a
       group of its own

You can point the target at other runs and netlists:

.. code-block:: sh

   make power-breakdown POWER_PORT_RUN=runs_copy/rltc_port POWER_PORT_NETLIST=runs_copy/port.v \
       POWER_TOP_RUN=runs_copy/rltc_top POWER_TOP_NETLIST=runs_copy/top.v

``make power-breakdown-test`` runs the script on the small case in
``tests/cases/power_breakdown``, made by hand, and then on copies of it with
each fault of its ``faults.txt`` planted (a corrupted row, a missing figure, a
total and a class that no longer match, unparsed lines, a missing file). It
passes only when the case passes as committed and each fault fails with its
message. It needs no build folder, and ``make check`` runs it.

Results
-------

The figures below come from the partition of run B5 and the top of run T8 in
``build/``. A flat session took about 4 minutes in func and 7 to 12 minutes in
shift on two threads, most of it in reading the SPEF and the constraints.

Run F3's figures, on the routed top with the capture registers, are in the
Integration notes under "Port budgets", and its shift hold with the fifth
adjustment is given above. Run T8 predates the capture registers, and the
reworked check fails it in all four sessions on that alone. Each of the 281
PCS inputs of a port reaches its port register in the partition
directly, and each ``pcs`` pin is fed from its die pin, which gives 562
connections a port outside the capture path. Its other figures are those of
the table below, except setup at FF in func (+321.6 ps), where the register
port budgets now count from the top's own registers. The table was made on B5
and T8 by the check as it stood before the capture registers, when it judged
the hold of the PCS inputs into the partition in their place.

.. list-table:: Flat timing, B5 and T8, before the capture registers (``make flat-timing``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup worst
     - Hold worst
     - PCS input hold worst
     - Credit setup worst
   * - func
     - SS
     - +2.4 ps
     - +24.5 ps
     - +24.5 ps
     - +248.8 ps
   * - func
     - FF
     - +319.3 ps
     - +0.9 ps
     - +16.4 ps
     - +514.4 ps
   * - shift
     - SS
     - +3,671.9 ps
     - +46.1 ps
     - not timed
     - not timed
   * - shift
     - FF
     - +4,088.7 ps
     - +0.9 ps
     - not timed
     - not timed

Every session passed. On the earlier pair of runs B3 and T6 every session had
failed: setup at SS on the top's lanes (-24.4 ps), hold at FF on the PCS inputs
(-3.9 ps), which had no buffer at the top then, and shift hold at the
register block's clock gate enables (-355.4 ps), which run T8's shift
constraints make false paths with a proof.

The capture parts of the check were tried on a copy of run T8 into whose
netlist and SPEF 1,124 capture registers were spliced, each port's clocked
from its clock mux through four buffers, with B5 as the partition. The copy is
a test fixture, not a layout, and is not kept in the repository. On it every
session ran to the end. Each port had 281 capture registers, each feeding one
port register, and the PCS reference moved from a partition register at
146 ps to the capture registers' mean at 160 ps (FF). The capture paths met
hold by 53.5 ps at FF and 195.5 ps at SS in both modes, with a lag of 8.3 to
17.6 ps at FF. The die pins missed hold into the capture registers (-21.9 ps
at FF, -73.0 ps at SS), because nothing repaired hold on the spliced paths.

The check was also run on two clock trees built on T9's placement, with
parasitics estimated from the placement and the routed partition of run B6.
Both are CTS databases, not routed layouts. On both it found the 281 capture
registers of every port and their path into the partition.

* The probe tree of run T9 (the stock tree builder, without repair), in func
  only, clocks the capture registers ahead of the port registers, by 83.3 to
  103.1 ps at FF and 117.4 to 140.5 ps at SS. The capture paths miss hold by up
  to 69.0 ps at FF and 59.7 ps at SS, the case of finding L2 of the design
  review.
* The tree of run C2, the top's clock tree stage, meets the lag rule at FF
  (19.9 to 30.0 ps, and 42.8 to 54.5 ps at SS). The capture paths meet hold by
  44.6 ps at FF and 108.5 ps at SS in both modes, and the insertion is at most
  279.7 ps at SS. The sessions fail elsewhere. The die pins miss hold into the
  capture registers (-13.6 ps at FF, -33.9 ps at SS), scan paths from lockup
  latches on other clocks into the capture registers' scan inputs miss setup
  in func (-502.7 ps at SS), and five register paths of the top miss hold in
  shift at FF (-7.7 ps) before any repair. While the scan ports still counted
  from the constraints' reference, a partition register 324 ps later than the
  top's own mean, the scan outputs missed hold in shift by up to 259.0 ps at
  FF. That figure belonged to the session, not to the design, and led to the
  rule above for every port budget.

.. list-table:: Cell report, B6 and T8 (``make cell-report``)
   :header-rows: 1

   * - Figure
     - Limit
     - Partition
     - Top
   * - Instances without fill, tap and decap cells
     -
     - 38,957, of which 64 tie cells
     - 42,005, of which 18 tie cells
   * - SLVT share
     - at most 28%
     - 7.87%
     - 13.00%
   * - Utilization
     - 50%, 49% to 55% accepted
     - 49.7%
     -
   * - Widest channel
     - at most 12 um
     -
     - 11.80 um

The two levels hold 197,833 instances in all, and the report passes. The
partition of run B5 had 43.6% on its larger core and failed. Note that the top
of run T8 was built on the views of run B5, not on those of run B6.

Each test
target failed its planted faults as it must. ``flat-timing-test`` ran on the
fixture above and failed with the renamed net (4 drivers without parasitics),
hold into ``u_port0`` (-227.5 ps) with a lag of -283.7 ps, the insertion at
the capture registers of ``pcs1`` (592.5 ps) with hold from its die pins
(-441.2 ps), and the credit pair from ``u_port0`` to ``u_port1``
(-206.9 ps).

The four-state simulations below ran on a loaded machine, at most three at a
time, with the testbenches and expected streams of this commit and the RTL of
commit ``891ee70``. The netlist runs read the routed netlists of run F1's
partition and run F3's top, whose four partitions are run F1's netlist. The
scripts were called directly on the netlists that the targets read, with build
folders outside the repository. The summaries taken include the loss summaries
after the resets, and at the top the credit summaries are the ones left out of
the comparison.

.. list-table:: Four-state simulation (``make four-state``, ``make port-four-state``, ``make top-four-state``)
   :header-rows: 1

   * - Run
     - Samples
     - Unknown
     - Summaries taken, expected
     - Credit summaries
     - Differences
     - Records written, dropped
     - Time
   * - partition RTL
     - 39,700
     - 0
     - 1,100, 1,100
     -
     - 0
     -
     - 26 s
   * - top RTL
     - 49,400
     - 0
     - 2,225, 2,189
     - 36 (9 a port)
     - 0
     - 246, 51
     - 65 s
   * - partition netlist, F1
     - 39,700
     - 0
     - 1,100, 1,100
     -
     - 0
     -
     - 5.6 min
   * - top netlist, F3 and F1
     - 49,400
     - 0
     - 2,225, 2,189
     - 36 (9 a port)
     - 0
     - 246, 51
     - 35.5 min

At the top, in the RTL and in the netlist, every partition gave the model's
547 summaries and port 0 one more, the loss summary after its own reset. The
link counters read 860 updates, 0 discarded, 250 untracked (232 and the 9
credit summaries of each of its two ports), 4 duplicates, 6 gaps, 136 NAK
retries and 8 out-of-order read responses on each link, as the model gives.

In the partition's netlist 4,109 flops were seeded and 2,157 were left to
their reset, with 164 flops that carry no RTL register name (register file
entries and counters that synthesis mapped without one) left unknown. At the
top the counts were 22,655, 10,905 and 656. ``four-state-test`` (118 s),
``port-four-state-test`` (24 s) and ``top-four-state-test`` (138 s) each
caught their planted fault, the netlist tests at the first sample after the
seeding (27.6 ns).

With the check of each credit summary's fields (run V1), the top's RTL run
passed in 34 s and its netlist run on run F6's routed top, whose partitions
are run F6's netlist, in 19.7 minutes (compile 23 s, simulation 1,149 s), on
an otherwise idle machine: 49,400 samples, none unknown, the same summaries
and counters as above, and each of the 36 credit summaries within its
checks. ``four-state-test`` (86 s) caught its third planted fault, a credit
summary with its limit and blocks swapped: port 1's first credit summary
read ``0000c01801701500`` at 2,112.5 ns.

Before commit ``891ee70`` the partition's RTL gave 1,102 summaries where the
reference model and the routed netlist gave 1,098. In ``rltc_hx_slot.v`` an
``always @(*)`` block called the function ``locate``, which reads
``global_route`` and ``lrh_global`` only inside the function. Icarus left both
out of the block's sensitivity and kept stale lane picks, so wrong header
lanes were captured. The block now lists its inputs. Each new check was seen
to fail once on a bad input:

.. list-table:: Bad inputs
   :header-rows: 1

   * - Input
     - Result
   * - partition RTL with ``rltc_hx_slot.v`` of commit ``0aa5f70``
     - fails: 1,104 summaries taken against 1,100, 923 differ, the first at
       summary 3 with unknown PSN bits (``58806xxxxxx00000`` against
       ``588066c479100000``)
   * - partition, bit 20 (PSN bit 0) of expected summary 501 flipped
     - fails on summary 501 alone
   * - top, bit 8 (read length bit 8) of expected summary 301 of port 2 flipped
     - fails on that summary alone
   * - top, expected gaps of link 1 raised to 7
     - fails on register 0x02C, which reads 6

The bad inputs ran on the RTL only, because the netlist runs use the same
testbenches and expected streams.

Until this commit the top's testbench drove all four ports on ``prt_clk0``.
Icarus rounds the half periods to whole picoseconds, so ``prt_clk1`` and
``prt_clk3`` ran at 940 ps against 942 ps, and by that arithmetic they took
one word twice about every 470 cycles. The earlier top figures (2,216
summaries from the RTL of commit ``891ee70`` with the earlier testbench)
therefore cannot be compared with the ones above. That testbench also did not
write QP_BASE, so no summary was tracked at the top.

.. list-table:: Top floorplan check (``make top-floorplan-check``)
   :header-rows: 1

   * - Database
     - Result
   * - T8 floorplan and routed
     - every item passes but the capture band, which the old die of run T8
       does not have (no capture flop under any partition), and the port
       clock muxes, which its floorplan leaves unplaced and its placer put
       up to 1.602 um beside ``prt_clk3``; widest gap 11.800 um, no wire in
       the keep-out, 7,212 SI pins on chains
   * - T9 floorplan and placed database (the new die)
     - every item passes on both: 281 capture flops under each partition, at
       most 0.072 um beside their pins, each port clock mux at most 0.618 um
       beside ``prt_clkN``, widest gap 11.800 um

The check took 25 s for both T8 databases, most of it in writing and reading
the routed DEF, and ``top-floorplan-check-test`` caught every planted fault.

What is not checked
-------------------

* ``make signoff`` has run end to end from an empty build folder without a
  fault once, in run F5 at commit ``0ed549d``, at the thread counts of the
  README. Run F1 had two steps made again by hand, and run F4 was stopped by
  a restart of the machine. That the layouts repeat rests on the pinned
  thread counts: runs F4 and F5 gave run F1's partition, and run F5 run F3's
  top, at those counts; other counts were not tried.
* The top's floorplan check counted every point of a routed path on the
  path's first layer until run F2, whose routed top it failed with 221
  segments on M5 and M6 over the keep-out. It now follows the layer at each
  via, and fails on any word of a path that it cannot read.
* The flow's shift hold repair and the load test's netlist sessions still
  read the shift constraints with ``scan_en`` held at 1, so the registers
  behind the clock gates are untimed there (see the fifth adjustment of flat
  timing). The sign-off command times them, and flat timing and the
  hold-buffer reports do since the move of the case analysis. The load test
  judges no slack. The repair is a flow stage, and changing it would change
  the layout.
* With the case analysis off the gates' SE pins, those pins become
  unconstrained endpoints in shift (13 in each partition, 33 at the top, 85
  flat), because the shift constraints give ``scan_en`` no input delay. The
  own scripts do not report unconstrained endpoints.
* Flat timing reads SS and FF only, and judges slack alone. Slew,
  capacitance, fanout, clock skew and the partitions' port budgets are left to
  each level's own sign-off.
* In shift mode the D pins of scan flops that capture from another functional
  domain are false paths, as in each level's own shift constraints, so the
  credit paths and the partitions' crossings are not timed there.
* The four-state simulations hold the scan inputs at 0 and ``scan_mode`` low,
  so shift mode is not simulated in four states.
* A netlist flop that the RTL leaves without a reset is seeded, so the netlist
  runs judge the resets that the RTL has and not missing ones, which the RTL
  run judges. The 164 flops of the partition without an RTL register name
  stay unknown unless synthesis named them as flops without a reset. Only seed
  1 has been run.
* The netlist runs drive random idle PCS words, so unknown idle data is judged
  in the RTL runs alone.
* The floorplan check finds the capture flops by the instance names
  ``u_pcs_captureN.*`` and the port clock mux as the driver of
  ``prt_root_clkN``. It does not hold the die pins to the x of the partition
  pins that they feed, only to the span of their partition and to lane order.
* The cell report still measures the top's channels without the blockages and
  the die's side edges. The floorplan check counts both, and both gave
  11.80 um on run T8.
* In a flat shift session the paths from the top's registers into a partition
  end as false paths, because the shift constraints' domain walk stops at the
  partition pin. Only the capture paths are taken back. Note that these D pins
  capture nothing in shift.
* The capture parts of flat timing have run only on the fixture and on the two
  trees on T9's placement above, with estimated parasitics, not on a routed
  top. The lag is judged at FF alone and the insertion in func alone.
* The channel figure counts a gap only where two hard objects face each other
  with nothing hard between them, as the floorplan check does.
