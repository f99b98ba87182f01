Run F5: make signoff from a clean checkout, end to end
=====================================================

Run F5 rebuilt both levels from an empty build folder in a fresh clone, at one
commit and with no step made by hand, and passed every step: both levels'
layouts to GDS with the ECO stage, both whole sign-off runs, which recorded
their figures, and every check of the project's own. The clone had the locked
limits beside it, so the sign-off command's lock check compared them. Nothing
outside the run used the machine, except the partition's release run (below)
in the last nine minutes of the top's layout.

It started at 09:34 UTC on commit ``0ed549d`` as::

    make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6

and ended at 12:11 UTC, 2 hours 37 minutes later, with::

    signoff: PASS, every step passed

Its step summary (``build/signoff_steps/summary.tsv``, minutes rounded up)::

    step                 result  minutes
    port-backend         PASS    46
    top-synth            PASS    2
    four-state           PASS    1
    port-signoff         PASS    11
    port-hold-buffers    PASS    4
    port-scan-shift      PASS    2
    port-four-state      PASS    3
    top-backend          PASS    74
    top-signoff          PASS    37
    flat-timing          PASS    15
    cell-report          PASS    1
    top-floorplan-check  PASS    1
    top-four-state       PASS    23
    top-hold-buffers     PASS    8
    top-clock-tree       PASS    2
    top-scan-shift       PASS    6
    handoff              PASS    6
    handoff-check        PASS    5

Run F4's layout steps, on the same commands and thread counts, took about
twice as long (the partition 96 minutes), on a machine that ran other work
beside them.

Both sign-off runs wrote their figures with ``--record``, and
``runs/signoff.csv`` came out unchanged: every figure that the record holds
was written again as runs F1 and F3 had written it. The
release runs were then made by hand on the same build folder, with the same
commands as ``make release`` but each with its own thread count:
``signoff run signoff/rltc_port.toml -D build=build -j 4 --release`` from
11:24 to 11:38 UTC, beside the top's layout, and ``signoff run
signoff/rltc_top.toml -D build=build -j 8 --release`` from 12:16 to 12:43.

Verdicts
--------

::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two are the whole runs of ``make signoff``, the last two the
release runs, whose record check compared 16 figures of each level with
``runs/signoff.csv`` and passed.

Partition
---------

The flow's final report::

    final: slow max: worst slack 17.5 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: slow min: worst slack 34.7 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: fast max: worst slack 146.6 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: fast min: worst slack 8.3 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: cells: 38957 instances, 3064 SLVT (7.9%), 728 hold buffers, 806 clock tree cells

These are run F1's lines. Detailed routing took 26 minutes and left 13,578,
1,976, 1,449, 61, 4, 3, 3 and 0 violations after its passes. The clock tree
report gave skews of 23.2 ps (prt_clk), 12.1 ps (core_clk) and 8.2 ps
(reg_clk) at SS.

.. list-table::
   :header-rows: 1

   * - Figure (partition release run)
     - Value
   * - Setup slack, func SS / TT / FF
     - +5.0 / +102.2 / +146.6 ps
   * - Hold slack, func SS / TT / FF
     - +10.6 / +9.7 / +8.0 ps
   * - Hold slack, shift SS / TT / FF
     - +38.5 / +20.7 / +8.6 ps
   * - Clock-pin slew at TT
     - 22.4 ps, 0 of 6,447 pins over 60 ps
   * - Static IR drop
     - VDD 0.36% (2.51 mV), VSS 0.38% (2.68 mV), share 0.5%
   * - DRC
     - passed on the 36 of 132 windows that the command drew, with 12,415
       markers in 12 rules that it does not judge
   * - Coverage, mutants
     - 99.815% of lines, 98.753% of branches; 28 of 30 mutants and 19 of 20
       in control logic, survivors 8, 27 and 97

Top
---

The flow's final report::

    final: slow max: worst slack 98.9 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: slow min: worst slack 33.1 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: fast max: worst slack 496.6 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: fast min: worst slack 1.6 ps, total negative slack 0.0 ps, 0 failing endpoints
    final: cells: 45517 instances, 5327 SLVT (11.7%), 1681 hold buffers, 2016 clock tree cells

These are run F3's lines. The tree step moved the same 20 leaf buffers
(``FLW-1044``, farthest from 43.8 um) and ended the same eight chains;
global routing ended without overflow; detailed routing took 33 minutes on
twelve threads, with 18,227, 2,355, 1,587, 38, 1, 1 and 0 violations after
its passes, as in run F3; and the ECO stage found nothing to mend::

    [INFO FLW-1050] ECO before: slew violations 0, capacitance violations 0, worst setup 14.8 ps, worst hold 1.6 ps
    [INFO FLW-1051] ECO: nothing to repair.

The routed picture that ``make top-picture-routed`` draws from this run's
database is byte for byte the committed ``rltc_top.png`` of run F3.

.. list-table::
   :header-rows: 1

   * - Figure (top's whole sign-off run)
     - Value
   * - Setup slack, func SS / TT / FF
     - +14.8 / +287.7 / +360.1 ps
   * - Setup slack, shift SS / TT / FF
     - +330.4 / +499.3 / +589.6 ps
   * - Hold slack, func SS / TT / FF
     - +28.5 / +18.2 / +1.6 ps
   * - Hold slack, shift SS / TT / FF
     - +33.1 / +18.2 / +1.6 ps
   * - Worst setup path, func SS
     - ``u_sequencer.upcoming_match[11]`` to
       ``u_sequencer.upcoming_payload_q[34]``
   * - Worst hold path, func and shift FF
     - ``u_event_fifo.g_entry[10].data[1]`` to the SI pin of
       ``u_sequencer.record_data[74]``
   * - Clock-pin slew at TT
     - 37.9 ps at ``u_qp_checker0.stage2_length[11]``, 0 of 8,524 pins over
       60 ps in both modes
   * - Shift port skew, reg_clk at SS
     - 75.6 ps (limit 0.5 ns)
   * - Static IR drop
     - VDD 1.006% (7.04 mV), VSS 1.011% (7.07 mV), share 1.5%
   * - Power on the workload, func TT
     - 191.8 mW
   * - DRC
     - passed on the 219 of 1,092 windows that the command drew, with
       176,767 markers in 18 rules that it does not judge
   * - Coverage, mutants
     - 98.352% of lines, 96.104% of branches; 30 of 30 mutants and 20 of 20
       in control logic

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``port-hold-buffers``
     - 728 hold buffers, 53.07 um\ :sup:`2`, 0.90% of 5,914.9 um\ :sup:`2` in
       every mode and corner (limit 8%); worst hold func 35.6 / 18.6 / 8.0 ps
       and shift 38.5 / 20.7 / 8.6 ps at SS / TT / FF
   * - ``top-hold-buffers``
     - 1,681 hold buffers, 122.54 um\ :sup:`2`, 1.79% of 6,857.0 um\ :sup:`2`
       in every mode and corner (limit 10%); worst hold 33.1 / 18.2 / 1.6 ps
       in both modes
   * - ``flat-timing``
     - func SS setup +5.0 ps and hold +28.5 ps, func FF hold +1.6 ps, shift
       hold +33.1 ps (SS) and +1.6 ps (FF); capture-to-partition paths
       +578.6 ps setup at SS and +29.5 ps hold at FF, capture lag 0.4 to
       10.7 ps at FF
   * - ``top-clock-tree``
     - core_clk skew through the hierarchy with the banks 76.9 ps at SS
       (342.9 to 419.8 ps) and 57.4 ps at FF, insertion 419.8 ps at SS; bank
       hold at FF +17.0 ps with no buffer; capture lag 1.2 to 3.9 ps after
       the partition's latest register at FF; port clock insertion 237.0 to
       241.4 ps at SS; clock-pin slew at TT 37.9 ps, 0 of 8,585 pins over
   * - ``port-scan-shift``, ``top-scan-shift``
     - 8 chains of 803 to 804 flops in the partition; 8 chains of 4,277 flops
       through the whole top, 256 bits compared a chain
   * - ``four-state``, ``port-four-state``, ``top-four-state``
     - no unknown control output; the partition's routed netlist gave 1,100
       summaries, 1,100 expected, 0 differing; the top's gave 557, 556, 556
       and 556 summaries on its four ports, 9 of them credit summaries on
       each and 548, 547, 547 and 547 expected besides, the sequencer armed,
       246 records written and 51 dropped, 0 differences from the
       expected summaries and counters
   * - ``cell-report``
     - 45,517 top instances, SLVT 11.70%, widest channel 11.80 um, partition
       utilization 49.7% (held to 49 to 55%)
   * - ``top-floorplan-check``
     - PASS on the floorplan and routed databases
   * - ``handoff``, ``handoff-check``
     - every view written with its manifest, and every view loaded without
       an error or warning

What it showed
--------------

* One ``make signoff`` from a clean checkout builds and signs off both
  levels at commit ``0ed549d``, at the pinned thread counts, in about two
  and a half hours on an otherwise idle machine.
* The layouts are those of runs F1 and F3: the same final reports, the same
  router passes, the same sign-off figures, the same recorded figures and
  the same picture. The RTL change of ``891ee70`` after run F3, which lists
  the inputs of one block in the header slot, left the layouts as they were.
* The figures that the README and the integration notes give for runs F1
  and F3 were all measured again here, except the second draw of the top's
  DRC windows (``--seed 2``), which was made on run F3's build folder only.
