Run T6: first routed top and its sign-off
=========================================

Run T6 took the top of run T5 through detailed routing, filler cells and the
final report with ``make top-finish`` on four threads, on the views of the
routed partition of run B3. Detailed routing ended clean after 18 iterations
and took 6,322 s, most of it in the first three::

    [INFO DRT-0199]   Number of violations = 16248.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 0.

``make top-clock-tree``, ``make top-hold-buffers`` and the sign-off command's
whole run followed on the routed database. The sign-off run failed these
groups that the physical flow answers for::

    fail port_buffers: 1124 ports meet logic with no buffer or pad between: pcs0_data[0], ...
    fail slew/func/SS: 50 pins over; worst _51460_/A1 1.451 ns (at most 0.32), _51459_/A1 1.403 ns (at most 0.32)
    fail hold/shift/SS: -0.35537 ns (at least 0), u_top_regs.core_address[1]$_DFFE_PP_/QN to
        u_top_regs.g_configuration[13].u_gate.u_icg/ENA; 16 of 7186 endpoints miss, by 5.248 ns in all
    fail setup/func/SS: -0.2141 ns (at least 0), u_port2/fc_out_vl[0] to u_port3/fc_in_vl[0]; 90 of 17058 endpoints miss

Each has a cause of its own.

* The 1,124 ports are every PCS input. Run T5 removed their port buffers
  because the only rows for them lay in the gaps beside the partitions.
* The worst slews are on the net from the inverter of ``scan_mode`` to the
  five clock muxes, one ``INVx1_ASAP7_75t_R`` whose wire runs from the west
  edge to every partition's clock pin and to the north edge. Both modes hold
  ``scan_mode`` by case analysis, and no repair buffered the net, although the
  global route report listed it at 2.87 ns. ``scan_mode``'s own net came next
  (0.38 to 0.62 ns), and about 40 data pins lay 2 to 64 ps over the limit
  after extraction.
* In shift mode ``reg_clk`` reaches the core domain through the core clock mux
  and the core tree, 355 ps after it reaches the reg domain's register that
  launches ``core_address``. The clock gates' enables keep their hold check,
  and the flow repaired hold in the functional mode only.
* Of the 90 setup misses at SS, 70 are the credit exchange pins between paired
  partitions (see run T4). The other 20 are the top's own: a lane's E1 register
  to the other lane's skid register in ``u_qp_checker0``, worst -24.4 ps.

The hold misses at the 1,124 PCS inputs (-280.6 ps at SS) are the sign-off
command's reading of the PCS budget from the die pin (see the clocking section
of the specification), not a fault of the layout.

The clock tree report failed on the core domain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Skew among the top's 7,011 core registers
     - 15 ps
     - 84.5 ps
     - 75.0 ps
   * - Bank lead, link 0
     - 30 to 50 ps
     - 36.5 to 57.5 ps
     - 22.7 to 34.9 ps
   * - Bank lead, link 1
     - 30 to 50 ps
     - 32.7 to 51.5 ps
     - 26.5 to 40.9 ps
   * - Skew through the hierarchy, banks included
     - 100 ps
     - 113.1 ps
     - 99.5 ps
   * - ``core_clk`` insertion
     - 595 ps
     - 389.9 ps
     - 278.9 ps
   * - Hold buffers, share of the top's standard-cell area
     - 10%
     - 0.33%
     - 0.33%

A probe of the routed database at SS sorted the core registers by the cells on
their clock paths. The 2,526 registers behind the 33 clock gates lay between
320.6 and 350.3 ps. The ungated ones spread from 305.4 to 389.9 ps, and the late
ones all had one or two ``delaybuf_*_reg_clk`` cells in their path, which the
tree builder inserts to balance ``reg_clk``'s latency through the core clock mux.
Each such level added about 26 ps.

Changes for run T7:

* The partitions stand ten rows higher, and the lowest two rows under them
  hold the PCS port buffers, each straight above its pin, with the buffers and
  their nets kept out of repair.
* Before the repair on the built tree, one pass of ``repair_design`` runs with
  the case analysis of ``scan_mode`` lifted. Every design repair keeps a 20%
  slew and capacitance margin.
* ``hold_shift.tcl`` repairs hold on the built tree with the shift constraints.
* The tree builder runs without delay buffers, and the repairs on the built tree
  keep a setup margin of 20 ps.
* The top's chains are stitched before the tree is built.

Not judged in this run: the power and static drop groups, which stopped on the
workload's failure on the final netlist, and DRC, which was left out.
