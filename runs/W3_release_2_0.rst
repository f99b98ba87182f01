Run W3: release 2.0 from a clean checkout, stopped at the top's ECO stage
=========================================================================

Run W3 built release 2.0 by one command, in a fresh clone of commit
``e253903`` with an empty build folder, on a new machine that held no earlier
build folder. No step was made by hand. The locked limits stood beside the
clone, so every run of the sign-off command compared the lock. It started at
21:58 UTC as::

    make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6

It ended at 02:26 UTC, 4 hours 28 minutes (268m18s by ``time``) later, with::

    signoff: FAIL, see build/signoff_steps/summary.tsv

The partition passed every step, its whole run and, by hand, its release
run. The top routed with no violation, but its ECO stage on the routed
database crashed inside OpenROAD's setup repair, so the top was not
finished and no step after it ran. Release 2.0 is therefore not signed off
at the top.

Step summary
------------

From ``build/signoff_steps/summary.tsv`` (minutes rounded up)::

    step                 result   minutes
    port-backend         PASS     107
    top-synth            PASS     4
    four-state           PASS     3
    port-signoff         PASS     20
    port-hold-buffers    PASS     10
    port-scan-shift      PASS     4
    port-four-state      PASS     11
    top-backend          FAIL     162
    top-signoff          NOT RUN  0
    flat-timing          NOT RUN  0
    cell-report          NOT RUN  0
    top-floorplan-check  NOT RUN  0
    top-four-state       NOT RUN  0
    top-hold-buffers     NOT RUN  0
    top-clock-tree       NOT RUN  0
    top-scan-shift       NOT RUN  0
    handoff              NOT RUN  0
    handoff-check        NOT RUN  0

The partition took 107 minutes from synthesis to its views, twice run W2's 53
minutes on the same commit of its RTL and flow, on a machine that ran the
top's synthesis, a local CI run and the early run beside it. Every flow step
ran at its pinned thread count, so the layout does not depend on the load.

Partition
---------

The partition equals run W2's. Its whole run gave::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure that it records equal to run W2's, so ``runs/signoff.csv``
kept its partition rows (power 19.004 mW, setup +4.045 ps, hold +6.766 ps).
The flow's own final report::

    slow max: worst slack 17.7 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 32.7 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 144.3 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack 12.2 ps, total negative slack 0.0 ps, 0 failing endpoints

That report took the worst path of the first path group for each line, not
the worst of all groups; sorted by slack (``83c0ef5``), the same database
gives +4.0 ps setup at SS and +6.8 ps hold at FF, as the sign-off run does
(see `Runs W4, T12 and T13 <T12_T13_top_release_2_0.rst>`_).

Its release run, made by hand with the command of ``make release`` on four
threads from 00:10 to 00:45 UTC, at commit ``9549053`` (the pending list
without its row ``*``) on the same build folder, compared the figures with
the record::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the partition passed with run W2's figures: 911 hold
buffers (1.12%) with no failure in any mode and corner, the scan shift
through the eight chains, and the four-state run of the routed netlist.

Top
---

The top was built on this run's partition views. Its stages took 17
minutes for the tree, 44 for global routing (with its repair) and 78 for
detailed routing on twelve threads, more than twice run E4's 33 minutes for
the last. The flow's own timer gave, with estimated or global-route
parasitics::

    tree step:       worst slack max 26.41 ps, min 8.19 ps
    global routing:  worst slack max 20.45 ps, min 10.00 ps

The tree step swapped the sixteen bank gates to ``ICGx8DC_ASAP7_75t_SL``
and timed them as the bank pairs' branch loads (``FLW-1065``: the gates take
30.4 to 30.5 ps at SS and 17.3 ps at FF). Detailed routing ended with no
violation after eight passes (18,412, 2,586, 1,809, 81, 8, 3, 3 and 0).

The ECO stage extracted the routed wires and found::

    [INFO FLW-1050] ECO before: slew violations 37, capacitance violations 0, worst setup -15.9 ps, worst hold 3.6 ps

and crashed in its setup repair (``repair_timing -sequence vt_swap``)::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

In release 1.0 and 1.1 the stage found nothing to mend (runs F3, F5, E4), so
its setup repair never ran before. The backtrace shows the global router's
database callback failing on the resizer's cell swap. Whether the stage's
own slew swaps (``replace_cell``, before the repair) were made was not
checked, since the crash left its report empty.

The misses were read on the routed database with the stage's extracted
parasitics (the stage left its SPEF behind when it crashed) in a session of
their own. All 37 slew violations lie on one net, driven by ``place15313``
(``BUFx10_ASAP7_75t_L``, 73 loads, up to 364.6 ps at SS against 320 ps). The
worst setup path runs from ``u_qp_checker0.command_k[1]`` through the
arbiter's command decode to a buffer with 103 loads (``place15240``,
``BUFx24_ASAP7_75t_L``), whose farthest load takes 186.7 ps, and ends at
``u_qp_checker0.g_lane[0].u_lane.skid_psn[8]``::

    103   90.5   36.4   60.0 1095.4 v place15240/Y (BUFx24_ASAP7_75t_L)
      1    1.2   33.3  186.7 1282.1 v _53832_/Y (OA211x2_ASAP7_75t_SL)
    ...
                             -15.9   slack (VIOLATED)

Its launch clock arrives 51.9 ps after its capture clock at SS. The net of
``place15313`` serves the same lanes' load paths (from
``u_qp_checker1.command_slot``). Total negative slack was -131.6 ps. These
are placement buffers whose loads spread along the macro row, so
their routed wires come out slower than global routing estimated. A swap to
a faster flavor cannot give back 45 ps of slew, so the cure is before
routing (smaller fanout or a larger slew margin on these nets in the
repairs at placement and global routing) and not in the ECO stage.

A session of its own on the routed database and the stage's SPEF, on four
threads, then showed two faults of the stage itself:

* ``replace_cell`` goes through, but ``repair_timing -sequence vt_swap``
  crashes again in the same place, so the crash does not depend on the
  stage's earlier steps.
* The stage took the kit's flavors as L, R, SL from slow to fast. They run
  R, L, SL: swapping ``place15313`` from ``BUFx10_ASAP7_75t_L`` to ``_R``
  raised the worst slew from 364.6 to 368.4 ps, and ``place15240`` from
  ``BUFx24_ASAP7_75t_L`` to ``_R`` took the worst setup from -15.9 to
  -35.3 ps. The stage now swaps R to L and L to SL.

The stage's setup repair now names the logic cells on every failing path and
swaps each with ``replace_cell`` in place of ``repair_timing``. Its first
session (``route_eco.tcl``, four threads) on run W3's routed top, with the
swap list written outside the build folder and not applied, gave::

    [INFO FLW-1050] ECO before: slew violations 37, capacitance violations 0, worst setup -15.9 ps, worst hold 3.6 ps
    [INFO FLW-1053] ECO after 17 swaps: slew violations 36, capacitance violations 0, worst setup 15.5 ps, worst hold 3.6 ps
    [INFO FLW-1054] ECO: 17 cells to swap, listed in /var/cache/diag/eco_swaps.txt.

The 17 swaps (among them ``place15240`` and ``place15313`` to ``SL``) mend
setup, but 36 slew violations stay on the net of ``place15313``. The session
rewrote the build folder's stage report and removed the stage's SPEF, as the
stage does.

::

    crash-test: worst -15.942136563504107
    crash-test: replace_cell done, worst -15.942136563504107
    crash-test: second replace_cell done, worst -35.266900651952454
    [INFO RSZ-0099] Repairing 27 out of 27 (100.00%) violating endpoints...
    Signal 11 received

The picture is the routed top of this run before its ECO stage
(``make top-picture-routed TOP_PICTURE_ODB=.../5_2_route.odb``), with the
sixteen bank clock gates drawn as 8 um black squares. The two gates of a bank
pair sit side by side between their banks, so each pair shows one square.

.. image:: rltc_top_w3_routed.png


The early run of the top's constraints
--------------------------------------

The early 'tool:' row of ``tb/pending`` was tried a sixth time, with
signoff 1.6d, on this run's synthesized top netlist and with its partition
views in the build folder, on two threads::

    signoff run signoff/rltc_top.toml --early \
        build/rltc_top/results/asap7/rltc_top/base/1_2_yosys.v -D build=build -j 2 --out /var/cache/early-w3

It gave the same four bounds in the same words (``4 of 30 exceptions match
no path in any mode``, at ``constraints/rltc_top_func.sdc`` lines 122, 124,
126 and 128).

Beside the run
--------------

A local CI run (``.ci/run`` in a fresh clone of ``9549053`` with an empty
HOME, four threads) passed in 26 minutes 36 seconds, beside the partition's
release run and the top's layout steps.

A first try of a scripted timing ECO on the routed partition, to win back
release 1.1's margins, ran in a build folder of its own on a copy of this
run's partition. It chose two threshold swaps and 30 hold buffers from one
read of sign-off's parasitics, but its detailed routing rerouted the whole
partition rather than the touched nets (255 violations after the first pass,
27 minutes) and was stopped there. It gave no figure, and its script is not
in the tree.
