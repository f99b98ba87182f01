Run E4: releases 1.0 and 1.1 from a clean checkout, with every release run
==========================================================================

Run E4 built release 1.0 and then release 1.1 (ECO 1) again by one command,
in a fresh clone of commit ``3021cd9`` with an empty build folder, on a
machine that held no earlier build folder: the one of run E3 had been
replaced before run E3's last release run ended, and its ``/var/cache`` was
empty. No step was made by hand. It gives the release run of release 1.1's
top that run E3 lost, and a lock check in every run of the sign-off command:
the locked limits stood beside the clone before the run started.

It started at 10:02 UTC as::

    make signoff-releases PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6 ECO1_RUN=E4 HANDOFF_PORT_RUN=E4 HANDOFF_TOP_RUN=E4

the command of run E3 with the run's name also given to release 1.0's
hand-off, and ended at 13:44 UTC, 3 hours 42 minutes (3:41:51 by ``time``) later, with::

    signoff: PASS, every step passed
    signoff-releases: PASS, both releases

Release 1.0's ``make signoff`` ran from 10:02 to 12:22 UTC (2 hours 20
minutes) and release 1.1's ``make signoff-eco1`` from 12:22 to 13:44 UTC.
Beside the run, the machine ran a local CI run (``.ci/run`` in a fresh clone
of ``054101b`` with an empty HOME, four threads, 10:04 to 10:14, passed in
9 minutes 57 seconds), the early run of the top's constraints on two threads
from 10:59 to 11:06 (see below) and, as soon as each level's whole run had
recorded its figures, its release run: release 1.0's partition on four
threads from 11:10 to 11:24, its top on eight from 12:25 to 12:53, release
1.1's partition on four from 13:03 to 13:17 and its top on twelve from 13:48 to 14:07.
These runs slowed the steps beside them but change no layout, since every
flow step ran at its pinned thread count.

Step summaries
--------------

Release 1.0 (``build/signoff_steps/summary.tsv``, minutes rounded up)::

    step                 result  minutes
    port-backend         PASS    41
    top-synth            PASS    2
    four-state           PASS    1
    port-signoff         PASS    9
    port-hold-buffers    PASS    4
    port-scan-shift      PASS    1
    port-four-state      PASS    3
    top-backend          PASS    66
    top-signoff          PASS    34
    flat-timing          PASS    13
    cell-report          PASS    1
    top-floorplan-check  PASS    1
    top-four-state       PASS    17
    top-hold-buffers     PASS    6
    top-clock-tree       PASS    2
    top-scan-shift       PASS    4
    handoff              PASS    5
    handoff-check        PASS    4

Release 1.1 (``build/signoff_steps_eco1/summary.tsv``)::

    step                     result  minutes
    eco1-copy                PASS    1
    port-eco1-synth          PASS    2
    port-eco1                PASS    29
    eco1-four-state          PASS    2
    port-eco1-signoff        PASS    11
    port-eco1-hold-buffers   PASS    4
    port-eco1-scan-shift     PASS    2
    port-eco1-four-state     PASS    4
    top-eco1-gds             PASS    1
    top-eco1-gds-test        PASS    1
    top-eco1-hold-buffers    PASS    6
    top-eco1-scan-shift      PASS    5
    top-eco1-signoff         PASS    35
    eco1-flat-timing         PASS    14
    eco1-cell-report         PASS    1
    top-eco1-floorplan-check PASS    1
    top-eco1-four-state      PASS    19
    handoff-eco1             PASS    6
    handoff-check-eco1       PASS    5

Verdicts
--------

::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rltc_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

are the four whole runs, which wrote their figures with ``--record``;
``runs/signoff.csv`` came out unchanged, so every recorded figure of both
releases equals runs F6 and E3 (release 1.0) and runs E1 and E3 (release
1.1). The release runs on the same build folder, with the commands of
``make release`` and ``make release-eco1`` and the thread counts above,
compared them with that record::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rltc_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

Read from this run's logs and reports, each equal to run E3's:

* Release 1.0's partition final report: slow max +17.5 ps, slow min
  +34.7 ps, fast max +146.6 ps, fast min +8.3 ps; detailed routing left
  13,578, 1,976, 1,449, 61, 4, 3, 3 and 0 violations after its passes. The
  top's: +98.9, +33.1, +496.6 and +1.6 ps; 18,227, 2,355, 1,587, 38, 1, 1
  and 0 violations.
* ``cell-report``: 45,517 top instances, 4 x 38,957 in the partitions, top
  SLVT share 11.70%, widest channel 11.80 um. ``flat-timing``: shift hold
  at FF +1.6 ps.
* Release 1.0's hand-off manifest names run E4 in every row, with commit
  ``3021cd9``.
* ``port-eco1``: 8 cells added; the router's first pass again stopped with
  ``DRT-1231`` at ``g_filter[1].g_present.u_filter.value_high[13]$_DFF_P_/D``,
  the script routed ``_00099_`` again, and the router ended with 89 spacing
  markers of its own (126 after its first pass), as in runs E1 and E3.
* The frozen check of ``rltc_port_eco1``: ``cells_added`` 8,
  ``cells_moved`` 0, ``nets_rerouted`` 93. That of
  ``rltc_top_eco1``: ``cells_added``, ``cells_removed``, ``cells_resized``,
  ``cells_moved`` and ``nets_rerouted`` all 0.

The early run of the top's constraints
--------------------------------------

The early 'tool:' row of ``signoff/pending`` was tried a fifth time, with
signoff 1.6d, on this run's synthesized top netlist and with its partition
views in the build folder::

    signoff run signoff/rltc_top.toml --early \
        build/rltc_top/results/asap7/rltc_top/base/1_2_yosys.v -D build=build -j 2 --out /var/cache/early-e4

It gave the same four bounds in the same words (``4 of 30 exceptions match
no path in any mode``, at ``constraints/rltc_top_func.sdc`` lines 122, 124,
126 and 128), and ``SIGNOFF PARTIAL rltc_top (not signed off): 3 passed;
open: exceptions``. The row stands with this attempt added to its reason.

What it showed
--------------

* One ``make signoff-releases`` from a clean checkout builds and signs off
  both releases a second time on a new machine, with every step passing,
  the lock compared in every run of the sign-off command, and, in every
  figure compared above and in ``runs/signoff.csv``, the same results as run
  E3. Run E3's build folder was gone with its machine, so the layouts were
  not compared file for file.
* All four release runs passed, release 1.1's top among them, which run E3
  had lost with its machine.
