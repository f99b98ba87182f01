Run E3: releases 1.0 and 1.1 from a clean checkout
===================================================

Run E3 built release 1.0 and then release 1.1 (ECO 1) by one command, in a
fresh clone of commit ``3021cd9`` with an empty build folder, on a machine
that held no earlier build folder: the one of runs E1 and E2 had been
replaced, and its ``/var/cache`` was empty. No step was made by hand. Commit
``3021cd9`` holds release 1.0's design, flow and scripts unchanged and ECO
1's patches, script and sign-off configurations as run E1 left them; the
commits between ``14f57f4`` and it change only documents and run records.

Run E2, the same command at ``14f57f4``, was started at 03:51 UTC on the
earlier machine and ended with it, about two hours in, before release 1.0's
sign-off runs had ended. It gave no verdict, and no figure of it is used.

It started at 05:43 UTC as::

    make signoff-releases PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6 ECO1_RUN=E3

and ended at 09:41 UTC, 3 hours 58 minutes later, with::

    signoff: PASS, every step passed
    signoff-releases: PASS, both releases

Release 1.0's ``make signoff`` ran from 05:43 to 08:22 UTC (2 hours 39
minutes) and release 1.1's ``make signoff-eco1`` from 08:22 to 09:41 UTC.
Beside the run, the machine ran the early run of the top's constraints on
two threads from 06:31 to 06:41 (see below) and, as soon as each level's
whole run had recorded its figures, its release run: release 1.0's partition
on four threads from 07:59 to 08:12, its top on eight from 08:22 to 08:50,
release 1.1's partition on four from 09:05 to 09:19 and its top on
twelve from 09:45. The machine was shut down at about 10:00 UTC, before
that last release run had ended, and it gave no verdict. These runs slowed the steps beside them but change no
layout, since every flow step ran at its pinned thread count.

The lock check
--------------

The clone was made under ``/var/cache``, where at first no locked limits
stood beside it, so release 1.0's partition whole run, which started at
06:30, gave ``lock`` as not applicable (``there is no ../shared/lock``).
At 06:35 the locked limits were put beside the clone, read-only, and every
later run of the sign-off command compared them and passed ``lock``: release
1.0's top whole run, both of release 1.1's whole runs and all four release
runs. The partition's release run of release 1.0 compared them too.

Step summaries
--------------

Release 1.0 (``build/signoff_steps/summary.tsv``, minutes rounded up)::

    step                 result  minutes
    port-backend         PASS    48
    top-synth            PASS    2
    four-state           PASS    1
    port-signoff         PASS    13
    port-hold-buffers    PASS    5
    port-scan-shift      PASS    2
    port-four-state      PASS    4
    top-backend          PASS    79
    top-signoff          PASS    34
    flat-timing          PASS    14
    cell-report          PASS    1
    top-floorplan-check  PASS    1
    top-four-state       PASS    18
    top-hold-buffers     PASS    7
    top-clock-tree       PASS    2
    top-scan-shift       PASS    5
    handoff              PASS    5
    handoff-check        PASS    4

Release 1.1 (``build/signoff_steps_eco1/summary.tsv``)::

    step                     result  minutes
    eco1-copy                PASS    1
    port-eco1-synth          PASS    2
    port-eco1                PASS    28
    eco1-four-state          PASS    2
    port-eco1-signoff        PASS    10
    port-eco1-hold-buffers   PASS    4
    port-eco1-scan-shift     PASS    2
    port-eco1-four-state     PASS    3
    top-eco1-gds             PASS    1
    top-eco1-gds-test        PASS    1
    top-eco1-hold-buffers    PASS    7
    top-eco1-scan-shift      PASS    5
    top-eco1-signoff         PASS    33
    eco1-flat-timing         PASS    14
    eco1-cell-report         PASS    1
    top-eco1-floorplan-check PASS    1
    top-eco1-four-state      PASS    17
    handoff-eco1             PASS    5
    handoff-check-eco1       PASS    5

Verdicts
--------

::

    SIGNOFF PASS rltc_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rltc_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

are the four whole runs, which wrote their figures with ``--record``;
``runs/signoff.csv`` came out unchanged, so every recorded figure of both
releases equals run F6's (release 1.0) and run E1's (release 1.1). The
release runs on the same build folder, with the commands of ``make release``
and ``make release-eco1`` and the thread counts above, compared them with
that record::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rltc_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the release run of ``rltc_top_eco1`` ended with the machine, without a
verdict. Run E1's release run of that level, on the same figures, gave
``SIGNOFF PASS rltc_top_eco1: 31 passed``; this run did not repeat it.

Release 1.0
-----------

Every figure below was read from this run's logs and reports and is equal
to the figure that the records of runs F5 and F6 give:

* The partition's final report: slow max +17.5 ps, slow min +34.7 ps, fast
  max +146.6 ps, fast min +8.3 ps. Detailed routing left 13,578, 1,976,
  1,449, 61, 4, 3, 3 and 0 violations after its passes.
* The top's final report: slow max +98.9 ps, slow min +33.1 ps, fast max
  +496.6 ps, fast min +1.6 ps; detailed routing left 18,227, 2,355, 1,587,
  38, 1, 1 and 0 violations, and the ECO stage found nothing to mend
  (``ECO before: slew violations 0, capacitance violations 0, worst setup
  14.8 ps, worst hold 1.6 ps``).
* The whole sign-off runs: partition setup +5.0 / +102.2 / +146.6 ps (func
  SS / TT / FF) and hold +10.6 / +9.7 / +8.0 ps (func), +38.5 / +20.7 /
  +8.6 ps (shift); top setup +14.8 / +287.7 / +360.1 ps (func) and hold
  +28.5 / +18.2 / +1.6 ps (func), +33.1 / +18.2 / +1.6 ps (shift).
* ``port-hold-buffers`` and ``top-hold-buffers``: 728 buffers, 0.90%, and
  1,681 buffers, 1.79%, in every mode and corner.
* ``flat-timing``: func SS setup +5.0 ps, func FF hold +1.6 ps, shift hold
  +33.1 ps (SS) and +1.6 ps (FF); capture-to-partition paths +578.6 ps
  setup at SS and +29.5 ps hold at FF.
* ``top-clock-tree``, ``cell-report``, ``top-floorplan-check``: passed, with
  45,517 top instances, 4 x 38,957 in the partitions and the widest channel
  11.80 um.
* ``four-state``, ``port-four-state``, ``top-four-state``, both scan shifts
  and ``handoff-check``: passed. The hand-off manifest of release 1.0 names
  the run ``unnamed``, because the command gave no ``HANDOFF_PORT_RUN``;
  every row gives the commit ``3021cd9``.

Release 1.1
-----------

The ECO partition repeated run E1's:

* ``port-eco1-synth``: 38,015 cells, two registers more than release 1.0's
  netlist.
* ``port-eco1``: the same eight cells at the same places as in run E1
  (target (59.409, 84.825) um), with the same slacks of the new paths on
  placement estimates (least: ``base_in_w2`` hold +35.4 ps at the fast
  corner). The router's first pass again stopped with ``DRT-1231`` at
  ``g_filter[1].g_present.u_filter.value_high[13]$_DFF_P_/D``; the script
  removed the wires of ``_00099_`` and routed again, and the router ended
  with 89 spacing markers of its own, as in run E1 (126 after its first
  pass). The final report gave the same slack as release 1.0's in every
  corner, and the LEF came out equal to release 1.0's byte for byte.
* ``top-eco1-gds`` and its test: passed, the partition's cell replaced in
  the top's GDS and the top's own GDS refused as a replacement.
* The frozen check of ``rltc_port_eco1``: ``cells_added`` 8,
  ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
  ``nets_rerouted`` 93; the goals met.
* The frozen check of ``rltc_top_eco1``: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
  ``cells_moved`` 0, ``nets_rerouted`` 0 against release 1.0's top; the
  goal met, and ``levels`` passed on this run's partition run. The
  workload's power rose from 191.76 to 192.26 mW.

Before and after, from the whole sign-off runs of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup, func SS / TT / FF (ps)
     - +5.0 / +102.2 / +146.6
     - +4.8 / +102.2 / +146.6
   * - Partition hold, func SS / TT / FF (ps)
     - +10.6 / +9.7 / +8.0
     - +10.2 / +9.9 / +8.0
   * - Partition hold, shift SS / TT / FF (ps)
     - +38.5 / +20.7 / +8.6
     - +38.4 / +20.7 / +8.7
   * - Top setup, func SS / TT / FF (ps)
     - +14.8 / +287.7 / +360.1
     - +14.8 / +287.7 / +360.1
   * - Top hold, func SS / TT / FF (ps)
     - +28.5 / +18.2 / +1.6
     - +28.5 / +18.2 / +1.6
   * - Top hold, shift SS / TT / FF (ps)
     - +33.1 / +18.2 / +1.6
     - +33.1 / +18.2 / +1.6
   * - Flat timing: func setup SS, func hold FF (ps)
     - +5.0, +1.6
     - +4.8, +1.6
   * - Capture to partition: setup SS, hold FF (ps)
     - +578.6, +29.5
     - +578.8, +28.9
   * - Partition instances (cell report)
     - 38,957
     - 38,965

Own checks on the ECO databases, each passed: the hold-buffer reports (728
buffers, 0.90%, worst hold +8.0 ps func and +8.7 ps shift at FF; 1,681 at
the top, 1.79%, +1.6 ps), the scan shift through every chain of both levels,
the four-state runs of the patched RTL (partition 1,101 summaries of 1,101;
top 2,229 taken, of them 36 credit summaries) and of the routed netlists
(partition 39,700 samples and top 49,400, 0 unknown, 0 differences), flat
timing in both modes, the cell report, the top's floorplan check, and
``handoff-eco1`` with its load test, whose manifest names run E3 in every
row.

The early run of the top's constraints
--------------------------------------

The early 'tool:' row of ``signoff/pending`` was tried a fourth time, with
signoff 1.6d, on this run's synthesized top netlist and with its partition
views in the build folder::

    signoff run signoff/rltc_top.toml --early \
        build/rltc_top/results/asap7/rltc_top/base/1_2_yosys.v -D build=build -j 2

It gave the same four bounds as runs F2 and F6, in the same words
(``4 of 30 exceptions match no path in any mode``, at
``constraints/rltc_top_func.sdc`` lines 122, 124, 126 and 128), and the row
stands with this attempt added to its reason.

What it showed
--------------

* One ``make signoff-releases`` from a clean checkout builds and signs off
  release 1.0 with its ``make signoff`` unchanged, and then release 1.1 on
  its results, with every step passing and no step by hand.
* Release 1.0's figures read above came out equal to runs F5 and F6, and
  release 1.1's to run E1; the earlier build folders were gone with their
  machines, so the layouts were not compared file for file.
