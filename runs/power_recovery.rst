Power recovery of release 2.0
=============================

Release 2.0 lowered the power of both levels with clock gates alone. Run W1
broke release 1.1's power down by unit and class, run G1 chose and measured
the banks' gate enables, run W2 built and signed off the gated partition, and
run W3 built and signed off release 2.0 from a clean checkout. Every figure
below is ``make power-breakdown`` on a sign-off run's power report (TT,
functional mode, the whole workload), release 1.1 from run W1 and release 2.0
from run W3, whose partition equals run W2's in every figure. Run W3 did not
finish the top, whose figures come from run W2's trial top.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (W1)
     - Release 2.0 (W3)
     - Goal
   * - ``rltc_port``
     - 26.07 mW
     - 19.00 mW
     - at most 21.0 mW
   * - ``rltc_top``
     - 192.26 mW
     - not measured; about 128.4 (project's sum, trial top of run W2)
     - at most 145 mW

Partition
---------

.. code-block:: text

   unit                 release 1.1  release 2.0
   u_crossing_buffer          7.445        3.196
   u_credit_ledger            5.103        3.546
   u_crc_unit                 3.951        3.872
   (shared clock tree)        3.140        2.992
   u_header_extract           1.968        1.728
   u_delineator               1.662        1.666
   u_summary_writer           0.766        0.785
   u_error_counters           0.731        0.133
   u_pcs_stage                0.612        0.632
   u_regs                     0.286        0.116
   g_filter[0] and [1]        0.116        0.049
   glue and resets            0.288        0.287
   partition                 26.069       19.004

   class                    release 1.1  release 2.0
   clock network                  6.108        5.019
   sequential                     8.510        6.619
   combinational                  4.748        4.694
   macro                          6.703        2.672
   leakage                        0.188        0.205

The register file draws 2.67 mW (6.70 mW in release 1.1), 1.52 mW of it at
its two clock pins (5.55 mW). Over the run its gated read clock is high in
14.2% of the time and its gated write clock in 13.3%, about half of its read
and write enables' 28.3% and 26.7%, so each clock pin takes an edge in about
the cycles in which its enable is high. These are from ``make
power-breakdown`` on run W3's partition run.

Top
---

Run W3 stopped before the top's sign-off run (see its record), so release
2.0's top has no power figure from the sign-off command yet. The figures
below are from run W2's trial top, built on release 2.0's RTL with release
1.1's partition views and judged by ``signoff run --only power``, which
counts only the top's own cells and memories:

.. list-table::
   :header-rows: 1

   * - Top's own power
     - Release 1.1 (W1)
     - Trial top (W2)
   * - All classes
     - 87.98 mW
     - 52.44 mW
   * - Macro class (sixteen banks with their fixed 1.5 mW each)
     - 67.23 mW
     - 33.72 mW

With four partitions at 19.00 mW the trial top comes to about 128.4 mW
against the goal of 145 mW. That sum is the project's arithmetic and not
the command's figure. The banks' gates opened in 17.3% of the cycles on the
top's workload in run G1, every bank alike.

Each change as measured
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate (specification, section on power)
     - Measured
   * - Bank clock gates
     - 34 mW at the top at a duty of 20%
     - not yet measured on a finished top; the trial top of run W2 cut the macro class from 67.23 to 33.72 mW, 33.5 mW less
   * - Crossing buffer clock gates
     - 4.0 mW a partition
     - 4.03 mW a partition (register file 6.70 to 2.67 mW, its clock pins
       5.55 to 1.52 mW)
   * - Register clock gates
     - at least 1.4 mW a partition, net of the gates
     - 2.63 mW a partition in the units that hold gated groups (credit
       ledger, error counters, header extractor, register slice, filters),
       and 0.15 mW less in the shared clock tree

The partition's clock network class fell by 1.09 mW and its sequential class
by 1.89 mW. Its leakage rose by 0.017 mW with the gates and their clock
buffers, and its combinational class fell by 0.05 mW, which the gates do not
explain and was not looked into.

What failed on the way
----------------------

* The first partition built with the gated RTL on release 1.1's flow missed
  setup by 249 ps after the clock tree, because the tree builder counted each
  crossing buffer gate's unbuffered 25 fF macro load as latency and put about
  100 ps of delay buffers in front of the whole register tree. The run was
  stopped, and the flow now takes the two gated clocks off the tree, buffers
  them and taps them after it is built (the clock tree chapter of the
  specification). That trial has no record of its own.
* The exact read term of a bank's enable had 71.5 ps of slack at SS in
  release 1.1, short of the 86 to 117 ps ahead of ``ce_in`` that a gate's
  enable needs, so the enable takes the arbiter's read candidates, a
  superset, and run G1 showed that it opens no bank without an access.
* Run W2's partition is below release 1.1's margins (setup +4.0 against
  +4.8 ps at SS, hold +6.8 against +8.0 ps at FF). In the sign-off run's
  reports the worst setup paths end at the credit ledger's gated
  blocks-seen counters (``g_seen[6].count``) and the worst hold path starts
  at the header extractor's gated header field ``bth1``. Run W3 gives the
  same figures. This stands open.
* Run W3's top, the first built on release 2.0's partition views, routed
  with no violation but with 37 slew violations on one placement buffer's
  net and -15.9 ps of setup at SS on the extracted routes, and the ECO
  stage's setup repair crashed inside OpenROAD, so the top has no sign-off
  run yet (see run W3).
* The crossing buffer's unit testbench left the summary writer's
  ``qp_base_write`` unconnected after the fold and failed at 6 of 12 seeds.
  Tied low, it passes.
* A new mutant survives in the partition's draw (the register file's write
  enable stuck at 1), because the gate hides it while ``scan_en`` is low.
  The crossing buffer's unit testbench, with the gates held open, catches it.

Picture
-------

.. image:: rltc_top_w3_routed.png

The picture is run W3's routed top before its ECO stage, with the sixteen
bank clock gates as 8 um black squares beside their banks (red). The two
gates of a bank pair sit side by side between their banks.
