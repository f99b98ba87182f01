Runs
====

The runs used these thread counts, and a flow step repeats exactly only at the
same count: P1 to P4, S1, B2 and B3 six (``THREADS=6``), B1 five, B4 and B5
eight (``PORT_THREADS=8``), T3 to T7 four (``TOP_THREADS=4``), T8 four with
detailed routing on twelve (``TOP_ROUTE_THREADS=12``), T9 and T10 four, T11 four with detailed routing on eight, C2 to C5 two, F1 eight for the partition and four for the top with detailed routing on twelve, F2 four for the top with detailed routing on twelve, its whole sign-off run on six (``THREADS=6``) and its own checks on two, and F3 the same as F2 for the top's steps, with its own checks on four, the partition's release run on four and the top's on twelve (``-j``), F4 the same as F1 with its sign-off runs on six and the partition's release run on four, F5 the same as F4 with the top's release run on eight, F6 the same as F5, V1, which rebuilt nothing, four for the top's function check, eight for its gate-level check and its release run and four for the partition's release run, E1 six for the partition's ECO session and its finishing steps, eight for the ECO sign-off runs and two to four for the own checks, E2, E3 and E4 the same as F6 for release 1.0 and the counts of ``make signoff-eco1`` with ``THREADS=6`` for release 1.1, and the release runs of E3 and E4 on four (partitions), eight (release 1.0's top) and twelve (release 1.1's top, cut off in E3), G1 four, W3 the same as F6 with the partition's release run on four and its diagnosis sessions on two, W4 the same as F6, T12 the same as F6 for the top's layout with its own checks on four, T13 the same as T12 with its own checks on six, and W5 and W6 the same as F6, with the partition's function checks beside them on four and the rtl check on run W5's placed database on four, and W7 twelve for the partition's layout (``PORT_THREADS=12``), eight for the top's stages (``TOP_THREADS=8``) with detailed routing on twelve, six for the sign-off runs, four for the partition's release run and the top's whole run, three for the top's function checks and two for the top's clock tree report, W8 eight for the partition's layout, twelve for the top's stages with detailed routing on fourteen, six for the sign-off runs and four for the release run and the function checks, W9 the same as W8, with the top's hold ECO routed on fourteen and its trial sessions on four and twelve, and W10 eight for the top's tree and global routing, ten for its detailed routing, four for its extraction and two for its clock tree report. The records of T1 and T2
give no count. Slack is
from the flow's own timer at the slow (SS, 0.63 V, 100 C) and fast corners with
the 5% derates, estimated placement parasitics and ideal clocks, so hold figures
are before any hold repair. Runs B1 and later go on past placement, so their
slack is on the built tree after hold repair, from the global routes in B1 and
from sign-off's extracted parasitics from B2 on. A run that decided something
has a record.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - ``rltc_port``, RTL before its first commit, ``FILTER_COUNT`` 4
     - floorplan, stopped
     - -12,158 (``scan_en`` to 6,742 SE pins)
     - -81,837,288
     - not run
     - not routed
     - not routed
     - core 121.50 x 106.92 um
     - `P1 <P1_scan_order.rst>`_
   * - P2
     - as P1
     - global placement
     - not reported
     - not reported
     - not run
     - not routed
     - not routed
     - 6,551 um\ :sup:`2`, 50.4% of a 12,991 um\ :sup:`2` core
     - `P2 <P2_partition_size.rst>`_
   * - P3
     - as P1, core 126.04 x 113.40 um
     - placement with setup repair
     - +49.9 prt, +76.6 core, +2,374.9 reg, +8.1 bounds
     - 0
     - -5.8 (fast)
     - not routed
     - not routed
     - 45,466 instances, 45.9%
     - `P3 <P3_first_placement.rst>`_
   * - P4
     - ``rltc_port`` at commit cfae2c8, ``FILTER_COUNT`` 2
     - placement with setup repair
     - +6.9 prt, +74.9 core, +2,412.6 reg, +2.1 bounds
     - 0
     - -6.2 (fast)
     - not routed
     - not routed
     - 43,447 instances, 43.7%
     - `P4 <P4_committed_placement.rst>`_
   * - B1
     - ``rltc_port`` as P4, from the placement of P4, five threads
     - detailed routing, stopped (DRT-0255 at the crossing buffer's pins)
     - +0.7 (global routes)
     - 0
     - +9.8 (global routes)
     - 0
     - not reached
     - 6,403 um\ :sup:`2`, 45% after the tree
     - `B1 <B1_first_route.rst>`_
   * - B2
     - as P4, crossing buffer on the M4 tracks
     - GDS, views, sign-off (FAIL)
     - +13.4 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 44,871 instances, 45.1%
     - `B2 <B2_first_signoff.rst>`_
   * - B3
     - as B2, M5 straps over the crossing buffer, fanout limit in the repair
     - GDS, views, sign-off OPEN (unstitched scan ports)
     - +9.1 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 45,177 instances, 45.3%
     - `B3 <B3_grid_and_fanout.rst>`_
   * - B4
     - as B3, scan chains stitched before the tree, eight threads
     - GDS, views, sign-off FAIL (scan outputs' shift hold)
     - +12.2 (SS)
     - 0
     - -18.6 (shift, FF)
     - 0
     - 0
     - 39,079 instances, 43.5%
     - `B4 and B5 <B4_B5_stitched_partition.rst>`_
   * - B5
     - as B4, hold repaired in shift mode on the built tree
     - GDS, views, sign-off PASS
     - +6.9 (SS)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 39,188 instances, 43.6%
     - `B4 and B5 <B4_B5_stitched_partition.rst>`_
   * - B6
     - as B5 on the 50% outline (core 117.666 x 106.110 um), PCS budget from the top's capture flops, eight threads
     - GDS, views, sign-off PASS
     - +5.0 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 38,957 instances, 49.7%
     - `B6 <B6_partition_at_50_percent.rst>`_
   * - S1
     - ``rltc_top`` with ``rltc_port`` as a black box
     - synthesis
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - 37,857 cells, 16,100 um\ :sup:`2` with the banks
     - `S1 <S1_top_early.rst>`_
   * - T1
     - ``rltc_top`` floorplan on stand-in views
     - floorplan
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - `T1 <top_T1_floorplan.rst>`_
   * - T2
     - ``rltc_top`` placement on stand-in views
     - placement
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - `T2 <top_T2_placement.rst>`_
   * - T3
     - ``rltc_top`` at commit 640dbb7 on the views of run P4
     - placement with setup repair
     - +18.5 core, +151.0 prt, +358.5 reg
     - 0
     - +9.9 core, +3.5 reg (fast, ideal clocks)
     - not routed
     - not routed
     - 45,515 own cells, die 544.914 x 217.890 um
     - `T3 <top_T3_placement.rst>`_
   * - T4
     - ``rltc_top`` on the views of the routed partition of run B2
     - clock tree with repair
     - -212.6 (credit bounds), +29.5 core (SS)
     - not recorded
     - see the record
     - not routed
     - not routed
     - 539 hold buffers added
     - `T4 <top_T4_clock_tree.rst>`_
   * - T5
     - as T4, PCS buffers removed and PCS nets out of repair
     - global routing
     - -218.9 (credit bounds)
     - -7,242.7
     - -47.2 (PCS inputs)
     - 0
     - not routed
     - 238 hold buffers added
     - `T5 <top_T5_global_route.rst>`_
   * - T6
     - as T5, on the views of run B3
     - GDS, sign-off FAIL
     - -214.1 (credit bounds), -24.4 core (SS, extracted)
     - -7,695.6
     - -280.6 func (PCS inputs), -355.4 shift (SS)
     - 0
     - 0 (router)
     - 46,020 own cells, 6,275.5 um\ :sup:`2`
     - `T6 <top_T6_signoff.rst>`_
   * - T7
     - as T6, PCS buffer band, chains stitched, no delay buffers in the tree
     - global routing, detailed routing stopped from outside in its fourth iteration
     - +20.0 (SS, global routes)
     - 0
     - -12.3 (PCS inputs, flow's model)
     - 0
     - 1,630 markers after the third iteration (not finished)
     - 1,982 hold buffers added on the tree and at global routing
     - `T7 <top_T7_port_buffers_and_shift.rst>`_
   * - T8
     - as T7 with its later repairs, on the views of run B5, wider M8 and M9, shift false paths at cross-domain gate enables
     - GDS, whole sign-off OPEN (ir, slack, clocks in the pending list)
     - +2.4 (SS)
     - 0
     - -171.7 (PCS inputs only, a fault of the command; flat +24.5)
     - 0
     - 0 (DRC deck passed)
     - 42,005 own instances, 2.57% hold buffers (2.27% before the shift hold buffers were counted)
     - `T8 <top_T8_final.rst>`_
   * - T9
     - ``rltc_top`` with the PCS capture registers, on the placed views of run B6 (new die, capture band, doubled M5 between the banks)
     - placement with setup repair, global route probe
     - +36.2 core, +443.3 prt, +422.4 reg (SS, ideal clocks)
     - 0
     - +3.4 reg, +12.3 core (FF, ideal clocks)
     - 0 (placement probe, no clock tree)
     - not routed
     - die 511.434 x 204.660 um, 47,718 own cells
     - `T9 <top_T9_capture_band.rst>`_
   * - T10
     - as T9, on the routed views of run B6
     - placement with setup repair, global route probe; stopped in the ten-row band's placement for the new RTL
     - +18.3 core, +443.3 prt, +489.1 reg (SS, ideal clocks)
     - 0
     - +3.5 reg (FF, ideal clocks)
     - 0 (placement probe, no clock tree)
     - not routed
     - 242 um free under each partition in a six-row band
     - `T10 <top_T10_band_room.rst>`_
   * - C2
     - ``rltc_top``, the tree step alone on a copy of T9's placement, with run B5's routed partition views for the latency
     - clock tree with repair and shift hold
     - +26.9 core, -489.2 prt (scan paths into the capture registers), -336.0 reg (scan paths from the port domains) (SS, estimated parasitics)
     - not reported
     - -28.4 prt at the PCS inputs (SS), -8.8 there and +7.9 core (FF), estimated parasitics
     - not routed
     - not routed
     - 1,015 hold buffers, 1,378 clock tree cells
     - `C2 <top_C2_clock_trees.rst>`_
   * - C3
     - as C2, with run B6's routed partition views and the scripts of its record
     - clock tree with repair and shift hold
     - +33.2 core, no miss (SS, estimated parasitics)
     - 0
     - -26.0 prt at the PCS inputs (SS), -7.9 there and +7.9 core (FF), estimated parasitics
     - not routed
     - not routed
     - 1,068 hold buffers, 1,359 clock tree cells
     - `C3 <top_C3_clock_trees_b6.rst>`_
   * - C4
     - ``rltc_top``, final RTL, the tree step alone on a copy of T11's first placement, run B6's routed views
     - clock tree with repair and shift hold
     - +29.4 core, no miss (SS, estimated parasitics)
     - 0
     - +6.7 core, +11.5 PCS inputs (FF, estimated parasitics)
     - not routed
     - not routed
     - 3,919 hold buffers, 1,450 clock tree cells
     - `C4 <top_C4_final_rtl.rst>`_
   * - C5
     - as C4, on a copy of T11's final placement, with the shift clock buffered to the clock muxes
     - clock tree with repair and shift hold
     - +50.7 core, no miss (SS, estimated parasitics)
     - 0
     - +7.8 core, +11.1 PCS inputs (FF, estimated parasitics)
     - not routed
     - not routed
     - 1,487 hold buffers, 32 shift clock buffers
     - `C5 <top_C5_shift_clock.rst>`_
   * - T11
     - ``rltc_top``, final RTL, on run B6's routed views, die 511.434 x 204.660 um, ten-row capture band
     - detailed route clean in seven iterations; the finish stage and the sign-off run were lost when a machine restart emptied the build folder
     - +110.6 (SS, final report on the extracted wires)
     - not reported
     - +2.4 (FF, final report on the extracted wires)
     - 0
     - 0 (router)
     - 49,917 own cells at placement
     - `T11 <top_T11_final.rst>`_
   * - F1
     - both levels from an empty build folder by ``make signoff``, final RTL, the tree stage of run C5
     - partition signed off (``SIGNOFF PASS``, release run); top routed clean and finished, its sign-off run stopped on the netlist's names
     - partition +5.0 (SS, sign-off); top +103.6 (SS, flow's final report)
     - 0
     - partition +8.0, top +6.0 (FF)
     - 0
     - 0 (router); partition deck clean
     - partition 12,974 um\ :sup:`2`, top 104,670 um\ :sup:`2`, 45,546 top instances
     - `F1 <F1_release_run.rst>`_
   * - F2
     - the top rebuilt from synthesis in run F1's build folder, on run F1's partition, with the scan-link bounds, the leaf buffers moved to their registers, the chain ends kept off a synchronizer's first stage and the ECO stage on the routed top
     - top routed and finished; its whole sign-off run fails routing and lvs (the ECO stage dropped the router's patches) and clocks (2 pins at TT); partition release run passed again
     - top met in both modes at every corner (sign-off); +103.9 (SS, flow's final report)
     - 0
     - top +2.6 (FF)
     - 0
     - 0 (router before the ECO stage); 23,412 Min_Area markers on M2 and others in the sign-off routing check after it
     - top 104,670 um\ :sup:`2`, 45,505 top instances
     - `F2 <F2_top_rebuild.rst>`_
   * - F3
     - run F2's top routed again from its tree step, with the ECO stage that keeps the router's patches and the chain end's synchronizer stages together
     - top signed off (``SIGNOFF PASS``, 29 passed; its release run 30 passed); partition release run passed again: release 1.0
     - top +14.8 (func SS, sign-off); +98.9 (SS, flow's final report)
     - 0
     - top +1.6 (FF)
     - 0
     - 0 (router); routing, drc and lvs checks passed
     - top 104,670 um\ :sup:`2`, 45,517 top instances
     - `F3 <F3_top_reroute.rst>`_
   * - F4
     - both levels from an empty build folder by ``make signoff`` at ``0aa5f70`` (release 1.0's design)
     - partition rebuilt byte for byte as run F1's and signed off (``SIGNOFF PASS``, 28 passed; release run 29 passed); top stopped in detailed routing by a restart of the machine
     - partition +17.5 (SS, flow's final report); top +20.6 (SS, global routes)
     - 0
     - partition +8.3 (flow's final report); top +10.0 (global routes)
     - 0
     - partition 0; top not finished
     - partition 12,974 um\ :sup:`2`, 38,957 instances
     - `F4 <F4_clean_rebuild_stopped.rst>`_
   * - F5
     - both levels from an empty build folder by ``make signoff`` at ``0ed549d``, no step by hand
     - both levels signed off (``SIGNOFF PASS``: whole runs 28 and 29 passed, release runs 29 and 30 passed), every own check passed, 2 h 37 min: release 1.0
     - partition +5.0, top +14.8 (func SS, sign-off)
     - 0
     - partition +8.0, top +1.6 (FF, sign-off)
     - 0
     - 0 (router); routing, drc and lvs checks passed at both levels
     - partition 12,974 um\ :sup:`2`, top 104,670 um\ :sup:`2`, 45,517 top instances
     - `F5 <F5_clean_rebuild.rst>`_
   * - F6
     - both levels from an empty build folder by ``make signoff`` at ``8fbb79d`` (release 1.0's design) on a new machine, no step by hand
     - both levels signed off (``SIGNOFF PASS``: whole runs 28 and 29 passed, release runs 29 and 30 passed), every own check passed, 2 h 35 min, the layouts and figures of run F5
     - partition +5.0, top +14.8 (func SS, sign-off)
     - 0
     - partition +8.0, top +1.6 (FF, sign-off)
     - 0
     - 0 (router); routing, drc and lvs checks passed at both levels
     - partition 12,974 um\ :sup:`2`, top 104,670 um\ :sup:`2`, 45,517 top instances
     - `F6 <F6_clean_rebuild.rst>`_
   * - V1
     - the top's changed tests (``drop_counter``'s core reset with the carry flag set, the four-state bench's credit summary check) at ``18ec2be`` on run F6's build
     - function, gate-level and four-state checks passed, the release runs of both levels passed (``SIGNOFF PASS``, 29 and 30 passed), nothing rebuilt
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - `V1 <V1_test_changes.rst>`_
   * - E1
     - ECO 1 (release 1.1) step by step on run F6's build of release 1.0, commits ``74c9d6e`` to ``14f57f4``
     - partition ECO routed, both ECO sign-off runs and release runs (``SIGNOFF PASS``, 29 and 30, 30 and 31 passed), own checks and hand-off passed
     - partition +4.8, top +14.8 (func SS)
     - 0
     - partition +8.0, top +1.6 (FF)
     - no overflow
     - 0 (sign-off); 89 spacing markers of the router's own
     - 8 cells added, 0 moved, 93 nets rerouted
     - `E1 <E1_eco1_on_f6.rst>`_
   * - E2
     - releases 1.0 and 1.1 by ``make signoff-releases`` from a clean checkout, commit ``14f57f4``
     - stopped with its machine about two hours in, during release 1.0's sign-off runs; no verdict
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `E3 <E3_clean_releases.rst>`_ (first paragraphs)
   * - E3
     - releases 1.0 and 1.1 by one ``make signoff-releases`` from a clean checkout on a new machine, commit ``3021cd9``
     - both releases signed off: whole runs ``SIGNOFF PASS`` (27, 29, 29 and 30 passed), release runs of three levels (29, 30 and 30 passed; release 1.1's top ended with the machine, without a verdict), every own check and both hand-offs passed, 3 hours 58 minutes
     - as F6 (release 1.0) and E1 (release 1.1)
     - 0
     - as F6 and E1
     - no overflow
     - 0 (sign-off); 89 spacing markers of the router's own in the ECO partition
     - as F6; ECO: 8 cells added, 0 moved, 93 nets rerouted
     - `E3 <E3_clean_releases.rst>`_
   * - E4
     - releases 1.0 and 1.1 by one ``make signoff-releases`` from a clean checkout on another new machine, commit ``3021cd9``
     - both releases signed off: whole runs ``SIGNOFF PASS`` (28, 29, 29 and 30 passed), release runs (29, 30, 30 and 31 passed), every own check and both hand-offs passed, 3 hours 42 minutes
     - as E3
     - 0
     - as E3
     - no overflow
     - 0 (sign-off); 89 spacing markers of the router's own in the ECO partition
     - as E3: 8 cells added, 0 moved, 93 nets rerouted
     - `E4 <E4_clean_releases.rst>`_
   * - W1
     - power breakdown of release 1.1 (run E4's sign-off runs), script at commit ``94ae98c``
     - ``make power-breakdown`` passed at both levels: partition 26.07 mW, top 192.26 mW, every class matched
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `W1 <W1_power_breakdown.rst>`_
   * - G1
     - release 2.0's bank clock gates at ``d7797c7``, their enable paths timed on run E4's routed top of release 1.1, the gated RTL synthesized
     - RTL and synthesis only: function checks, four-state, unit benches and the gate fault test passed, every bank's gate open at 17.3% of ``workload``'s edges
     - not built; ``ce_in`` +71.5 on release 1.1 (SS)
     - not built
     - not built
     - not built
     - not built
     - not built
     - `G1 <G1_bank_gates.rst>`_
   * - W2
     - ``rltc_port`` of release 2.0 from its RTL, commit ``7b20e1d``; a trial top on release 1.1's partition views
     - partition ``SIGNOFF PASS`` (28 passed), 19.00 mW, figures recorded; trial top not signed off
     - +4.0 (SS)
     - 0
     - +6.8 (FF)
     - no overflow
     - 0
     - 49.9% routed
     - `W2 <W2_partition_gates.rst>`_
   * - W3
     - release 2.0 by ``make signoff`` from a clean checkout at ``e253903``
     - partition as W2 with its release run (``SIGNOFF PASS``, 29 passed); top routed with no violation, its ECO stage crashed (``top-backend`` failed), no top sign-off
     - partition +4.0 (SS); top -15.9 on the extracted routes (ECO stage's timer)
     - top -131.6
     - partition +6.8 (FF); top +3.6 (ECO stage's timer)
     - no overflow
     - 0 (router, both levels)
     - partition 49.9% routed
     - `W3 <W3_release_2_0.rst>`_
   * - W4
     - release 2.0 by ``make signoff`` from a clean checkout at ``b6137b8``
     - every partition step passed (``SIGNOFF PASS rltc_port``, 28 passed); top stopped by hand in detailed routing
     - top +20.4 on the global routes (flow's timer), as T12
     - 0
     - top +10.0 on the global routes
     - no overflow
     - partition 0
     - partition 49.9% routed
     - `W4, T12, T13 <T12_T13_top_release_2_0.rst>`_
   * - W5
     - release 2.0 with the crossing buffer's reset mend, by ``make signoff`` from a clean checkout at ``e6c3fb1``
     - partition routed; its whole run failed (equivalence, rtl, gate-level runs, power: the write gate clocked behind the import limits' gate); top stopped by hand in global routing
     - partition +8.1 (SS, sign-off)
     - 0
     - partition +4.8 (FF, sign-off)
     - no overflow
     - partition 0
     - partition 5,972.3 um\ :sup:`2` cell area
     - `W5, W6 <W5_W6_crossing_reset.rst>`_
   * - W6
     - run W5's build folder at ``bc67970`` (taps from the ungated tree), partition laid again from the clock tree stage
     - partition whole run 27 passed, failed IR drop (0.571%); own checks and top cut off by the session's stop
     - partition +6.1 (SS, sign-off)
     - 0
     - partition +4.7 (FF, sign-off)
     - no overflow
     - partition 0
     - partition 5,972.1 um\ :sup:`2` cell area
     - `W5, W6 <W5_W6_crossing_reset.rst>`_
   * - W7
     - run W6's build folder at ``f01d861`` (trunk buffers on the straps), partition laid again from the clock tree stage, then ``make signoff``
     - partition whole run and release run passed (28 and 29 passed), own checks passed; top routed with 0 violations, ECO stage 12 swaps; top's whole run made by hand in the next session: 29 passed
     - partition +13.1 (SS, sign-off); top +19.7 (SS, sign-off)
     - 0
     - partition +7.7 (FF, sign-off); top +0.3 (FF, sign-off)
     - no overflow (both)
     - 0 (both)
     - partition 5,971.6 um\ :sup:`2` cell area, drop 0.359%; top 128.80 mW
     - `W7 <W7_trunk_buffers.rst>`_
   * - W8
     - clean checkout at ``747d188`` (FCCL sender's reset), taken to ``b72afcb`` while it ran (hold margin 14 ps, partition ECO stage), ``make signoff`` stopped and started again three times
     - partition whole run and release run passed, own checks passed; top on its views routed with 0 violations, ECO stage 1 swap, hold -1.3 ps at FF in its timer (not met); no top sign-off run
     - partition +15.8 (SS, sign-off; -1.1 before the ECO stage's 23 swaps)
     - 0
     - partition +11.3 (FF, sign-off)
     - no overflow
     - partition 0
     - partition 5,964.7 um\ :sup:`2` cell area, drop 0.287%, 19.06 mW
     - `W8 <W8_fccl_sender_reset.rst>`_
   * - W9
     - run W8's build folder at ``5a7cb5d`` (hold ECO in the top's ECO stage), ``make signoff``
     - partition whole run passed again; top routed with 17 hold buffers in the ECO stage (0 violations); top whole run failed (equiv, rtl: chain 5's end clock mux on a gated leaf); flat timing, clock tree report and hand-off load test failed
     - top +15.8 (SS, sign-off)
     - 0
     - top +4.7 (FF, sign-off; -1.3 before the hold ECO)
     - no overflow
     - top 0
     - top 6,962.0 um\ :sup:`2` cell area, drop 0.92%, 128.23 mW
     - `W9 <W9_top_hold_eco.rst>`_
   * - W10
     - copy of run W8's build folder at ``ba2d4ca`` (tree step: ungated leaves for the chain-end muxes, capture lag 20 ps), top from its tree
     - tree, global and detailed routing (0 violations), the ECO stage's swaps and hold listing; its hold ECO's routing was cut off (a trial)
     - +20.4 (SS, flow's timer on the global routes); +12.7 on the extracted routes, +22.7 after 15 swaps
     - 0
     - +9.5 (FF, flow's timer on the global routes); +2.3 on the extracted routes
     - no overflow
     - 0
     - capture registers 19.0 to 19.9 ps after the partition's latest register at FF; chain 5's mux on an ungated leaf
     - `W9 <W9_top_hold_eco.rst>`_
   * - T12
     - release 2.0's top at ``b6137b8`` (fanout bound 32) on run W3's partition
     - top routed, ECO stage found nothing below 0, own checks and whole sign-off run (see record)
     - +1.8 on the extracted routes (flow's timer)
     - 0
     - +1.7 (FF)
     - no overflow
     - 0 (router)
     - 46,009 top instances
     - `W4, T12, T13 <T12_T13_top_release_2_0.rst>`_
   * - T13
     - T12's routes through the ECO stage of ``3063cde`` (setup target 15 ps)
     - 28 swaps, finish, own checks and whole sign-off run (see record)
     - +23.7 (flow's timer)
     - 0
     - +1.7 (FF)
     - no overflow
     - 0 (router)
     - 46,009 top instances
     - `W4, T12, T13 <T12_T13_top_release_2_0.rst>`_

The slack of runs T4 and later is from the flow's own timer
on the built tree (T4, T5) or from the sign-off command on the extracted
routed top (T6 and later).

Runs T1 and T2 are the top's first floorplan and placement, on a stand-in
partition view and checker, and their records give their figures.

"bounds" is the path group of the ``set_max_delay`` bounds on crossings and
asynchronous inputs. None of runs P1 to P4 and S1 has reached clock tree
synthesis, routing or sign-off, so they have no overflow, DRC count or
sign-off figure.

The hand-off views of runs B5 and T8 and their load test have a record of
their own, `Hand-off of B5 and T8 <handoff_B5_T8.rst>`_.
