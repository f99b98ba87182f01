Run F6: make signoff from a clean checkout on a new machine
===========================================================

Run F6 rebuilt both levels from an empty build folder in a fresh clone, on a
machine that had replaced the one of runs F1 to F5 and held none of their
build folders. It ran at commit ``8fbb79d``, whose design, flow and scripts
are those of release 1.0 (``0ed549d``): the commits between them change only
documents and run records. No step was made by hand, and every step passed.
The clone had the locked limits beside it, so the sign-off command's lock
check compared them. Beside the run, the machine ran the CI command on a
second clone (four threads, the first nine minutes), the early run of the
top's constraints (two to four threads, twice; see below) and, at the end,
the two release runs.

It started at 16:39 UTC as::

    make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6 \
        HANDOFF_PORT_RUN=F6 HANDOFF_TOP_RUN=F6

and ended at 19:14 UTC, 2 hours 35 minutes later, with::

    signoff: PASS, every step passed

The two run names only label the hand-off manifest, which names run F6 in
every row. Its step summary (``build/signoff_steps/summary.tsv``, minutes
rounded up)::

    step                 result  minutes
    port-backend         PASS    44
    top-synth            PASS    2
    four-state           PASS    1
    port-signoff         PASS    11
    port-hold-buffers    PASS    5
    port-scan-shift      PASS    2
    port-four-state      PASS    4
    top-backend          PASS    75
    top-signoff          PASS    37
    flat-timing          PASS    15
    cell-report          PASS    1
    top-floorplan-check  PASS    1
    top-four-state       PASS    21
    top-hold-buffers     PASS    7
    top-clock-tree       PASS    2
    top-scan-shift       PASS    5
    handoff              PASS    6
    handoff-check        PASS    5

Both whole sign-off runs wrote their figures with ``--record``, and
``runs/signoff.csv`` came out unchanged. The release runs were then made by
hand on the same build folder, with the commands of ``make release`` but
each with its own thread count, side by side: ``signoff run
signoff/rltc_port.toml -D build=build -j 4 --release`` from 19:15 to
19:29 UTC and ``signoff run signoff/rltc_top.toml -D build=build -j 8
--release`` from 19:15 to 19:43 UTC.

Verdicts
--------

::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two are the whole runs of ``make signoff``, the last two the
release runs, whose record check compared 16 figures of each level with
``runs/signoff.csv`` and passed.

Figures
-------

Every figure below was read from this run's logs and reports and is equal
to the figure that the record of run F5 gives:

* The partition's final report (``6_report.log``): slow max +17.5 ps, slow
  min +34.7 ps, fast max +146.6 ps, fast min +8.3 ps; 38,957 instances,
  3,064 SLVT (7.9%), 728 hold buffers, 806 clock tree cells. Detailed
  routing left 13,578, 1,976, 1,449, 61, 4, 3, 3 and 0 violations after its
  passes.
* The top's final report: slow max +98.9 ps, slow min +33.1 ps, fast max
  +496.6 ps, fast min +1.6 ps; 45,517 instances, 5,327 SLVT (11.7%), 1,681
  hold buffers, 2,016 clock tree cells. The tree step buffered the shift
  clock to the five clock muxes with 32 buffers; detailed routing took 31
  minutes on twelve threads and left 18,227, 2,355, 1,587, 38, 1, 1 and 0
  violations after its passes, as in run F5; the ECO stage found nothing to
  mend (``ECO before: slew violations 0, capacitance violations 0, worst
  setup 14.8 ps, worst hold 1.6 ps``).
* The whole sign-off runs' figures: partition setup +5.016 ps and hold
  +8.028 ps, 37,906 synthesized cells, 12,974 um\ :sup:`2` die, 26.088 mW;
  top setup +14.805 ps and hold +1.568 ps, 39,724 synthesized cells,
  104,670 um\ :sup:`2` die, 191.76 mW. The top's DRC deck ran on the 219 of
  1,092 windows that the command drew.
* ``port-hold-buffers`` and ``top-hold-buffers``: 728 buffers, 0.90% of
  5,914.9 um\ :sup:`2` and 1,681 buffers, 1.79% of 6,857.0 um\ :sup:`2`, in
  every mode and corner; worst hold at FF +8.0 ps (partition, func), +8.6 ps
  (partition, shift) and +1.6 ps (top, both modes).
* ``flat-timing``: func SS setup +5.0 ps and hold +28.5 ps, func FF hold
  +1.6 ps, shift hold +33.1 ps (SS) and +1.6 ps (FF); capture-to-partition
  paths +578.6 ps setup at SS and +29.5 ps hold at FF.
* ``top-clock-tree``: core_clk skew through the hierarchy with the banks
  76.9 ps at SS (342.9 to 419.8 ps), insertion 419.8 ps; port clock
  insertion 237.0 to 241.4 ps at SS.
* ``cell-report``: 45,517 top instances, SLVT 11.70%, widest channel
  11.80 um.
* ``four-state``, ``port-four-state``, ``top-four-state``: the partition's
  routed netlist gave 1,100 summaries, 1,100 expected, 0 differing; the
  top's gave 557, 556, 556 and 556 summaries, 9 credit summaries on each
  port, 246 records written and 51 dropped, 0 differences.
* ``port-scan-shift``, ``top-scan-shift``: every chain shifted right.
* ``handoff-check``: every view loaded without an error or warning.

``make top-picture-routed`` on this run's database drew ``runs/rltc_top.png``
byte for byte as committed.

The early run of the top's constraints
--------------------------------------

The early 'tool:' row of ``signoff/pending`` was tried a third time on this
run's synthesized top netlist, with signoff 1.6d::

    signoff run signoff/rltc_top.toml --early \
        build/rltc_top/results/asap7/rltc_top/base/1_2_yosys.v -D build=build -j 2

Once before the partition's views were built (as in CI, on four threads) it
passed, with the note that no path matches yet for want of a macro's
Liberty or the scan chains, and the note that nothing fails under the
pending row. Once after the partition's views were built (on two threads) it
gave the same four bounds as before::

    OPEN  exceptions   2 of 3 items passed, 472 s
            fail paths: 4 of 30 exceptions match no path in any mode: set_max_delay at constraints/rltc_top_func.sdc:122, set_false_path at constraints/rltc_top_func.sdc:124, set_max_delay at constraints/rltc_top_func.sdc:126, set_false_path at constraints/rltc_top_func.sdc:128

The row stands, with this third attempt added to its reason.

What it showed
--------------

* One ``make signoff`` rebuilds and signs off release 1.0 on a new machine
  of the same kind, at the pinned thread counts, in 2 hours 35 minutes, with
  the same layouts, figures and picture as runs F1, F3 and F5.
* The hand-off manifest names the run when ``HANDOFF_PORT_RUN`` and
  ``HANDOFF_TOP_RUN`` are given on the command line of ``make signoff``.
