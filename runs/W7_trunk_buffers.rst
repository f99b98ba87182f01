Run W7: the partition's trunk buffers on the power straps
==========================================================

Why
---

Run W6's partition (the crossing buffer's reset mend, at ``bc67970``) failed
one sign-off check, the static drop on VDD: 0.571% against 0.5%, 4 mV at
``clkbuf_4_4__f_prt_clk_regs`` (31.428, 53.19). Its voltage file and the
drop solver's own script (``build/signoff/rltc_port/ir``) show the worst
cells all at trunk buffers of the ``prt_clk`` tree, the buffers that drive
other tree buffers: ``clkbuf_4_4__f`` (41 uW, 4.0 mV), ``clkbuf_4_2__f``
(2.8 mV) and ``clkbuf_4_10__f`` (2.5 mV), each a ``BUFx12f_ASAP7_75t_SL``
that switches a large load every cycle. Read with OpenROAD on run W6's
``6_final.odb``, these three stood 2.5, 2.4 and 2.0 um from the nearest M5
strap pair, where the half pitch is 2.7 um. A cell draws its current along
the M1 and M2 rails from the nearest M2-to-M5 via stack, and the rails
together carry about 28 ohm/um (M1 1.268 and M2 0.832 ohm a square at
0.018 um, sign-off's values), so the drop at a trunk buffer follows its
distance from its straps. The grid itself is release 2.0's; run W3 had
0.45% on its own placement of the tree.

The mend
--------

``flow/rltc_port/trunk_buffers.tcl``, sourced by the clock tree repair
(``repair_cts.tcl``) once the tree is built, centres each trunk buffer on
its nearest M5 VDD and VSS strap pair, in its own row, beside any other
trunk buffer there and clear of the row-end taps, and holds it FIRM, so that
legalization moves its neighbours (commit ``f01d861``). On run W6's
``4_cts.odb`` it moved 103 trunk buffers, the farthest 0.954 um from its
pair, and legalization then moved 411 cells by 1.5 um at most. The drop
solver's script from run W6's sign-off run, run again on run W6's final
database with only the trunk buffers so moved (placement alone, no new
wires), read 0.36% on VDD.

A first try moved the trunk buffers on the routed database (an ECO in the
fill-cell step, routing again only the nets whose pins moved). Its detailed
routing stopped twice with ``DRT-1231`` on
``u_error_counters.count_snapshot[1][15]`` (pin ``D``), a flop that had not
moved, the second time after the wires over every moved cell had been
removed too. That try was dropped and is not in the tree; the clock tree
stage places the buffers instead, and the partition is laid again from
there.

Run W7
------

Run W6's clone was pulled to ``f01d861`` and the partition laid again with
``make port-backend PORT_THREADS=12``: by the content stamps the clock tree
stage and every later one ran again (01:05 to 02:27 UTC, beside CI from
01:18 to 01:50). Then in the same folder::

    make signoff PORT_THREADS=12 TOP_THREADS=8 TOP_ROUTE_THREADS=12 THREADS=6 HANDOFF_PORT_RUN=W7 HANDOFF_TOP_RUN=W7

started at 02:27; its first lane found the partition, the top's synthesis
and the RTL four-state run up to date.

The clock tree stage moved the 103 trunk buffers (``FLW-1093``, farthest
0.954 um). The write gate again takes ``clknet_4_13__leaf_prt_clk_regs``,
+38.0 ps from the ``prt_clk`` registers' mean (``FLW-1077``), the read
gate +1.4 ps. The flow's final report reads::

    slow max: worst slack 13.1 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 9.2 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 141.6 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack 8.5 ps, total negative slack 0.0 ps, 0 failing endpoints

The partition's whole run (02:28 to 02:55)::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition figures of the whole run
   :header-rows: 1

   * - Figure
     - Run W7
     - Run W6
     - Run W3 (before the mend)
   * - static drop VDD / VSS
     - 0.359% (2.51 mV, at ``clkbuf_leaf_52_prt_clk_regs``) / 0.27%
     - 0.571% / 0.42%
     - 0.45%
   * - power
     - 19.091 mW
     - 19.106 mW
     - 19.004 mW
   * - setup at SS / hold at FF
     - +13.1 / +7.7 ps
     - +6.1 / +4.7 ps
     - +4.0 / +6.8 ps
   * - clock skew, clock-pin slew
     - 171.7 ps, 24.6 ps
     - not read
     - 168.9 ps, 20.0 ps
   * - cell area, utilization
     - 5,971.6 um2, 50.1%
     - 5,972.1 um2
     - 49.9%
   * - wire, vias
     - 229,403 um, 437,897
     - 229,140 um
     - 228,754 um
   * - coverage, mutants
     - 99.82% / 98.69%; 27 of 30, 19 of 20
     - as W7
     - 99.82% / 98.70%; 27 of 30, 19 of 20

The figures were written to ``runs/signoff.csv`` by the run's ``--record``.

The partition's own checks passed: hold buffers 1,235, 1.51% of 5,971.6 um2
in both modes at every corner, worst hold +7.7 ps at FF in the functional
mode; the scan shift through 8 chains of 803 to 805 flops with 6,432 of
6,432 scan flops and 17 lockup latches; the four-state run of the routed
netlist with 39,700 samples, none unknown, and 1,101 of 1,101 summaries,
none differing (03:05 to 03:16).

.. image:: rltc_port.png
   :alt: Routed partition of run W7 with its trunk clock buffers on the M5 straps

The picture (``make port-picture`` on run W7's ``6_final.def``) draws the
standard cells (light blue), the register file (red) with its own M5
straps, each M5 VDD and VSS strap pair of the core as one orange line, the
103 trunk buffers of the clock trees (black, each on a strap pair) and the
other 488 clock tree buffers (green).

The partition's release run (``signoff run signoff/rltc_port.toml -D
build=build -j 4 --release``, 03:19 to 03:49) gave::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top on run W7's partition
-----------------------------

``top-backend`` started at 02:28 on run W7's partition views and ran from
the top's floorplan, since the floorplan's stamp holds the views: global
placement 8 minutes, the tree 16 (with the shift hold step to 03:07),
global routing 39 (03:07 to 03:46), all on eight threads, then detailed
routing on twelve from 03:46. The flow's timer read after the tree +20.15
ps setup and +5.27 ps hold, and on the global routes, after their repair,
+20.17 ps setup and +10.00 ps hold with no overflow (run T12 before the
mend: +22.65 and +8.50 after the tree). ``make top-clock-tree-cts`` on the
top's ``4_cts.odb`` (estimated wires) passed at all three corners: the
bank leads 21.5 to 33.1 ps at SS within the 15 to 40 ps window, ``core_clk``
skew through the hierarchy 63.8 ps at SS (limit 100), each ``prt_clk``
insertion about 298 ps at SS (limit 350), and the 281 capture registers of
each port 24 to 26 ps after the partition's latest register.

Detailed routing (twelve threads, 03:46 to 04:58, 72 minutes) ended with
0 violations after its passes (17,596, 2,546, 1,830, 73, 8, 8 and 0). The
ECO stage on the extracted routes (``flow/rltc_top/route_eco.tcl``, setup
target 15.0 ps, hold guard 8.0 ps) found 3 slew violations and -3.6 ps of
setup, swapped 12 cells to a faster flavour and left 0 slew violations,
+19.7 ps setup and +0.3 ps hold in its own timer (05:00 to 05:01). The
filler cells and the final report followed (05:01 to 05:18), whose timer
reads::

    slow max: worst slack 19.7 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 11.0 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 340.2 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack 0.3 ps, total negative slack 0.0 ps, 0 failing endpoints

then the GDS; this session's runs were stopped
before the top's whole sign-off run, which ``make signoff`` starts next,
so the top has no sign-off figure. Its hold of +0.3 ps in the ECO
stage's timer is thinner than run T12's +1.7 ps at FF.

The hold-buffer report on the routed top (``top-hold-buffers``) finished
all six of its sessions and passed before the runs were stopped (its step
log reads ``top-hold-buffers: PASS``; an earlier reading of the log, taken
while the shift session at FF still ran, gave five): 3,453 hold buffers,
2,248 of them capture delay buffers, 251.72 um2 or 3.62% of 6,961.7 um2
(limit 10%) in both modes at every corner, worst hold +5.7, +5.2 and
+0.3 ps in the functional mode at SS, TT and FF and +30.0, +12.6 and
+0.3 ps in shift, no violation. The hand-off step (``handoff``) passed as
well; its check (``handoff-check``) and the top's clock tree report on
the extracted wires were cut off.

The top's whole run, in the next session
----------------------------------------

The next session found run W7's build folder in place and ran the top's
whole run on it by hand (``signoff run signoff/rltc_top.toml -D build=build
-j 4 --record --out build/signoff/rltc_top``, 06:24 to 08:14 UTC, beside
other runs)::

    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +19.7 ps at SS and hold +0.3 ps at FF (both modes), power
128.80 mW, static drop 0.94% (6.58 mV), 0 DRC violations, cell area
6,961.7 um2, wire 515,238 um, clock skew 342.5 ps and port skew 87.6 ps.
Its longest checks were DRC (110 minutes from the run's start) and
mutants (109). By then the design had changed again (the FCCL sender's
reset, run W8), so these figures stand for run W7's design only and were
not written to ``runs/signoff.csv`` in the tree.

Not done in this run
--------------------

- The top's release run and its other own checks (flat timing, scan shift,
  four-state netlist, cell report, floorplan check, clock tree on the
  extracted wires, hand-off check) were not finished before this session's
  runs were stopped.
- The partition was laid again from its clock tree stage in run W6's build
  folder, not from a clean checkout; ``make signoff`` from a clean checkout
  at the tree's commit is not made.
- The partition's hold margin, +7.7 ps at FF, is 0.3 ps short of release
  1.1's +8.0 ps.
