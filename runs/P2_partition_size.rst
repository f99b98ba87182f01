Run P2: partition size
======================

The partition was first placed in a core of 121.50 x 106.92 um (12,991
um\ :sup:`2`), sized from the cell count of an earlier synthesis. Global
placement ended at::

    [INFO GPL-1014] Final placement area: 6692.25 (+2.55%)

and the floorplan check failed::

    check_floorplan: FAIL utilization: 50.4% of the core, held to 40 to 50%

At 50.4% before the clock tree and timing repair, the routed partition would
have been well over its 50%. The area of the placed DEF was split by kind
(logic 3,287, scan flops 2,486, buffers 190, scan tie cells 302, taps 53 and the
macro 234 um\ :sup:`2`), and the core was sized again from it, as the
floorplan section of the specification derives: 126.036 x 113.40 um.

The run also showed a fault in the floorplan check itself. It reported 6,596
SI pins on chains that were in fact tied, because it did not remove the DEF's
escape characters from instance names in the nets section. That was fixed
before run P4, which reported all 6,430 as tied.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P4
   * - Core (um)
     - 121.50 x 106.92
     - 126.036 x 113.40
   * - Utilization after global placement
     - 50.4%
     - 43.7%
   * - Chains reported
     - 6,596 stitched (wrong)
     - not stitched, all tied

The placed design checks (constraints, macro, supplies) passed in this run.
Timing was not reported.
