Power
=====

Power is judged by the sign-off command at TT, in functional mode, over the
whole run of each level's workload (``+test=workload`` of the sign-off bench)
and with the parasitics of the routed layout. The top's figure holds each
partition at the power of the partition's own workload run, so it moves by
four times every change to the partition. Each memory also carries the fixed
power that the limits give it (1.0 mW for a register file and 1.5 mW for a
bank).

Release 2.0 lowers both figures with clock gates and enables alone. Nothing
seen at the ports and registers changes, so the sign-off benches of release
1.1 stay as they are, and the die, the outlines and every limit and own
target stay as they were. The goals are:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (run W1)
     - Goal of release 2.0
   * - ``rltc_port``
     - 26.07 mW
     - at most 21.0 mW
   * - ``rltc_top``
     - 192.26 mW
     - at most 145 mW

The goals stand as ``power_mw`` goals in the project's sign-off configurations
of both levels. No setup or hold margin is given away to reach them.

Where the power goes
--------------------

``make power-breakdown`` sums the sign-off command's power report by unit and
by class and gives each memory's enable duty over the whole power window (see
the section "Power breakdown" of the sign-off chapter). Run W1 ran it on the
sign-off runs of release 1.1 that run E4 made. In the partition, with leakage
as its own class and every other class holding internal and switching power:

.. list-table:: Partition power by unit, release 1.1 (run W1, mW)
   :header-rows: 1

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - Macro
     - Leakage
     - Total
   * - Crossing buffer
     - 0.30
     - 0.33
     - 0.11
     - 6.57
     - 0.13
     - 7.44
   * - Credit ledger
     - 1.40
     - 2.91
     - 0.77
     - 0
     - 0.02
     - 5.10
   * - CRC unit
     - 0.34
     - 1.24
     - 2.36
     - 0
     - 0.00
     - 3.95
   * - Shared clock tree
     - 3.13
     - 0
     - 0
     - 0
     - 0.01
     - 3.14
   * - Header extractor
     - 0.47
     - 1.23
     - 0.26
     - 0
     - 0.01
     - 1.97
   * - Delineator
     - 0.05
     - 0.76
     - 0.85
     - 0
     - 0.00
     - 1.66
   * - Summary writer, error counters, PCS stage, registers, filters and the rest
     - 0.39
     - 2.02
     - 0.37
     - 0
     - 0.02
     - 2.80
   * - Partition
     - 6.09
     - 8.51
     - 4.71
     - 6.57
     - 0.19
     - 26.07

The macro column includes the register file's fixed 1.0 mW.

Two things dominate. First, the memories' clock pins are charged at every edge
whether or not the memory is enabled: 1.345 pJ an edge in the kit's Liberty
for both macros. The register file's two clock pins draw 5.55 mW (write clock
2.86 mW, read clock 2.69 mW) of its 6.70 mW, while its write enable is high in
26.7% of the run and its read enable in 28.3%. Each bank's clock pin draws
2.69 mW of its 4.33 mW, 43.0 mW for the sixteen, while the banks are enabled
in 17.3% of the run and written in 10.2%. Second, about 7.8 mW of the
partition's 8.51 mW of sequential power is the internal power of flip-flop
clock pins, most of it in flops that hold their value.

At the top, the two queue-pair checkers draw 39.2 and 39.1 mW, of which
33.6 mW each is the eight banks with their fixed power. The four partitions
count 104.3 mW, the top's cells next to them 0.4 mW, and the rest of the top
(PCS capture registers, sequencer, event FIFO, register block and the shared
clock tree) 9.3 mW.

Changes and their savings
-------------------------

Savings are estimated from run W1's breakdown: a gated clock pin draws its
power in proportion to the duty of its gate's enable, and the gates' own
power is small (an ICGx1 takes about 0.17 fJ an edge).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Estimated saving
   * - Bank clock gates, one for each bank
     - 43.0 mW of clock-pin power, with the banks enabled in 17.3% of the run
     - about 34 mW at the top, with gate enables high in about 20% of the run
   * - Crossing buffer clock gates, one for each of the register file's clocks
     - 5.55 mW of clock-pin power, with the enables high in 27% to 28% of the
       run
     - about 3.8 mW a partition, with the read gate's enable high in up to
       35% of the run
   * - Register clock gates in the partition
     - flops that hold for most cycles, chiefly the credit ledger's state for
       each virtual lane (required credits, limits, latest counts, blocks seen
       and ages, about 765 flops)
     - about 1.1 to 1.5 mW a partition, with their share of the clock tree

The partition then comes to 26.07 - 3.8 - 1.3, about 21.0 mW, so the
register gates must give at least 1.1 mW, and more where the clock tree's
buffers for the gates cost power. The top comes to 192.26 - 34 - 4 x (26.07
- 21.0), about 138 mW at a partition of 21.0 mW, and about 134 mW at 20 mW.

Bank clock gates
~~~~~~~~~~~~~~~~

Each bank wrapper gates its bank's clock. The gate's test enable is tied to
0, because no bank is on a scan chain, so in shift mode the banks are clocked
as the functional enables decide, as in release 1.1. The gate's enable is
the OR of every access that the bank can take at the next edge:

- the registered write-back bank, whose drop is decided a cycle ahead;
- the clear and every refresh access;
- the reads of both slots, or a superset of them where the exact term has no
  slack.

A superset costs power only, but a term left out loses an access. An enable
made of the read picks alone loses every write-back of the workload's
stream, whose bank no slot picks at that edge, and the clear after reset.
The gate's enable is due at the gate's clock pin, ahead of the bank's own
pin by the gate and its buffer and by the bank lead, so a read term without
the slack is taken a stage earlier, as every bank that a slot can pick in
the next cycle.

An ICGx1 cannot drive a bank's clock pin (25 fF) alone: its slew would be
about 237 ps at TT, and its delay spreads by about 113 ps from FF to SS, so no
bank lead would fit the window of 15 to 40 ps at every corner. Each gate
drives its bank through a buffer sized for the pin, or is a stronger gate
cell, and the clock tree aims the gate as it aimed a bank pair's head in
release 1.1. The bank lead window and the 100 ps skew through the hierarchy
stand.

Crossing buffer clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file's write clock is gated by the write enable, which comes
from registers in the ``prt_clk`` domain. Its read clock is gated by the
registered term ``~empty & ~core_stop``. The read enable itself,
``~empty & room & ~core_stop``, cannot serve, because ``room`` follows the
partition's ``sum_ready`` input, which arrives 470 ps into the cycle: the path
had 75 ps of slack at placement, and a gate ahead of the read clock would
lose its insertion and its own setup, about -18 ps in all. The registered
term equals the read enable whenever ``sum_ready`` is high, so it is a
superset. Both gates take the crossing buffer's own test enable. Each gated
clock has a single sink, which the clock tree tool leaves alone, so the flow
buffers it and balances it with the rest of the tree.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A group of at least eight flops that load under one condition gets one clock
gate, whose enable is that condition and whose test enable is ``scan_en``,
so every gated flop shifts in shift mode. The flops keep what they hold
between loads, so the registers' contents and everything seen at the ports
do not change. The snapshot registers were already gated in release 1.0.

Verification
------------

The locked sign-off benches pass unchanged on the RTL and on the routed
netlists, equivalence holds between the RTL and each netlist, and the
four-state runs equal the reference model's streams. Every gate's enable is
checked against the accesses that it must cover by an assertion in the unit
benches. The clock-gating checks of every new gate are timed at SS and FF in
both modes, and no new clock, crossing, false path or multicycle path is
added. ``make power-breakdown`` runs on every sign-off run of release 2.0.
