Run W8: the FCCL sender's reset, laid out from a clean checkout
===============================================================

Why
---

``rltc_fc_export`` cleared ``fc_out_vl`` and ``fc_out_fccl`` at the first
edge of a prt reset, the edge at which ``fc_out_req`` and ``fc_out_alive``
fall. The partner's two-flop synchronizer still showed the request high
for one or two of its cycles with its acknowledge low, so it took VL 0
with limit 0 from the pins, a limit that was never sent, and its credit
check could use it until the fall of alive arrived. Commit ``747d188``
keeps the two outputs through a reset and clears them at its sixth edge
(a five-flop reset age), five cycles after the request fell: longer than
the credit bound of 941 ps and the partner's three cycles to see the
request low.

The credit ledger's unit test gained a case in which side 0's reset acts
at the first, second or third edge after its request rose, 20 rounds each
with the reset's length, and so the clocks' phase, moved on. It fails any
limit that side 1 takes which side 0 did not raise its request with, and
checks the two outputs after five reset edges (the transfer's values) and
after the sixth (0). On scratch copies of the RTL (not committed):

.. list-table::
   :header-rows: 1

   * - RTL
     - Unit test
   * - the earlier sender (clear at the first reset edge)
     - fails, 101 errors: side 1 took VL 0 with limit 000 in the 40 rounds
       that reset at the first or second edge
   * - this sender with the clear never made (the new mutant survivor 7)
     - fails, 60 errors, one a round
   * - this sender
     - passes; side 1 took the transfer during the reset in 60 of 60
       rounds, each time VL 5 and 0x123

Function checks on the RTL of ``747d188`` (``signoff run ... --only
lock,design,bench,coverage,mutants -j 4``, scratch ``--out``): partition
bench 17 of 17, 99.82% lines, 98.71% branches, mutants 26 of 30 and 19 of
20 (new survivor 7, above); top bench 20 of 20, 98.37% and 96.18%, mutants
28 of 30 and 19 of 20 (survivors 6, 20 and 98 as before).

Two flow changes went in before the partition's layout reached them:

- ``0f61ce4``: the partition's hold repair margin from 10 to 14 ps. Run
  W7's sign-off hold at FF was +7.7 ps (``pcs_sop[3]`` to
  ``u_pcs_stage.p0_sop[3]``), 2.3 ps under the flow's margin and 0.3 ps
  under release 1.1's +8.0 ps; run W3 had read 5.4 ps under the flow's own
  final figure.
- ``16adb15`` and ``b72afcb``: the top's ECO stage on the routed database,
  moved to ``flow/lib/route_eco.tcl``, now also runs on the partition,
  between detailed routing and the filler cells, with a setup target of
  10 ps and a hold guard of 14 ps (see below for why).

The command
-----------

A fresh clone of ``747d188`` in ``/var/cache/rel33`` with an empty build
folder, then::

    make signoff PORT_THREADS=8 TOP_THREADS=8 TOP_ROUTE_THREADS=12 THREADS=6 HANDOFF_PORT_RUN=W8 HANDOFF_TOP_RUN=W8

from 06:26 UTC. The clone was pulled to ``0f61ce4`` at 06:28, while
synthesis ran and before the placement stage first read the margin. The
first lane (partition layout, the top's synthesis, the RTL four-state run)
passed at 08:13, and the run was stopped at once and started again with
twelve threads for the top (``TOP_THREADS=12 TOP_ROUTE_THREADS=14``), the
clone pulled to ``175288b`` (documents and tests only). The partition's
final report of that layout read -1.1 ps of setup at SS (below), so at
08:23 the run was stopped again, the ECO stage added (``16adb15``) and the
detailed routing's output ``5_2_route.odb`` (written 08:05) copied by hand
to ``5_2_route_drt.odb``, the copy that the new make rule keeps (its own
recipe is the router's step and that copy). Started again at 08:24, the
stage's first session stopped with signal 11 on a port's pin in its path
list, and the second lane, which the run's step scheduler starts after a
failed first lane too, was stopped at once (08:25). The mend is
``b72afcb``; ``make port-route PORT_THREADS=8`` then ran the stage, and
from 08:30::

    make signoff PORT_THREADS=8 TOP_THREADS=12 TOP_ROUTE_THREADS=14 THREADS=6 HANDOFF_PORT_RUN=W8 HANDOFF_TOP_RUN=W8

found the ECO stage's output up to date by its content and went on from
the final stage.

The partition
-------------

Stages (eight threads): synthesis 4 min, floorplan 2, global placement 6,
repair and detailed placement 6, clock tree 8 (103 trunk buffers on their
strap pairs, farthest 0.954 um; the write gate again +40.0 ps from the
``prt_clk`` registers' mean, ``FLW-1077``), hold repair on the tree 1,241
buffers and in shift 46 more, global routing 10 (93 more hold buffers;
+0.20 ps setup and +13.90 ps hold on its parasitics), detailed routing 58
minutes (14,299, 2,070, 1,455, 57, 2, 1, 1 and 0 violations).

The flow's final report on the routes as the router left them::

    slow max: worst slack -1.1 ps, total negative slack -1.1 ps, 1 failing endpoints
    fast min: worst slack 11.3 ps, total negative slack 0.0 ps, 0 failing endpoints

on ``u_delineator.d_first[2]`` to
``u_credit_ledger.u_parse.fc_crc_difference[27]``, through an INVx1, an
AND5x1, a BUFx2 pair that fans out to 17 and 32 loads (121 and 160 ps of
slew) and a chain of XNOR2x2 cells, two of them of the R flavor (46 and
55 ps). Global routing had left the same design at +0.20 ps.

The ECO stage (``5_2_route_eco.rpt``) swapped 23 cells of the paths below
10 ps, each to the next faster flavor of the same layout (R to L, L to SL),
none with less than 14 ps of hold slack at its output::

    before: slew violations 0, capacitance violations 0, worst setup -1.1 ps, worst hold 11.3 ps
    after: slew violations 0, capacitance violations 0, worst setup 15.8 ps, worst hold 11.3 ps

and the final report::

    slow max: worst slack 15.8 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 18.4 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 143.9 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack 11.3 ps, total negative slack 0.0 ps, 0 failing endpoints

The partition's whole run (``port-signoff``, 08:40 to 09:09)::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition figures of the whole run
   :header-rows: 1

   * - Figure
     - Run W8
     - Run W7
   * - static drop VDD / VSS
     - 0.285% (1.99 mV) / 0.287% (2.01 mV), both at leaf buffers of
       ``prt_clk``
     - 0.359% / 0.27%
   * - power
     - 19.056 mW
     - 19.091 mW
   * - setup at SS / hold at FF
     - +15.8 / +11.3 ps (hold +17.1 and +15.7 ps at SS and TT; shift
       +35.9, +23.0 and +11.3 ps)
     - +13.1 / +7.7 ps
   * - clock skew, clock-pin slew
     - 179.5 ps, 21.6 ps
     - 171.7 ps, 24.6 ps
   * - cell area, utilization
     - 5,964.7 um2, 50.1%
     - 5,971.6 um2, 50.1%
   * - wire, vias
     - 225,348 um, 434,738
     - 229,403 um, 437,897
   * - registers, synthesized cells, placed cells
     - 6,437; 37,782; 39,455
     - 37,945 synthesized
   * - coverage, mutants
     - 99.82% / 98.71%; 26 of 30, 19 of 20
     - 99.82% / 98.69%; 27 of 30, 19 of 20

The figures were written to ``runs/signoff.csv`` by the run's ``--record``.

The partition's own checks passed (09:09 to 09:35): hold buffers 1,380,
100.60 um2 or 1.69% of 5,964.7 um2 in both modes at every corner, worst
hold +17.1, +15.7 and +11.3 ps in the functional mode at SS, TT and FF and
+35.9, +23.0 and +11.3 ps in shift (run W7: 1,235, 1.51%); the scan shift
through 8 chains of 804 and 805 flops, 6,437 in all; the four-state run of
the routed netlist with 39,700 samples, none unknown, and 1,101 of 1,101
summaries, none differing. The RTL four-state run of both levels passed in
the first lane.

.. image:: rltc_port_w8.png
   :alt: Routed partition of run W8 with its trunk clock buffers on the M5 straps

The picture (``make port-picture PORT_PICTURE=...`` on run W8's
``6_final.def``) draws the standard cells (light blue), the register file
(red) with its own M5 straps, each M5 VDD and VSS strap pair of the core as
one orange line, the 103 trunk buffers of the clock trees (black, each on a
strap pair) and the other 489 clock tree buffers (green).

The partition's release run (``signoff run signoff/rltc_port.toml -D
build=build -j 4 --release``, scratch ``--out``, 09:14 to 09:50, beside the
top's layout)::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top on run W8's partition
-----------------------------

``top-backend`` started at 08:40 on run W8's partition views (the LEF equal
to run W7's byte for byte) with twelve threads: floorplan and global
placement to 09:13, the tree to 09:29 (the flow's timer +21.73 ps setup and
+7.44 ps hold; run W7 +20.15 and +5.27), the shift hold step to 09:33,
global routing with its repair to 10:12: no overflow, +20.18 ps setup and
+10.00 ps hold on its parasitics (run W7 +20.17 and +10.00). Detailed
routing on fourteen threads (10:12 to 11:32, 76 minutes) ended with 0
violations after its passes (17,989, 2,539, 1,827, 64, 7, 2, 2 and 0).
The ECO stage on the extracted routes found one slew violation, swapped
``place16862`` from ``BUFx5_ASAP7_75t_L`` to ``_SL``, and left::

    before: slew violations 1, capacitance violations 0, worst setup 16.3 ps, worst hold -1.3 ps
    after: slew violations 0, capacitance violations 0, worst setup 16.3 ps, worst hold -1.3 ps

The final report (11:55) reads the same::

    slow max: worst slack 16.3 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 21.8 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 342.7 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack -1.3 ps, total negative slack -1.9 ps, 2 failing endpoints

Its worst hold path is a scan link inside the queue-pair checker, from
``u_qp_checker1.g_lane[1].u_lane.acc_data[49]`` (QN) through one hold
buffer (``hold18729``, ``BUFx2_ASAP7_75t_R``) to the SI pin of
``acc_data[43]``, whose clock arrives 49 ps after the launching flop's on
another leaf group of ``core_clk``. The hold miss of 1.3 ps at FF is one
that a swap to a faster flavor cannot mend, and the top's sign-off run would fail on it: run W7's ECO
stage read +0.3 ps, which its sign-off run gave exactly. Global routing
had left +10.0 ps in both runs, so the detailed routes took 11.3 ps of
hold (9.7 ps in run W7) at the worst endpoint. The top's hold repair
margin is 10 ps, and the bank pairs' lead aims at that margin plus a
reserve of 5 ps (``branches_cts.tcl``), so a larger margin moves the bank
leads too; the mend was not made in this session.

Not done in this run
--------------------

- The top's hold at FF after routing (-1.3 ps in the ECO stage's timer) is
  not mended. Its whole sign-off run
  and release run, its own checks (hold buffers with the capture delay
  buffers counted, flat timing, scan shift, four-state netlist, cell
  report, floorplan check, clock tree, hand-off and its check) and its
  power breakdown were not reached before this session's runs ended.
- The run was stopped and started again three times, and one file
  (``5_2_route_drt.odb``) was made by hand, as told above, so it is not one
  unbroken ``make signoff`` from a clean checkout at one commit.
