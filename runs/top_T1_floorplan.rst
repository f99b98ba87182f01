Run T1: first top floorplan
===========================

The first floorplan of the top ran the ORFS floorplan steps with the top's
settings, on a stand-in: views written by ``write_partition_views.tcl`` from a
globally placed partition of 123.66 x 109.08 um, and a throw-away queue-pair
checker with the real checker's ports and its sixteen banks, kept outside the
repository. Only the floorplan's geometry was judged.

The outline, the rows and the grid came out as derived. The floorplan script
reported a die of 526.770 x 210.600 um, gaps of 11.8 um in the macro row and
end blockages of 20.625 um, and the grid held together on every layer. The
floorplan check then failed on the keep-out::

    check_floorplan: PASS keep-out: 1 placement blockages of 20 x 20 um
    check_floorplan: PASS keep-out layers: M1 to M4 blocked
    check_floorplan: FAIL keep-out clear: 38 instances inside the keep-out

All 38 were tap cells (``TAP_TAPCELL_ROW_423_8825`` and so on). The tap cell
insertion puts cells on every row and does not look at placement blockages.

The floorplan script now splits every row that crosses the keep-out and the
blocked slot above it, so that no row and no tap lies there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Instances in the keep-out
     - 38
     - 0
   * - Widest free gap between hard objects
     - 11.80 um
     - 11.80 um

Not judged in this run: timing, which rested on a stand-in checker, and the
static drop of the grid.
