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
model.

``--credit-summaries`` makes the model report a credit error as a summary of
its own after the hold window, as the back end section of the block
specification describes, instead of in the data packet's summary (see `Model
decisions`_). ``--out DIR`` writes the files elsewhere, for example to compare
the two forms without touching ``tests/cases``.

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
     - entry counts, flags and the run's reset and back-pressure settings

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

Each summary accepted at ``sum_valid`` and ``sum_ready`` is compared with the
next expected entry. The first summary after the power-on reset is a loss
summary with a count of 0.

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
  the request's rise to the acknowledge's rise.
- Every exported FCCL is one that the port received on that VL, and the last
  one of each VL is the model's.
- ``reg_ack`` is seen at most 28 ``reg_clk`` edges after the edge that raises
  ``reg_req``. That is the 26 cycles of the interface description, counted from
  the first edge that samples the request, and one more edge at which the bench
  samples ``reg_ack``. ``reg_ack`` must fall again within 8 cycles.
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
     - second-review case 6
   * - ``reset_core``
     - ``core_rst_n`` alone for 64 cycles in mid-traffic, with a read of the
       loss count in the first cycle after. The port side keeps counting, and
       the loss summary reports the summaries dropped meanwhile.
     - second-review case 6
   * - ``reset_reg``
     - ``reg_rst_n`` alone for 8 cycles in mid-traffic, with a read of
       ``qp_base`` in the first cycle after. No summary may be lost, ``qp_base``
       keeps its value and the dropped-access bit is clear.
     -
   * - ``r4``
     - Traffic pauses while the port domain is held in reset. A read of
       ``qp_base`` returns ``0xDEAD0000`` and sets the dropped-access bit, the
       identity register still answers, a dropped write sets the bit again, and
       the bit clears on a write of 1. After the reset every configuration
       register reads 0. The port reset is then asserted 0 to 30 ns after each
       of seven requests. Either outcome is accepted, but it must agree with the
       dropped bit and come within the bound. The same follows for the core
       domain with the loss count. Each reset ends with an access in its first
       cycle. The configuration is written again and traffic resumes.
     - R4
   * - ``r7``
     - four flow-control packets in one word with different block counts on
       their VLs (twice, one with a wrong FCTBS), a data packet and a
       flow-control packet in one word, two data packets ending in one word,
       data, a flow-control error and data in one word, flow-control packets
       straddling two words, four credit limits sent back to back and then data
       that needs them, 300 random short packets on VL 0 to VL 14, FCTBS
       mismatches in every lane pair, initialization packets that move the block
       counts above 511, data and flow-control packets of VLs that differ in bit
       3 in one word, and the partner dropping ``fc_in_alive`` and returning, after
       which the port must send all its limits again.
     - R7
   * - ``r8``
     - an ACK, a NAK and an RNR NAK with the same QP and PSN, read requests in
       layout R with DMALength from 0 to 2\ :sup:`31`, read requests that stay
       in layout G (not tracked, ICRC error, length error), every read response
       and send or write opcode with each PadCnt, UD and UC packets, DestQP
       below ``qp_base``, and filter matches on each key field.
     - R8, second-review case 1
   * - ``credit``
     - VLs 7 to 14 holding a low limit that no data uses, data with no limit
       yet, under a limit and over it, a new limit 0 to 4 words before the data
       that needs it on three VLs, the same data with no new limit, two
       over-limit packets of different VLs ending in one word, ``fc_in_alive``
       low and high again (no check until a new limit arrives, and the port's
       own limits sent again), VL 15 data, and a limit that is behind the block
       count in modulo 4,096.
     - second-review case 5
   * - ``errors``
     - ICRC, VCRC, length (PktLen too large and too small, a RETH cut short),
       header (LVer, TVer), LPCRC, a malformed Op, FCTBS and an initialization
       packet, every delineation error of the front end (a link lane at every
       lane of a word among them), invalid words inside packets, random data in
       idle lanes, random variant fields and pad bytes. Afterwards a snapshot
       written together with a clear must hold the counts, and the next
       snapshot must read 0.
     -
   * - ``backpressure``
     - ``sum_ready`` high in 70% of core cycles and low for 400 cycles in a row,
       four flow-control errors in one word, which the two-entry queue cannot
       take, and 900 random packets. Losses are allowed and must all be
       reported. The snapshot and clear of ``errors`` follow, with a non-zero
       loss count.
     - second-review case 6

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
     - By default the data packet's own summary carries class 5 and is not
       tracked, as the summary format section states. With
       ``--credit-summaries`` the data summary keeps its other classes, and the
       error comes in a summary of its own (kind 1, class 5, Op 0, the VL, the
       limit read at the end of the window as FCCL and the blocks seen after
       the packet as FCTBS), which may arrive anywhere between the summaries of
       packets that ended 265 and 350 cycles after it. A VL ignores further
       over-limit packets until its window ends.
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
     - a hit needs the filter's enable bit (FILTER_CONTROL), and a port reset
       clears values, masks and enables
   * - summary queue
     - two entries, one write into the crossing buffer a cycle, the summaries of
       one word in lane order. The generator keeps the queue from overflowing
       except in the lossy runs.

Results
-------

The results below come from the partition RTL at commit ``d35a56e`` with this
testbench, run by ``signoff run signoff/rltc_port.toml --only design,bench``,
which runs all eleven runs. The design check passed, and 10 of the 11 runs
passed. The workload run printed ``FIGURE words_per_cycle 1.0000``
(``bench_words_per_cycle=1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Notes
   * - ``workload``
     - pass
     - ``FIGURE words_per_cycle 1.0000``; 1,810 data packets in the mid-traffic
       snapshot
   * - ``minpkt``
     - pass
     - 148 of 3,000 summaries lost and reported
   * - ``reset_prt``
     - pass
     - loss summary of 0 after the reset
   * - ``reset_core``
     - pass
     - 36 entries skipped, 32 reported lost, 4 lost in the buffer
   * - ``reset_reg``
     - pass
     -
   * - ``r4``
     - pass
     - resets 0 to 15 ns after the request gave the dropped value, 20 to 30 ns
       the register's value
   * - ``r7``
     - pass
     - 112 exports captured
   * - ``r8``
     - pass
     -
   * - ``credit``
     - fail
     - listed miss, see below
   * - ``errors``
     - pass
     -
   * - ``backpressure``
     - pass
     - 73 summaries lost and reported

The ``credit`` run fails at its first over-limit packet. The RTL writes that
packet's summary as tracked with no error and reports the credit error in a
summary of its own when the hold window ends, as the back end section states,
while the summary format section lists credit among a data packet's classes.
The committed cases follow the summary format, so the run stays in as a miss
until the two sections agree. The same run generated with
``--credit-summaries`` (into a separate folder, not committed) passed on the
same RTL. It gives five credit summaries, no credit error for the data that
arrives 0 to 4 words after a new limit, and the modulo case.

With that form of the ``credit`` run in place of the committed one, a copy of
the repository at commit ``639eaae`` passed ``signoff run`` with ``--only
design,bench,coverage,mutants``. Coverage was 98.1% of lines and 96.0% of
branches. The mutants check caught 27 of 30 mutants over all modules and 18 of
20 in control logic. The survivors are listed below. The committed form could
not be put through the mutants check, because that check needs every run to
pass without a mutant.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason
   * - bit 17 of a filter's hit count stuck at 0
     - needs 131,072 hits, far beyond a run of this length
   * - bit 3 of a data packet's VL stuck at 0 where the ledger looks for a
       later packet of the flow-control packet's VL in the same word
     - a data packet that ends after a flow-control packet in one word is at
       most six lanes long, so it always has a length error and never counts
       blocks
   * - ``pcs_link`` of lane 3 stuck at 0 where the delineator starts an abort
     - the error and the drop still happen, and no run showed a difference at
       the pins
   * - the register slice's request edge stuck in the port and core stages
     - a request that is executed again while it is held gives the same result
       in every case that the runs reach

The bench was seen to fail on bad input: with one bit of one expected summary
flipped, with one credit summary of the ``--credit-summaries`` form changed, with
the stimulus file of a run removed, and with an unknown run name, each run ended
in ``BENCH FAIL``.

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
  generator avoids.
- ``FILTER_COUNT`` other than 4. The cases program four filters, so a new value
  needs new case files.
- Gate-level runs and scan. ``scan_en`` and ``scan_in`` are held at 0, and the
  bench was not run on a netlist.
