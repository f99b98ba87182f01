Run F2: the top rebuilt on run F1's partition
=============================================

Run F2 rebuilt the top from synthesis to GDS in the build folder of run F1,
whose partition it kept: no input of a partition stage changed, so every
partition stage passed on its stamps, and the partition is run F1's. It took
run F1's misses at the top one class at a time, each at its cause, and
tried each fix first on run F1's own databases.

.. list-table::
   :header-rows: 1

   * - Miss of run F1
     - Cause
     - Fix
     - Commit
   * - The routed netlist is not legal Verilog; rtl, structure, crossings,
       equiv, power, ir and parasitics stop on it
     - the capture band's 2,248 delay buffers were named like their output
       nets
     - the nets are named ``${name}_delay_$stage``
     - ``2ffc220``
   * - Setup in func mode, -591.1 ps at SS at four capture registers' SI pins
     - the chain link from the lockup latch ``scan_lockup_6_1`` on core_clk
       into the capture registers on prt_clk0 was timed as a synchronous
       path, since the SI pin's default setup arc in the cell's Liberty has
       no condition on SE
     - the functional constraints bound every link between core_clk or
       reg_clk and the port clocks, and between the ports, like any other
       crossing (``set_max_delay -ignore_clock_latency`` with ``set_false_path
       -hold``)
     - ``b51019b``
   * - 27 clock pins over 60 ps of slew at TT, worst 130.0 ps
     - two leaf buffers of group ``core_3`` stood 31 and 37 um east of their
       registers
     - leaf buffers farther than 10 um from their registers' centre move to
       it before the upper tree is built (``CLOCK_LEAF_REACH``)
     - ``b51019b``
   * - One pin over the 320 ps slew limit at SS, ``place16552/A`` at 329.8 ps
     - a BUFx5 L driving 166 um of wire; global routing had estimated it
       under the limit less the margin
     - an ECO stage on the routed database swaps the drivers of violating
       nets, and cells on failing setup paths, to a faster flavor of the same
       layout (``flow/rltc_top/route_eco.tcl``)
     - ``5734be3``
   * - Found by the probes below: the crossing check fails the synchronizer
       of port 0's reset state at the top
     - chain 7 ended on its second stage, so the end lockup loaded the first
     - where a chain ends on a synchronizer's pair, the end lockup goes ahead
       of the pair and both stages take the chain end's clock
     - ``c869fb5``
   * - Found by the probes below: the crossing entry for the PCS inputs in
       shift mode matches nothing
     - the crossing check searches functional mode alone
     - the entry is removed
     - ``c869fb5``

Probes on run F1's databases
----------------------------

Each fix was judged on run F1's routed top before the rebuild, with the
sign-off command's own checks (``signoff run --only``, each with its own
``--out``). For the checks that read the netlist, a scratch copy of F1's final
database had its 2,248 clashing nets renamed as the mended band script names
them. With the new functional constraints, on F1's database as built::

    FAIL  slack        36 of 37 items passed, 419 s
            fail pending/setup/func/*: nothing fails under the pending row rltc_top:slack:setup/func/*: remove the row
    PASS  exceptions   3 of 3 items passed, 2284 s
    FAIL  clocks       23 of 25 items passed, 2286 s
            fail slew/func/TT: 129.99 ps (at most 60), u_qp_checker0.stage3_psn[6]$_DFF_P_/CLK; 27 of 8524 pins over
    PASS  sdc          25 of 25 items passed, 2288 s
    PASS  constrained  19 of 19 items passed, 2300 s
    PASS  levels       1 of 1 items passed, 0 s

The path from ``scan_lockup_6_1`` now meets its 941 ps bound by 554.5 ps at
SS. On the renamed copy::

    FAIL  structure    7 of 8 items passed, 72 s       (only the stale pending row)
    FAIL  equiv        6 of 7 items passed, 81 s       (only the stale pending row)
    FAIL  rtl          6 of 7 items passed, 235 s      (only the stale pending row)
    OPEN  crossings    11 of 13 items passed, 292 s
            fail reset/prt_rst_n0: prt_rst_n0 to u_top_regs.u_prt_reset_state.stage1[0]: stage 1 of 2 (u_top_regs.u_prt_reset_state.stage1[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_end, u_top_regs.u_prt_reset_state.stage2[0]
            fail static/pcs*: pcs*: matches no crossing that an earlier entry has not taken
    PASS  gatesim      20 of 20 items passed, 228 s
    FAIL  power        8 of 9 items passed, 295 s      (only the stale pending row; 191.77 mW)
    FAIL  parasitics   3 of 4 items passed, 368 s      (only the stale pending row)
    FAIL  ir           2 of 3 items passed, 662 s      (only the stale pending row; 1.011%)
    PASS  lvs          7 of 7 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 2656 s

The two crossing failures led to the last two fixes of the table. Stitching
run F1's placed top again with the mended chain-end script put chain 7's end
lockup ahead of ``u_top_regs.u_prt_reset_state.stage1[0]``, with both stages
on ``scan_end_clock_7_out``.

The ECO stage, run alone on F1's routed database before its fillers
(``make top-route-eco`` on a scratch build folder)::

    before: slew violations 1, capacitance violations 0, worst setup 28.6 ps, worst hold 6.0 ps
    round 1: place16553 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_R (slew or capacitance)
    round 2: place16553 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_SL (slew or capacitance)
    cells swapped to a faster flavor: 2
    after: slew violations 0, capacitance violations 0, worst setup 28.6 ps, worst hold 6.0 ps

Its first form added a buffer and routed the touched nets again: the
incremental global route and the detailed route that followed started again
from every net (482,831 violations a fifth of the way through the first
pass, against 3,041 in run F1's own routing), and the run was stopped.

The early run of the top's constraints on the synthesized netlist, which CI
makes, then found the four new bounds matching no path, since the netlist
has no chain yet::

    FAIL  exceptions   2 of 3 items passed, 1921 s
            fail paths: 4 of 30 exceptions match no path in any mode: set_max_delay at constraints/rltc_top_func.sdc:122, set_false_path at constraints/rltc_top_func.sdc:124, set_max_delay at constraints/rltc_top_func.sdc:126, set_false_path at constraints/rltc_top_func.sdc:128

The command's own notes on early runs say that with unstitched chains it does
not judge whether exceptions match a path, so the item stands in
``signoff/pending`` as an early row with a 'tool:' reason. The whole run
judges the same bounds on the routed top.

The partition
-------------

The partition's release run on this build folder (``signoff run
signoff/rltc_port.toml --release -j 4``, 44 minutes, beside the top's tree
and global routing)::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_words_per_cycle=1 synth_cells=37906 die_area_um2=12974 core_area_um2=12486 cell_area_um2=5914.9 wire_length_um=2.29e+05 power_mw=26.088 period_ns=0.94118 setup_slack_ns=0.005016 hold_slack_ns=0.008028 timed_endpoints=32522 exceptions=24 excepted_endpoints=15301 max_delays_ns=13.741
    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
-------

@@TOP
