Run B2: first routed partition and sign-off
===========================================

Run B2 rebuilt the partition from the floorplan with the crossing buffer on the
M4 tracks (see run B1) and ran ``make port-finish``, ``make port-views``,
``make port-hold-buffers`` and ``make port-hold-buffers-test`` on six threads,
then ``signoff run signoff/rltc_port.toml -D build=build/P -j 6`` on the routed
partition. The scan chains were not stitched.

Detailed routing reached no violation after six iterations and took 43 minutes::

    [INFO DRT-0199]   Number of violations = 14056.
    [INFO DRT-0199]   Number of violations = 1920.
    [INFO DRT-0199]   Number of violations = 1423.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check found no violation, as expected with a kit that has no antenna
rules. Every pin of the crossing buffer lies on an M4 track. Sign-off passed
slack in both modes at every corner. The worst setup slack was +13.4 ps at SS,
from ``u_delineator.d_valid`` to the flow-control parser's ``fc_crc_difference[9]``, and
the worst hold slack +8.0 ps at FF, from ``pcs_data[135]`` into its input
register. Its routing, DRC, LVS, placement, grid, clock, port skew, power,
equivalence, bench, gate simulation, coverage and mutant checks passed. It
failed five checks::

    fail drop/VDD: 1.1026 % (at most 0.5), 7.72 mV at u_crossing_buffer.u_regfile.u_macro (90.202, 100.368)
    fail slew/func/SS: 6 pins over; worst _55609_/B 0.3212 ns (at most 0.32), _55922_/B 0.3212 ns (at most 0.32)
    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_regs.reg_active (reg_clk) to u_regs.u_sync_core.stage1[3] (core_clk), ...
    fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
    error run: runs/signoff.csv has no row for rltc_port: run once with --record, and commit it

Static drop. Sign-off gives the crossing buffer 6.7 mW (its Liberty's internal
power at the workload's activity plus the specification's 1.0 mW), and the drop
is worst at the macro. Only two pairs of the core's M5 straps (5.4 um pitch)
cross it, so its current runs up to 2.7 um along its 96 nm M4 rails before it
reaches a strap. The cells
alone dropped at most 2.1 mV (0.30%). A rerun of sign-off's own analysis on this
database with M5 straps at 1.08 um over the macro gave 2.59 mV (0.37%). The
partition's grid now has those straps in the macro's grid, joined to M4 and M6.

Slew. One ``BUFx5`` drives the synchronized ``prt_clk`` reset to 71 ``NOR2x1``
inputs, and the extracted slew at SS was 1.2 ps over the 320 ps limit. On the
same database the placement estimate gave that net 228 ps, so a repair margin
alone does not reach it (a 10% margin found nothing to repair in the first try
of run B3). Of the nets with 20 loads or more, the slowest extracted ones were
those with more than 32 loads (321, 288, 269 and 240 ps). The repair on the
built tree now limits fanout to 32 for the flow's own repair and then runs
``repair_design`` with 10% margins on slew and load.

Crossings. ``u_regs.reg_active`` (the register domain's state) passes two-flop
synchronizers into the ``prt_clk`` and ``core_clk`` domains like
``u_regs.prt_active`` and ``u_regs.core_active``, and is now listed with them.
The three crossing entries for the shift mode matched nothing, because sign-off
searches no crossings in a mode that only shifts the chains, and they were
removed. The scan ports stay constant and unread until the chains are stitched,
and stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - B2
   * - Placed instances, utilization
     - 44,871, 45.1%
   * - Standard-cell area
     - 6,156.5 um\ :sup:`2`
   * - Setup slack, func SS / TT / FF (ps)
     - +13.4 / +97.7 / +143.0
   * - Hold slack, func SS / TT / FF (ps)
     - +16.5 / +11.0 / +8.0
   * - Hold slack, shift SS / TT / FF (ps)
     - +44.1 / +22.9 / +9.6
   * - Router violations, DRC violations
     - 0, 0
   * - Static drop VDD / VSS
     - 1.10% / 1.06%
   * - Clock-pin slew at TT, worst
     - 20.6 ps
   * - Power at TT
     - 26.0 mW, of it 6.7 mW in the crossing buffer
   * - Hold buffers, share of standard-cell area
     - 582, 0.69%
   * - SLVT share of instances
     - 6.8%

The DRC deck ran on 36 of the die's 156 windows, as sign-off chooses for a die of
this size. Run B3 carries the grid and slew fixes.
