Run W2: the partition of release 2.0, and a trial top
=====================================================

Run W2 built the partition of release 2.0 from its RTL by ``make
port-backend PORT_THREADS=8 THREADS=4`` at commit ``7b20e1d`` (the gated RTL
with the flow for the gates; the later commits up to the README's change
only tests and documents), and signed it off by ``make port-signoff
THREADS=6``, which recorded its figures in ``runs/signoff.csv``. The
partition took 53 minutes from synthesis to its views and its whole
sign-off run 15 minutes, beside other runs on the same machine.

.. code-block:: text

   SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run on the same build, made without ``--record``, gave the
same figures and failed only its record check (``power_mw: 19.004, recorded
as 26.088``), as it must after a change that moves the power.

The partition's power went from 26.07 mW (release 1.1, run W1) to 19.00 mW,
under its goal of 21.0 mW. ``make power-breakdown`` on the run:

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

   class (command's split)  release 1.1  release 2.0
   clock network                  6.108        5.019
   sequential                     8.510        6.619
   combinational                  4.748        4.694
   macro                          6.703        2.672
   leakage                        0.188        0.205

The register file's clock pins draw 1.52 mW (5.55 mW in release 1.1) at
enables of 26.7% and 28.3%, and the macro class fell by 4.03 mW, as the
specification's section on power expected (4.0 mW). The units with register
gates (credit ledger, error counters, header extractor, register slice and
filters) draw 2.63 mW less, and the shared clock tree 0.15 mW less, above the
section's 1.4 mW, because most gated groups load in few cycles.

The other figures against release 1.1 (run E4's sign-off run of
``rltc_port_eco1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (W2)
   * - Setup, func SS
     - +4.8 ps
     - +4.0 ps
   * - Hold, func FF / shift FF
     - +8.0 / +8.7 ps
     - +6.8 / +6.8 ps
   * - Clock skew (sign-off clock check)
     - 127.1 ps
     - 168.9 ps
   * - ``prt_clk`` insertion at SS (flow's report)
     - 183.4 to 206.6 ps
     - 206.8 to 255.1 ps
   * - Clock-pin slew
     - 22.3 ps
     - 20.0 ps
   * - Static IR drop
     - 0.38%
     - 0.45%
   * - Routed utilization
     - 49.7%
     - 49.9%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - LEF
     - 
     - equal to release 1.1's byte for byte

Setup and hold are met at every corner, but both are below release 1.1's
margins (0.8 ps of setup at SS and 1.2 ps of hold at FF), which the plan does
not allow to be given away. The gated subtrees make the ``prt_clk`` tree
deeper and wider (skew 48.3 ps against 23.2 ps at SS in the flow's report).
Neither was mended in this run. The new mutant survivor is the register
file's write enable stuck at 1, which the gate hides while ``scan_en`` is low;
the crossing buffer's unit bench catches it with the gates held open.

Trial top
---------

A trial top was built on release 2.0's RTL with release 1.1's partition views
(``make top-backend TOP_THREADS=4 TOP_ROUTE_THREADS=12`` in a build folder of
its own, with the views of run E4 kept by ``make -o``), to judge the bank
gates in a layout before the partition's views existed. Its first attempt
stopped at the clock tree stage because the partition's chain report was not
in that folder; it was copied from run E4 and the run went on. It routed with
no violation, and the flow's own report after the finish gave:

.. code-block:: text

   slow max: worst slack 110.8 ps, total negative slack 0.0 ps, 0 failing endpoints
   slow min: worst slack 33.8 ps, total negative slack 0.0 ps, 0 failing endpoints
   fast max: worst slack 481.6 ps, total negative slack 0.0 ps, 0 failing endpoints
   fast min: worst slack 5.1 ps, total negative slack 0.0 ps, 0 failing endpoints

Its power alone was judged, by ``signoff run signoff/rltc_top.toml --only
power`` on that build folder with run W2's partition run beside it:

.. code-block:: text

   PASS  power        8 of 8 items passed, 157 s
   figures: power_mw=52.436

With ``--only power`` the partitions count only what their Liberty views
state, which is nothing, so 52.44 mW is the top's own power (87.98 mW in
release 1.1). Its macro class fell from 67.23 to 33.72 mW, the banks' clock
pins gated at 17.3%. Adding four partitions at run W2's 19.00 mW gives
about 128.4 mW against the goal of 145 mW. That sum is the project's
arithmetic, not the command's figure, which only a whole run of the top on
this partition's views gives. The trial top is not a release: the top must
be built again on this partition's views, and its clock tree report was not
run on it.

Own checks of the partition
---------------------------

``make port-four-state``, ``make port-scan-shift`` and ``make
port-hold-buffers`` ran on the routed partition of run W2 (three threads):

.. code-block:: text

   four-state: rltc_port: 39700 samples, 0 unknown
   four-state: rltc_port: 1101 summaries taken, 1101 expected, 0 differ
   FOUR-STATE PASS
   SCAN SHIFT PASS
   func   fast     911           66.41          5942.9         1.12       12.0           0
   port-hold-buffers: PASS, report in build/rltc_port/hold_buffers.tsv

The partition holds 911 hold buffers, 1.12% of its cell area (728 and 0.90%
in release 1.1), under its 8%.

What was not run
----------------

The cell report and flat timing need a top built on this partition and were
not run, and nothing of the top of release 2.0 was signed off.
