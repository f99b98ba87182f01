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

The top was built on commit ``b51019b`` from 18:25 UTC, with
``make top-global-route`` and then ``make top-finish`` at the thread counts of
the README (four, with detailed routing on twelve). The checkout moved to
``c869fb5`` and ``03e03c0`` before the tree and routing steps, whose stamps
took the scripts as they then stood. The run was paused for eleven minutes
during the placement's repair, while the chain-end fix was tried.

The tree step moved 19 leaf buffers, the farthest from 43.8 um, and ended
chain 7 on both stages of the reset-state synchronizer::

    [INFO FLW-1044] 19 leaf buffers moved to their registers' centre, the farthest from 43.8 um (reach 10 um).
    [INFO FLW-0828] Chain 7 ends on u_top_regs.u_prt_reset_state.stage1\[0\]$_DFF_P_ and u_top_regs.u_prt_reset_state.stage2\[0\]$_DFF_P_, clocked through scan_end_clock_7 behind lockup scan_lockup_7_end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run F1
     - Run F2
   * - Tree, setup / hold on estimated wires
     - +50.7 / +7.8 ps
     - +47.8 / +7.8 ps
   * - Global routing, setup / hold after its repair
     - +21.6 / +10.0 ps, no overflow
     - +30.4 / +10.0 ps, no overflow
   * - Detailed routing, violations after each pass
     - 18,056, 2,309, 1,549, 68, 10, 10, 0 (90 min)
     - 17,851, 2,508, 1,512, 57, 5, 5, 0 (87 min)
   * - ECO on the extracted routes
     - not run
     - ``place17133/A`` 323.3 ps at SS before, no slew violation after
       ``place17134`` went from BUFx3 L to SL
   * - Flow's final report, slow max / slow min / fast max / fast min
     - +103.6 / +33.9 / +499.9 / +6.0 ps
     - +103.9 / +32.5 / +505.6 / +2.6 ps
   * - Instances, SLVT, hold buffers, clock tree cells
     - 45,546, 11.6%, 1,686, 2,015
     - 45,505, 11.7%, 1,661, 2,025

The ECO stage's report::

    before: slew violations 1, capacitance violations 0, worst setup 32.9 ps, worst hold 2.6 ps
    round 1: place17134 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R (slew or capacitance)
    round 2: place17134 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_SL (slew or capacitance)
    after: slew violations 0, capacitance violations 0, worst setup 32.9 ps, worst hold 2.6 ps

The ECO stage of this run wrote the routed database from the session in
which it had extracted the wires, and extraction drops the router's patches
from the database in memory. The final DEF of run F2 has no patch, where run
F1's has 78,254, and the sign-off run found the layout broken by it (below).
The stage now applies its swaps in a session of its own (commit ``afb5b01``),
and on run F1's routed database that kept all 78,254 patches. The top has not
been routed again with it.

The project's own checks on the routed top
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make top-clock-tree``
     - FAIL on the clock-pin slew at TT alone: 2 of 8,585 pins over 60 ps,
       worst 76.8 ps (run F1: 27 pins, worst 130.0 ps)
   * - ``make top-hold-buffers``
     - PASS: 1,661 hold buffers, 121.09 um\ :sup:`2`, 1.77% of 6,856.2
       um\ :sup:`2` in every mode and corner (limit 10%)
   * - ``make flat-timing``
     - PASS in both modes at SS and FF: functional setup +5.0 ps at SS
       (inside a partition) and hold +2.6 ps at FF; the capture-to-partition
       paths meet setup by 577.9 ps at SS and hold by 29.3 ps at FF, with a
       capture lag of 0.2 to 10.7 ps at FF; no endpoint fails, the four scan
       paths that failed in run F1 included
   * - ``make top-scan-shift``
     - PASS: 8 chains of 4,277 flops through the top and all four
       partitions, 34,216 scan flops, none renamed
   * - ``make top-four-state``
     - PASS: 35,800 samples with no unknown, the sequencer armed
       (SEQ_STATUS 00000010) and every port's STATUS 00000000 after its
       reset
   * - ``make cell-report``
     - PASS
   * - ``make top-floorplan-check``
     - PASS after the wire count was mended (below)
   * - ``make handoff``, ``make handoff-check``
     - PASS, with the manifest naming run F1 for the partition and run F2
       for the top; every session of the load test passed, the top's
       netlist sessions at every corner in both modes included

The hold-buffer report (``make top-hold-buffers``, written by
``scripts/report_hold_buffers.tcl``, one session for each mode and corner)::

    mode   corner   hold_buffers  hold_area_um2  cell_area_um2  share_pct  worst_hold_ps  hold_violations
    func   slow     1661          121.09         6856.2         1.77       32.5           0
    func   typical  1661          121.09         6856.2         1.77       18.0           0
    func   fast     1661          121.09         6856.2         1.77       2.6            0
    shift  slow     1661          121.09         6856.2         1.77       41.5           0
    shift  typical  1661          121.09         6856.2         1.77       18.1           0
    shift  fast     1661          121.09         6856.2         1.77       2.6            0

The clock tree report::

    PASS slow core_clk skew through the hierarchy with the banks' clock pins: 69.3 ps, 344.3 to 413.6 ps (limit 100 ps at SS and FF)
    PASS slow core_clk insertion from the pin to the deepest register: 413.6 ps (limit 595 ps)
    PASS fast core_clk skew through the hierarchy with the banks' clock pins: 50.4 ps, 223.1 to 273.4 ps (limit 100 ps at SS and FF)
    PASS fast u_qp_checker0 bank hold: worst 18.4 ps at the bank inputs, 0 hold buffers drive them (at least 0 ps, no buffer)
    PASS fast u_qp_checker1 bank hold: worst 17.4 ps at the bank inputs, 0 hold buffers drive them (at least 0 ps, no buffer)
    PASS fast prt_clk1 capture lag: 281 capture registers from 146.3 to 151.7 ps, 1.0 ps after the partition's latest register, at most 24.7 ps after its earliest (limit 0 to 40 ps at FF)
      slew 76.8 ps at u_top_regs.u_prt_reset_state.stage1[0]$_DFF_P_/CLK
      slew 73.8 ps at u_top_regs.u_prt_reset_state.stage2[0]$_DFF_P_/CLK
    FAIL typical clock-pin slew: worst 76.8 ps at u_top_regs.u_prt_reset_state.stage1[0]$_DFF_P_/CLK, 2 of 8585 pins over (limit 60 ps)

The leaves of group ``core_3`` are mended. The two pins left are the two
stages at chain 7's end, which the end's clock mux (``scan_end_clock_7``,
AO22x1, beside the second stage at x = 131.9 um) drives over 39 um of wire
to the first stage at x = 93.0 um. The stitching script now stands the first
stage beside the second (commit ``3f5c3e5``); stitched again on run F2's
placed top, the first stage moved to 1.35 um from the second, and no cell
moved more than 1.4 um in the legalization. The top has not been rebuilt
with it.

``make top-floorplan-check`` first failed on the routed top with 221 wire
segments on M1 to M4 inside the keep-out. Every one lay on M5 or M6: the
count took each point of a routed path to lie on the path's first layer,
though OpenROAD writes a path that climbs through vias as one. The count now
follows the layer at each via, and finds none. Its test had planted its wires
on the first net whose path starts on M2, which run F2 has none of, so the
planted wires now go ahead of the first M2 path, and the test catches them.

Sign-off of the top
-------------------

``make top-signoff THREADS=6`` (the whole run with ``--record``) at commit
``a1d1d61``, from 22:03 to 23:14 UTC::

    PASS  slack        36 of 36 items passed, 647 s
    PASS  electrical   13 of 13 items passed, 639 s
    PASS  crossings    12 of 12 items passed, 674 s
    FAIL  lvs          6 of 7 items passed, 1148 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 481.656 2.043 um, on M2 at 214.314 117.063 um, on M2 at 320.334 117.135 um, on M2 at 128.814 130.797 um, on M2 at 266.196 169.677 um and 8 more
    FAIL  routing      5 of 21 items passed, 1718 s
            fail rules/Min_Area/M2: 23412 in .../routing/violations.txt: _00003_ at 135.189 178.353 um, _00004_ at 131.301 171.405 um, _00005_ at 130.329 170.829 um and 23409 more
    FAIL  clocks       23 of 25 items passed, 2362 s
            fail slew/func/TT: 76.777 ps (at most 60), u_top_regs.u_prt_reset_state.stage1[0]$_DFF_P_/CLK; 2 of 8524 pins over
            fail slew/shift/TT: 76.777 ps (at most 60), u_top_regs.u_prt_reset_state.stage1[0]$_DFF_P_/CLK; 2 of 8524 pins over
    PASS  exceptions   3 of 3 items passed, 2363 s
    PASS  mutants      2 of 2 items passed, 3590 s
    FAIL  drc          2 of 9 items passed, 4242 s
            fail rule/V1.M2.EN.2: 29370 of 'enclosure of V1 by M2 on one side : 5nm' at (350.04, 170.60) in rltc_top, (349.14, 172.92) in rltc_top, (346.83, 170.60) in rltc_top and 29367 more; stock blocks have none
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rltc_top (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The routing check also counted 3,000 Corner_Spacing markers on M3 and smaller
numbers in eleven more rules, and the deck 2,341 M3.S.6, 398 M2.S.6, 23
V1.S.3, 3 M2.S.2 and 2 M4.S.2 markers. All of them, and the 13 wires of
gds/wires, come from the router's patches that the ECO stage dropped; the same
checks passed on run F1's top (probes above). Every other check passed,
lock, size, placement, structure, design, grid, equiv, bench, parasitics,
corners, macros, power, coverage, gatesim, ir, rtl, sdc, constrained and
levels included.

.. list-table::
   :header-rows: 1

   * - Figure (top sign-off run)
     - Run F2
     - Limit
   * - Setup slack, func SS / TT / FF
     - +32.9 / +285.5 / +357.7 ps
     - 0
   * - Setup slack, shift SS / TT / FF
     - +335.2 / +513.5 / +605.6 ps
     - 0
   * - Hold slack, func SS / TT / FF
     - +29.1 / +18.0 / +2.6 ps
     - 0
   * - Hold slack, shift SS / TT / FF
     - +32.5 / +18.0 / +2.6 ps
     - 0
   * - Clock-pin slew at TT
     - 76.8 ps (2 pins over)
     - 60 ps
   * - Static drop, worst rail
     - 1.01% (7.07 mV)
     - 1.5%
   * - Power on the workload at TT
     - 191.8 mW, of which 173.6 mW in the banks
     -
   * - Die area (goal at most 105,200 um\ :sup:`2`)
     - 104,670 um\ :sup:`2`
     -
   * - Synthesized cells
     - 39,724
     -

The run recorded the top's figures in ``runs/signoff.csv``, in place of run
T8's. No release run was made on the top, since its whole run fails.

What remains
------------

* The top must be routed again, so that the ECO stage keeps the router's
  patches, and rebuilt from its tree step, so that the chain end's
  synchronizer stands together. A rebuild from the tree step with both fixes
  was started at 22:31 (by its log) in the same build folder: its tree step moved 20 leaf
  buffers and ended chain 7 on both stages again (setup +47.8 ps and hold
  +7.8 ps on estimated wires, the latest ``reg_clk`` register at 395.6 ps at
  SS where run F2's came at 421.2 ps), and its global routing ended without
  overflow at +20.6 ps setup and +10.0 ps hold. It was not routed in detail
  before this record was written; run F3 routed it (see its record).
* ``make signoff`` has not run end to end from a clean checkout without a
  fault, and ``make release`` has not run on the top.
