Run F3: the top routed again with both mends of run F2
======================================================

Run F3 took the top of run F2 again from its tree step, in the same build
folder, on run F1's partition, with the two mends that run F2's whole
sign-off run called for:

.. list-table::
   :header-rows: 1

   * - Miss of run F2
     - Cause
     - Fix
     - Commit
   * - routing (23,412 Min_Area markers on M2 and others), drc (32,137
       deck markers), lvs gds/wires (13 shapes missing from the GDS)
     - the ECO stage wrote the routed database from the session in which it
       had extracted the wires, and extraction drops the router's patches
     - the ECO stage measures and chooses its swaps in one session and
       applies them in another that never extracts
     - ``afb5b01``
   * - clocks, slew at TT: 2 pins over 60 ps, worst 76.8 ps at the two
       stages of the reset-state synchronizer at chain 7's end
     - the end's clock mux stood beside the second stage and drove 39 um of
       wire to the first
     - the stitching script stands the first stage beside the second
     - ``3f5c3e5``

The tree step and global routing ran at commit ``3f5c3e5``'s scripts (the
tree step from 22:31 UTC on 2026-12-21, its log closing at 22:45 and the shift hold repair at 22:48), and detailed routing, the ECO stage
and the finishing steps at ``03c6add`` from 23:55 UTC, with
``make top-finish PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12
THREADS=4``. Before it started, the stage stamps were compared by content:
only the inputs of detailed routing had changed (the two ECO scripts), so no
earlier stage and no partition stage ran again.

The tree step::

    [INFO FLW-1044] 20 leaf buffers moved to their registers' centre, the farthest from 43.8 um (reach 10 um).
    [INFO FLW-0828] Chain 7 ends on u_top_regs.u_prt_reset_state.stage1\[0\]$_DFF_P_ and u_top_regs.u_prt_reset_state.stage2\[0\]$_DFF_P_, clocked through scan_end_clock_7 behind lockup scan_lockup_7_end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run F2
     - Run F3
   * - Tree, setup / hold on estimated wires
     - +47.8 / +7.8 ps
     - +47.8 / +7.8 ps
   * - Global routing, setup / hold after its repair
     - +30.4 / +10.0 ps, no overflow
     - +20.6 / +10.0 ps, no overflow
   * - Detailed routing, violations after each pass
     - 17,851, 2,508, 1,512, 57, 5, 5, 0 (87 min)
     - 18,227, 2,355, 1,587, 38, 1, 1, 0 (85 min)
   * - ECO on the extracted routes
     - ``place17134`` BUFx3 L to SL for slew
     - nothing to mend: no slew or capacitance violation, worst setup
       +14.8 ps and hold +1.6 ps in its own timing
   * - Router's patches in the final DEF
     - none (dropped)
     - 80,055 ``RECT`` patches
   * - Flow's final report, slow max / slow min / fast max / fast min
     - +103.9 / +32.5 / +505.6 / +2.6 ps
     - +98.9 / +33.1 / +496.6 / +1.6 ps
   * - Instances, SLVT, hold buffers, clock tree cells
     - 45,505, 11.7%, 1,661, 2,025
     - 45,517, 11.7%, 1,681, 2,016

The ECO stage's report (``5_2_route_eco.rpt``)::

    # rltc_top ECO on the routed database (flow/rltc_top/route_eco.tcl)
    before: slew violations 0, capacitance violations 0, worst setup 14.8 ps, worst hold 1.6 ps
    nothing to repair; the routed database is left as it is

So the second session of the stage did not run a swap on this run, and the
keeping of the patches through a swap rests on the probe of run F2's record
(every one of run F1's 78,254 patches kept).

The project's own checks on the routed top
------------------------------------------

Each ran by itself with ``make`` at ``03c6add``, beside the sign-off run,
from 01:34 to 02:27 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make top-clock-tree``
     - PASS: clock-pin slew at TT worst 37.9 ps at
       ``u_qp_checker0.stage2_length[11]$_SDFF_PP0_/CLK``, 0 of 8,585 pins
       over 60 ps (run F2: 76.8 ps, 2 pins); core_clk skew through the
       hierarchy with the banks 76.9 ps at SS (342.9 to 419.8 ps) and
       57.4 ps at FF; insertion 419.8 ps; bank hold at FF +17.6 and
       +17.0 ps with no buffer; capture lag 1.2 to 3.9 ps after the
       partition's latest register at FF; port clock insertion 237.0 to
       241.4 ps at SS
   * - ``make top-hold-buffers``
     - PASS: 1,681 hold buffers, 122.54 um\ :sup:`2`, 1.79% of 6,857.0
       um\ :sup:`2` in every mode and corner (limit 10%)
   * - ``make flat-timing``
     - PASS in both modes at SS and FF: functional setup +5.0 ps at SS
       (inside a partition), hold +1.6 ps at FF; capture-to-partition paths
       +578.6 ps setup at SS and +29.5 ps hold at FF, capture lag 0.4 to
       10.7 ps at FF
   * - ``make top-scan-shift``
     - PASS: 8 chains of 4,277 flops through the top and all four
       partitions, 34,216 scan flops, 256 bits compared a chain
   * - ``make top-four-state``
     - PASS: the sequencer armed (SEQ_STATUS 00000010), 1,500 words on every
       port, 2,216 summaries taken by the checkers, 216 records written, no
       unknown control output
   * - ``make cell-report``
     - PASS: 45,517 top instances, SLVT 11.70%, widest channel 11.80 um,
       partition utilization 49.7%
   * - ``make top-floorplan-check``
     - PASS on the floorplan and routed databases
   * - ``make handoff``, ``make handoff-check``
     - PASS, with the manifest naming run F1 for the partition and run F3
       for the top; every session of the load test passed
   * - ``make top-picture-routed``
     - the README's picture, from this run

The hold-buffer report (``make top-hold-buffers``, written by
``scripts/report_hold_buffers.tcl``, one session for each mode and corner)::

    mode   corner   hold_buffers  hold_area_um2  cell_area_um2  share_pct  worst_hold_ps  hold_violations
    func   slow     1681          122.54         6857.0         1.79       33.1           0
    func   typical  1681          122.54         6857.0         1.79       18.2           0
    func   fast     1681          122.54         6857.0         1.79       1.6            0
    shift  slow     1681          122.54         6857.0         1.79       42.6           0
    shift  typical  1681          122.54         6857.0         1.79       22.9           0
    shift  fast     1681          122.54         6857.0         1.79       7.1            0

Sign-off of the top
-------------------

The five rows of run F2's misses (``rltc_top:routing``,
``rltc_top:lvs:gds/wires``, ``rltc_top:drc``, ``rltc_top:clocks:slew/*/TT``
and ``top_clock_tree``) were taken out of ``signoff/pending`` before the
run, since a row under which nothing fails fails the run. Only the early
'tool:' row stays. ``make top-signoff THREADS=6`` (the whole run with
``--record``) at commit ``03c6add`` with those rows out (committed after it
as ``3e350c7``), from 01:39 to 02:56 UTC::

    PASS  slack        36 of 36 items passed, 601 s
    PASS  ir           2 of 2 items passed, 1135 s
    PASS  lvs          7 of 7 items passed, 1162 s
    PASS  routing      6 of 6 items passed, 1346 s
    PASS  clocks       25 of 25 items passed, 2504 s
    PASS  exceptions   3 of 3 items passed, 2504 s
    PASS  mutants      2 of 2 items passed, 3854 s
            note: survivor 21 (all): rtl/rltc_clock_gate.v:10: u_port2.g_filter[0].g_present.u_filter.g_config_gate[0].u_gate.clk inverted at pin CLK of u_port2.g_filter[0].g_present.u_filter.g_config_gate[3].u_gate.u_icg
            note: survivor 109 (control): rtl/rltc_event_fifo.v:63: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_event_fifo.dropped_low_full
    PASS  drc          3 of 3 items passed, 4544 s
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
            note: 176767 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_qp_updates_per_cycle=2 synth_cells=39724 die_area_um2=1.0467e+05 core_area_um2=1.0313e+05 cell_area_um2=6857 wire_length_um=5.0504e+05 power_mw=191.76 period_ns=0.94118 setup_slack_ns=0.014805 hold_slack_ns=0.001568 timed_endpoints=46767 exceptions=31 excepted_endpoints=22708 max_delays_ns=16.941
    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well: lock, placement, size, design, structure,
grid, equiv, bench, parasitics, electrical, corners, crossings, macros,
coverage, power, rtl, gatesim, sdc, constrained and levels. The deck's
window draw is the command's own: it judged 219 of the 1,092 windows of the
die in this run, and the release run draws its own.

.. list-table::
   :header-rows: 1

   * - Figure (top sign-off run)
     - Run F2
     - Run F3
     - Limit
   * - Setup slack, func SS / TT / FF
     - +32.9 / +285.5 / +357.7 ps
     - +14.8 / +287.7 / +360.1 ps
     - 0
   * - Setup slack, shift SS / TT / FF
     - +335.2 / +513.5 / +605.6 ps
     - +330.4 / +499.3 / +589.6 ps
     - 0
   * - Hold slack, func SS / TT / FF
     - +29.1 / +18.0 / +2.6 ps
     - +28.5 / +18.2 / +1.6 ps
     - 0
   * - Hold slack, shift SS / TT / FF
     - +32.5 / +18.0 / +2.6 ps
     - +33.1 / +18.2 / +1.6 ps
     - 0
   * - Clock-pin slew at TT (``make top-clock-tree``)
     - 76.8 ps, 2 pins over
     - 37.9 ps, none over
     - 60 ps
   * - Static drop, worst rail
     - 1.01% (7.07 mV)
     - 1.01% (VSS 7.07 mV, VDD 7.04 mV)
     - 1.5%
   * - Power on the workload at TT
     - 191.8 mW
     - 191.8 mW
     -
   * - Die area (goal at most 105,200 um\ :sup:`2`)
     - 104,670 um\ :sup:`2`
     - 104,670 um\ :sup:`2`
     -
   * - Routing, DRC, LVS
     - failed (dropped patches)
     - passed
     -

The worst setup path at SS, +14.8 ps, runs inside the sequencer on
``core_clk``, from ``u_sequencer.upcoming_match[11]`` to
``u_sequencer.upcoming_payload_q[34]``: 882.7 ps of data through twelve
cells, with the launching register on group ``core_8``'s branch (380.2 ps)
and the capturing one on group ``core_10``'s (330.8 ps), so the path loses
49.4 ps of skew between the two groups, of which 17.0 ps come back as
reconvergence pessimism. Run F2's worst path at SS was
18.1 ps better. The slack is positive, and the ECO stage, which swaps cells
only on failing paths, had nothing to do.

The whole run recorded the top's figures in ``runs/signoff.csv`` in place of
run F2's.

Release runs
------------

The partition's release run on this build folder (``signoff run
signoff/rltc_port.toml -D build=build -j 4 --release``, 01:46 to 02:26 UTC,
beside the top's run)::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_words_per_cycle=1 synth_cells=37906 die_area_um2=12974 core_area_um2=12486 cell_area_um2=5914.9 wire_length_um=2.29e+05 power_mw=26.088 period_ns=0.94118 setup_slack_ns=0.005016 hold_slack_ns=0.008028 timed_endpoints=32522 exceptions=24 excepted_endpoints=15301 max_delays_ns=13.741
    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run at commit ``3e350c7``, with the figures of the whole
run recorded in ``runs/signoff.csv`` (``signoff run signoff/rltc_top.toml -D
build=build -j 12 --release``, 02:57 to 03:39 UTC)::

    PASS  slack        36 of 36 items passed, 337 s
    PASS  routing      6 of 6 items passed, 899 s
    PASS  lvs          7 of 7 items passed, 1200 s
    PASS  clocks       25 of 25 items passed, 2141 s
    PASS  drc          3 of 3 items passed, 2575 s
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
            note: 176767 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed as in the whole run. Both levels pass their release
runs on this build folder, and this is release 1.0.

Since the deck judges a sample of windows, it was run once more on another
draw (``signoff run signoff/rltc_top.toml -D build=build -j 8 --only drc
--seed 2``, 03:57 to 04:40 UTC), which is no sign-off run::

    PASS  drc          3 of 3 items passed, 2635 s
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
            note: 173428 markers lie in 18 rules that stock blocks break too, and are not judged

The two draws found different counts of unjudged markers, so they took
different windows; how many windows they share was not read. The rest of the
die's windows have not been run through the deck.

What remains
------------

* ``make signoff`` has not run end to end from a clean checkout without a
  fault. Run F1 did, with two steps made again by hand; runs F2 and F3
  rebuilt the top in run F1's build folder, and run F3 ran each of the
  top's steps by itself.
* The early run of the top's constraints, with the partition's views built,
  still finds the four scan-link bounds matching no path on the synthesized
  netlist under signoff 1.6d (its exceptions check, 1,019 s, the same four
  lines), and the 'tool:' row stays.
* The project's own shift-mode timing reads hold +7.1 ps at FF where the
  sign-off run reads +1.6 ps. The sign-off path, from
  ``u_event_fifo.g_entry[10].data[1]`` through two hold buffers to the SI
  pin of ``u_sequencer.record_data[74]``, starts behind the clock gate
  ``u_event_fifo.g_entry[10].u_gate.u_icg``. A probe session with the
  hold-buffer report's setup in shift mode at FF (the report's script with
  two ``report_checks`` added) found no path from that register, even
  unconstrained: with ``scan_en`` at 1 the gate's SE is at 1, and OpenSTA
  passes no rising edge through it. So the own shift figures leave the
  registers behind clock gates out, and only the sign-off command times them.

  Later, the own shift-mode reports were changed to set the constant on the
  scan flops' SE pins and leave the gates' SE pins free (the specification's
  section "Sign-off", fifth adjustment of flat timing). Run again on this
  run's databases, they read the sign-off command's figure on the same
  endpoint, +1.6 ps at FF, and every register clock pin gets a clock edge.
  The flow's shift hold repair still reads the constraints as before.
