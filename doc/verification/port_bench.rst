Port partition testbench
========================

The partition testbench ``rltc_port_tb`` (``tb/rltc_port_tb.sv``) drives one
``rltc_port`` at its pins and checks every summary, error counter, filter hit
count and exported credit limit against a reference model of the partition. The
model (``model/ref/port_model.py``) is written from the Rosendale-LTC block
specification and does not look at the RTL. It delineates the PCS words itself,
checks both CRCs with the packet library (``model/ref/ibpkt.py``), keeps the
credit ledgers and builds each summary in layout G or R. The bench plays the
paired port on the ``fc_in_*`` and ``fc_out_*`` handshakes and the management
controller on ``reg_*``.

Case files
----------

``tests/gen_port_cases.py`` builds the packets of every run, places them on the
PCS lanes, runs the model over the words and writes seven files for each run
into ``tests/cases``. The files are generated, and the first line of each names
the command. After a change to the model, the packet library or the generator,
regenerate them all and commit them together with the generator:

.. code-block:: sh

   python3 tests/gen_port_cases.py

The generator stops with ``AmbiguousCase`` when a run contains a packet whose
outcome depends on timing that the model cannot fix, for example a credit check
that a limit arriving inside the hold window would change, or a summary queue
overflow in a run that is not lossy. Change the stimulus in that case, not the
model. ``--out DIR`` writes the files elsewhere, for example to compare a new
generator with the committed cases without touching ``tests/cases``.

A run can end in a tail of words that repeats many times. The model runs over
every copy, and the generator keeps one copy of the words and of their
summaries only after checking that every copy gives the same summaries. The
bench makes the copies again when it loads the case. The counter checks cover
the whole run.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
   * - ``port_RUN_words.hex``
     - one PCS word a port cycle: ``{valid, link, eop, sop, data}``
   * - ``port_RUN_summaries.hex``
     - expected summaries in order, with flags and the first and last word of
       the packet
   * - ``port_RUN_events.hex``
     - the partner's credit limits and ``fc_in_alive`` changes, by word index
   * - ``port_RUN_config.hex``
     - register writes before traffic (``qp_base``, filter values, masks and
       enables)
   * - ``port_RUN_checks.hex``
     - register reads after traffic, each with its accepted range
   * - ``port_RUN_exports.hex``
     - every FCCL that the port may export on each VL, and the last one
   * - ``port_RUN_meta.hex``
     - entry counts, flags, the run's reset and back-pressure settings, and
       the length and count of a repeated tail

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs it once for each entry of the
bench's plusargs in the partition's design description. To run the partition's
function checks from the repository root, use:

.. code-block:: sh

   signoff run signoff/rltc_port.toml --only design,bench

A run is chosen with ``+test=RUN``. ``+period_ns`` sets the ``prt_clk`` period
(0.941176 ns by default). ``core_clk`` runs at 1.0 ns, ``reg_clk`` at 5.0 ns,
and the bench partner's clock at 0.939 ns, so that all four are asynchronous.
Each run prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. A
watchdog ends a run after 400 us of simulated time.

What every run checks
---------------------

A run holds all three resets for 12 ``reg_clk`` cycles, releases them, writes
and reads back the configuration and then drives one word a port cycle from the
stimulus file. When the words are done it waits until no summary has arrived for
1,500 core cycles, takes a counter snapshot and reads the checks.

A run whose case files are missing, short or out of range fails while it
loads them. Each summary accepted at ``sum_valid`` and ``sum_ready`` is
compared with the next expected entry. The first summary after the power-on
reset is a loss summary with a count of 0.

.. list-table:: Summary comparison
   :header-rows: 1

   * - Entry or event
     - Rule
   * - normal entry
     - must arrive, in order, with all 64 bits equal
   * - optional entry
     - may be absent, for packets next to a reset
   * - loose entry
     - only bit 63, the kind and the error class are compared, for a packet
       shorter than its headers, whose header fields the specification leaves
       undefined
   * - reset of the port or core domain
     - the next loss summary may come after summaries of optional entries, and
       the first summary after it must be a later entry with only optional
       entries skipped, at least as many as the loss summary reports
   * - loss summary in a lossy run
     - the next summary must be exactly the reported number of entries further
       on, and a count of 0 fails
   * - end of a run
     - every entry that is not optional has arrived or was reported lost

The bench also checks these rules in every cycle:

- ``sum_valid`` and ``sum_data`` hold while ``sum_ready`` is low.
- ``sum_valid`` stays low while the core domain is in reset, ``reg_ack`` while
  the register domain is, and ``fc_out_alive``, ``fc_out_req`` and ``fc_in_ack``
  while the port domain is.
- ``fc_out_vl`` and ``fc_out_fccl`` hold, and ``fc_out_req`` stays high, from
  the request's rise to the acknowledge's rise. The request may fall early
  only when ``fc_in_alive`` was low in one of the last eight port cycles,
  because the sender then abandons the transfer.
- Every exported FCCL is one that the port received on that VL, and the last
  one of each VL is the model's.
- ``reg_ack`` is seen at most 28 ``reg_clk`` edges after the edge that raises
  ``reg_req``. That is the 26 cycles of the interface description, counted from
  the first edge that samples the request, and one more edge at which the bench
  samples ``reg_ack``. ``reg_ack`` must fall again within 8 cycles, and it
  is high for one cycle only when the controller holds ``reg_req`` longer.
- An import handshake of the bench partner finishes within 44 of its cycles.

At the end the bench takes a snapshot (CONTROL bit 0) and reads every counter of
the register map. Each error counter, the data and flow-control packet counts
and each filter's hit count must fall in the range that the model gives, which
is exact except where optional entries widen it. The summaries-written counter
is checked in the runs without a reset or a loss. The dropped-summary counter
must equal the loss summaries received since the last port reset, and
LOSS_COUNT those received since the last core reset. ``qp_base`` and every
filter register must read the value last written, or the reset value after a
port reset.

Runs
----

The last column names the findings of the design review that a run covers:
R for the first review and S for the second.

.. list-table::
   :header-rows: 1
   :widths: 12 50 20

   * - Run
     - Content and checks
     - Covers
   * - ``workload``
     - 10,243 valid words (``pcs_valid`` high in every cycle) with 3,535 data
       packets of every opcode group on VL 0 to VL 15, GRH packets, 227
       flow-control packets and the partner's credit limits, each packet started
       no sooner than a 200 Gb/s link allows, with ``sum_ready`` always high. A
       snapshot taken in mid-traffic must read the same twice. The run prints
       ``FIGURE words_per_cycle``, the words whose packets all produced correct
       summaries divided by the words of the run.
     - R14, activity for power
   * - ``minpkt``
     - one minimum data packet (7 lanes) in each of 3,000 words, faster than
       the core side drains, so the crossing buffer fills and summaries are
       lost. Every loss must be reported by a loss summary and counted.
     - R14
   * - ``reset_prt``
     - ``prt_rst_n`` alone for 64 cycles in the middle of a 4 KB packet, with a
       read of ``qp_base`` in the first ``reg_clk`` cycle after the reset ends.
       The rest of the cut packet must count one delineation error, the next
       summary must be a loss summary, the filters and ``qp_base`` read their
       reset values, and the exported limits start again.
     - S6
   * - ``reset_core``
     - ``core_rst_n`` alone for 64 cycles in mid-traffic, with a read of the
       loss count in the first cycle after. The port side keeps counting, and
       the loss summary reports the summaries dropped meanwhile.
     - S6
   * - ``reset_reg``
     - ``reg_rst_n`` alone for 8 cycles in mid-traffic, with a read of
       ``qp_base`` in the first cycle after. No summary may be lost, ``qp_base``
       keeps its value and the dropped-access bit is clear.
     -
   * - ``r4``
     - Traffic pauses, and a write to ``qp_base`` is the last port access
       before the port domain is held in reset. A read of ``qp_base`` returns
       ``0xDEAD0000`` and sets the dropped-access bit, the identity register
       still answers, a dropped write sets the bit again, and the bit clears
       on a write of 1. After the reset every configuration register reads 0,
       so no access may be repeated after it. The port reset is then asserted
       from 5 ns before to 30 ns after the edge that raises each of 15
       requests. A reset before the request must drop the access, and after
       it either outcome is accepted as long as it agrees with the dropped bit
       and comes within the bound. The same follows for the core domain with
       the loss count. Each reset ends with an access in its first cycle. Once
       the configuration is written again, the port clock stops 0 to 30 ns
       after each of 13 reads of ``qp_base`` while the controller holds
       ``reg_req`` two cycles past the acknowledge. That read returns the
       value or drops, a second read while the clock stands must drop, and a
       read after the clock returns must give the value. Traffic then resumes.
     - R4
   * - ``r7``
     - four flow-control packets in one word with different block counts on
       their VLs (twice, one with a wrong FCTBS), a data packet and a
       flow-control packet in one word, two data packets ending in one word,
       data, a flow-control error and data in one word, flow-control packets
       straddling two words, four credit limits sent back to back and then data
       that needs them, 300 random short packets on VL 0 to VL 14, FCTBS
       mismatches in every lane pair, initialization packets that move the block
       counts above 511, and data and flow-control packets of VLs that differ in
       bit 3 in one word. A flow-control packet that straddles into lane 0 is
       followed by a minimum data packet in lanes 1 to 7 of the same word, on
       its own VL and on the VL eight above, in both data slots, with a good
       packet, an FCTBS error and an LPCRC error. The partner drops
       ``fc_in_alive`` and returns, once when the port is idle and four times
       while it is still sending its limits, and the port must send all its
       limits again each time.
     - R7
   * - ``r8``
     - an ACK, a NAK and an RNR NAK with the same QP and PSN, read requests in
       layout R with DMALength from 0 to 2\ :sup:`31`, read requests that stay
       in layout G (not tracked, ICRC error, length error), every read response
       and send or write opcode with each PadCnt, UD and UC packets, DestQP
       below ``qp_base``, and filter matches on each key field. The run ends
       with eight acknowledgements that hit both filters, one every eleven
       lanes, repeated 16,400 times (180,400 words), so that both hit counts
       and the data packet count pass 2\ :sup:`17`.
     - R8, S1
   * - ``credit``
     - VLs 7 to 14 holding a low limit that no data uses, data with no limit
       yet, under a limit and over it, a new limit 0 to 4 words before the data
       that needs it on three VLs, the same data with no new limit, two
       over-limit packets of different VLs ending in one word, two over-limit
       packets of one VL ending in one word (twice, so that the older one is
       in each slot) whose window ends under a new limit, ``fc_in_alive`` low
       and high again (no check until a new limit arrives, and the port's own
       limits sent again), VL 15 data, and a limit that is behind the block
       count in modulo 4,096.
     - S5
   * - ``errors``
     - ICRC, VCRC, length (PktLen too large and too small, a RETH cut short,
       a packet of 4,117 lanes whose lane count must saturate rather than
       wrap to its PktLen + 1, and a correct packet of 2,048 lanes with the
       largest PktLen, 2,047, whose expected lane count needs its twelfth
       bit), header (LVer, TVer), LPCRC, a malformed Op,
       FCTBS and an initialization packet, every delineation error of the front
       end (a link lane at every lane of a word among them), invalid words
       inside packets, random data in idle lanes, random variant fields and pad
       bytes. Afterwards a snapshot written together with a clear must hold the
       counts, and the next snapshot must read 0.
     -
   * - ``backpressure``
     - ``sum_ready`` high in 70% of core cycles and low for 400 cycles in a row,
       four flow-control errors in one word, which the two-entry queue cannot
       take, and 900 random packets. Losses are allowed and must all be
       reported. The snapshot and clear of ``errors`` follow, with a non-zero
       loss count.
     - S6

Model decisions
---------------

The model follows the back end section of the block specification for what
the summary format leaves open. A change in either needs the same change in
``port_model.py`` and new case files.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Item
     - Model
   * - credit error
     - a summary of its own (kind 1, class 5, Op 0, the VL, the limit read at
       the end of the window as FCCL and the blocks seen after the packet as
       FCTBS), which may arrive anywhere between the summaries of packets that
       ended 265 and 350 cycles after the over-limit packet. The data packet's
       own summary never carries class 5. A VL ignores further over-limit
       packets until its window ends.
   * - two over-limit packets of one VL in one word
     - the older one, first in lane order, is held. The specification and
       the RTL hold the later one, so the model differs here. The ``credit`` run
       therefore ends their window under a limit that covers both, so that no
       credit summary shows the held count.
   * - over the limit
     - (FCCL - blocks seen after the packet) mod 4,096 is greater than 2,048.
       The generator keeps every packet at least 2 blocks away from both edges.
   * - limit timing
     - a limit whose handshake starts at or before the word with the packet's
       last lane is in force for the check, and one that starts more than 600
       cycles later never is
   * - FCTBS
     - compared with the blocks seen on the VL, and every good flow-control
       packet then sets the blocks seen to its FCTBS. An initialization packet
       (Op 1) is not compared, and VL 15 is neither compared nor exported.
   * - blocks seen
     - counted for data packets without ICRC, VCRC or length errors, header
       errors included, and never for VL 15
   * - connection index
     - the low 10 bits of DestQP - ``qp_base`` in every data summary, tracked
       or not
   * - AETH syndrome
     - given for the opcodes that carry an AETH (0x0D, 0x0F, 0x10, 0x11)
   * - filters
     - ``FILTER_COUNT`` is 2. A hit needs the filter's enable bit
       (FILTER_CONTROL), and a port reset clears values, masks and enables.
   * - summary queue
     - two entries, one write into the crossing buffer a cycle, the summaries of
       one word in lane order. The generator keeps the queue from overflowing
       except in the lossy runs.

Summary width check
-------------------

The summary layouts must hold six filters' hits, the most that the
specification allows. ``scripts/check_summary_width.sh`` shows that they do:

.. code-block:: sh

   scripts/check_summary_width.sh build/summary_width

The script elaborates ``rltc_port`` with Verilator at ``FILTER_COUNT`` = 6 and
at its default. Six filters must add no warning, and no width warning may come
from the summary writer, the crossing buffer, the filters or the partition's
top. It then builds ``tests/rltc_summary_width_tb.sv`` at six filters. Its
elaboration stops unless both layouts of the shared definitions cover their 64
bits exactly once and each has at least as many hit bits as there are filters.
The testbench enables every filter with a mask of 0, drives the words of the
``r8`` case and compares every summary with the model's, hit field aside,
which must have all six bits set in a data summary. Each filter must count a
hit for every data summary.

The script then runs the same check on two bad inputs and fails unless both
fail. One is seven filters. The other is a scratch copy of the RTL in which
``tests/cases/summary_width_wide_psn.sed`` widens the PSN of layout G into the
opcode field. The script also fails when that edit no longer applies. The
script takes the build folder as its argument and runs Verilator with
``THREADS`` threads (4 by default).

.. list-table:: Summary width check at commit ``a2c50a8``, 28 s
   :header-rows: 1

   * - Input
     - Result
   * - six filters
     - pass, 297 summaries compared, 296 with all six hits
   * - seven filters
     - fails in the elaboration: 7 filters do not fit 6 hit bits in layout G
       and 6 in layout R
   * - widened PSN
     - fails twice: a width warning in the crossing buffer's loss count, and
       layout G with 1 bit covered twice

Four-state simulation
---------------------

``scripts/sim_four_state.sh`` simulates the partition in Icarus Verilog 13,
with the register file model of ``tb/models`` and the clock gate model
``tb/models/ICGx1_ASAP7_75t_R.v``, whose enable latch follows the cell's
statetable. You run it from the repository root with a build folder and,
optionally, a folder that stands in for ``rtl/``:

.. code-block:: sh

   scripts/sim_four_state.sh build/four_state
   scripts/sim_four_state.sh build/four_state_bad build/scratch_rtl

The testbench ``tests/rltc_port_four_state_tb.v`` holds all three resets for 12
``reg_clk`` cycles. From the sixth cycle of the reset on, it samples
``sum_valid``, ``reg_ack``, ``fc_out_alive``, ``fc_out_req``, ``fc_in_ack`` and
``scan_out`` every 100 ps, and any unknown bit fails the run. ``pcs_data`` and
the lane markers are unknown whenever ``pcs_valid`` is low. After the reset the
testbench reads the identity, writes and reads ``qp_base``, drives the first
3,000 words of the ``workload`` case with a partner that acknowledges every
export, takes a snapshot, and resets the port and then the core domain alone.
Each summary taken must equal, bit for bit and in order, the reference model's
stream in ``tests/cases/four_state_port_summaries.hex``, and the number taken
must equal the number expected. How that stream is made is described under
"Four-state simulation" in the Sign-off document. The run ends with
``FOUR-STATE PASS`` or ``FOUR-STATE FAIL``, and the script fails unless the
pass line is there.

At commit ``a2c50a8``, before the summaries were compared, the run passed in
17 s with 39,700 samples, none unknown, and 1,102 summaries taken. Four of
them were false, because Icarus kept stale header lane picks in the header
extractor's slot until commit ``891ee70`` (see the section "Header
extraction" of the front end). With the comparison and that change, the RTL
gives 1,100 of the 1,100 expected summaries, and the figures are under
"Four-state simulation" in the Sign-off document. On a scratch copy of the
RTL without the reset of the crossing buffer's output valid flag,
``sum_valid`` was unknown in all 39,700 samples and the script failed. The
simulation uses the RTL, not a netlist.

Results
-------

The results below come from commit ``3efa995`` and this command, which runs
the design check, all eleven runs, coverage and mutants with four jobs:

.. code-block:: sh

   signoff run signoff/rltc_port.toml --only design,bench,coverage,mutants -j 4

Every check passed, and the verdict was ``SIGNOFF PARTIAL`` because the other
groups were left out. Run E1's whole sign-off run of ``rltc_port_eco1``, with
the patches of commit ``cbf5edd``, gave the same bench, coverage and mutant
figures and ``FIGURE qp_base_drops_max 1``. The whole run took 3 min 21 s of wall time on a shared
machine. The checks' own times below overlap, because some of them run side
by side.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - design
     - pass, 14 of 14 items
     - 8
   * - bench
     - pass, 11 of 11 runs, 3.9 s of RTL simulation in all
     - 42
   * - coverage
     - 99.8% of lines (1,082 of 1,084), 98.8% of branches (396 of 401)
     - 46
   * - mutants
     - 28 of 30 caught over all modules (one more proved equivalent, one set
       aside), 19 of 20 in control logic (two more proved equivalent)
     - 200

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Simulated
     - Notes
   * - ``workload``
     - 12 us
     - ``FIGURE words_per_cycle 1.0000``, 3,536 summaries
   * - ``minpkt``
     - 5 us
     - 148 of 3,001 summaries lost and reported
   * - ``reset_prt``
     - 6 us
     - loss summary of 0 after the reset
   * - ``reset_core``
     - 6 us
     - 35 entries skipped, 31 reported lost, 4 lost in the buffer
   * - ``reset_reg``
     - 6 us
     -
   * - ``r4``
     - 18 us
     - resets up to 15 ns after the request dropped the access, from 17.5 ns
       on the register answered. A clock stop up to 12.5 ns after the request
       dropped it, from 15 ns on it answered. Longest access 26 cycles.
   * - ``r7``
     - 6 us
     - 316 summaries, 190 exports captured
   * - ``r8``
     - 174 us
     - 131,489 summaries, hit counts 131,255 and 131,254
   * - ``credit``
     - 10 us
     - 7 credit summaries
   * - ``errors``
     - 5 us
     -
   * - ``backpressure``
     - 6 us
     - 73 summaries lost and reported

The partition's function check at commit ``caf8c88``, on the RTL with the
header slot's change, caught the same 28 of 30 and 19 of 20 mutants, with
the three survivors below.

Compared with the same command on commit ``f30a254``, before the new tests,
coverage rose from 98.4% of lines and 96.3% of branches, and the mutants
check from 27 of 30 and 18 of 20. The mutants check then took 193 s. The
``r8`` run's tail takes about 2.5 s of the 3.9 s of simulation.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason
   * - bit 3 of a data packet's VL stuck at 0 where the ledger looks for a
       counted data packet of the VL of flow-control slot 3 later in the same
       word
     - Not reachable. Slot 3 holds a packet that ends in lane 6 or 7, so a
       data packet that ends after it in the same word is one lane long,
       fails the length check and never counts blocks. The same compare for
       slot 0 is reachable through a packet that straddles into lane 0, and
       ``r7`` now has that case. The same fault made by hand in all slots of
       a scratch copy of the RTL failed ``r7``.
   * - ``pcs_link`` of lane 3 stuck at 0 where the delineator raises the
       abort of an open data packet
     - Not observable, by reasoning. A link lane inside a data packet already
       sends the delineator into its discard state, so the packet never gets
       its last lane and the CRC unit and header extractor give no result for
       it. The abort only clears the CRC slot's live flag and masks a result
       of that slot in the same word, and no other packet of that slot can
       end in that word. ``errors`` puts a link lane at every lane of a word.
   * - the core stage's previous request stuck at 0
     - Allowed by the interface description, by reasoning and not simulated.
       The only effect is that the core domain answers a request that is
       still high when its reset ends. That needs a core reset too short for
       the register slice to see, placed between the request and the answer.
       The design then returns ``0xDEAD0000`` with the dropped bit after the
       24-cycle limit, and the mutant returns the loss count without it. Both
       outcomes are allowed, so the bench cannot fail either.

.. list-table:: Lines and branches not reached
   :header-rows: 1

   * - Place
     - Reason
   * - ``rltc_crossing_buffer.v`` line 183, a pending read while the skid
       register moves to the output
     - Not reachable. The skid register fills only in a cycle in which the
       output register is held or the skid register was already full, and no
       read is issued in such a cycle, so a read is never pending while the
       skid register is full.
   * - saturation of the loss count (``rltc_crossing_buffer.v`` line 236), of
       the error counters (``rltc_error_counters.v`` line 37), of the hit
       counts (``rltc_filter.v`` line 110) and of the lost count
       (``rltc_summary_writer.v`` line 227)
     - 2\ :sup:`32` or 2\ :sup:`24` events, beyond a run of this length

The bench was seen to fail on bad input at commit ``3efa995``, each time with
``BENCH FAIL``: with one bit of one expected ``r8`` summary flipped, with the
words file of ``errors`` removed (in the load), with an unknown run name, and
with three faults made by hand in scratch copies of the RTL. These were bit 17
of the hit count held at 0 (``r8``), the port stage of the register slice
taking a request in every cycle (``r4``), and bit 3 of the data VL ignored in
the ledger's straddle compare (``r7``).

Limits of the bench
-------------------

The following are not checked, or only in part:

- The counters' saturation at 2\ :sup:`32` - 1 and the loss count's at
  2\ :sup:`24` - 1, which no run of this length reaches.
- DMALength above 2\ :sup:`31`, where the length field of layout R overflows,
  and headers with LNH 0 or 1.
- The order in which dirty VLs are exported. Only the values are checked.
- Where a loss summary goes after the summary queue overflows. The lossy runs
  check that every loss is reported, but not when the writer restarts.
- The credit check exactly at the limit and at a distance of 2,048, which the
  generator avoids, and which of two over-limit packets of one VL in one word
  is held.
- ``FILTER_COUNT`` other than 2 in the bench. The summary width check runs six
  filters on the ``r8`` words only.
- A core domain that takes a request still pending when its reset ends (see
  the surviving mutants). The interface description allows either outcome.
- Gate-level runs and scan. ``scan_en`` and ``scan_in`` are held at 0, and the
  bench was not run on a netlist. The ``r8`` run's repeated tail makes it about
  2 s of RTL simulation, so it is the longest run at gate level too.

Release 1.1 (ECO 1)
-------------------

In release 1.1 a QP_BASE write makes the summary writer restart as after a
loss, with one loss summary between the last summary of the old base and the
first of the new. The bench, the case generator and the model of release 1.0
stay as they are. Their changes for the ECO are the patches
``eco/port_bench.patch`` and ``eco/model.patch``, which ``make eco1-copy``
applies after ``eco/rtl.patch`` to a copy in ``build/eco1/src``, where the
patched generator writes the cases. The patched bench reads its cases from
``build/eco1/src/tests/cases``. To build the copy and run the bench from the
repository root, use:

.. code-block:: sh

   make eco1-copy
   signoff run signoff/rltc_port_eco1.toml --only lock,design,bench -j 4 --out build/ci/port_eco1_bench

Model and expected stream
~~~~~~~~~~~~~~~~~~~~~~~~~

``PortModel.write_qp_base(value, cycle)`` takes a write whose new base is in
``qp_base`` from the edge that starts the given model cycle, where a
summary's model cycle is the word in which its packet ends. Summaries offered
up to one cycle after it keep the old base, no restart happens in that cycle
and the next, and the writer enters loss mode two cycles after it. The
model's queue now follows the writer's loss mode: after a drop or a write it
drops and counts every summary until the queue is empty, fewer than two
summaries are offered and the buffer is at most half full, and then writes
the loss summary ahead of that cycle's summaries. A loss already pending
merges into the write's loss summary. The model takes the buffer as never
full, and as at most half full outside the spans that a case gives it.

Every run writes QP_BASE during its configuration, so the generator places
that write 16 cycles before the first word and every expected stream gains a
loss summary with a count of 0 after the reset's own. The bench adds the
count of every expected loss summary to the dropped-summary and LOSS_COUNT
totals that it compares with the registers.

.. list-table:: Expected-summary flags added in release 1.1
   :header-rows: 1

   * - Flag
     - Meaning
   * - 0x8, write loss summary
     - the loss summary of a QP_BASE write. In a lossy run only its place is
       compared, and its count is handled as any lossy count.
   * - 0x10, dropped
     - a summary that the writer drops. It must not arrive, and the next
       loss summary must report every dropped entry since the one before.

Bits 127:120 of an expected entry hold its base epoch, the number of QP_BASE
writes whose new base it carries. In ``qp_base`` every summary that arrives
must carry the base that the last write's loss summary opened, so a summary
of the old base after the loss summary, or one of the new base before it,
fails the run. That run also checks the summaries-written counter and the
dropped-summary counter exactly against the model.

Placing a write at a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see inside the partition, so it places each write from its
own clocks and the register slice's fixed latency. The slice raises its port
request two ``reg_clk`` edges after the edge that first samples ``reg_req``,
the write reaches the port bus in the cycle that starts at the third
``prt_clk`` edge after that, and the new base is in place from the fourth
edge on. A summary leaves W2 seven port cycles after the word in which its
packet ends was driven.

An eighth case file, ``port_RUN_timed.hex``, gives each such write's hold
word, model cycle and value, and it is empty in most runs. The bench stops
the words at the hold word, picks the first sampling edge that leaves time,
works out the ``prt_clk`` edge at which the new base
takes effect by counting port edges from the last one and its measured
period, and drives the hold word at the edge that makes the write's model
cycle meet it. It raises ``reg_req`` on a falling ``reg_clk`` edge, because
Verilator lets a request raised at a rising edge be seen at that same edge.
The generator ends the traffic before each hold word with 24 idle words, so
the hold changes nothing that the model follows. The bench fails a write
whose request or hold word misses its planned edge.

.. list-table:: Runs changed or added in release 1.1
   :header-rows: 1
   :widths: 12 50 20

   * - Run
     - Content and checks
     - Covers
   * - ``qp_base``
     - 77 QP_BASE writes at a fixed cycle in 9,431 words, with bases that
       change, repeat and wrap. 37 writes put a data summary at each offset 0
       to 4 from the write's edge, with summaries in the cycles just before
       and after the change of base: 5 with no loss pending, 5 with the
       crossing buffer above half full (``sum_ready`` low from 38 summaries
       before the write until after its traffic), 22 with a drop from a word
       with three flow-control errors 3, 2 or 1 cycles before the write (a
       loss pending at the write) or in the write's own two cycles, wherever
       that word is free of the offset's summary, and 5 with the buffer above
       half full and a loss pending. 40 more writes
       fall at random cycles in link-rate traffic. Each loss summary must sit
       at its planned entry, report exactly the summaries dropped before it,
       and have the summary at the offset on its own side. Every offset must
       be met in each of the three groups. The run prints ``FIGURE
       qp_base_drops_max``, the most summaries of the new base that one write
       in link-rate traffic drops.
     - Q3, E1, E2, E3
   * - ``reset_prt``
     - as before, and in link-rate traffic after the port reset a QP_BASE
       write whose loss summary follows the reset's own and is compared
       exactly
     - E4 in the partition
   * - every run
     - the configuration's QP_BASE write sends a loss summary with a count
       of 0 after the reset's
     -

The offset is shown by the stream itself. The summaries in the cycle before
and after the change of base carry different indexes under the two bases,
so a write one cycle early or late changes the stream. With the bench's
word-to-offer latency set to 6 or to 8 instead of 7 in a scratch copy,
``qp_base`` failed at its first write with 20 errors shown.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

These results come from the patched copy at commit ``3fe1387`` of the ECO
branch, with this command:

.. code-block:: sh

   signoff run signoff/rltc_port_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/port_eco1_function

Every check passed, and the verdict was ``SIGNOFF PARTIAL`` because the other
groups were left out. Run E1's whole sign-off run of ``rltc_port_eco1``, with
the patches of commit ``cbf5edd``, gave the same bench, coverage and mutant
figures and ``FIGURE qp_base_drops_max 1``. The whole run took 2 min 27 s of wall time on a shared
machine. The bench alone (``--only lock,design,bench``) took 15.7 s of wall
time.

.. list-table:: Checks of release 1.1
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - design
     - pass, 14 of 14 items, 12 runs of at most 12
     - 5
   * - bench
     - pass, 12 of 12 runs, 2.1 s of RTL simulation in all
     - 25
   * - coverage
     - 99.8% of lines (1,089 of 1,091), 98.8% of branches (398 of 403)
     - 27
   * - mutants
     - 28 of 30 caught over all modules (one more proved equivalent, one set
       aside), 19 of 20 in control logic (two more proved equivalent)
     - 145

.. list-table:: Run ``qp_base``
   :header-rows: 1

   * - Item
     - Result
   * - simulated, wall time
     - 12 us, 0.11 s
   * - summaries
     - 2,163 received, 210 of the 2,373 expected entries dropped by the model
       and reported lost
   * - offsets 0 to 4 met
     - once each with no loss pending and with the buffer above half full,
       6, 6, 5, 5 and 5 times with a loss pending
   * - new-base summaries dropped by one write in link-rate traffic
     - ``FIGURE qp_base_drops_max 1`` (0 in 39 of the 40 writes)
   * - with the buffer above half full
     - every summary of the new base until the buffer drains, 12 to 20 for
       one write in this run
   * - register checks
     - 28, among them the summaries-written and dropped-summary counters
       exact against the model and LOSS_COUNT against the loss summaries

The mutant draw holds none of the ECO's new logic, and the three survivors
are release 1.0's, with the reasons given above. The ECO's logic was
therefore checked with faults made by hand in scratch copies of the patched
RTL. Each one failed ``qp_base``:

.. list-table:: Faults in the summary writer's ECO logic
   :header-rows: 1

   * - Fault
     - Finding
     - First failing line of ``qp_base``
   * - restart allowed while ``base_in_w2`` is high
     - E1
     - ``summary 478: got 0000000000102000 (... kind=2 ...), expected
       0000000000202000`` (54 errors)
   * - restart allowed while ``base_in_w1`` is high
     - E1
     - the same line (29 errors)
   * - loss mode set from ``base_in_w1``, one cycle early
     - E3
     - ``unexpected loss summary 0000000000102000 ... before entry 10``
       (2,156 errors)
   * - loss mode set one cycle late
     - E2
     - ``summary 12: got 660041525a100000 (G tracked=1 k=608 ...), expected
       0000000000102000`` (375 errors). ``reset_prt`` failed too.

Release 1.0's RTL
~~~~~~~~~~~~~~~~~

Release 1.0 sends no loss summary for a QP_BASE write, so the ``qp_base``
case fails on it. This was run with the bench and model patches alone,
applied by ``scripts/eco_copy.sh`` to ``build/eco1_rel10/src`` with release
1.0's RTL, and built directly with Verilator. The run failed in 0.14 s of
wall time with 1,467 errors. The first error is the configuration's write,
and the first write at a fixed cycle (offset 0, no loss pending) then fails
with this line:

.. code-block:: text

   ERROR at 1120000 ns: summary 12: got 660041525a100000 (G tracked=1 k=608 opcode=04 psn=1525a1 hits=00 kind=0 error=0 syndrome=00), expected 0000000000102000 (G tracked=0 k=0 opcode=00 psn=000001 hits=00 kind=2 error=0 syndrome=00)

Four-state simulation in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state testbench writes QP_BASE before its traffic, so on the patched
RTL its stream gains a loss summary. ``tests/gen_four_state_cases.py`` in the
bench patch places that write in the partition's stream (1,101 summaries).
With release 1.0's stream, ``scripts/sim_four_state.sh`` on the patched RTL
failed at summary 2 in 9.3 s. With the patched generator's stream, given to
the same build with ``+expected``, it passed with 39,700 samples, none
unknown, and 1,101 of 1,101 summaries equal. ``make eco1-copy`` does not run
that generator and the script reads release 1.0's cases, so this was run by
hand. The top's four-state stream was not changed.

Limits of the release 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The model takes the crossing buffer as never full. ``qp_base`` keeps at
  most 60 summaries written while ``sum_ready`` is low, and the generator
  stops otherwise. A full buffer draining to half full exactly at the write,
  which finding E1 also names, is not placed, because the core side's timing
  is not fixed in port cycles. The buffer's spans above half full end in idle
  words, so the loss summary's place and count do not depend on when the
  buffer drains.
- Writes are placed only where the traffic before the hold word has left the
  writer idle, and none meets a credit summary or an import.
- The link-rate writes use the workload's mix, with flow-control packets but
  no flow-control errors. A word with three or more flow-control errors after
  a write keeps the writer from restarting, so a burst of such words drops
  more than the figure shows.
- The bench's word-to-offer latency and the register slice's latency are
  constants taken from the RTL. A change of pipeline depth makes ``qp_base``
  fail until they are changed.
- The refresh pass that a write's loss summary starts after a port reset is
  the top's, and the partition bench does not see it.

Release 2.0 (clock gates)
-------------------------

Release 2.0 adds clock gates to the partition (see "Clock gates" in the
back end's section and "Header extraction" in the front end's). The bench,
its cases and its model are release 1.1's and are locked. A gate changes
only when a register is clocked, so every run must pass unchanged, and
``make four-state`` must give the model's streams exactly.

Results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

These results come from commit ``6645148`` with this command:

.. code-block:: sh

   signoff run signoff/rltc_port.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/port_function

Every check passed, and the verdict was ``SIGNOFF PARTIAL`` because the other
groups were left out. The run took 2 min 51 s of wall time on a shared
machine.

.. list-table:: Checks of release 2.0
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock
     - pass, 3 of 3 items
     - 0
   * - design
     - pass, 14 of 14 items
     - 5
   * - bench
     - pass, 12 of 12 runs, 3.5 s of RTL simulation in all
     - 28
   * - coverage
     - 99.8% of lines (1,096 of 1,098), 98.7% of branches (379 of 384)
     - 29
   * - mutants
     - 27 of 30 caught over all modules (one more proved equivalent, one set
       aside), 19 of 20 in control logic (three more proved equivalent)
     - 170

The RTL simulation takes 3.5 s against release 1.1's 2.1 s, because the
simulator evaluates each gated clock as a clock of its own. The lines and
branches not reached are release 1.1's five, listed above with new line
numbers. The first run of the same command, on commit ``9bbb083``, reached
only 95.8% of the branches, because every gated register kept its hold mux
and the hold was then never taken. Commit ``6645148`` removed the hold muxes
where the gate's enable is exactly the load condition.

Three survivors are release 1.0's, with the reasons given above. The fourth
is new:

.. list-table:: New surviving mutant
   :header-rows: 1

   * - Mutant
     - Reason
   * - the register file's ``wen_in`` stuck at 1
     - Not observable while ``scan_en`` is low, because the write gate passes
       ``wclk`` only with a write. The crossing buffer's unit test fills the
       buffer with the test enable high, where the mutant overwrites the
       oldest entry, and ``make unit-gate-test`` shows that fault failing the
       unit test's gap check.

The four-state simulation (``make four-state``) passed on commit ``6645148``
with the same counts as release 1.1: 39,700 samples in the partition, none
unknown, and 1,101 of 1,101 summaries equal. The summary width check passed
on the same commit with 298 summaries compared, 296 of them with all six
hits, once its testbench read the 21-word case metadata that the fold of
ECO 1 writes (commit ``4b44c16``).

The FCCL sender's reset
~~~~~~~~~~~~~~~~~~~~~~~

A reset of the prt domain keeps ``fc_out_vl`` and ``fc_out_fccl`` through
its first five edges and clears them at its sixth (see "FCCL export and
import" in the back end's section). The same command as above, run on the
RTL of commit ``747d188`` (``--out`` in a scratch folder), passed every
check: bench 17 of 17 items, 99.82% of lines and 98.71% of branches, 26 of
30 mutants over all modules (86.7%) and 19 of 20 in control logic (95.0%).
The survivors are release 2.0's four above and one new one:

.. list-table:: Surviving mutant of the FCCL sender's reset
   :header-rows: 1

   * - Mutant
     - Reason
   * - the prt reset stuck at 1 as the condition of the clear of
       ``fc_out_vl`` and ``fc_out_fccl`` (they are then never cleared)
     - Not observable by the locked bench, which reads the two outputs
       only while ``fc_out_req`` is high, and each transfer loads them at its
       start. The credit ledger's unit test resets side 0 at the first,
       second or third edge after its request rose, 20 times each, and
       checks that the two outputs keep the transfer's VL and FCCL for five
       reset edges and are 0 after the sixth, and that side 1 never takes a
       limit that side 0 did not raise its request with. A scratch copy of
       the RTL with this fault fails the unit test (60 errors, one a round);
       a copy with the earlier sender, which cleared them at the first reset
       edge, fails it with 101 errors (side 1 took VL 0 with limit 0 in the
       40 rounds that reset at the first or second edge).

The largest PktLen
~~~~~~~~~~~~~~~~~~

The header extractor compares the lanes seen with PktLen + 1 in twelve
bits (see "Header extraction" in the front end's section). Only a packet with
PktLen 2,047, of 2,048 lanes, needs the twelfth bit, and before this case no
run sent a correct one: a copy of the RTL whose ``expected_lanes`` is declared
``[11:1]`` (eleven bits, so that 2,048 wraps to 0) passed all 17 items of
the bench. The ``errors`` run now sends a correct packet of 2,048 lanes on
VL 5, and the front end's ``header_checks`` vectors hold one as well.

.. list-table:: The eleven-bit expected lane count
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/rltc_port.toml --only bench -j 4`` on the RTL,
       ``FILTER_COUNT`` 2
     - pass, 17 of 17 items
   * - the same on a copy with ``FILTER_COUNT`` 6 as the default
     - pass, 17 of 17 items
   * - the same on a copy with the eleven-bit count, ``FILTER_COUNT`` 2 and 6
     - fail, run ``errors`` (9 errors): the 2,048-lane packet's summary
       carries error class 3 (length) and is not tracked, two later
       summaries differ from the model's, and three counters read one more
       than the model's, live and in the snapshot taken with a clear: the
       length class (0x053), FCTBS mismatches (0x057, since the packet's
       blocks were not counted) and summaries written (0x05B)
   * - the same with the case files of the commit before this case
     - pass, 17 of 17 items
   * - ``make unit-gate-test`` (``expected_lanes_fault.sed``)
     - the header extractor's test fails at the ``header_checks`` packet with
       PktLen 2,047 (length check 0, want 1) and at no other packet
   * - ``--only lock,design,bench,coverage,mutants -j 8`` on the RTL
     - every check passed: 17 of 17 items, 99.82% of lines, 98.71% of
       branches, 26 of 30 mutants over all modules and 19 of 20 in control
       logic, the survivors those of "The FCCL sender's reset" above

The runs were made on the tree of commit ``46e12c3``. The filter count does
not enter the header extractor, and the bench's FILTER_COUNT 6 copy was run
only for this fault. The copies were made in a scratch folder and are not
kept.

Gate checks in the unit tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench sees a register gate only when a missed load changes a
summary or a counter. The unit tests under ``tb/unit`` therefore check all
60 register-group gates of the partition at every clock edge: the 47 of
release 2.0 and the 13 older gates of the snapshots, the filter settings and
``qp_base``. The check module
``tb/unit/rltc_gate_check.sv`` takes the group's next value, worked out in the
test from the flops' own load conditions as release 1.1 clocked them, and
fails an edge at which that value differs from the present one while the
gated clock stays low 1 ps after the edge. It prints each group with the
number of edges at which the group changed, and a group that never changed
fails the test, because its check was then never tried. ``make unit`` runs
these tests:

.. list-table:: Register gates checked in the unit tests
   :header-rows: 1

   * - Test
     - Gated groups
     - Directed cases for the gates
   * - ``rltc_credit_ledger_tb``
     - blocks seen of each VL (15), held over-limit results, latest FCCLs,
       imported limits and the straddle lane, on both ledgers
     - a reset of one ledger in traffic with every VL's count and a held
       result set, then a flow-control packet with FCTBS 0 in the first
       cycle after it; five over-limit packets on one VL within the credit
       window, two of them in one word, after which the first result must
       still be held and reported; flow-control and data packets on VL 15,
       which must change no count, limit, held result or export
   * - ``rltc_crossing_buffer_tb``
     - loss count and its snapshot
     - snapshots and clears at random core cycles through every phase, each
       snapshot compared with a count kept from the summaries taken at the
       pins
   * - ``rltc_port_regs_tb``
     - bus registers, both read data registers and ``qp_base``
     - the existing resets and accesses, and reads of a changing loss count
   * - ``rltc_header_extract_tb``
     - the LRH1, BTH0, BTH1, BTH2 and AETH lanes of both slots
     - the front end's vector cases, GRH and reset included
   * - ``rltc_port_counters_tb``
     - the 12 error counters and their snapshots, each filter's hit count,
       its snapshot and its four settings
     - clears under traffic, a snapshot and a clear in the same cycle, a
       reset in traffic with the counts set and traffic in the first cycle
       after it, and setting changes in traffic, with every snapshot read
       back and compared with a model

The header extractor's test and the error counter and filter test joined
``make unit`` with these checks. With the test enable high every gate passes
every edge, and the groups whose gate alone holds them (the loss count, the
counters, the header lanes, the straddle lane and the register slice's
registers) then load at every edge. The crossing buffer's test follows the
design's loss count in its phase with the gates held open for that reason,
and judges it again from the next clear or reset.

``make unit-gate-test`` runs ``scripts/unit_gate_test.sh``, which plants
each fault set below in its own scratch copy of the RTL and passes only when
the named tests fail with the expected messages:

.. list-table:: Planted faults of the register gates
   :header-rows: 1

   * - Fault (file in ``tests/cases``)
     - Expected failure
   * - blocks seen without the reset term, held results without the tick
       term, the BTH2 lanes without the pick of lane 7, the loss count
       without the clear, the bus registers opened a cycle late,
       ``qp_base`` without the reset term, the error counters and the hit
       counts without the clear (``register_gate_fault.sed``)
     - a gate check message for each of these groups, and the FCTBS error
       of the flow-control packet in the first cycle after the ledger's
       reset
   * - held results that load at every over-limit arrival without their
       hold (``held_overwrite_fault.sed``)
     - the held result of the first over-limit packet is replaced, and the
       credit error reports a later packet's blocks
   * - the read gate that also needs ``sum_ready``, the write gate closed
       for odd addresses, the macro's write enable held high
       (``gate_read_fault.sed``, ``gate_write_fault.sed``,
       ``gate_macro_enable_fault.sed``)
     - the crossing buffer's read or write gate check, and its gap check
       for the held write enable
   * - the header extractor's expected lane count declared ``[11:1]``,
       eleven bits, so that PktLen + 1 of 2,048 wraps to 0
       (``expected_lanes_fault.sed``)
     - the header extractor's length check of the ``header_checks`` packet
       with PktLen 2,047 is 0 where the vectors expect 1

.. list-table:: Results at commit ``fb84bf7`` (``make -j4 unit bank-gate-test unit-gate-test THREADS=4``)
   :header-rows: 1

   * - Test
     - Groups
     - Edges with a change
     - Edges missed
   * - ``rltc_credit_ledger_tb``
     - 38 (19 on each ledger)
     - 276
     - 0
   * - ``rltc_crossing_buffer_tb``
     - 2
     - 97
     - 0
   * - ``rltc_port_regs_tb``
     - 4
     - 25
     - 0
   * - ``rltc_header_extract_tb``
     - 10
     - 2,211
     - 0
   * - ``rltc_port_counters_tb``
     - 25
     - 13,032
     - 0

In the same run the crossing buffer's test compared 678 snapshots of the loss
count, 81 of them nonzero, across 176 clears, 151 of them in traffic. The
error counter and filter test read back 294 snapshots, 276 of them nonzero,
with 6 clears in traffic and one reset in traffic. ``make unit-gate-test``
passed with every expected message. Its faults also failed the tests' own
checks: the counters' snapshot compare, the crossing buffer's loss count
compare, the register slice's ``qp_base`` read-back and the header
extractor's vector compare. The five tests passed with seeds 1 to 8
(``+verilator+seed+N``). The three targets took 2 min 5 s of wall time
together on a shared machine, against 1 min 38 s at commit ``d41d28a``.

Crossing buffer resets with late handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing buffer's pointers and its reset handshakes cross in
synchronizers of their own, so a routed design can deliver a handshake
later than a pointer. The last phases of ``rltc_crossing_buffer_tb`` give
both handshakes a transport delay of 0, 50, 150, 400 and 800 ps against the
pointers: 1 ps after each edge the bench writes into the first flop of each
handshake synchronizer what the delayed copy held at that edge. At each delay
it makes twelve rounds of three to six summaries, a drain and a six-cycle
reset of the port side, then twelve with a reset of the core side. Two
checks run through the whole test:

- a running side (not held and not in reset) may see the other side's
  pointer hold or move forward by up to three entries between two of its
  edges, never back or further;
- no data summary may leave while no traffic runs in a reset round; only the
  reset's loss summary may.

At commit ``e6c3fb1`` with this bench (``make unit``) the test passed: no
data summary left in a reset round, no pointer step out of order, and 65 to
71 data summaries taken at each delay and side. The same bench on the
crossing buffer of the commit before, where a side cleared its pointer in the
first cycle of its own reset, failed: 17 data summaries, each an entry
written earlier, left in reset rounds (16 in port rounds with the handshakes
50 to 800 ps late, none at 0 ps, and one in a core round at 800 ps), and the
pointer check counted 124 steps out of order, on both sides and already in
the earlier reset phases without a delay.

Limits of the release 2.0 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_en`` stays at 0 in every run, so no run opens a gate with its test
  enable. Only the crossing buffer's unit test does, for the macro gates.
- The bench sees a gate only through the registers behind it. An enable
  that is a superset of the load condition costs power but fails no run,
  and the bench measures no power.
- The read gate's superset differs from the read enable only while
  ``sum_ready`` is low, which the ``backpressure`` run and the crossing
  buffer's unit test drive.
- The unit tests' gate checks work out each next value from signals inside
  the unit (the picks, the arriving results, the data values), so they judge
  each gate against its group's load condition and not that condition
  against the specification. That is left to the unit tests' own checks and
  to this bench.
- No check bounds how often a register gate opens without a change, and no
  unit test reaches a saturated count.
- Several planted enable faults are first caught in the reset out of random
  contents at the start of a test. Of these faults only the ledger's reset
  fault is also shown to fail a directed case's own check (the FCTBS error).
- The gate checks run on the RTL with the unit tests' model of the gate cell,
  not on a netlist.
