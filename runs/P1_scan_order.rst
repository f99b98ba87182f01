Run P1: scan flops before the floorplan's repair
================================================

The first floorplan of the partition replaced the flops by scan flops before
the floorplan's timing repair, with every SE pin on ``scan_en``. The repair then
ran for more than 1,200 iterations without a move::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS     |  StTNS   |    EnTNS    | Viol | Worst
    1200*|       0 |       0 |        0 |      0 |   0 | +0.0% | -12157.669 | -28164.9 | -81837288.0 | 6742 | _69443_/SE

``scan_en`` drove 6,742 SE pins on one unbuffered net, timed with wire load
models against its 2,500 ps bound. The floorplan's repair may only remove
buffers, resize and swap, so it could not mend the net, and the run was
stopped.

The scan flops now replace the flops after the floorplan's repair
(``POST_FLOORPLAN_TCL``), and the placement's ``repair_design`` buffers
``scan_en`` like any other high-fanout net. Run P2 passed the floorplan with no
setup violation found by its repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Floorplan repair
     - stopped after 1,200 iterations
     - no setup violation found
   * - WNS at the floorplan (ps)
     - -12,158
     - not reported, no violation

Nothing else was checked in this run.
