Top testbench
=============

The top testbench checks ``rltc_top`` from its pins. It drives the four PCS
ports, the register port and ``evt_ready``, and it checks every event record on
``evt_data``, the changes of ``trig_out`` and the registers that it reads. It
never looks inside the design, so the same bench runs on the RTL and on a
netlist. The expected values come from the top's reference model, not from the
RTL.

The bench is ``tb/rltc_top_tb.sv`` (top module ``rltc_top_tb``). Each run is
chosen with ``+test=NAME`` and reads its files from ``tests/cases``, all of which
``tests/gen_top_cases.py`` writes. If you change the model or a run, you
regenerate them all with::

    python3 tests/gen_top_cases.py

and commit the generator together with the files that it writes.

Stimulus
--------

The bench drives the clocks below. ``+period_ns`` gives the port clock period,
and the ports differ slightly in period and phase, so the four port domains
drift against each other and against ``core_clk`` as they do on a board.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``prt_clk0``
     - ``+period_ns`` (0.941176 ns)
     - 0.58 ns
   * - ``prt_clk1``
     - ``+period_ns`` plus 1 ps
     - 0.84 ns
   * - ``prt_clk2``
     - ``+period_ns``
     - 0.70 ns
   * - ``prt_clk3``
     - ``+period_ns`` minus 1 ps
     - 1.08 ns
   * - ``core_clk``
     - 1.0 ns
     - 0.55 ns
   * - ``reg_clk``
     - 5.0 ns
     - 3.8 ns

``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0. All resets are low at
time 0 and are released by the run's command list.

Each port plays its own stream of PCS words, one word per port clock. A stream
is cut into segments, and a segment starts when the command list says so, so
that you can place traffic before, during and after a reset or a register
command. The packets are built with the packet library (``model/ref/ibpkt.py``)
and placed on the lanes as a PCS would place them. Three pacings are used:

- one packet to a word, which is faster than the 1.0 GHz core clock can drain
  and builds a backlog in the crossing buffer,
- sixteen packets in every seventeen words, which matches the core clock, and
- packets back to back with two idle lanes between them, which stays just
  under a 200 Gb/s link's rate of minimum packets.

A stream entry can also play the entries before it again a given number of
times, with one invalid word after each pass. The ``drop_counter`` run uses
it twice to play 65,552 packets each time, from a file of 133 lines.

The command list runs on ``reg_clk``. It makes register accesses, sets resets,
starts segments, changes the ``evt_ready`` pattern and waits for records, for
a register value or for a phase of one port clock against ``reg_clk``. The register port and the resets are driven and sampled at
falling edges of ``reg_clk``, half a cycle away from the edge at which the
design samples them, so that the bench gives the same result on the RTL and on
a netlist whose input buffers delay them. A reset command takes effect at the
next rising edge, and the next command starts at the following one, so an
access placed right after a reset release is made in the first ``reg_clk``
cycle after the reset ends. Every reset is held low over four ``reg_clk``
cycles, and so over many edges of every faster clock, before the first
command, so that a run from random or all-ones register contents resets every
domain.

Checks
------

.. list-table:: What the bench checks
   :header-rows: 1

   * - Check
     - How
   * - Event records
     - Every record must match, under a mask, the next expected record of one
       record stream. A stream is the records of one source when a state
       records every event of several ports, and the whole record sequence
       otherwise. The mask leaves out only the timestamp.
   * - Record timing
     - Each record's timestamp is compared with the bench's own count of core
       cycles, started as the timestamp's cycle 0 is defined. A record may
       never appear earlier than five cycles after its event, and in runs with
       sparse records it must appear exactly then.
   * - Dropped records
     - With ``evt_ready`` held low, the records that never arrive are counted
       and compared with the records-dropped counter. The first record stored
       after a drop must carry the dropped mark.
   * - ``trig_out``
     - Every change is logged with its cycle. A run checks the number of
       changes, the value at a point, and that a change comes exactly three
       cycles after the timestamp of the record written for the same state
       change.
   * - Registers
     - Each read has an expected value under a mask, or a range where the
       value depends on timing. Every run reads all top counters once right
       after its resets, and later compares them as the advance between two
       reads.
   * - Access time
     - Every access must be acknowledged within its documented bound: 1 cycle
       for a register in the register domain, 6 for the core domain whether it
       runs or is in reset, 26 for a core access whose reset asserts while it
       waits, and 29 for a partition register.
       An access that is never acknowledged fails the run after 64 cycles.
   * - Completion
     - Every expected record must have arrived by the end of the run. A
       watchdog ends a run that has not finished after 400 us of simulated
       time.

A run prints its steps as it goes, each error with the simulated time, and
ends with ``BENCH PASS`` or ``BENCH FAIL``. Add ``+verbose`` to print every
register access with its data and latency.

Reference model
---------------

``model/ref/top_model.py`` holds the queue-pair checker, the sequencer, the
register map and the event record format. It runs the partition model
(``model/ref/port_model.py``) over the same PCS words that the bench plays,
passes each partition's exported credit limits to its partner, and gives the
records, the top's counters and the partition counters that the bench
expects.

Summaries of different ports reach the checkers in an order that the bench
cannot fix, because the clocks are asynchronous. The generator therefore gives
each summary an estimated time at the checker's input stage, from its last word
and a drain of one summary a cycle per lane. Each table entry is reached from
one lane only, so the order of the two lanes of a link cannot change a checker
result, and the generator confirms this for every segment in which both lanes
of a link play: the flags, counters and table must be the same with either
lane 40 ns ahead. It refuses a case whose result could still change with the
estimate:

- a port that loses summaries twice in one segment, because a second loss
  while its side's refresh pass runs holds that side's flags back for a time
  that the bench cannot fix,
- two sources that could both complete a sequencer state less than 40 ns
  apart, or less than 8 ns apart for a state that records every event of
  several ports.

A segment whose summaries a reset, a clear or a buffer overflow makes
uncertain is played without the model. Its run then checks only what cannot
depend on timing: that no checker flag is raised, that registers answer
within their bounds, and a positive control afterwards.

Runs
----

The last column names the findings of the design review that a run covers:
R for the first review, S for the second, L for the review of the changes
after the first full pass, and Q for the review of the table keyed by
destination QP.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - All four lanes offer a minimum request every core cycle. Lane 0 of
       each link uses banks 0 to 3 and lane 1 banks 4 to 7, and the entries
       rotate, so the two reads and two write-backs of a cycle always fall in
       different banks. Marker packets at known positions are recorded by the
       sequencer, and the update rate of each lane is the number of summaries
       between two markers over the cycles between their timestamps. Prints
       the throughput figure, and checks every counter's advance.
     - throughput figure, power activity
   * - ``transport``
     - On each link, QP 0x40 of one side sends to QP 0x80 of the other, which
       answers a NAK: the NAK retry is flagged at the requester's QP and the
       resends as duplicates at the responder's. Duplicates, a gap, read
       responses in order and out of order, the response of a later read
       ahead of an earlier read's (not flagged), an ACK behind U, a NAK behind
       U (counted, with U and the open response kept), the atomic and
       invalidate opcodes, and QPs at the base plus 1,023 (tracked) and at
       the base plus 1,024 and the base minus 1 (untracked). On link 1, QPs 100 and 101 of side A
       with QPs 200 and 205 of side B (bases 100 and 200), with requests and
       responses in both directions. Reads at three MTU codes set QP by QP,
       MTU commands held by a clear (the second replacing the first), a
       default written by a clear and a new default during a clear, and a
       retry count that saturates at 255.
     - R1, S1, S2, Q1, Q2, Q4, Q6, Q7
   * - ``pipeline``
     - One entry on lane 0 at one summary a cycle for 2,000 cycles, which must
       measure exactly 1.0 a cycle with no loss and no flag. Updates to one
       entry one, two, three and four cycles apart behind a backlog, with an
       in-order, a duplicate and a gap update at each spacing. Requests on one
       lane and ACKs on the other to one index, which are two entries. Both
       lanes in bank 0, lane 0 on one entry so that it skips its reads. MTU
       commands to two entries, one on each slot, while each one's lane
       streams to it, and then a read at the last code.
     - R2, R3, S3, S4, L1
   * - ``clear``
     - All four lanes stream, a clear of both tables is written while they do,
       and then every entry that the clear reached gets a PSN far from its
       last one. No flag may follow.
     - R9
   * - ``restart``
     - Minimum packets at link rate on all ports, a clear command, and then
       ``core_rst_n`` alone in mid-traffic, with a core access in the first
       cycle after. The flag counters must stay at 0 after the restart.
     - R10, core reset alone
   * - ``port_resets``
     - Traffic at link rate on all ports while ``prt_rst_n0`` to ``prt_rst_n3``
       are each pulsed alone, with an access to that port in the first cycle
       after its reset and again in the first cycle after its STATUS shows it
       running. Then both lanes of link 0 stream into one bank until their
       crossing buffers overflow. No flag may follow either loss. Then side
       B's QPs of link 0 get code 2 with MTU_DEFAULT at 4, port 0 alone
       overflows, and reads of 4,096 bytes at code 2 follow without a gap,
       while side A's entries keep their state. A port 1 reset returns its
       QP_BASE to 0: its packets reach entry (0, DestQP) until QP_BASE is
       written and the table cleared, and side A's codes are kept through
       slot 1's restart. Two losses a refresh pass apart on every port, after
       which an entry left alone must read empty, and a loss a pass after the
       last one with a gap about 100 ns behind it, which must be flagged at
       once.
     - each port reset alone, S6, L3, Q3
   * - ``register_reset``
     - ``reg_rst_n`` pulsed alone while all ports stream and the sequencer
       records markers, with an access in the first cycle after the register
       domain leaves reset. Records and counters must be as if nothing
       happened.
     - register reset alone
   * - ``access``
     - ``prt_rst_n2`` held low while port 2, a top register and port 3 are
       accessed, and likewise ``core_rst_n``. Port, core and register resets
       asserted one to three cycles into a waiting access. Accesses in the
       first cycle after each reset, and to unmapped blocks.
     - R4
   * - ``ports``
     - Data on every VL of every port before any credit limit exists, with VL
       *v* given *v* + 1 packets so that each VL's blocks seen differ. Then each
       port alone sends a mix of packets back to back, so that they start on
       every lane of a word: GRH packets whose variant fields hold zero bits,
       long payloads, other VLs, a DLID that filter 1 hits, markers, a fatal
       NAK, a reserved opcode, a UD packet, a foreign QP, each data error
       class, good and faulty flow-control packets, and a flow-control packet
       right behind data of its VL. Then 300 untracked packets on every port.
       Last, for each port, the partner sends a distinct credit limit on every
       VL, and the port's data goes over each of them, in both data slots and
       with a further packet inside the hold window. Then the partner raises
       each limit shortly after a packet has gone over it, which must cancel
       the error. Every error and filter hit is recorded, and every partition
       counter is read through the top. Last, port 2 plays a packet in every
       word twice. Filter 0 gets a new DLID mask during the first stream and
       is switched on during the second, each write made at the same point of
       its stream, and both streams start at a falling edge of ``reg_clk``
       100 to 300 ps after a rising edge of ``prt_clk2``. "Partition ports
       and registers" (section "Requests that meet") gives one rule for
       every filter register, so both writes must take effect at the same
       packet and the filter must count the same hits after each.
     - partition events at the top, paired credit wiring, S5 across the
       pair, filter writes while packets pass
   * - ``sequencer``
     - Eight programmed states with several port masks, event masks (filter
       hits, each error class, every summary) and counts, one state left
       without a record, and an empty port mask that stops the sequence.
       Configuration writes while armed, arming while armed, disarming. Then
       records of every summary under a fixed pseudo-random ``evt_ready``
       pattern, and with
       ``evt_ready`` low until records are dropped.
     - sequencer, record FIFO
   * - ``drop_counter``
     - With ``evt_ready`` low, the sequencer records every summary of port 0,
       which plays 65,552 untracked minimum packets, sixteen in every
       seventeen words. One summary then reaches the checker in each core
       cycle at most, so each one gives its own record. The FIFO keeps 17
       records, and the records-dropped counter must read exactly 65,535,
       its low half all ones. One more packet must carry the count into the
       high half (0x00010000). Then ``core_rst_n`` is pulsed alone, every
       top counter must read its reset value, and 20 more records must leave
       exactly 3 dropped. The records kept are then received, and the first
       one stored after the drops must carry the dropped mark. After a
       second ``core_rst_n`` pulse, another 65,552 packets leave the low half
       all ones again, which sets the carry flag, and ``core_rst_n`` is
       pulsed alone in that state: every counter must read its reset value,
       20 more records must leave exactly 3 dropped (a carry flag that kept
       its value through the reset reads 0x00010003), and the first record
       stored after those drops must carry the dropped mark.
     - record FIFO, core reset alone

Throughput figure
-----------------

The ``workload`` run prints ``FIGURE qp_updates_per_cycle``, the updates that
one link completes per core cycle. Each lane's rate is measured between two
marker packets 800 summaries apart. The markers are the only packets that
filter 0 hits, and the sequencer records each of them, so the difference of
two record timestamps is the number of core cycles between the markers at the
checker. A lane's rate is 800 divided by that difference, and a link's rate is
the sum over its two lanes. The figure is the lower of the two links.

The markers are counted where the checker passes summaries to the
sequencer, one cycle after they leave its input stage, and not where their
table writes land. Nothing stalls after E2, so every update that enters the
pipeline completes a fixed number of cycles later and the two rates are
equal. The run also checks that the update counter of each link advances by
exactly the number of tracked summaries, so no summary was discarded or left
untracked.

Running the bench
-----------------

The sign-off runs the bench with::

    signoff run signoff/rltc_top.toml --only design,bench

You can also build it with Verilator yourself, from the project's root, with
every RTL file of ``design.json``, the SRAM and register file models in
``tb/models`` and the ASAP7 sequential cell models for the clock gate cell,
and run one test::

    obj/rltc_top_tb +test=pipeline +period_ns=0.941176

A run whose stimulus files are missing or were generated for another bench
fails at once.

Results
-------

All eleven runs pass on the RTL at commit 4c6ddf2, run by ``signoff run
signoff/rltc_top.toml --only lock,design,bench,coverage,mutants -j 3``, as
``make check-function-top`` runs it. The table compares that run with the same
command on the bench of commit 0aa5f70, before ``drop_counter`` and the
filter writes at the end of ``ports``. The RTL is the same in both. Both ran
beside another long job on the machine, so the wall times are a guide only.

.. list-table:: Sign-off figures of the function checks
   :header-rows: 1

   * - Figure
     - 0aa5f70
     - 4c6ddf2
     - Bar
   * - ``bench_qp_updates_per_cycle`` (``workload``)
     - 2.0000
     - 2.0000
     -
   * - simulation time of all runs
     - 12.0 s (ten runs)
     - 16.9 s (eleven runs)
     - 40 s
   * - line coverage
     - 97.99 % (1,605 of 1,638 lines)
     - 98.35 % (1,611 of 1,638 lines)
     - 90 %
   * - branch coverage
     - 95.62 % (589 of 616 branches)
     - 96.10 % (592 of 616 branches)
     - 90 %
   * - mutants caught, all modules
     - 29 of 30 (96.7 %)
     - 30 of 30 (100 %)
     - 85 %
   * - mutants caught, control logic
     - 19 of 20 (95 %)
     - 20 of 20 (100 %)
     - 70 %
   * - wall time of the whole command
     - 12 min 41 s
     - 11 min 17 s
     -

The same command at commit ``caf8c88``, which merges this bench with the
header slot's change in the partition, gave the same coverage and mutant
figures.

With the second part of ``drop_counter`` (a core reset while the carry flag
is set), the same command with ``-j 4`` on an otherwise idle machine gave
the same figures again: 98.35 % of lines, 96.10 % of branches, 30 of 30 and
20 of 20 mutants, and 2.0 updates per cycle. All runs simulated in 12.0 s,
of which ``drop_counter`` took 4.9 s for 141 us; the whole command took
6 min 42 s. The sign-off command's gate-level check (``--only gatesim`` on
run F6's synthesized and routed top) passed every run from each of its four
starts, ``drop_counter`` included (25.7 s a start on the routed netlist).

``drop_counter`` takes 5.3 s of the 16.9 s. The whole command took 84 s less
although the runs simulate 4.9 s more. A survivor costs the most, because all
its runs pass and its proof is then tried for about a minute, and the load of
the other job differed between the two runs as well.

In the queue-pair checker only the saturation of its counters is not
reached.

The bench was seen to fail on bad inputs before it passed. Cases generated
from a reference model that restarts a side with MTU_DEFAULT, that ignores
MTU commands, that does not restart on a loss, or that lets a clear take a
default written during it each failed on this RTL. The cases of the table
keyed by destination QP failed ``transport``, ``pipeline`` and
``port_resets`` on the checker keyed by lane (checkout dfe27eb).

The two checks added for survivors 21 and 109 were seen to fail on scratch
copies of the RTL, each with its mutant made by hand, which are not
committed. With the carry flag's next value tied to 0, ``drop_counter``
read 0x00000000 where it expects 0x00010000. With the clock of the mask gate
of filter 0 inverted in every partition, the last step of ``ports`` counted
131 hits after the mask write against 130 after the enable write. The
sign-off's own mutants 21 and 109 fail the same runs.

The last part of ``drop_counter``, a core reset while the carry flag of the
records-dropped counter is set, is there for a fault outside the sign-off's
draw: the carry flag left out of the core reset. On a scratch copy of the
RTL with the flag's reset assignment removed (not committed), the run failed
at the read after the second reset, ``register 0x0034 reads 00010003,
expected 00000003``, and every other run passed; on the RTL as committed it
passes. The first part of the run and its command list up to that point are
unchanged, so the check for survivor 109 stands as before.

Surviving mutants
-----------------

Every survivor of a sign-off draw is answered with a better test. Three
mutants of the checker's restart logic survived earlier draws: the end of a
refresh pass stuck, one bank bit of slot 1's refresh read, and a pass that
never ends, after which every later loss is owed. They are caught since
``port_resets`` takes two losses a refresh pass apart on every port and then
a loss a pass after the last with a gap about 100 ns behind it.

Two more survived the draw on the bench of commit 0aa5f70 and are caught
since commit 4c6ddf2:

- Survivor 109, the next value of the carry flag of the records-dropped
  counter's low half stuck at 0 (``rtl/rltc_event_fifo.v``, line 63, the
  value after ``if (!rst_n) begin``). The flag is then never set, and the
  high half never steps. Only the 65,536th drop shows it, so
  ``drop_counter`` drops exactly that many records and expects 0x00010000
  from the counter, where the mutant reads 0.
- Survivor 21, the clock of the gate in front of filter 0's DLID and SLID
  mask (``g_config_gate[3]``) in ``u_port2``, inverted
  (``rtl/rltc_clock_gate.v``). The mask then loads at the falling edge in
  the middle of the write cycle, half a cycle before the rising edge at which
  the other filter registers load, and the packet matched in that cycle
  already sees the new mask. The pins cannot tell in which port cycle a
  write lands, because it crosses from ``reg_clk``, but they can compare two
  writes that cross in the same phase. After the last step of ``ports`` the
  mutant counts 131 hits after the mask write and 130 after the enable
  write.

The crossing buffer's reset mend and the FCCL sender's reset change
(release 2.0) changed the RTL and with it the draw. On the RTL of commit
``747d188``, ``signoff run signoff/rltc_top.toml --only
lock,design,bench,coverage,mutants -j 4`` (``--out`` in a scratch folder)
passed 20 of 20 bench items and caught 28 of 30 mutants and 19 of 20 in
control logic, with 98.37% of lines and 96.18% of branches covered. Three
survive, the same three as on the crossing buffer's mend alone:

- Survivor 6, ``~rst_n`` stuck at 1 in the count gate's enable of filter 0
  in ``u_port0`` (``rtl/rltc_filter.v``, line 108). The gate then never
  closes, and the count register, which takes its own value again when no
  hit comes, holds the same values: the mutant costs power only, and no
  function test can see it. The partition's sign-off bench on a scratch copy
  of the RTL with the mutant in filter 0 (not committed) passed all 17 runs.
- Survivor 20, ``!rst_n | clear`` inverted in counter 9 of ``u_port3``'s
  error counters (``rtl/rltc_error_counters.v``, line 43), so that the
  counter holds 0 while running. The top's runs do not show it. The
  partition's sign-off bench on a scratch copy with the mutant in counter 9
  (not committed) failed 5 of 17 runs (``minpkt``, ``backpressure``,
  ``reset_prt``, ``reset_core`` and ``qp_base``). The top's bench is locked,
  so no top run was added for it; it stays open.
- Survivor 98 (control), the hold condition of VL 13 in ``u_port1``'s credit
  check stuck at 0 (``rtl/rltc_fc_credit.v``, line 133), so that an
  over-limit packet on VL 13 is never held or reported. Neither sign-off
  bench sends one: the partition's bench passed all 17 runs on a scratch copy
  with the mutant. The credit ledger's unit test now sends one over-limit
  packet on every VL from 0 to 14 and expects each held and reported with
  its VL; it passes on the RTL and fails on that scratch copy at VL 13
  (3 errors).

Limits of the bench
-------------------

These are not checked, or checked only in part:

- Gate-level runs were not made here. The bench judges no output before the
  core reset has acted and gives every variable of its own a start value, as
  gate-level runs with random starts need.
- When a state records every event of several ports, records are compared in
  the order of their source only. Cycles in which two sources match one state
  are refused by the generator, so the record of the lowest-numbered source
  and a match count above 1 are never checked.
- The throughput figure is measured where the checker passes summaries to the
  sequencer. It rests on the pipeline not stalling after E2.
- In segments played without the model (resets, the clear, the buffer
  overflow) only the absence of flags, the access bounds, a range for the
  loss count and a positive control afterwards are checked, not the exact
  counts.
- A partition access in the first cycle after its port reset may complete
  with ``0xDEAD0000``, as the partition's register rules allow. It must be
  served normally in the first cycle after the partition's STATUS shows the
  domain running.
- A second loss on one port while its side's refresh pass runs, the flags
  held back meanwhile, and the length of a refresh pass are not timed at the
  top. The checker's unit bench checks them.
- A tracked read request in layout G cannot reach the top's pins, because the
  partition sends every tracked read request in layout R. The unit bench
  checks that the checker leaves one untracked.
- No counter is driven to saturation, and ``scan_mode`` is never 1. Only
  the records-dropped counter is driven across its 16-bit carry.
- The port cycle in which a register write takes effect is not checked. The
  filter writes at the end of ``ports`` only show that a mask write and an
  enable write made in the same phase of ``prt_clk2`` take effect at the
  same packet.
- ``drop_counter`` is the longest run, at about 141 us of simulated time,
  because each drop takes a core cycle and it drops 65,535 records twice.
- The stream files hold about 6 MB of hex words, because every PCS word of a
  run is stored.

Release 1.1, ECO 1
------------------

In release 1.1 a write to a partition's QP_BASE makes its summary writer send
a loss summary between the last summary of the old base and the first of the
new one. At the top that loss summary restarts the side that the port's
packets reach, exactly as any loss does, so a QP_BASE change no longer needs
a clear. A write while that side's refresh pass runs is owed until the pass
ends, and the side's duplicate, gap and read order flags are held back
meanwhile.

Release 1.0's bench, generator and model stay as they are. The ECO's bench
is ``eco/top_bench.patch``, applied after the RTL patch and the partition
model's patch (``eco/model.patch``) to a copy in ``build/eco1/src``, where
the patched generators write the cases again. The patched bench reads its
files from ``build/eco1/src/tests/cases``. You build the copy and run the
function checks with::

    make eco1-copy ECO1_PATCHES="eco/rtl.patch eco/model.patch eco/top_bench.patch"
    signoff run signoff/rltc_top_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top_eco1_function

Model and generator
~~~~~~~~~~~~~~~~~~~

Every QP_BASE write of the generator goes through the partition model, which
places the write's loss summary as the patched summary writer does. A write
to a port that plays nothing reaches the checker at once and restarts the
side. Every run writes QP_BASE of each port at set-up, so each partition's
summaries-written counter reads one more than in release 1.0. That is the
only expectation of the eleven release 1.0 runs that the patched RTL changes,
and their stimulus is the same. On the patched RTL, release 1.0's cases fail
only ``ports``, at ``register 0x105b reads 00000267, expected 00000266``.

The checker model holds a side's refresh pass only where the generator marks
its start and its end, because the length of a pass depends on the traffic.
Elsewhere every loss restarts its side at once. In ``port_resets`` the
QP_BASE write after each port reset is owed in the RTL, but no packet
reaches that side before the pass ends, so the result is the same.

A write made while its port streams lands in a port cycle that the bench
cannot fix: after its command starts and before its acknowledge, up to 29
``reg_clk`` cycles later, plus as much again for each write ahead of it. The
generator tries the write at every cycle of that window, on copies of the
partition model, the checker and the sequencer, and refuses the case unless
every cycle gives the same flags, counters, table and records. With one
retired QP left sending during the window (a scratch copy of the generator,
not committed) it refused the case at cycle 133 of port 0's window.

The four-state cases expect the write's loss summary in each partition's
stream, and the top's untracked counts grow by one per write. Both four-state
benches passed on the patched RTL with them, and the top's failed with
release 1.0's cases (2,194 differences). They were run by hand, from a
scratch copy that holds the patched copy's sources and cases, with the steps
of ``scripts/sim_four_state.sh``, in 51 s for both. No make target runs the
four-state check on the patched copy.

Run
~~~

.. list-table:: Run added by ECO 1
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
   * - ``qp_base``
     - Both ports of link 0 stream, port 0 requests to side B's QPs and port 1
       read responses to side A's, each one packet in every two or three
       words. QPs at the old base plus *j* send and then stop, while QPs at
       the new base plus *j* send in order throughout, and QP_BASE of both
       ports moves up by 0x40 in mid-traffic with no clear. No flag may come
       on either side, besides a gap and a read response out of order placed
       at the end, and every top and partition counter is read. Then QP_BASE
       is written with its own value to idle port 1 and port 0, and a state
       armed on port 0's loss event (bit 14) records port 0's loss summary,
       with ``trig_out`` three cycles after its timestamp. Then ``prt_rst_n2``
       is pulsed and QP_BASE written 100 ns later, and gaps probe side B of
       link 1 at 400 ns, at 700 ns and 20 ns before the owed restart that
       ends the reset's refresh pass (no flag), and 20 ns and 300 ns after it
       (flagged), with an entry written before the reset taking a far PSN
       unflagged. Last, ``prt_rst_n3`` is pulsed, QP_BASE written 100 ns
       later and link 1 cleared, and a gap about 750 ns after the reset,
       inside the window that side A would otherwise hold, is flagged.
     - Q3, E3, E4

The owed restart is placed 1,041 ns after the probes' segment starts, which
is one ``reg_clk`` cycle after the reset pin rises: 11 ns for the reset's
loss summary to reach the checker, measured on the RTL, and 1,024 cycles of
the pass with one more for each of the six probe updates during it. With
the last held probe moved 5 ns past that point the run failed on a false
gap, and with the first flagged probe moved 5 ns ahead of it the run failed
as well, so the window end was seen within about 5 ns of the estimate.

On release 1.0's RTL
~~~~~~~~~~~~~~~~~~~~

``qp_base`` was run once on release 1.0's RTL, from a copy made by
``scripts/eco_copy.sh`` with ``eco/model.patch`` and ``eco/top_bench.patch``
alone, and failed with 77 errors (0.96 s of wall time). The first comes in
the mid-traffic QP_BASE change::

    [5545.000 ns] ERROR qp_base: unexpected record 000000001587020800000000000000f2 (record 1)

It is a gap flag of lane 0 on entry (1, 15) of link 0: without a restart, the
first request of QP 0x84F under the new base meets the expected PSN of
retired QP 0x80F. Each of the 16 continuing QPs of side B gives a false gap
and each of side A's a false read order flag. Two of them match the expected
flags placed at the end of the step too early, so 30 are reported as
unexpected. The later steps fail as well, on the missing loss record of the
sequencer step and on the counters.

Results
~~~~~~~

``signoff run signoff/rltc_top_eco1.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/ci/top_eco1_function`` was run at commit ``1df3b99`` and again
at ``cea7836``, which takes a later ``eco/model.patch`` (the write's loss
summary marked as the boundary between the bases) and writes the same cases
byte for byte. Both ran on an otherwise idle machine. The lock check had
nothing to compare in that working folder (N/A).

.. list-table:: Sign-off figures of the function checks, release 1.1
   :header-rows: 1

   * - Figure
     - 1df3b99
     - cea7836
     - Bar
   * - runs passed
     - 12 of 12
     - 12 of 12
     - at most 12 runs
   * - ``bench_qp_updates_per_cycle`` (``workload``)
     - 2.0000
     - 2.0000
     -
   * - simulation time of all runs
     - 12.07 s
     - 12.45 s
     - 40 s
   * - line coverage
     - 98.36 % (1,618 of 1,645 lines)
     - 98.36 % (1,618 of 1,645 lines)
     - 90 %
   * - branch coverage
     - 96.12 % (594 of 618 branches)
     - 96.12 % (594 of 618 branches)
     - 90 %
   * - mutants caught, all modules
     - 30 of 30 (one more proved equivalent)
     - 30 of 30 (one more proved equivalent)
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - wall time of the whole command
     - 6 min 54 s
     - 6 min 35 s
     -

In these runs ``qp_base`` simulated 25 us, in 1.10 s and 0.83 s. The copy's
generators take about 19 s in ``make eco1-copy``, against 12 s before, mostly
for the trials of the write windows.

Limits of the ECO's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mid-traffic writes come at one packet in every two or three words, so
  no summary is dropped around them and the counts are exact. Drops at link
  rate and a write while a loss is already pending are not made at the top.
  On a scratch copy of the RTL with the restart no longer blocked while
  old-base summaries are in W1 and W2 (not committed), every run passed,
  ``qp_base`` included. That order is left to the partition's bench.
- The sign-off draw has no mutant in the ECO's new logic.
- The refresh pass and the owed restart are timed on an idle lane only, not
  at link rate, where a pass can last about 9,600 cycles.
- Every run's set-up writes start a refresh pass on each side. A loss within
  about 1 us of them would be owed, which the model knows only in
  ``qp_base``.

Release 2.0, bank clock gates
-----------------------------

Release 2.0 puts a clock gate in front of every table bank (see the
queue-pair checker's bank clock gates). The sign-off bench stays as release
1.1 has it, and it sees a gate only through the table's contents. A gate
enable that misses a write loses that write, and ``transport``,
``pipeline``, ``clear`` and ``restart`` then flag or count wrongly. A gate
enable that opens more often than needed changes nothing at the pins, so
the bench cannot see it, and the sign-off draw proves such a mutant
equivalent or counts it as a survivor.

Two checks look at the gates themselves, because a missed access may
leave no trace at the pins when the entry is written again before it is
read:

- The top's four-state run adds the check module
  ``tests/rltc_bank_gate_check.v`` as a second root beside its bench. At
  every edge of each of the sixteen banks' free clock, after the core reset
  has ended, a bank whose ``ce_in`` was high must have its own clock pin
  high 100 ps later, and an unknown ``ce_in`` fails. Each miss counts as a
  difference in the bench's verdict.
- The checker's unit bench makes the same check on its eight banks in every
  test.

``make bank-gate-test`` drops the write-back term from every gate enable in
a scratch copy of the RTL and passes only when both checks report an access
with its clock gate closed. ``make bank-duty`` builds this bench with a
counter bound into every bank wrapper and reports each bank's duty over
``workload``, the run that the sign-off power check averages.

.. list-table:: Results at commit d7797c7 (run G1)
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/rltc_top.toml --only lock,design,bench,coverage,mutants -j 4``
     - 12 of 12 runs passed, ``bench_qp_updates_per_cycle`` 2.0000, 11.33 s
       of simulation, 6 min 33 s in all
   * - line and branch coverage
     - 98.36 % (1,621 of 1,648) and 96.12 % (594 of 618)
   * - mutants caught
     - 30 of 30 (one more proved equivalent) and 20 of 20 in control logic,
       one of them in the gate enable (``select1[7]``, caught by
       ``port_resets``)
   * - ``make four-state``
     - both levels passed, 18,011 bank accesses at the top with no miss
   * - checker unit bench
     - ``TEST PASS``, 113,484 bank accesses with no miss
   * - ``make bank-gate-test``
     - passed, the four-state run with 4,482 misses and the unit bench at its
       first
   * - ``make bank-duty``
     - every bank open at 1,418 of 8,206 edges (17.3%), all of them accesses

The checker's unit bench also counts the gate enable's cases that the
sign-off workloads never reach, each at a bank access that finds its gate
open, and fails when one of them never occurs:

.. list-table:: Cases counted by the checker's unit bench
   :header-rows: 1

   * - Case
     - Counted when
     - Tests that make it
   * - MTU command under traffic
     - a command's bank read at an edge with a lane summary at E1 or offered
     - ``mtu_stream``, ``two_streams``
   * - skid entry under back-pressure
     - a bank read of an E1 entry that was loaded from the lane's skid
       register
     - ``one_bank``, ``clear_streaming``, ``alternate``, ``random``
   * - refresh pass
     - every refresh read, a read of the next row in the cycle after the
       pass's previous read, and a pass that reads all 1,024 entries of its
       side
     - ``loss`` (cut short by the next test's clear), ``owed``, ``random``
   * - restart at row 0
     - the read of row 0 by a pass that started at the end of the previous
       pass (an owed loss)
     - ``owed``, ``random``
   * - clear under traffic
     - a clear write at an edge with a lane summary at E1 or offered
     - ``clear_streaming``, ``reset``

``make bank-gate-test`` also drops the MTU command term from the read
candidates in a second scratch copy (``tests/cases/bank_gate_command_fault.sed``).
A command then opens its bank only when its lane offers no update. The unit
bench must report an access with its gate closed in ``mtu_stream`` or
``two_streams``. With ``+no_mtu_traffic``, which leaves those two tests out,
the same build must pass the gate check and fail the case count, which
shows that only the directed case finds that fault.

.. list-table:: Results at commit ``fb84bf7``
   :header-rows: 1

   * - Check
     - Result
   * - checker unit bench (``make -j4 unit bank-gate-test unit-gate-test THREADS=4``)
     - ``TEST PASS``, 113,484 bank accesses with no miss; 5 MTU command
       reads under traffic, 11,048 skid entry reads, 3,390 refresh reads at
       the next row and 1,543 other refresh reads, 4 full passes, 3
       restarts at row 0, 258 clear writes under traffic
   * - ``make bank-gate-test`` (the same command)
     - passed: the write-back fault as before; the command fault first
       missed in ``mtu_stream`` at cycle 10,620; without the MTU tests the
       gate check passed and the case count failed
   * - ``bash scripts/sim_four_state.sh build/four_state``
     - both levels passed, 18,011 bank accesses at the top with no miss

With seeds 1 to 4 (``+verilator+seed+N``) the MTU and clear counts stayed
the same, and the refresh counts stayed within 3,033 to 3,671 next-row
reads, 2 to 3 restarts and 3 to 4 full passes.

Limits:

- Neither check runs on a netlist. The gate-level runs of the sign-off
  command cover the gated netlist once the top is synthesized with the
  partition's views.
- No check bounds how often a gate opens without an access. The duty run
  reports it, and it was 0 on ``workload`` and 1.1% of the open edges in the
  unit bench.
- The skid register does not feed the gate enable itself. The read of a
  skid entry is made from E1, whose candidate term the skid case exercises
  under back-pressure.
- The MTU command case runs in two tests of five commands in all, and the
  restart at row 0 in about three passes.
