Runs W5 and W6: the crossing buffer's reset mend laid out again
================================================================

Why
---

A reset of one side of the crossing buffer cleared that side's Gray pointer
at the first edge of the reset, a jump of several bits, beside the rise of
its handshake request. The pointer and the request cross to the other side
through synchronizers of their own, and nothing ordered their arrival. When
the pointer arrived a core edge before the request, the core side read while
it was not yet held and handed the top an entry written 64 summaries
earlier; a core reset gave the port side the same window on the read
pointer. Commit ``e6c3fb1`` clears a pointer only while the other side's
handshake shows that side held.

The same commit makes the hold-buffer report count the top's capture delay
buffers (two ``BUFx2_ASAP7_75t_R`` in front of each capture flop, named
``<pin>_hold_a`` and ``<pin>_hold_b``), which it had left out.

Unit test
---------

``rltc_crossing_buffer_tb`` gained reset rounds of both sides with both
handshakes 0, 50, 150, 400 and 800 ps late against the pointers, a check
that no running side sees the other pointer step back or jump, and a check
that no data summary leaves while no traffic runs (commit ``298aa5e``; the
verification notes of the partition bench give the method). ``make unit``
at ``298aa5e`` passed. The same bench on the crossing buffer of the commit
before ``e6c3fb1`` (``RTL_DIR`` pointing at a copy of the RTL with that one
file restored) failed with 17 old data summaries taken in reset rounds (16
in port rounds with the handshakes 50 to 800 ps late, none at 0 ps, one in a
core round at 800 ps) and 124 pointer steps out of order. ``make
unit-gate-test`` passed at ``298aa5e``. The partition's function checks
(``signoff run signoff/rltc_port.toml --only lock,design,bench,coverage,mutants``
on four threads) passed at ``f58f0a1``: bench 17 of 17, the same three
survivors of the full draw and one of the control draw as release 2.0's.

Run W5: clean checkout at ``e6c3fb1``, partition sign-off failed
------------------------------------------------------------------

Run W5 started at 17:41 UTC in a fresh clone of ``e6c3fb1`` with an empty
build folder, on a new machine, as::

    make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6 HANDOFF_PORT_RUN=W5 HANDOFF_TOP_RUN=W5

``top-synth``, ``four-state`` and ``port-backend`` (17:41 to 19:43) passed.
The partition's whole run failed::

    SIGNOFF FAIL rltc_port (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, goals

Equivalence against the synthesized netlist named one register and one
macro input, ``u_crossing_buffer.u_regfile.u_write_gate.u_icg`` and
``u_crossing_buffer.u_regfile.u_macro/wclk``; the gate-level runs of every
test read unwritten entries of the register file as the first summary, and
the power and IR runs could not run their workload for the same reason. The
write gate's clock pin was on ``clknet_0_u_credit_ledger.u_import.limit_clock``
in the clock tree stage's database and after it (read with OpenROAD on
``4_cts.odb`` and ``6_final.odb``; ``3_place.odb`` had it on ``prt_clk``).
The tree repair's tap search for the register file's gates
(``flow/rltc_port/repair_cts.tcl``) took any clock net of ``prt_clk`` that a
tree buffer drove, and release 2.0's register-group gates carry ``prt_clk``
into subtrees of their own: in round 2 it moved the write gate to the
import limits' gated subtree, 25.3 ps from the registers' mean, and the
register file was then written only at the edges where that group's gate
was open. The sign-off runs of runs W2 to W4 passed equivalence, so their
taps were ungated.

The rtl check that the whole run had also failed named the write gate and
four CRC slot registers. Run by itself on run W5's placed database in place
of the final one (``signoff run signoff/rltc_port.toml --only rtl`` with a
build folder holding ``1_2_yosys.v`` and ``3_place.odb``), it passed 6 of 6
items, so the CRC registers' failure came after placement; run W6 below
gives the rtl check on the mended tree.

The top was in global routing at 20:33 on the failed partition's views
when the run was stopped by hand. No figure of run W5 is recorded.

The tap search now takes only nets that buffers alone lead back to the
clock pin, and the stage stops with ``FLW-1083`` when a register file gate
ends up clocked behind another gate (commit ``bc67970``). The check's
procedure, run on run W5's ``4_cts.odb`` and ``6_final.odb``, reports the
write gate on ``clknet_0_u_credit_ledger.u_import.limit_clock`` in both.

Run W6: run W5's build folder at ``bc67970``
--------------------------------------------

The clone of run W5 was pulled to ``bc67970`` and the same command started
at 20:34 UTC with ``HANDOFF_PORT_RUN=W6 HANDOFF_TOP_RUN=W6``. By their
content stamps the partition's synthesis, floorplan and placement, the top's
synthesis and the RTL four-state run were kept, and the partition was laid
again from the clock tree stage.

The write gate now takes ``clknet_4_13__leaf_prt_clk_regs``, an ungated
leaf: its ``wclk`` pin stands +38.5 ps from the ``prt_clk`` registers' mean
(``FLW-1077``: no ungated net within 40 um brings it nearer), at 301.2 ps
against 251.9 ps at SS and 184.3 against 156.6 ps at FF. The read gate is
as in run W5 (+1.9 ps). ``port-backend`` passed at 22:29, and the flow's
final report (sorted across path groups) reads::

    slow max: worst slack 6.1 ps, total negative slack 0.0 ps, 0 failing endpoints
    slow min: worst slack 12.6 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast max: worst slack 142.8 ps, total negative slack 0.0 ps, 0 failing endpoints
    fast min: worst slack 4.7 ps, total negative slack 0.0 ps, 0 failing endpoints

The partition's whole run (22:29 to 22:56) failed on one check::

    SIGNOFF FAIL rltc_port (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail drop/VDD: 0.57143 % (at most 0.5), 4 mV at clkbuf_4_4__f_prt_clk_regs (31.428, 53.19)

Equivalence, the rtl check, the gate-level runs, power, DRC, LVS, timing and
the mutant draws passed, so the write gate's tap was the whole of run W5's
failure. Its figures: power 19.106 mW (goal 21.0; run W3 19.004), setup
+6.056 ps at SS (run W3 +4.045, release 1.1 +4.8), hold +4.652 ps at FF (run
W3 +6.766, release 1.1 +8.0), 37,945 synthesized cells (run W3 37,783),
cell area 5,972.1 um2, wire 229,140 um, the same three survivors of the full
mutant draw and one of the control draw as run W3. The worst static drop on
VDD is 4 mV at one of the ``prt_clk`` tree's buffers, where run W3 had
0.45% on a layout of the RTL before the mend. The cause was not analysed
in this session and the drop is not mended.
The figures were written to the clone's ``runs/signoff.csv`` by the run's
``--record`` and are not committed, since the run failed; the committed rows
stay run W3's.

The partition's own checks started after its sign-off run (hold buffers
from 22:56) and the top's ``top-backend`` at 22:29, on run W6's partition
views. The partition's own checks passed: hold buffers 1,234, 1.51% of
5,972.1 um2 in both modes at every corner (run W3: 911, 1.12%), worst hold
+4.7 ps at FF; the scan shift through 8 chains with 6,432 of 6,432 scan
flops; the four-state run of the routed netlist with 39,700 samples, none
unknown, and 1,101 of 1,101 summaries, none differing. The top's layout was cut off by the
session's stop. ``make port-hold-buffers-test`` on run W6's partition
(23:19 UTC) passed: the report failed on the planted buffers (10.46%) and
named both planted logic gates, ``hold899999`` and the new
``planted_pin_hold_a``, as not being buffers.

Not done in these runs
----------------------

- On run W6's placed top (``3_place.odb``, read with OpenROAD) the capture
  stage's delay buffers are 2,248 ``BUFx2_ASAP7_75t_R`` named ``_hold_a`` and
  ``_hold_b``, 163.9 um2; the hold-buffer report itself was not run there.
- The top was not laid out on run W6's partition within this session: its
  ``top-backend`` started at 22:29 and was stopped with the session's runs,
  so the top has no sign-off, own check or figure at ``bc67970``, and the
  hold-buffer report's new count of the top was not run on a routed top.
- No ``make signoff`` from a clean checkout has run at ``bc67970``.
