Run G1: the bank clock gates and their enable
=============================================

Run G1 chose the enable of the sixteen bank clock gates of release 2.0 and
measured their duty. It built no layout. It timed the enable's candidate
sources on the routed top of release 1.1 from run E4 (the database of its
sign-off run, with that run's extracted SS parasitics), on copies in the
build folder, and it synthesized the gated RTL of commit ``d7797c7`` with
``make top-synth`` to compare the gate enable with ``ce_in`` in one netlist.
Every session ran on four threads. The copies sat in ``build/e4_top``,
and the timing target ran as::

    make bank-enable-timing THREADS=4 BANK_TIMING_RESULTS=build/e4_top \
        BANK_TIMING_SPEF=build/e4_top/SS.spef BANK_TIMING_PORT_LIB=build/e4_top/rltc_port_slow.lib

Its slack at link 0 bank 6 equals the sign-off run's own figure for that
``ce_in`` (71.53 ps).

Choice of the terms
-------------------

A gate's enable is due at its clock pin, and that pin runs ahead of the
bank's by the gate and the buffer that drives the bank's 25 fF pin. ``make
bank-enable-timing`` reports that lead and the gate's enable setup for the
choices the flow may take, from the kit's SS Liberty with 20 ps input slews
and 30 fF of load::

    bank_gate: icgx1_bufx4f   insertion 103.0 ps, enable setup  64.1 ps, enable due 117.1 ps ahead of ce_in
    bank_gate: icgx1_bufx6f   insertion  87.5 ps, enable setup  64.1 ps, enable due 101.6 ps ahead of ce_in
    bank_gate: icgx2_bufx12f  insertion  73.8 ps, enable setup  62.6 ps, enable due  86.4 ps ahead of ce_in
    bank_gate: icgx4          insertion  81.6 ps, enable setup  65.7 ps, enable due  97.3 ps ahead of ce_in
    bank_gate: icgx8dc        insertion  49.2 ps, enable setup 115.5 ps, enable due 114.7 ps ahead of ce_in

The same target's openroad session gives each source group's worst setup
slack to every bank pin of release 1.1 at SS in functional mode. The read
enable reaches ``ce_in`` through the arbiter from the lane, forwarding,
command, refresh and priority registers, and its worst path starts at
``command_valid`` on every bank. The clear and the write-back reach
``we_in`` straight from their registers.

.. list-table:: Release 1.1 at SS, worst slack by bank (ps)
   :header-rows: 1

   * - Link, bank
     - ``ce_in`` from the read sources
     - ``we_in``
     - ``addr_in``
     - gate enable ahead of ``ce_in``, synthesized
     - estimate, exact read enable
     - estimate, read candidates
   * - 0, 0
     - 114.3
     - 447.2
     - 60.5
     - 167.3
     - -2.8 to 27.9
     - 164.5 to 195.2
   * - 0, 1
     - 111.4
     - 422.5
     - 70.7
     - 203.3
     - -5.7 to 25.0
     - 197.6 to 228.3
   * - 0, 2
     - 136.5
     - 504.4
     - 93.0
     - 203.0
     - 19.4 to 50.1
     - 222.4 to 253.1
   * - 0, 3
     - 113.3
     - 532.5
     - 93.9
     - 225.1
     - -3.8 to 26.9
     - 221.3 to 252.0
   * - 0, 4
     - 161.3
     - 522.4
     - 142.5
     - 125.7
     - 44.2 to 74.9
     - 169.9 to 200.6
   * - 0, 5
     - 165.0
     - 487.0
     - 159.8
     - 202.3
     - 47.9 to 78.6
     - 250.2 to 280.9
   * - 0, 6
     - 71.5
     - 414.5
     - 90.1
     - 163.7
     - -45.6 to -14.9
     - 118.1 to 148.8
   * - 0, 7
     - 94.9
     - 410.7
     - 98.6
     - 207.3
     - -22.2 to 8.5
     - 185.1 to 215.8
   * - 1, 0
     - 114.8
     - 461.3
     - 84.2
     - 154.3
     - -2.3 to 28.4
     - 152.0 to 182.7
   * - 1, 1
     - 100.8
     - 538.9
     - 79.2
     - 229.9
     - -16.3 to 14.4
     - 213.6 to 244.3
   * - 1, 2
     - 154.8
     - 578.4
     - 132.2
     - 229.9
     - 37.7 to 68.4
     - 267.6 to 298.3
   * - 1, 3
     - 126.8
     - 595.7
     - 124.0
     - 229.6
     - 9.7 to 40.4
     - 239.3 to 270.0
   * - 1, 4
     - 100.7
     - 542.9
     - 55.3
     - 123.1
     - -16.4 to 14.3
     - 106.7 to 137.4
   * - 1, 5
     - 129.3
     - 544.4
     - 100.6
     - 206.0
     - 12.2 to 42.9
     - 218.2 to 248.9
   * - 1, 6
     - 88.3
     - 426.2
     - 52.1
     - 224.1
     - -28.8 to 1.9
     - 195.3 to 226.0
   * - 1, 7
     - 119.5
     - 461.8
     - 48.7
     - 224.1
     - 2.4 to 33.1
     - 226.5 to 257.2

The exact read enable is the ``ce_in`` path itself, so its estimate is the
``ce_in`` slack less 86.4 to 117.1 ps. It misses on link 0 bank 6 with any
gate, and on nine banks with the weakest choice. The clear and write-back
terms keep at least 293 ps (410.7 less 117.1), so they stay exact. The read
term became the arbiter's candidates, which leave out the grant and the
eligibility against write-backs. In the synthesized netlist of ``d7797c7``
(``1_2_yosys.v``), timed by an sta session that is not committed, with
ideal clocks, no wires, the kit's SS Liberty and the 5% derates, the gate
enable arrives 123.1 to 229.9 ps ahead of ``ce_in``, and adding that lead
to release 1.1's ``ce_in`` slack gives the last column. That sum is an
estimate of the kind that the trial synthesis in the specification gives,
because placement and the flow's repair will change both paths.

Duty over the workload
----------------------

``make bank-duty`` builds the top's sign-off bench with a counter bound into
every bank wrapper and runs ``+test=workload``, the run that the sign-off
power check averages over in full::

    bank_duty: link 0 bank 0: gate open at 1418 of 8206 edges (17.3%), 1418 accesses
    ...
    bank_duty: link 1 bank 7: gate open at 1418 of 8206 edges (17.3%), 1418 accesses
    bank_duty: all banks 17.3% open, 0 more open edges than accesses, table in build/bank_duty/bank_duty.tsv

All sixteen banks give the same figure. Of the 1,418 edges, 837 are writes
and 581 reads: 256 clear writes after the core reset, 256 refresh reads and
their 256 write-backs (the two passes that the run's QP_BASE writes start on
each link, 2,048 refreshes a link), and 325 reads with 325 write-backs of
traffic. No gate opened without an access, so on this run the read
candidates cost nothing over the exact enable. The plan expected 11% to 20%.

Checks
------

At ``d7797c7`` the sign-off command's function checks passed (``signoff run
signoff/rltc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/ci/top_function``, 6 min 33 s)::

    PASS  bench        20 of 20 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 391 s

with 98.36 % of lines, 96.12 % of branches, 30 of 30 mutants (one more
proved equivalent) and 20 of 20 in control logic. One mutant of the draw
lies in the new enable (``select1[7]`` inverted in link 1's bank 7 enable)
and ``port_resets`` catches it. The checker's unit bench passed (113,484 accesses, none with
its gate closed, 1,226 open edges without an access) and so did ``make
four-state`` (18,011 accesses at the top, no miss). ``make bank-gate-test``
passed: with the write-back term dropped from the enable, the four-state run
failed first at::

    ERROR at 348.6 ns: link 0 bank 0: ce_in 1 at the edge and its clock 0 after it, an access with its clock gate closed

with 4,482 misses and 4,488 differences in all, and the unit bench failed at
``bank 7 took an access at cycle 547 with its clock gate closed``.

Not run
-------

The gated top was not placed, routed or signed off, so no clock-gating
check has been timed on a gate, and the slacks above are estimates. The
flow does not yet size the gates or buffer them (design review P3).
Equivalence and the gate-level runs need the synthesized top with the
partition's built views and were not run. The hold of the gate enables at
FF was not looked at.
