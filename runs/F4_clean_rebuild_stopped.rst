Run F4: make signoff from a clean checkout, stopped
===================================================

Run F4 was the first try at rebuilding release 1.0 end to end by one
``make signoff`` from a fresh clone with an empty build folder, at one commit
and without a step made by hand. It started at 05:02 UTC on commit
``0aa5f70`` (release 1.0's design, ``3e350c7``, with documents only on top)
as::

    make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6

The machine was restarted at about 08:50 UTC, during the top's detailed
routing, and the run ended there. The build folder and the run's logs went
with the machine; the figures below were read off the logs and reports while
the run went on, and were written down then. Nothing of this run can be
looked at again.

What it reached
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``four-state``
     - PASS
     - at once
   * - ``top-synth``
     - PASS
     -
   * - ``port-backend``
     - PASS; the flow's final report gives setup +17.5 ps (SS), +34.7 ps and
       +146.6 ps, hold +8.3 ps, 38,957 instances, 3,064 SLVT (7.9%), 728
       hold buffers and 806 clock tree cells, the same figures as run F1;
       ``6_final.def``, ``6_final.v`` and the Liberty, LEF and Verilog views
       byte for byte those of run F1, only the SPEF's date and the GDS's
       time stamp differing
     - 96 min
   * - ``port-signoff``
     - ``SIGNOFF PASS rltc_port: 28 passed``; ``--record`` left
       ``runs/signoff.csv`` unchanged
     - 21 min
   * - ``port-hold-buffers``, ``port-scan-shift``, ``port-four-state``
     - PASS
     -
   * - ``top-backend``
     - stopped in detailed routing. Placement and the tree step passed; the
       global routing log was the same as run F3's (setup +20.566 ps, hold
       +10.001 ps, no overflow), and the router's first pass left 18,227
       violations, as in run F3
     - from 06:37, stopped after about 135 min

The partition's release run was made on this build folder by hand
(``signoff run signoff/rltc_port.toml --release -j 4``, 06:58 to 07:29) and
gave::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What it showed
--------------

* The partition rebuilds from an empty build folder at the pinned eight
  threads to the same layout as run F1, so release 1.0's partition is
  reproduced by ``make signoff`` at one commit.
* The top, on that partition, followed run F3 step for step as far as it
  went: the same global routing figures and the same first pass of the
  router.
* The top's rebuild was not finished, so this run does not show the whole
  release built by one command. Run F5 starts it again on the later commit.
