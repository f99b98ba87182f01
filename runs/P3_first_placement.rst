Run P3: first placement, and the early checks
=============================================

Run P3 placed the partition's RTL before its first commit, at ``FILTER_COUNT``
4, in the core of 126.036 x 113.40 um, through detailed placement and setup
repair. Setup was met at both corners with ideal clocks, and the repair found
nothing to do::

    [INFO RSZ-0098] No setup violations found

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst setup slack at SS (ps)
     - Worst path
   * - ``prt_clk``
     - +49.9
     - ``u_prt_reset.stage2`` to ``u_summary_writer.entry[1][63]``
   * - ``core_clk``
     - +76.6
     - ``sum_ready`` to ``u_crossing_buffer.read_pointer[2]``
   * - ``reg_clk``
     - +2,374.9
     - ``reg_req`` to ``u_regs.address[4]``
   * - bounds
     - +8.1
     - ``fc_in_vl[2]`` to ``u_credit_ledger.u_import.limit[48]``

The worst hold slack was -5.8 ps at FF, into the crossing buffer's write data
pins, before any hold repair. It placed 45,466 instances (6,892 of them scan tie
cells), 5.8% of them SLVT.

The sign-off command's early run on this placement failed its ``sdc`` group::

    fail derate/func: u_crossing_buffer.u_regfile.u_macro: derated 5%, with a typical view only (at least 10% each way)
    fail driver/func: core_clk, core_rst_n, fc_in_alive and 21 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail read/shift: core_clk, prt_clk, reg_clk: set a source latency on the clock, not on a pin or port
    fail load/shift: fc_in_ack, fc_out_alive, fc_out_fccl[0] and 114 more: no [[timing.port]] gives load_ff (the SDC has 4)

The constraints now derate the register file's own delays by 10% each way,
give ``reg_clk`` one source latency in shift (the top's mean arrival), and
bound the functional ports in shift without a hold check, because they reach
only D pins. The sign-off configuration gives every port its driver and load.
The same early run on P4 passed every group it runs.

A shift-mode read on this placement had shown hold misses of about -407 ps at
the register outputs, with ideal clocks and one source latency per clock pin.
That is what led to bounding those ports in shift.

.. list-table::
   :header-rows: 1

   * - Early run item
     - P3
     - P4
   * - ``sdc``
     - 16 of 22 passed
     - 22 of 22 passed
   * - ``exceptions``, ``constrained``, ``placement``
     - passed
     - passed

Clock tree, routing and hold repair were not run.
