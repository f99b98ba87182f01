Run V1: the top's changed tests on run F6's build
=================================================

Run V1 ran the checks that read the top bench and the top's four-state bench
again after two test changes, on run F6's build folder (release 1.0's
layouts), without rebuilding anything:

- the top bench's ``drop_counter`` run also resets the core domain while the
  records-dropped counter's carry flag is set, and reads exactly 3 drops after
  it, so that a flag left out of the core reset fails the run;
- the top's four-state bench checks each credit summary for unknown bits, its
  fixed fields, a VL that the credit check covers and blocks over its limit,
  and ``four-state-test`` plants a credit summary with its limit and blocks
  swapped.

Neither change touches the RTL, the constraints or the flow. The tests are
those of commit ``18ec2be``; the runs were made on an otherwise idle machine
with 15 cores, the sign-off runs with the locked limits beside the checkout,
so that the lock check compared them.

Commands and results
--------------------

The function check of the top (``make check-function-top`` with ``-j 4``,
20:35 to 20:42 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        19 of 19 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 401 s

with 98.35 % of lines, 96.10 % of branches, 30 of 30 mutants (20 of 20 in
control logic) and ``rtl_simulation_s`` 12.0 (``drop_counter`` 4.9 s for
141 us of simulated time), the figures of commit ``caf8c88`` but the
simulation time.

The gate-level check on run F6's synthesized and routed top
(``signoff run signoff/rltc_top.toml --only gatesim -j 8``, with
``-D build`` at run F6's build folder)::

    PASS  gatesim      22 of 22 items passed, 111 s

``final/test=drop_counter`` passed from seed1, seed2, seed3 and ones, 25.7 s a
start.

A scratch copy of the RTL with the carry flag's reset assignment removed
(``rtl/rltc_event_fifo.v``, not committed) failed the bench's
``drop_counter`` run, and only that run::

    FAIL  bench        18 of 19 items passed, 25 s
    [141391.000 ns] ERROR drop_counter: register 0x0034 reads 00010003, expected 00000003 under mask ffffffff

The four-state runs: the RTL of both levels (``make four-state``, in CI),
the top's passing in 34 s; the top's routed netlist of run F6 with run F6's
partition netlist in its four places (``scripts/sim_four_state_netlist.py
--level rltc_top``, 20:41 to 21:01 UTC)::

    four-state: rltc_top: 49400 samples, 0 unknown
    four-state: rltc_top: port 0: 557 summaries taken, 9 of them credit summaries, 548 expected besides
    four-state: rltc_top: 0 differences from the expected summaries and counters
    four-state: run time 1181 s: compile 23 s, simulation 1149 s

and ``make four-state-test`` (86 s), whose third planted fault failed as it
must::

    four-state: top: ERROR at 2112.5 ns: port 1 credit summary 1 is 0000c01801701500, not a credit error of VL 0 to 14 with blocks 1 to 2047 over the limit
    four-state-test: PASS, both reset faults left control outputs unknown and the credit fault failed the credit summaries

The release runs of both levels with the tests of commit ``18ec2be`` on run
F6's build folder (the commands of ``make release`` with ``--out`` outside
the build folder; the partition on four threads, 20:56 to 21:11 UTC, the top
on eight, 21:25 to 21:54 UTC)::

    SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each compared its figures with ``runs/signoff.csv`` (record 16 of 16), and
the top's figures are run F6's: setup +14.805 ps, hold +1.568 ps, 191.76 mW.

A first release run of the top (20:56 to 21:25 UTC) was given run F6's build
folder by ``-D build`` alone, from a checkout whose own ``build`` folder was
empty, and failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rltc_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 87.412, recorded as 191.76 (within 3.84)
    SIGNOFF FAIL rltc_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The command looks for the partition's own run under ``build/signoff`` in the
folder that it runs from, not under the folder that ``-D build`` names, so it
found none, and it left the four partitions' power (4 x 26.09 mW) out of the
top's figure: 191.76 - 104.35 = 87.41 mW. Every other check passed. The
release run above was made again from a checkout whose ``build`` folder was
run F6's, as ``make release`` runs it, where run F6's whole run of the
partition stands.

CI (``.ci/run`` on a fresh clone of ``18ec2be`` with an empty ``HOME``) passed
in 8 minutes 23 seconds, beside the four-state netlist run and the function
check above.
