Run P4: placement of the committed partition
============================================

Run P4 is the partition's RTL at commit cfae2c8, with ``FILTER_COUNT`` 2, in the
core of 126.036 x 113.40 um. It ran ``make port-place port-checks`` from a clean
build folder, then ``make port-checks-test`` and ``make port-early``.

Synthesis gave 37,907 cells (5,470 um\ :sup:`2` with the macro) and 6,430 flops.
The RTL of run P3, with four filters, gave 39,449 cells, so each filter costs
about 770 cells. ``FILTER_COUNT`` 2 is the nearest to the planned 26,000 placed
instances and still lies well above it.

Placement and setup repair met setup at both corners with ideal clocks::

    [INFO RSZ-0098] No setup violations found

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst setup slack at SS (ps)
     - Worst path
   * - ``prt_clk``
     - +6.9
     - ``u_summary_writer.w2_valid[1]`` to ``u_summary_writer.entry[1][10]``, 16 gates
   * - ``core_clk``
     - +74.9
     - ``sum_ready`` to ``u_crossing_buffer.read_pointer[2]``
   * - ``reg_clk``
     - +2,412.6
     - ``reg_req`` to ``u_regs.wdata[16]``
   * - bounds
     - +2.1
     - ``fc_in_vl[3]`` to ``u_credit_ledger.u_import.limit[135]``, within its 300 ps

The ``prt_clk`` margin of 6.9 ps is too small to survive the clock tree's skew
and the uncertainty it replaces. The summary writer's ``w2_valid[1]`` has a
clock-to-output of 114 ps into a wide fanout, and the path needs a pipeline
stage or a copy of that register in the RTL. The credit import decodes
``fc_in_vl`` into sixteen limit registers within the 300 ps that the partition
gets of the credit exchange.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Synthesized cells
     - 39,449
     - 37,907
   * - Placed instances (no taps), of them scan tie cells
     - 45,466, 6,892
     - 43,447, 6,438
   * - Utilization after placement
     - 45.9%
     - 43.7%
   * - SLVT share of instances
     - 5.8%
     - 5.6%
   * - Worst setup slack, ``prt_clk`` (ps)
     - +49.9
     - +6.9
   * - Worst hold slack before repair, FF (ps)
     - -5.8
     - -6.2

The placed design checks passed on the globally placed partition::

    checks: 19699 endpoints, 13081 timed, 0 unconstrained, 6566 tied to a constant
    checks: 6443 scan enable pins checked
    check_floorplan: PASS, 0 failures

and ``make port-checks-test`` caught each of its five planted faults. The first
form of that test left the output with its paths cut uncaught, because the
timer's ``check_setup`` does not list such an output. The checks now look for a
timed path at every endpoint themselves. The sign-off command's early run passed
its ``lock``, ``placement``, ``exceptions``, ``sdc`` and ``constrained`` groups.

The chains are not stitched (the floorplan check reports all 6,430 SI pins as
tied), and the clock tree, hold repair, routing, IR drop and sign-off were not
run.
