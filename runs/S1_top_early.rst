Run S1: the top's netlist under the early checks
================================================

Run S1 synthesized ``rltc_top`` with ``rltc_port`` as a black box
(``make top-synth``) and ran the sign-off command's early checks on the netlist
(``make top-early``). Synthesis gave 37,857 cells and 16,129 um\ :sup:`2`, of
which the sixteen ``fakeram_256x64`` banks take 11,232, against the 17,000
instances planned for the top.

The first early run failed two groups::

    fail reasons: 1 of 23 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/rltc_top_shift.sdc:21
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns as written at SS)

The case analysis on ``scan_mode`` in shift now has its comment, and both
sign-off configurations give the scan ports their budgets. The second run
passed every group that an early run holds::

    PASS  exceptions   2 of 2 items passed, 466 s
    PASS  constrained  12 of 12 items passed, 466 s
    PASS  sdc          25 of 25 items passed, 467 s

.. list-table::
   :header-rows: 1

   * - Group
     - First run
     - Second run
   * - ``exceptions``
     - 1 of 2 passed
     - 2 of 2 passed
   * - ``sdc``
     - 23 of 25 passed
     - 25 of 25 passed
   * - ``constrained``
     - 12 of 12 passed
     - 12 of 12 passed

Without a Liberty view of the partition, the early run could not judge the
paths into and out of ``rltc_port``, and the credit exchange's bound between
paired partitions matched no path yet. The early checks on the top take about
eight minutes on six threads, most of it in the exceptions.
