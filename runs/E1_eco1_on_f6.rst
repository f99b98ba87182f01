Run E1: ECO 1 on release 1.0's build
=====================================

Run E1 made ECO 1 step by step on a copy of run F6's build folder, which
holds release 1.0's databases (commit ``8fbb79d``, the design of
``0ed549d``). ECO 1 makes a QP_BASE write restart the partition's summary
writer (review case Q3). The RTL and bench changes are the patches in
``eco/``, applied to a copy in ``build/eco1/src`` by ``make eco1-copy``.
The steps were run with ``make`` targets of ``flow/eco1.mk`` as they were
written, between 01:05 and 04:30 UTC, on commits ``74c9d6e`` to ``14f57f4``
of the ECO's work, beside the benches' own work on the same machine. Run E1
decided the ECO script, the frozen tables and the top's GDS merge. Run E3,
one ``make signoff-releases`` from a clean checkout, built both releases
again with the same figures; run E2, the same command before it, ended with
its machine and gave no verdict (see the runs table).

ECO netlist change
------------------

``make port-eco1-synth`` synthesizes the patched RTL with release 1.0's
settings (1 minute 27 seconds, four threads). Against release 1.0's
synthesized netlist it has two more registers and no register less::

    > \u_summary_writer.base_in_w1$_SDFF_PN0_
    > \u_summary_writer.base_in_w2$_SDFF_PN0_

and 38,015 cells against 37,906. Flat synthesis maps every cone again, so
the cell lists differ throughout, and the equal top bits of several
saturating counters are merged with other twins (``count[10][30]`` in
release 1.0, ``count[11][30]`` here). The change of function is the
restart condition and the loss flag's set. In the routed netlist the
restart condition is no single net, but the crossing buffer's half-empty
flag (``write_half_empty``, a flop whose inverted output ``_04700_`` has two
functional loads, ``_52778_/B`` and ``_52803_/D``) is read by nothing else.
The ECO therefore gates that flag for the summary writer, so that a
restart waits in cycles T and T + 1 as it does for a buffer over half full,
and ORs the second register into the loss flag's next state. Before the
layout run this gave the goal ``cells_added`` at most 8: the two registers
(``DFFHQNx1``), two ``AND2x2`` for their synchronous reset, two ``INVx1``
for their true outputs, one ``OR3x1`` on the half-empty flag's loads and
one ``OR2x2`` on the loss flag's D pin. The registers are plain flops, not
scan flops, so they are on no chain.

Placement and routing
---------------------

``flow/rltc_port/eco1.tcl`` finds every object by query (the half-empty
flag, the loss flag, the clock gate of QP_BASE, the synchronizer of the
port reset and the inverter behind it, the loss flag's clock leaf), removes
the filler cells, opens an incremental global route, adds the cells, and
legalizes them beside their loads with every placed cell locked::

    target: (59.409, 84.825) um
    added: eco1_base_in_w1_and                      AND2x2_ASAP7_75t_R     at (58.698, 84.780) um
    added: u_summary_writer.base_in_w1$_SDFF_PN0_   DFFHQNx1_ASAP7_75t_R   at (60.102, 83.970) um
    added: eco1_base_in_w1_inv                      INVx1_ASAP7_75t_R      at (60.804, 84.780) um
    added: eco1_base_in_w2_and                      AND2x2_ASAP7_75t_R     at (60.966, 84.780) um
    added: u_summary_writer.base_in_w2$_SDFF_PN0_   DFFHQNx1_ASAP7_75t_R   at (61.290, 84.510) um
    added: eco1_base_in_w2_inv                      INVx1_ASAP7_75t_R      at (62.046, 84.780) um
    added: eco1_half_empty_gate                     OR3x1_ASAP7_75t_R      at (62.694, 84.780) um
    added: eco1_loss_pending_set                    OR2x2_ASAP7_75t_R      at (63.018, 84.780) um

The legalizer moved the eight cells by 3.2 um in all. The picture
(``make port-eco1-picture``) shows them outlined in red on M1 to M3 of the
routed partition, in a window of 12.6 x 9.1 um:

.. image:: rltc_port_eco1.png

Every new path met
timing on placement estimates, with the least margin at the fast corner's
hold (``base_in_w2`` +35.4 ps, the loss flag +45.9 ps) and the slow corner's
setup through the gated flag (``_52803_/D`` +109.8 ps), so no repair was
needed and the script adds none. It then removes the wires of the 13 nets
that the change touches and routes.

The first two attempts stopped in the router's third pass with::

    [ERROR DRT-1231] Pin g_filter\[1\].g_present.u_filter.value_high\[13\]$_DFF_P_/D does not have access point

on a net far from the change (at 20.8, 74.3 um). The router judges the pin
access of every cell anew with the old wires in place, and on this
database it also reported 126 violations in its first pass that release
1.0's own route had ended without (0 after its last pass). The script now
catches the error, removes the named net's wires and routes again; the
third attempt did so once for net ``_00099_`` and finished in 29 minutes 41
seconds on six threads. The router ended its 64 passes with 89 spacing
markers of its own on M1 and M2, between clock nets and the supply rails
across the die, none at the new cells; the sign-off command's routing check
found no violation (``router_violations`` 0) and its DRC deck none
(``drc_violations`` 0). The flow's finishing steps (extraction, final
report, GDS) and the three Liberty views, one corner a session, followed in
4 minutes 14 seconds, and the LEF came out equal to release 1.0's byte for
byte (``cmp``).

The top's GDS is release 1.0's with the cell ``rltc_port`` replaced by the
ECO partition's GDS (``scripts/gds_replace_cell.py``): every other cell, the
top's own shapes and the four placements of the partition are checked to
be unchanged. ``make top-eco1-gds-test`` hands the script the top's own GDS
as the replacement, which fails as it must (``the top cell of ... is
rltc_top, not rltc_port``). Release 1.0's top GDS holds every standard
cell's shapes twice, from its merge of the partition; the replacement
leaves that as it was.

Sign-off
--------

``make port-eco1-signoff THREADS=8`` (8 minutes 13 seconds)::

    SIGNOFF PASS rltc_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table against release 1.0's routed partition: ``cells_added``
8, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 93, and the goals (``cells_added`` at most 8, ``cells_moved``
0) met. The first whole run, before it, failed only ``frozen``, because its
``except`` also named the new gates (``eco1_*``), which the check does not
count as changes; the list now names the two registers, which join the
clock tree. The function check of the patched copy alone (``--only
lock,design,bench,coverage,mutants -j 4``) passed before it, with 12 of 12
runs, 99.8% of lines, 98.8% of branches and 28 of 30 and 19 of 20 mutants.

``make top-eco1-signoff THREADS=8`` (36 minutes 25 seconds)::

    SIGNOFF PASS rltc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``cells_added`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 0 against
release 1.0's top, ``levels`` passed on run E1's partition run, and DRC and
LVS passed on the merged GDS. The workload's power rose from 191.76 to
192.26 mW and the top's coverage read 98.36% of lines and 96.12% of
branches, with 30 of 30 and 20 of 20 mutants caught.

The release runs (``make release-eco1 THREADS=8``, 38 minutes for both)
compared the figures with the record that the whole runs wrote::

    SIGNOFF PASS rltc_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The top's whole run failed twice on its frozen table before it passed:
first with release 1.0's database as both start and final layout
(``error run: frozen.start is the final layout itself``), then with a byte
copy of it as the final layout (the same words). The start is now release
1.0's final DEF of the top, written by the flow from that database, and the
frozen check passes with no cell added. Every other check of those runs
passed, ``levels`` on run E1's partition run included.

Before and after
----------------

Partition, from the sign-off runs (release 1.0: run F6's whole run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1 (run E1)
   * - Setup, func SS / TT / FF (ps)
     - +5.0 / +102.2 / +146.6
     - +4.8 / +102.2 / +146.6
   * - Hold, func SS / TT / FF (ps)
     - +10.6 / +9.7 / +8.0
     - +10.2 / +9.9 / +8.0
   * - Hold, shift FF (ps)
     - +8.6
     - +8.7
   * - Placed instances, registers
     - 38,957, 6,430
     - 38,965, 6,432
   * - Utilization
     - 49.67%
     - 49.68%
   * - Wire length, vias
     - 228,999.6 um, 433,738
     - 229,057.6 um, 433,884
   * - Static IR drop, power
     - 0.38%, 26.09 mW
     - 0.38%, 26.07 mW
   * - Clock skew, clock-pin slew
     - 126.7 ps, 22.4 ps
     - 127.1 ps, 22.3 ps
   * - Coverage, mutants
     - 99.8% / 98.8%, 28 of 30, 19 of 20
     - 99.8% / 98.8%, 28 of 30, 19 of 20

The setup path at SS lost 0.2 ps, on the rerouted nets around the change.
The flow's own final report gave the same slack as release 1.0's in every
corner (slow setup +17.5 ps, fast hold +8.3 ps).

Top and flat timing (``make eco1-flat-timing``, release 1.0's top with the
ECO partition's netlist and parasitics, 15 minutes 28 seconds on two
threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run F6)
     - ECO 1 (run E1)
   * - Flat setup, func SS
     - +5.0 ps (inside a partition)
     - +4.8 ps (inside a partition)
   * - Flat hold, func FF
     - +1.6 ps
     - +1.6 ps
   * - Capture to partition, setup SS / hold FF
     - +578.6 / +29.5 ps
     - +578.8 / +28.9 ps
   * - Top sign-off setup SS / hold FF
     - +14.8 / +1.6 ps
     - +14.8 / +1.6 ps

Own checks
----------

Each passed on run E1's databases: the hold-buffer reports of both levels
(728 = 0.90% and 1,681 = 1.79% in every mode and corner, worst hold +8.0 ps
and +1.6 ps at FF), the scan shift through every chain of both levels
(chains of 803 to 804 flops; 8 chains of 4,277 flops through the top), the
four-state runs of the patched RTL (partition 1,101 summaries, top 2,229
taken besides 36 credit summaries) and of the routed netlists (partition
39,700 samples, top 49,400, 0 unknown, 0 differences; the top's run took
21 minutes 55 seconds), the cell report (partition 38,965 instances, 49.7%,
SLVT 7.86%; channels 11.80 um), the top's floorplan check, and the
hand-off of release 1.1 with its load test (20 of 20 sessions).

Not checked in run E1
---------------------

- The two new registers are not scan flops, so no chain reaches them, and
  the scan shift does not test them.
- No mutant of the sign-off draw lands in the ECO's new logic. The port
  bench's ``qp_base`` run was seen to fail on four faults planted in it by
  hand (both hold-offs removed, loss mode a cycle early, a cycle late).
