Runs W4, T12 and T13: release 2.0's top, laid again with a fanout bound
========================================================================

Run W3 routed release 2.0's top with 37 slew violations on one net and
-15.9 ps of setup at SS on the extracted routes. These runs cure the net
before routing, give the top's ECO stage a setup target, and take the top
to its whole sign-off run. All three ran side by side on one machine of
15 cores, which ran the layouts as slowly as run W3's.

Run W4: a clean checkout, stopped at the top's detailed routing
---------------------------------------------------------------

Run W4 started ``make signoff`` in a fresh clone of ``b6137b8`` with an
empty build folder at 04:00 UTC::

    make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6 \
        HANDOFF_PORT_RUN=W4 HANDOFF_TOP_RUN=W4

Its partition steps all passed::

    step                 result   minutes
    port-backend         PASS     115
    top-synth            PASS     3
    four-state           PASS     2
    port-signoff         PASS     27
    port-hold-buffers    PASS     13
    port-scan-shift      PASS     4
    port-four-state      PASS     11

with ``SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and the recorded figures unchanged. Its
partition views (the three Liberty views and the abstract) are byte for
byte run W3's. Its top repeated run T12's placement, tree and global
routing with the same repair counts (744 buffers for the fanout bound, 910
hold buffers on the tree, 411 and 51 buffers and 277 and 61 hold buffers at
global routing) and the same slack on the global routes (+20.38 ps setup,
+10.00 ps hold). It was stopped by hand at 07:49, in its top's detailed
routing, since it could not finish inside the session and run T12 had
already shown its top; ``top-backend`` counts as failed and no later step
ran.

Run T12: the top on run W3's partition at ``b6137b8``
-----------------------------------------------------

Run T12 ran in a fresh clone of ``b6137b8`` on a copy of run W3's build
folder, whose partition is run W4's, with::

    make top-backend PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6

The top's placement stamp had changed (``flow/rltc_top/place.mk`` and the
new ``resize_fanout.tcl``), so the top ran again from global placement;
synthesis, the floorplan and the partition were not run again.

The cure
~~~~~~~~

On run W3's routed top the net of ``place15313`` (``BUFx10_ASAP7_75t_L``, 73
loads in a box of 25 by 7 um) read 122 to 139 ps of slew at its loads on the
placement's estimate and 364.6 ps on the extracted routes, with 15.5 fF of
wire estimated and 17.7 fF extracted: its route reaches the pins through
about 8 kilohm of short segments and via stacks. Over the routed top, nets
of 32 loads or more read up to 365 ps at their worst load (up to 298 ps
leaving that net aside), and nets of 16 to 31 loads up to 239 ps. No slew margin closes a factor of 2.6 on a net whose capacitance
was estimated within 15%, so the placement's design repair now bounds the
fanout of signal nets at 32 (``TOP_MAX_FANOUT``, ``PRE_RESIZE_TCL``), in
that session only, with no bound in the constraints. It found 423 fanout
violations and put in 744 buffers on 458 nets (instances 60,632 to 61,376).

Figures
~~~~~~~

Stage times (wall clock, beside run W4 and other runs): global placement
8 minutes, design repair 3, detailed placement 4, tree 17, global routing
53 and detailed routing 86 on twelve threads (five passes: 18,263, 2,493,
1,815, 92 and 0 violations), final report 14.

The flow's timer::

    placement:       tns 0, wns 0
    tree step:       worst slack max 22.65 ps, min 8.50 ps
    global routing:  worst slack max 20.38 ps, min 10.00 ps

The ECO stage of ``b6137b8`` (setup target 0) read the extracted routes::

    [INFO FLW-1050] ECO before: slew violations 0, capacitance violations 0, worst setup 1.8 ps, worst hold 1.7 ps
    [INFO FLW-1051] ECO: nothing to repair.

The fanout bound took every slew violation away. The worst setup path runs
again from a queue-pair checker's write-back select to a lane's skid
register through ``place15240``, now with 103 loads split behind two
fanout buffers, and its launch clock arrives 53.7 ps after its capture
clock (less 26.9 ps of reconvergence)::

    Startpoint: u_qp_checker0.u_writeback.select0[2]$_DFF_P_
    Endpoint: u_qp_checker0.g_lane[0].u_lane.skid_data[20]$_DFFE_PP_
      48.9 1123.6 ^ place15240/Y (BUFx24_ASAP7_75t_L)
      61.5 1185.1 ^ fanout17664/Y (BUFx3_ASAP7_75t_SL)
      40.9 1226.0 ^ fanout17663/Y (BUFx6f_ASAP7_75t_SL)
              1.8   slack (MET)

The flow's final report gave ``slow max: worst slack 37.5 ps`` for this
database. That line took the first path group's worst path, not the worst
of all groups; ``flow/lib/route_final_report.tcl`` now sorts them by slack
(``83c0ef5``). The same fault gave the partition's final report of runs W2
and W3 as +17.7 ps setup at SS and +12.2 ps hold at FF, where the sorted
report of the same database gives +4.0 and +6.8 ps, the sign-off run's
figures. The hold-buffer report had the same fault in its worst hold line
when no endpoint failed, and is mended the same way.

Own checks on ``b6137b8``'s top (the third lane of ``make signoff``, on four
threads)::

    top-hold-buffers     PASS
    top-clock-tree       FAIL  (then PASS at 3063cde, below)
    top-scan-shift       PASS
    handoff              PASS
    handoff-check        FAIL  (then PASS at 3063cde, below)
    cell-report          PASS
    top-floorplan-check  PASS
    flat-timing          PASS
    top-four-state       FAIL  (not a finding, below)

``top-four-state`` never reached its simulation: the clone was brought to
``3063cde`` while the lane ran, to run the two changed checks, so the step's
make saw the new route stamp and began the top's detailed routing again,
which the kernel stopped for lack of memory beside the other runs. The
routed top and its final files stayed as they were (dated 07:01 to 07:15).

The top's whole sign-off run (``make top-signoff`` in the lane, signoff
1.6d, four threads, 07:15 to 09:20 UTC) gave::

    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_qp_updates_per_cycle=2 synth_cells=39912 die_area_um2=1.0467e+05 core_area_um2=1.0313e+05
      cell_area_um2=6953.9 wire_length_um=5.149e+05 power_mw=127.86 period_ns=0.94118 setup_slack_ns=0.001788
      hold_slack_ns=0.001687 timed_endpoints=46754 exceptions=31 excepted_endpoints=22753 max_delays_ns=16.941

The top's power goal of 145 mW is met at 127.86 mW (release 1.1: 192.26 mW),
with each partition counted at its own run's 19 mW. The figures that it
wrote to the clone's ``runs/signoff.csv`` were not committed, since the
tree's top now passes through the ECO stage of run T13 and differs from
this one; the top's rows of ``runs/signoff.csv`` stay release 1.0's.

Two own checks against release 2.0's gated trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top-clock-tree`` failed at FF on the capture registers' lag, for all four
port clocks::

    clock_tree: FAIL fast prt_clk0 capture lag: 281 capture registers from 184.9 to 190.7 ps, 10.0 ps after the partition's latest register, at most 57.5 ps after its earliest (limit 0 to 40 ps at FF)

The architecture bounds the lag behind the partition's port registers (the
registers that the pcs pins feed), 0 to about 40 ps at FF. The report reads
the partition from its timing view, which gives only the earliest and the
latest of all its registers, and judged the window against both. Release
2.0's gated subtrees spread the partition's prt_clk registers over 47.6 ps
at FF, more than the whole window, so that stand-in can no longer pass.
Flat timing, which sees the port registers, judges the window as the
architecture states it, pair by pair, and found on this top at FF::

    flat_timing: func fast: pcs0 clock: capture registers lag u_port0's port registers by 6.3 to 19.3 ps over 281 pairs
    flat_timing: func fast: pcs1 clock: capture registers lag u_port1's port registers by 4.7 to 14.4 ps over 281 pairs
    flat_timing: func fast: pcs2 clock: capture registers lag u_port2's port registers by 1.0 to 15.9 ps over 281 pairs
    flat_timing: func fast: pcs3 clock: capture registers lag u_port3's port registers by 3.5 to 14.4 ps over 281 pairs

The clock tree report now judges only the lower bound, against every
register of the partition (which is stricter than the port registers), and
shows the lag behind the earliest one without judging it; flat timing's
window check keeps its planted fault (``pcs0 clock lag`` in
``make flat-timing-test``). ``make top-clock-tree`` at ``3063cde`` on this
database then passed at all three corners.

``handoff-check`` failed in the partition's shift mode at all three corners::

    handoff_check: FAIL rltc_port shift slow netlist: 36 endpoints are unconstrained: {u_credit_ledger.u_credit.picked_required[0]$_DFF_P_/D} ...

In shift mode ``scan_en`` is held at 1, and OpenSTA passes no edge through
an ICG whose test enable is held at 1, so the registers behind the
register-group gates are untimed there; the load test counted an endpoint
as untimed by an open gate only when its own register or its direct driver
sat behind one. The 36 ``picked_required`` D pins are fed through logic
from gated registers alone. The test now counts an endpoint so when every
register that launches into it sits behind an open gate, and a port among
the startpoints keeps it open. ``make handoff-check`` at ``3063cde`` then
passed, with 2,616 endpoints untimed by open gates in each shift corner of
the partition (2,580 before, plus the 36). Its planted faults
(``make handoff-check-test``) were not run again after the change, and none
of them reaches this branch.

Run T13: the ECO stage with a setup target, at ``3063cde``
----------------------------------------------------------

Run T12's top met setup by 1.8 ps at SS on the flow's timer, against +14.8
ps in release 1.1's sign-off runs, and the plan gives no margin away. The
ECO stage now swaps the cells of every path below a setup target of 15 ps
to faster flavors, with a hold guard of 8 ps on each cell's outputs, and
the detailed routes are kept in a database of their own
(``5_2_route_drt.odb``), so that a change of the stage restarts from the
routes (``f0536dd``). In a copy of run T12's build folder the route stamp
was written again for the new input list and the kept routes dated after
it, so that ``make top-backend`` ran only the ECO stage and what follows.

Its first session read -497.6 ps after its 28 swaps, and a session of its
own on the same swaps, timed one by one, read +23.7 ps. The timer of this
build goes wrong when many cells are swapped before it runs again, so the
stage now times the design after each swap (``83c0ef5``). Run again on the
kept routes::

    before: slew violations 0, capacitance violations 0, worst setup 1.8 ps, worst hold 1.7 ps
    cells swapped to a faster flavor: 28
    after: slew violations 0, capacitance violations 0, worst setup 23.7 ps, worst hold 1.7 ps

The 28 swaps are ``place15240``, ``place15241``, ``place15292`` and two
fanout buffers from L to SL, and 23 logic cells of the lane load paths from R
to L. The flow's final report (sorted)::

    slow max: worst slack 23.7 ps
    slow min: worst slack 12.6 ps
    fast max: worst slack 349.4 ps
    fast min: worst slack 1.7 ps

Its partition's finish stage ran again for the mended report, with the
same database; its views are unchanged.

Its third lane of ``make signoff`` (six threads, from 08:07 UTC) passed
``top-hold-buffers``, ``top-clock-tree``, ``top-scan-shift``, ``handoff``,
``handoff-check`` (hand-off manifest naming runs W3 and T13),
``flat-timing``, ``cell-report`` and ``top-floorplan-check``. Its
``top-four-state`` and its whole sign-off run (at the DRC windows by then)
had not finished when the session's runs were stopped, so run T13 has no
sign-off verdict and no recorded figures.

Beside the runs
---------------

The early 'tool:' row of ``tb/pending`` was tried a seventh time with
signoff 1.6d, on run W3's synthesized netlist and views in run T12's build
folder, on two threads: the same four bounds in the same words
(``4 of 30 exceptions match no path in any mode``).

A local CI run (``.ci/run`` in a fresh clone of ``3063cde`` with an empty
HOME, four threads) passed in 30 minutes 7 seconds beside these runs. An
earlier try at the same commit, started with an emptied environment, failed
for want of ``FLOW_HOME`` and was dropped.
