Run W1: power breakdown of release 1.1
======================================

Run W1 ran ``make power-breakdown`` on the two sign-off runs of release 1.1
that run E4 made (``rltc_port_eco1`` and ``rltc_top_eco1``, commit
``3021cd9``), with the routed netlists of that build, at commit ``94ae98c``
of the script. It rebuilt nothing. Every sum matched the sign-off command's
figures within 0.001 mW:

.. code-block:: text

   power-breakdown: PASS, rltc_port 26.0689 mW in 17 rows
   power-breakdown: PASS, rltc_top 192.2622 mW in 18 rows

The figures below are what the specification's section on power derives its
goals from.

Partition
---------

Leakage is its own class here, so the other classes hold internal and
switching power. The macro class includes the register file's fixed 1.0 mW.

.. code-block:: text

   unit                 cells  clock  sequential  combinational  macro  leakage  total
   u_crossing_buffer     1458  0.298       0.331          0.110  6.574    0.131  7.445
   u_credit_ledger      13556  1.400       2.914          0.771  0.000    0.018  5.103
   u_crc_unit            8021  0.343       1.244          2.361  0.000    0.003  3.951
   (shared clock tree)    333  3.131       0.000          0.000  0.000    0.008  3.140
   u_header_extract      3929  0.474       1.234          0.256  0.000    0.005  1.968
   u_delineator          1946  0.048       0.763          0.849  0.000    0.002  1.662
   u_summary_writer      2056  0.093       0.591          0.078  0.000    0.004  0.766
   u_error_counters      2680  0.224       0.496          0.005  0.000    0.007  0.731
   u_pcs_stage            789  0.000       0.499          0.113  0.000    0.000  0.612
   u_regs                1722  0.067       0.208          0.011  0.000    0.002  0.286
   glue                  1216  0.000       0.131          0.149  0.000    0.002  0.282

   instance                             power  fixed  clock pins  clock share  inputs high
   u_crossing_buffer.u_regfile.u_macro  6.703  1.000       5.546       82.7 %  ren_in 28.32 %, wen_in 26.68 %

The clock network class (6.11 mW) is mostly the 466 clock buffers and the
switching of the clock nets. The flops' own clock-pin power, about 7.8 mW, is
in the sequential class. The largest register groups that hold while
clocked are the error counters (380 flops), the credit ledger's blocks seen,
required credits, limits and latest counts (180 flops each) and its ages (45
flops). The script bounds each group's saving from above and below, because
the activity file gives toggle rates and not the cycles in which a group
loads.

Top
---

Each partition counts with the power of its own run (26.07 mW), and the
macro class includes each bank's fixed 1.5 mW.

.. code-block:: text

   unit                  clock  sequential  combinational   macro  leakage   total
   u_qp_checker0          1.84        2.20           0.47   33.62     1.06   39.20
   u_qp_checker1          1.75        2.20           0.49   33.61     1.06   39.10
   u_port0 to u_port3     6.19        8.51           4.72    6.57     0.19   26.17 (each)
   u_pcs_capture0 to 3    0.54        0.37           0.01    0.00     0.00    0.93 (each, 0.86 for 0)
   (shared clock tree)    3.43        0.00           0.00    0.00     0.01    3.45
   u_sequencer            0.46        0.95           0.01    0.00     0.01    1.43
   u_top_regs             0.21        0.29           0.03    0.00     0.01    0.54
   u_event_fifo           0.03        0.11           0.01    0.00     0.04    0.19

Every one of the sixteen banks draws 4.32 to 4.35 mW, of which 2.69 mW is its
clock pin (1.345 pJ an edge) and 1.5 mW its fixed power. Its ``ce_in`` is
high in 17.28% of the workload and its ``we_in`` in 10.20%. All sixteen banks
show the same duties, which was not looked into.

What was not checked
--------------------

The partition's figure at the top is its own workload's, not the top
workload's activity. The register groups' savings are bounds, and the cost of
the clock buffers behind each gate is left out. The unit of a cell without
hierarchy in its name is found from its loads and drivers, which leaves 0.28
mW in the partition as glue.
