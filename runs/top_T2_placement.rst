Run T2: first top placement
===========================

The first placement of the top ran on the stand-in of run T1. Detailed
placement stopped::

    [WARNING DPL-0004] Placed in rows check failed (390).
    [ERROR DPL-0033] detailed placement checks failed.

``check_placement -verbose`` named 156 left and right end cells and 78 tap cells,
all in the rows of the macro row band (rows 441 to 590) and all at the die's
west and east ends. They stood under the hard placement blockages at the ends
of the macro row, where the detailed placer takes no site as part of a row.
The same cause as in run T1, with blockages that the fix of T1 did not cover.

The floorplan script now blocks placement through one procedure, which creates
the blockage and splits every row that crosses it. It serves the keep-out, the
slot above it and both end blockages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells off their rows after detailed placement
     - 390
     - 0
   * - Stage reached
     - detailed placement, failed
     - placement with setup repair

After the fix the stand-in placed with no setup violation at the slow corner.
Its cell counts and slack describe the stand-in checker, not the design, and
are not quoted.
