Run B3: grid over the crossing buffer and fanout limit
======================================================

Run B3 carries the fixes of run B2: M5 straps at 1.08 um over the crossing
buffer in the partition's grid, a fanout limit of 32 for the flow's own repair on
the built tree, and the crossing entries for ``u_regs.reg_active`` and for the
shift mode. It ran ``make port-finish`` from the floorplan on six threads, then
``make port-views``, ``make port-hold-buffers`` and ``make
port-hold-buffers-test``, and ``signoff run signoff/rltc_port.toml -D
build=build/P -j 6 --record``. The scan chains were not stitched.

The first try of this run repaired slew and load with 10% margins and no fanout
limit. Its log showed that the margins changed nothing::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
        final |     +0.0% |       0 |       0 |             0 |         0

so it was stopped at the start of detailed routing. With the fanout limit the
repair buffered 226 nets::

    [INFO RSZ-0035] Found 226 fanout violations.
    [INFO RSZ-0038] Inserted 289 buffers in 226 nets.

and the setup repair that follows mended the 408 endpoints that the new buffers
had pushed past zero, to -0.7 ps on estimated wires, and to +0.05 ps after
global routing. Detailed routing reached no violation after eight iterations in
41 minutes.

Every check that had failed in run B2 passed, and sign-off's only failures were
the pending rows of run B2 under which nothing failed any more::

    fail pending/drop/VDD: nothing fails under the pending row rltc_port:ir:drop/VDD: remove the row
    fail pending/slew/func/SS: nothing fails under the pending row rltc_port:electrical:slew/func/SS: remove the row
    fail pending/unlisted/func: nothing fails under the pending row rltc_port:crossings:unlisted/func: remove the row
    SIGNOFF FAIL rltc_port (not signed off): 24 passed; failed: crossings, ir, electrical, record; open: structure; ...

Those rows were removed, and the run wrote ``runs/signoff.csv``. A second
sign-off run on the same database, with the cleaned list, gave::

    OPEN  structure    4 of 6 items passed, 36 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN rltc_port (not signed off): 28 passed; open: structure; not applicable: frozen, antenna, rebuilt, levels, faults

The open items are the unstitched scan ports, which stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - B2
     - B3
   * - Setup slack, func SS / TT / FF (ps)
     - +13.4 / +97.7 / +143.0
     - +9.1 / +102.4 / +147.7
   * - Hold slack, func SS / TT / FF (ps)
     - +16.5 / +11.0 / +8.0
     - +15.5 / +10.8 / +7.5
   * - Hold slack, shift SS / TT / FF (ps)
     - +44.1 / +22.9 / +9.6
     - +43.6 / +22.6 / +8.3
   * - Static drop, worst rail
     - 1.10% (7.72 mV)
     - 0.37% (2.60 mV)
   * - Pins over the slew limit at SS
     - 6
     - 0
   * - Unlisted crossings
     - 2
     - 0
   * - Placed instances, utilization
     - 44,871, 45.1%
     - 45,177, 45.3%
   * - Standard-cell area
     - 6,156.5 um\ :sup:`2`
     - 6,180.0 um\ :sup:`2`
   * - Hold buffers, share of standard-cell area
     - 582, 0.69%
     - 579, 0.68%
   * - SLVT share of instances
     - 6.8%
     - 7.2%
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Global routing overflow, usage
     - 0, 19.7%
     - 0, 20.0%

The setup slack at SS is 4.3 ps lower, on the flow-control parser's
``fc_crc_difference`` registers, and hold at FF 0.5 ps lower. Total negative
slack is zero in both modes at every corner. The DRC deck ran on 36 of the die's
156 windows, and the power and drop rest on the crossing buffer's Liberty power,
which sign-off marks as an estimate.
