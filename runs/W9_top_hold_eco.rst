Run W9: the top on run W8's partition, with a hold ECO on its routes
====================================================================

Why
---

Run W8 laid the top out on its partition's views and routed it with 0
violations, but the ECO stage's timer read -1.3 ps of hold at FF on the
extracted routes (global routing had left +10.0 ps). Its hold buffers and
flops are of the R flavor, the slowest, so no flavor swap could add the
delay. Commit ``5a7cb5d`` gives the top's ECO stage two more sessions
(``flow/lib/route_hold_eco.tcl`` and ``route_hold_eco_apply.tcl``): the
first extracts the routes after the swaps and lists each endpoint under
5 ps of hold at either corner, with one ``BUFx2_ASAP7_75t_R`` for each
5 ps short of that (at most three, none where the endpoint's setup slack
would fall under 15 ps plus 25 ps a buffer); the second puts the buffers in
front of those endpoints (named ``route_hold_`` and a number), places them
with every other cell held, destroys the wires of the changed nets and
routes them again after an incremental global route. The hold-buffer
report counts the new names, and its planted-fault test plants one
(``make port-hold-buffers-test`` on run W8's partition: passed, with
``route_hold_999999 is named as a hold buffer but is a AND2x2`` caught).

The command
-----------

Run W8's build folder (``/var/cache/rel33``, a clone), pulled to
``5a7cb5d``, then from 13:25 UTC::

    make signoff PORT_THREADS=8 TOP_THREADS=12 TOP_ROUTE_THREADS=14 THREADS=6 HANDOFF_PORT_RUN=W8 HANDOFF_TOP_RUN=W9

Every partition stage and the top's stages up to detailed routing were up
to date by their content; the top's ECO stage ran again from the kept
detailed routes (``5_2_route_drt.odb``, run W8's). Before that, the same
two sessions ran on a scratch copy of the build folder to find their
faults (reading a path end's ``endpoint`` property, and any path end once
a pin's setup slack had been read, stopped OpenROAD with signal 11; a pin
named with brackets is found by ``sta::sta_to_db_pin``, not by
``findITerm``); that copy's routing was stopped once run W9 started.

The partition
-------------

Unchanged from run W8 (no stage ran again). The whole run at ``5a7cb5d``
(``port-signoff``, 13:26 to 13:55) gave::

    SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with run W8's figures (setup +15.8 ps at SS, hold +11.3 ps at FF, 19.056 mW);
the partition's hold-buffer report, scan shift and four-state netlist run
passed again.

The top's ECO stage
-------------------

The flavor swaps, as in run W8 (``5_2_route_eco.rpt``)::

    before: slew violations 1, capacitance violations 0, worst setup 16.3 ps, worst hold -1.3 ps
    round 1: place16862 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (slew or capacitance)
    after: slew violations 0, capacitance violations 0, worst setup 16.3 ps, worst hold -1.3 ps

(its closing line, "hold misses remain, which a swap cannot mend; the
sign-off run judges them", was written before the hold sessions existed).
The hold listing (``5_2_route_hold_eco.rpt``, 13:29 to 13:31) found 15
endpoints under 5 ps, none left out:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold at FF before
     - Buffers
   * - ``u_sequencer.summary_data[132]`` D
     - -1.3 ps
     - 2
   * - ``u_event_fifo.g_entry[11].data[125]`` SI
     - -0.6 ps
     - 2
   * - ``u_sequencer.summary_data[212]`` D
     - +0.1 ps
     - 1
   * - ``u_sequencer.summary_data[134]`` D
     - +4.2 ps
     - 1
   * - eleven SI pins of the record FIFO's entries 2, 7, 11, 12 and 15
     - +3.0 to +5.0 ps
     - 1 each

Their setup slack was 754 ps or more. The apply session (13:31 to 14:25)
placed the 17 buffers with a largest move of 0.7 um, routed 32 nets again
after 5 minutes 37 seconds of pin access, and its detailed router took
45 minutes 55 seconds on fourteen threads (peak 23.7 GB), with 251, 246,
243, 7, 2, 2 and 0 violations after its passes. The router's first pass
visits the whole die, which is most of the time. The final report::

    slow max: worst slack 15.8 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 21.9 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 342.6 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack 4.7 ps, total negative slack 0.0 ps, 0 failing endpoints

.. image:: rltc_top_w9.png
   :alt: Routed top of run W9

The picture is ``make top-picture-routed`` on run W9's ``6_final.odb``.

Sign-off and own checks
-----------------------

The top's whole run (``top-signoff``, 14:35 to 15:46, six threads)::

    SIGNOFF FAIL rltc_top (not signed off): 27 passed; failed: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

with these two items failing::

    FAIL  equiv        5 of 6 items passed
            fail clocks: 1 of 8496 registers' clocks and edges differ from the synthesised netlist: u_top_regs.core_wdata[24]
    FAIL  rtl          4 of 6 items passed
            error registers: 2 of 8564 registers' next states are undecided, with differences elsewhere: u_sequencer.current_count_q[1], u_sequencer.upcoming_count_q[1]
            fail clocks: 1 of 8505 registers' clocks and edges differ from the RTL: u_top_regs.core_wdata[24]

Every other item passed: slack (setup +15.8 ps at SS, hold +4.7 ps at FF),
corners, clocks, electrical, power (128.23 mW; run W7 128.80), static drop
(0.92%, 6.47 mV), routing, DRC (219 of 1,092 windows), LVS, crossings, the
bench (20 of 20), coverage, mutants (28 of 30, 19 of 20; survivors 6, 20 and
98 as before), the gate-level runs and goals. Its figures, written to the
build folder's copy of ``runs/signoff.csv`` by ``--record``, are not
committed, since the run failed. No release run was made.

The run's step summary (``build/signoff_steps/summary.tsv``, minutes)::

    port-backend PASS 1, top-synth PASS 1, four-state PASS 2,
    port-signoff PASS 29, port-hold-buffers PASS 11, port-scan-shift PASS 3,
    port-four-state PASS 8, top-backend PASS 69, top-signoff FAIL 71,
    flat-timing FAIL 30, cell-report PASS 1, top-floorplan-check PASS 1,
    top-four-state PASS 48, top-hold-buffers PASS 14, top-clock-tree FAIL 4,
    top-scan-shift PASS 13, handoff PASS 12, handoff-check FAIL 9

- Hold buffers (``build/rltc_top/hold_buffers.tsv``): 3,744 in both modes
  at every corner, of them 2,248 capture delay buffers and 17 of the hold
  ECO, 272.94 um2 or 3.92% of 6,962.0 um2 (limit 10%); worst hold +13.7,
  +10.9 and +4.7 ps in the functional mode at SS, TT and FF, +30.3, +16.7
  and +4.7 ps in shift; no violation.
- Flat timing: functional setup +15.8 ps at SS, hold +3.9 ps at FF, shift
  hold +4.7 ps at FF, no failing endpoint; but the capture registers of
  ports 2 and 3 lag their port registers by -1.5 to 14.3 and -4.1 to
  12.0 ps at FF (ports 0 and 1: 1.5 to 17.0 and 0.7 to 16.2), outside the
  window of 0 to 40 ps.
- Clock tree report: at SS the bank pairs of ``u_qp_checker1`` lead their
  registers by 34.3 to 47.9 ps, over the window of 15 to 40 ps; every other
  item passed at every corner (``core_clk`` through the hierarchy with the
  banks 76.5 ps at SS and 61.2 ps at FF, limit 100; banks' hold at FF +23.5
  and +15.8 ps with no buffer).
- Hand-off load test: the top's netlist in shift at all three corners has
  ``scan_out[5]`` unconstrained; every other view passed.
- Scan shift through the eight chains of the whole top, the cell report, the
  floorplan check, the four-state run of the routed netlist (0 differences,
  557 summaries a port with 9 credit summaries) and the hand-off views
  passed.

What this run found, and what was changed after it
--------------------------------------------------

- Chain 5's end (``u_top_regs.core_wdata[24]``, a ``reg_clk`` flop) takes
  its clock through its AO22 mux, whose B1 input the tree step joins to the
  nearest core leaf; in run W8's tree that leaf was
  ``clknet_1_0__leaf_clknet_gate_31``, behind register-group clock gate 31.
  The sign-off command's equivalence check found the flop's clocks and
  edges changed, and the hand-off load test found ``scan_out[5]``
  unconstrained in shift, where the gate's SE is held at 1. Commit
  ``e7ceb20`` makes the tree step skip leaves behind a clock gate. It needs
  the top's tree built again.
- Flat timing read the capture registers of ports 2 and 3 at -1.5 to 14.3
  and -4.1 to 12.0 ps behind their port registers at FF (window 0 to
  40 ps); the tree step had aimed them 8 ps after the view's latest register
  and placed them 1.0 to 6.3 ps after it. Commit ``ba2d4ca`` aims them 20 ps
  after it. It needs the top's tree built again.
- The clock tree report found the bank pairs of ``u_qp_checker1`` leading
  their registers by 34.3 to 47.9 ps at SS, over the project's window of 15
  to 40 ps (25.0 to 31.5 ps at FF, 28.0 to 37.0 at TT, within it); the whole
  spread of ``core_clk`` with the banks was 76.5 ps at SS, under the
  architecture's 100 ps, and the banks' hold at FF was met without buffers
  (worst +15.8 ps). At the tree step the same pairs' SS arrivals were 10 to
  18 ps earlier than their SS aim, because a pair's branch is balanced at
  FF, and the routed wires added about 10 ps more. Not mended.

Run W10: a trial of the mended tree step
----------------------------------------

A fresh clone at ``ba2d4ca`` in ``/var/cache/w10`` with a copy of run W8's
build folder (partition and top up to placement unchanged), then from 15:08::

    make top-global-route PORT_THREADS=8 TOP_THREADS=8 TOP_ROUTE_THREADS=8 THREADS=4

The tree step ran again on run W8's placement. Chain 5's mux now takes
``clknet_leaf_12_clknet_group_core_3``, a leaf outside the clock gates (the
other seven muxes took the same leaves as in run W8). The capture branches
came 2.0 to 2.7 ps later than their new aim at FF (run W8: 1.7 to 2.9 ps
later than its aim of 8 ps). The bank branches are those of run W8. The
clock tree report on the built tree (``make top-clock-tree-cts``, estimated
wires) passed at every corner:

.. list-table::
   :header-rows: 1

   * - Item (run W10's tree)
     - SS
     - TT
     - FF
   * - capture registers after the partition's latest register
     - 35.2 to 36.6 ps
     - 25.3 to 26.3 ps
     - 19.0 to 19.9 ps
   * - bank lead, ``u_qp_checker0``
     - 25.9 to 30.8 ps
     - 21.9 to 26.1 ps
     - 18.4 to 24.3 ps
   * - bank lead, ``u_qp_checker1``
     - 29.9 to 37.3 ps
     - 24.5 to 28.6 ps
     - 21.9 to 24.6 ps
   * - ``core_clk`` through the hierarchy with the banks
     - 59.4 ps
     - 49.1 ps
     - 45.4 ps

The flow's timer after the tree read +21.73 ps setup and +7.44 ps hold, and
on the global routes, with no overflow, +20.39 ps setup at SS and +9.46 ps
hold at FF (run W8: +20.18 and +10.00). The bank lead of ``u_qp_checker1``
at SS, 37.3 ps on the tree's estimate, came out 10.6 ps larger on run W9's
routes.

Detailed routing (``make top-route``, ten threads, beside the local CI run
for part of the time) took 73 minutes and ended with 0 violations after its
passes (17,772, 2,747, 1,937, 39, 8, 8 and 0). The ECO stage's first session
read +12.7 ps setup at SS and +2.3 ps hold at FF on the extracted routes and
swapped 15 cells to a faster flavor (+22.7 ps setup after); the hold listing
found 3 endpoints under 5 ps (worst ``u_top_regs.address_in[1]`` D, +2.3 ps),
each for one buffer. Its apply session was still routing when the session's
runs ended, so run W10 has no final database, whole run or own checks.

The clock tree report on the routes before the hold ECO
(``scripts/report_clock_tree.tcl`` by hand, one session a corner, on
``5_2_route_drt.odb`` with a SPEF extracted from it in a session of its
own):

.. list-table::
   :header-rows: 1

   * - Item (run W10's routes)
     - SS
     - TT
     - FF
   * - capture registers after the partition's latest register
     - 22.5 to 30.6 ps
     - 16.4 to 22.1 ps
     - 12.0 to 16.8 ps
   * - bank lead, ``u_qp_checker0``
     - 21.7 to 32.7 ps
     - 19.2 to 28.8 ps
     - 17.3 to 27.6 ps
   * - bank lead, ``u_qp_checker1``
     - 35.1 to 41.1 ps (over the window of 15 to 40 ps: FAIL)
     - 28.5 to 31.8 ps
     - 25.5 to 28.7 ps
   * - ``core_clk`` through the hierarchy with the banks
     - 82.2 ps
     - 68.1 ps
     - 61.8 ps
   * - banks' hold at FF, ``u_qp_checker0`` / ``u_qp_checker1``
     -
     -
     - +22.0 / +19.3 ps, no buffer

The capture registers follow the view's latest register by 12.0 to 16.8 ps
at FF on the routes (run W9: 1.0 to 6.3 ps), about 11 ps more than run W9's,
whose flat timing read them at least 4.1 ps ahead of a port register. The
bank pairs of ``u_qp_checker1`` still lead by up to 41.1 ps at SS, 1.1 ps over
the window. Flat timing needs the final database and was not run.
