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
for both macros, with no enable condition. The register file's two clock
pins draw 5.55 mW (write clock 2.86 mW, read clock 2.69 mW) of its 6.70 mW,
while its write enable is high in 26.7% of the run and its read enable in
28.3%. Each bank's clock pin draws 2.69 mW of its 4.33 mW, 43.0 mW for the
sixteen, while each bank is enabled in 17.3% of the run and written in
10.2%. Second, 7.84 mW of the partition's 8.51 mW of sequential power is the
flops' internal power, most of it drawn at their clock pins in flops that
hold their value.

At the top, the two queue-pair checkers draw 39.2 and 39.1 mW, of which
33.6 mW each is the eight banks with their fixed power. The four partitions
count 104.3 mW, the top's cells next to them 0.4 mW, and the rest of the top
(PCS capture registers, sequencer, event FIFO, register block and the shared
clock tree) 9.3 mW.

Changes and their savings
-------------------------

Release 2.0 is a new build of every level from the RTL, with ECO 1 folded
into the sources, so the goals stand in the configurations that ``make
signoff`` runs (``rltc_port`` and ``rltc_top``). A gated clock pin draws its
power in proportion to the duty of its gate's enable. An open ICGx1 draws
about 1.2 fJ a cycle in the kit's Liberty and a closed one about 0.2 fJ, and
each gate adds the clock buffers behind it, so every saving below is counted
net of its gates only once the layout's own figure is in.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Estimated saving
   * - Bank clock gates, one for each bank
     - 43.0 mW of clock-pin power, each bank enabled in 17.3% of the run
     - 43.0 x (1 - d) mW at the top for a gate enable duty d: 34 mW at
       20%, 30 mW at 30%
   * - Crossing buffer clock gates, one for each of the register file's
       clocks
     - 5.55 mW of clock-pin power, with the enables high in 26.7% and 28.3%
       of the run
     - 4.0 mW a partition, since the read gate's enable equals the read
       enable on the workload, whose ``sum_ready`` stays high
   * - Register clock gates in the partition
     - flops that hold for most cycles, listed below with their share
     - at least 1.4 mW a partition, net of the gates

The partition comes to 26.07 - 4.0 - 1.4, about 20.7 mW, which leaves 0.3 mW
of margin under its goal for the clock buffers that the gates bring. The
register gates must give at least 1.1 mW for the goal alone. The top comes to
192.26 - 43.0 x (1 - d) - 4 x (26.07 - P) for a partition at P mW: 136 mW at
d = 20% and P = 20.7, and the goal of 145 mW at d = 37% with each partition
at its own goal of 21.0 mW. The bank gate enables must therefore stay well
under 37%, which rules out an enable that opens a bank for every pick that
then skips its read (see below).

The register groups are chosen from run W1's table of groups, by the saving
of their clock pins with the enable duty bounded from the activity of their
outputs. These are the candidates, in flops and the saving that run W1
bounds for them:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Saving bounds (mW)
   * - Error counters
     - 380 (12 counters)
     - 0 to 0.52
   * - Credit ledger, blocks seen for each virtual lane
     - 180
     - 0.16 to 0.34
   * - Credit ledger, required credits for each virtual lane
     - 180
     - 0.33
   * - Credit ledger, limits for each virtual lane
     - 180
     - 0.29
   * - Credit ledger, latest counts for each virtual lane
     - 180
     - 0.27 to 0.29
   * - Crossing buffer, skid data
     - 64
     - 0.09
   * - Summary writer, entry
     - 64
     - 0.08

The lower bound of a group assumes that its flops change in different
cycles, the upper that they change together. A gate saves its flops' clock
pins and any clock buffer that ends up behind it, so a gate for each virtual
lane (twelve flops) saves the pins only, and one gate for a whole group of
180 flops lets the tree put its leaf buffers behind the gate. The layout's
breakdown gives the real figure on every run.

Bank clock gates
~~~~~~~~~~~~~~~~

Each bank wrapper gates its bank's clock. The gate's test enable is tied to
0, because no bank is on a scan chain, so in shift mode the banks are clocked
as the functional enables decide, as in release 1.1. The gate's enable is
the OR of every access that the bank can take at the next edge:

- the registered write-back bank, whose drop is decided a cycle ahead;
- the clear and every refresh access, including the next row of a refresh
  pass and the restart of a pass at row 0;
- the reads of both slots: the held entry, the skid entry and the incoming
  summary of each lane, and the MTU write whose command takes the next
  cycle.

A term left out loses an access, and the locked benches do not reach every
one of them: their workloads never use a lane's skid or an MTU command. A
term that opens a bank that then takes no access costs power only, but on
the workload each slot picks a new operation almost every cycle while most
of those picks skip their read (the result is forwarded), so a term made of
the picks alone keeps one bank of each slot open in every cycle and its
duty near 40%, past the top's break-even. A pick whose index equals its
slot's operation in flight is certain to skip, and that compare uses
registers only, so it is left out of the term. Where the exact read term has
no slack at the gate's clock pin (ahead of the bank's own pin by the gate,
its buffer and the bank lead), it is taken a stage earlier. The RTL keeps
every bank's own ``ce_in`` and ``we_in`` exactly as before, so the gate
never decides an access, and an assertion in the unit benches checks that
every cycle with ``ce_in`` high has its gate's enable high.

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
from registers in the ``prt_clk`` domain. Its read clock is gated by
``~empty & ~core_stop``, computed in the same cycle from registers only
(the read pointer, the write pointer as synchronized into the core domain,
the held flag and the core reset). It must not be registered itself, or
it would come a cycle late and lose the read after every idle gap. The read
enable, ``~empty & room & ~core_stop``, cannot serve, because ``room``
follows the partition's ``sum_ready`` input, which has a budget of 500 ps
into the cycle: the path had 75 ps of slack at placement, and a gate ahead
of the read clock would lose its insertion and its own setup, about -18 ps
in all. The term equals the read enable whenever ``sum_ready`` is high, so
it is a superset. Both gates take the crossing buffer's own test enable.
Each gated clock has a single sink, which the clock tree tool leaves alone,
so the flow buffers it and balances it with the rest of the tree.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A group of at least eight flops that load under one condition gets one clock
gate, whose test enable is ``scan_en``, so every gated flop shifts in shift
mode. The gate's enable is the OR of every condition under which any flop
of the group can change: its loads, its reset where the reset is
synchronous, and every clear or snapshot command. Where the enable equals
that condition exactly, the flops lose their hold multiplexers and the gate
alone holds them. Where the enable is wider, each flop keeps its own load
condition in the RTL under the gate, so the wider enable costs power only and
never changes what the flops hold. An enable
is made only of signals of the gate's own clock domain, after their
synchronizers, so no new crossing reaches a gate. The snapshot registers
were already gated in release 1.0.

Verification
------------

The locked sign-off benches pass unchanged on the RTL and on the routed
netlists, equivalence holds between the RTL and each netlist, and the
four-state runs equal the reference model's streams. These show that each
netlist is its RTL and that the RTL behaves as release 1.1's on the benches'
cases, but not on cases that the benches do not reach. For those, every
gate's enable is checked against the accesses and loads that it must cover
by an assertion (access or load implies enable) in the unit benches, with
directed cases for the terms that the sign-off workloads never use: an MTU
write under traffic, a lane's skid under back-pressure, a refresh pass, a
port or core reset in traffic with counts held, a clear under traffic, and
two over-limit packets on one virtual lane. Each assertion is seen to fail on
an enable with a term left out.

The clock-gating checks of every new gate are timed at SS and FF in both
modes, and no new clock, crossing, false path or multicycle path is added.
The clock trees are judged by the same targets as release 1.1's: insertion,
skew within each level and through the hierarchy, the bank lead window at
every corner, clock-pin slew, and the hold-buffer shares of both levels.
``make power-breakdown`` runs on every sign-off run of release 2.0.
