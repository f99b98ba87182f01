Queue-pair checker
==================

Each link has one queue-pair checker (``rltc_qp_checker``), which follows the
transport sequence of up to 1,024 connections in both directions. Lane 0 takes
the summaries of the link's side A port and lane 1 those of its side B port.
Every tracked summary reads one table entry, checks the packet against it and
writes the entry back. The table has 2,048 entries of 64 bits in eight
``fakeram_256x64`` banks, each behind a ``rltc_bank`` wrapper. The checker
runs on the core clock and is pipelined for 1.0 GHz.

A tracked connection *k* joins QP ``qp_base_A`` + *k* on side A with QP
``qp_base_B`` + *k* on side B. It has two entries, one for each request
stream. Entry (*s*, *k*) belongs to the requests that side *s* sends and to
the responses that come back to side *s*, so a request on lane *d* updates
entry (*d*, *k*) and a response on lane *d* updates entry (1 - *d*, *k*). The
bank is *k*\ [2:0] and the row is {*s*, *k*\ [9:3]}.

Ports
-----

.. list-table:: ``rltc_qp_checker`` ports (core clock)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and the synchronized core reset, active low
   * - ``lane_valid``, ``lane_data``
     - in
     - 2, 128
     - summaries from the partitions' ``sum_valid`` and ``sum_data``, lane *d*
       at ``lane_data[64*d +: 64]``
   * - ``lane_ready``
     - out
     - 2
     - to the partitions' ``sum_ready``, straight from a flop, low in reset
   * - ``acc_valid``, ``acc_data``
     - out
     - 2, 128
     - every summary that left E1, one cycle after it left (updated the table,
       discarded by a clear, or untracked)
   * - ``flag_valid``
     - out
     - 2
     - a check result of lane *d*'s update, at E4
   * - ``flag_lane``
     - out
     - 2
     - the lane of each result, always 2'b10 because result *d* is lane *d*'s
   * - ``flag_k``
     - out
     - 20
     - connection index of each result, lane *d* at ``[10*d +: 10]``
   * - ``flag_duplicate``, ``flag_gap``, ``flag_nak_retry``,
       ``flag_read_order``
     - out
     - 2 each
     - the flags of each result
   * - ``flag_retries``
     - out
     - 16
     - the entry's retry count after each result, lane *d* at ``[8*d +: 8]``
   * - ``clear_request``
     - in
     - 1
     - one-cycle pulse that starts a clear of this link's table
   * - ``mtu_default``
     - in
     - 3
     - path-MTU code that a clear writes into every entry; hold it steady
       while ``clear_busy`` is high
   * - ``mtu_write``, ``mtu_k``, ``mtu_side``, ``mtu_code``
     - in
     - 1, 10, 1, 3
     - one-cycle pulse that sets the path-MTU code of entry
       (``mtu_side``, ``mtu_k``)
   * - ``clear_busy``
     - out
     - 1
     - a clear is waiting for the pipeline to drain or is running, from a
       register one core cycle behind the clear, because the register block
       synchronizes it into ``reg_clk``
   * - ``count_updates``, ``count_discarded``, ``count_untracked``,
       ``count_duplicate``, ``count_gap``, ``count_nak_retry``,
       ``count_read_order``
     - out
     - 32 each
     - saturating counts, cleared by the core reset only

The parameter ``LINK`` (0 or 1) names the instance and changes no logic.

Table entry
-----------

.. list-table:: Entry layout
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - expected PSN (E)
     - the PSN that the next new request must carry
   * - 39:16
     - oldest unacknowledged PSN (U)
     - the oldest PSN with neither an acknowledgement nor a read response,
       which is also the PSN of the next read response while one is open
   * - 15:8
     - retry count
     - NAK retries and duplicates seen on this entry, saturating at 255
   * - 7:5
     - path-MTU code
     - 0 to 4 for 256 to 4,096 bytes. Codes 5 to 7 count as 4.
   * - 4
     - E known
     - E holds a PSN
   * - 3
     - U known
     - U holds a PSN
   * - 2
     - response open
     - a read response FIRST or MIDDLE has been taken and its LAST has not
   * - 1
     - NAK pending
     - a NAK asked for a retry from U, which has not been seen yet
   * - 0
     - reserved
     - written as 0

An empty entry is all zeros except the path-MTU code. The clear writes empty
entries, and the first summary to an empty entry starts it without a flag.

Summaries that update the table
-------------------------------

A summary updates the table when it is a layout R summary (a tracked read
request) or a layout G summary with the tracked bit set, kind 0 and one of the
RC opcodes in the table below. Every other summary is untracked. It leaves
E1 in the cycle after it arrives, is counted in ``count_untracked`` and is
passed on through ``acc_*``. A loss summary (kind 2) is untracked and also
starts a clear.

.. list-table:: Operations
   :header-rows: 1

   * - Opcode
     - Operation
     - Entry
   * - 0x00 to 0x0B, 0x13, 0x14, 0x16, 0x17, and 0x0C in layout G
     - request of one PSN
     - (*d*, *k*)
   * - layout R
     - read request of (length field >> path-MTU code) + 1 PSNs
     - (*d*, *k*)
   * - 0x11, 0x12 with syndrome 000xxxxx
     - acknowledgement (ACK)
     - (1 - *d*, *k*)
   * - 0x11, 0x12 with syndrome 001xxxxx (RNR) or 0x60 (PSN sequence error)
     - NAK that asks for a retry
     - (1 - *d*, *k*)
   * - 0x0D, 0x0E, 0x0F, 0x10
     - read response FIRST, MIDDLE, LAST, ONLY
     - (1 - *d*, *k*)

Acknowledge opcodes with any other syndrome (the fatal NAKs and reserved
codes) and the reserved RC opcodes are untracked, because they change no
sequence state.

Check rules
-----------

PSNs are compared modulo 2\ :sup:`24`. A PSN *p* is ahead of a reference *r*
when (*p* - *r*) mod 2\ :sup:`24` lies in 1 to 2\ :sup:`23` - 1, and behind
it when the difference lies in 2\ :sup:`23` to 2\ :sup:`24` - 1. [U, E) is the
set of PSNs from U up to but not including E, taken circularly, and [U, E]
also holds E. For a request, *n* is 1, or the response count for a read
request.

.. list-table:: Requests, in order of precedence
   :header-rows: 1

   * - Condition
     - Flag
     - Entry afterwards
   * - NAK pending, U known and *p* = U
     - NAK retry
     - E = *p* + *n*, NAK pending cleared, retry count + 1
   * - E not known
     - none
     - E = *p* + *n*
   * - *p* = E
     - none
     - E = *p* + *n*
   * - *p* ahead of E
     - gap
     - E = *p* + *n*
   * - *p* behind E
     - duplicate
     - E unchanged, retry count + 1

.. list-table:: Responses
   :header-rows: 1

   * - Operation
     - Taken when
     - Flag
     - Entry afterwards, when taken
   * - ACK *p*
     - U not known, or *p* in [U, E), or E not known and *p* not behind U
     - none
     - U = *p* + 1, response closed, NAK pending cleared
   * - NAK *p*
     - U not known, or *p* in [U, E], or E not known and *p* not behind U
     - none
     - U = *p*, response closed, NAK pending set
   * - FIRST or ONLY *p*
     - U not known, or *p* not behind U
     - read order when U is known and a response is open or *p* is outside
       [U, E) with E known
     - U = *p* + 1, response open for FIRST and closed for ONLY, NAK pending
       cleared
   * - MIDDLE or LAST *p*
     - U not known, or *p* not behind U
     - read order when U is known, *p* is not behind U, and either no
       response is open or *p* is not U
     - U = *p* + 1, response open for MIDDLE and closed for LAST, NAK
       pending cleared

A response behind U is a copy of a response to a read that the requester
sent again. It is ignored and flags nothing. An ACK or NAK that is not taken
is ignored too. After a gap or a read order flag the entry takes the new PSN,
so that one lost packet gives one flag.

Two updates to one entry never check in the same cycle. Their order is the
order in which the arbiter lets them into E2, which is the order of arrival,
or round robin between the lanes when both arrive in one cycle.

The checker assumes that a response's summary reaches it after the summary
of the request that it answers. This holds while the difference between the
two lanes' crossing-buffer delays is shorter than the responder's turnaround.
A response that overtakes its request is ignored (ACK, NAK) or flagged as a
read order error (read responses).

Pipeline
--------

Stages are counted in core clock edges from E0, the partition's output
register.

.. list-table:: Stages
   :header-rows: 1

   * - Edge
     - Registered at that edge
   * - E1
     - the lane's summary with its entry and operation (a two-entry buffer
       holds a waiting summary, so that ``lane_ready`` comes from a flop)
   * - E2
     - the bank captures the read; the update's entry, operation and PSN, and
       whether its result will be dropped from the write-back
   * - E3
     - the read data of the update's bank, the PSN plus one, and the source
       of the entry for the check
   * - E4
     - the new entry and the flags (``flag_*`` outputs)
   * - E5
     - the bank captures the write-back, the write shadow captures the entry

The table write comes at E5, inside the limit of E7. E6 and E7 are spare.

Arbitration lies between E1 and E2. Each of the two lane slots takes at most
one update a cycle. An update is eligible when it is tracked, no clear is
waiting or running, and it either skips its read or its bank has no
write-back at this edge. It skips the read when an older update to the same
entry is at E2 or E3, because that update will be in the E4 register or the
write shadow when this one checks. A match at E4 does not skip: that update
writes at this edge, so the younger one waits a cycle and reads. At most one
update enters E2 for each bank in a cycle, whether or not it reads, so
write-backs never meet in a bank. When both lanes are eligible for one bank,
the priority lane enters and the priority passes to the other lane. An MTU
write command takes slot 0 ahead of lane 0, which then waits a cycle.

The check takes the entry from the youngest older update to the same entry
whose write comes after this update's read: the E4 result register of either
slot (the update one cycle older), else the write shadow of either slot (two
cycles older), else the bank's read data. The source is decided at E2 and
registered, so the one-cycle loop from the E4 register through the check and
back is a 5-way AND-OR select, the PSN comparisons and the selection of the
new fields. The end PSN of a read request is formed for each path-MTU code
beside that select, so the loop only chooses one.

A write-back that a younger update to the same entry at E2 or E3 will
overwrite is dropped, which frees the bank for a read. Without the drop a
stream to one entry on one lane writes its bank in every cycle and the other
lane's reads to that bank wait for as long as the stream lasts (see Models).
The drop is decided when the update enters E4 and is registered.

The checker therefore sustains:

* one update a cycle on each lane while each cycle's reads and write-backs
  fall in different banks, two a cycle on the link;
* one update a cycle on a stream to one entry, because each update skips its
  read.

Clear, reset and MTU commands
-----------------------------

A clear is started by ``clear_request``, by a loss summary on either lane, or
by the core reset. It waits until E2 to E4 are empty, which takes at most
three cycles, and then writes an empty entry with ``mtu_default`` to row 0 to
255 of every bank, one row a cycle. From the cycle after the clear starts
waiting until it ends, every summary still leaves E1 at once: tracked ones
are discarded and counted in ``count_discarded``, and untracked ones are
counted in ``count_untracked``. All are passed on through ``acc_*``. A clear
request or loss summary that arrives while the clear runs is dropped, because
nothing enters the table until the clear ends. In reset ``lane_ready`` is low,
and it rises in the second cycle after the reset ends.

An MTU write command is held until it enters E2 as an update that changes
only the path-MTU code of its entry. It waits while a clear waits or runs, so
a clear never overwrites a later command. A second command that arrives
before the first has entered replaces it.

Models
------

Two Murphi models were written before the RTL. ``make model`` runs both (it
calls ``make -C model model``, which needs ``rumur`` and ``gcc``), and each
must finish within 300 s. Each verifier is generated by rumur with stuck-state
deadlock detection and compiled with ``gcc -O2 -mcx16``. ``make -C model
model-faults`` seeds nine faults into copies of the models and passes only
when each model stops on the named error.

.. list-table:: Model results (``make -C model model``, two threads, checkout f514fc6)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``qp_messages.m``
     - 497,384
     - 1,557,192
     - 2 s
     - no error
   * - ``qp_pipeline.m``
     - 1,043,261
     - 20,865,220
     - 152 s
     - no error

``qp_messages.m`` holds one request stream of one connection: the requester
on side A, the responder on side B, both wires after the tap, and entry
(A, *k*) with the check rules above. PSNs are taken modulo 8 with a window of
4 and at most three PSNs outstanding. Requests are sends and read requests of
one to three responses. The responder answers in order, sends one NAK (PSN
sequence error) for a gap and executes duplicates again. Up to two packets
are lost after the tap, the requester retries after a NAK or a time-out, and
the tap may lose summaries once, after which the loss summary empties the
entry. A response for a PSN that the requester never sent is an error. The
model checks that a gap and a read order error are never flagged (the tap
sees every packet that is sent), that a duplicate is flagged only on a
resend, that the first resend after a NAK that the checker saw is flagged as
a NAK retry, and that no resend after such a NAK is flagged as a duplicate.
It leaves out the reverse request stream, which is the same model with the
sides swapped, RNR NAKs, which take the path of a sequence error NAK, and
the checker's pipeline.

``qp_pipeline.m`` is E1 to E5 cycle by cycle with both lanes, the arbiter,
the read skip, the bypass from the E4 register and the write shadow, the
write-back with its drop, and the clear. It is cut down to three entries (rows
0 and 1 of bank 0 and row 0 of bank 1) and a clear of two rows. An entry
holds a version that every update advances, so an update that checks anything
but its predecessor's result shows as a wrong version. The banks start
undefined, and the reset starts a clear. The model checks that every update
sees its predecessor's result (data and order), that no update reads a row
that was never written, that no two updates enter one bank in a cycle, that
no read meets a write-back, that the clear finds the pipeline empty, that an
update to the entry admitted in the previous cycle never waits unless the
other lane wants the same bank, that two eligible updates to different banks
both enter, and that lane 1 never waits more than three cycles in a row. It leaves out untracked
summaries (they never touch the table), loss summaries on lane 1 (they take
the path of lane 0's), MTU commands, the flags and the counters, and it
counts versions only for entry 0, with entry 1 its mirror image and entry 2
meeting a subset of its conflicts.

The models forced these decisions:

* The plan's drop of an overwritten write-back is kept. The pipeline model
  without it stops on "a lane waits too long": with a stream to one entry on
  lane 0, every write-back takes the bank, and lane 1's read of another row of
  that bank waits four cycles in the shortest trace and for as long as the
  stream lasts in general. With the drop the model passes, and a lane waits
  at most three cycles (the model fails with a bound of two).
* The read skip alone gives the one-entry stream one update a cycle. The drop
  is not needed for that rate, only for the other lane.
* After a clear, the checker knows nothing of a NAK that it discarded. The
  message model first stopped on a resend after such a NAK that was flagged
  as a duplicate. This is kept: the resend is a true duplicate on the wire,
  and the NAK retry check applies only to NAKs that the checker saw.
* An entry knows E and U separately. Started by a response, it takes U and
  leaves E unknown, so the requests that were lost with the summaries raise
  no gap.
* A response behind U is ignored, so that a read executed again after a
  retry raises no read order error.

Each counterexample is a test of the unit testbench: ``nak_after_clear``
(the NAK lost to a clear) and ``starve`` and ``alternate`` (a stream to one
entry against the other lane's reads of that bank).

Verification
------------

The unit testbench ``tb/unit/rltc_qp_checker_tb.sv`` drives both lanes with
valid and ready, keeps its own copy of the check rules, and checks every
``acc_*`` summary, every check result with its flags, ``flag_k`` and
``flag_retries``, and every counter. Build and run it with Verilator from the
project's root:

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl \
       --top-module rltc_qp_checker_tb -Mdir build/C/unit/obj \
       tb/unit/rltc_qp_checker_tb.sv rtl/rltc_qp_*.v rtl/rltc_bank.v \
       tb/models/fakeram_256x64.v
   build/C/unit/obj/Vrltc_qp_checker_tb +verilator+error+limit+20

.. list-table:: Unit tests (last run BENCH PASS, checkout c911130)
   :header-rows: 1

   * - Test
     - What it does
     - Result
   * - ``reset``
     - reset in mid-traffic, ``lane_ready`` low in reset, a summary offered in
       the first cycle after it, the clear after reset
     - no flags
   * - ``stream``
     - one entry on lane 0 at one summary a cycle for 2,000 cycles, across the
       PSN wrap
     - 2,000 updates in 2,000 cycles, ``lane_ready`` never low, no flags
   * - ``two_banks``
     - both lanes a summary a cycle, reads and write-backs in different banks
     - 1,000 updates in 500 cycles (2.000 a cycle)
   * - ``spacing``
     - two updates to one entry one to four cycles apart, on one lane and
       across lanes
     - no flags
   * - ``one_bank``
     - both lanes on one entry, then on two rows of one bank
     - no flags
   * - ``nak_retry``
     - NAK (PSN sequence error) and RNR NAK, then the resends
     - one NAK retry each, one duplicate for the second copy
   * - ``reads``
     - MTU write, read requests with their response counts, responses in and
       out of order
     - two read order flags, as expected
   * - ``loss``
     - untracked summary, fatal NAK, a gap, and a loss summary while both
       lanes stream
     - one gap, a clear, no flags after it
   * - ``clear_streaming``
     - a clear while both lanes stream, then the first packet to each entry
     - 520 summaries discarded and counted, no flags
   * - ``nak_after_clear``
     - the message model's counterexample
     - two duplicates, as expected
   * - ``starve``
     - lane 0 streams one entry of bank 4 while lane 1 reads 20 other rows of
       bank 4
     - lane 1 latency at most 6 cycles, lane 0 300 updates in 320 cycles
   * - ``alternate``
     - lane 0 returns to one entry every other cycle while lane 1 reads that
       bank
     - lane 1 latency at most 6 cycles, lane 0 300 updates in 320 cycles
   * - ``mtu_stream``
     - an MTU write while lane 0 enters every cycle, then a read request that
       uses it
     - no update lost, no flags
   * - ``random``
     - 40,000 random summaries on both lanes to four entries in two banks,
       with idles, untracked and loss summaries
     - 38,249 checks agree with the reference

To see that the testbench catches faults, it was run against 12 hand-made
faulty copies of the RTL (the drop, the skip, the write shadow, the
round-robin priority, the clear's wait for an empty pipeline, the input
buffer, the NAK window, the retry count, the MTU code select, the counter
carry, the drop of an update entering E2, and the command slot). Each run
failed. This is not the mutant check of sign-off, which has not been run on
the checker.

A trial synthesis of ``rltc_qp_checker`` alone (yosys 0.69 with ABC mapping to
the ASAP7 RVT SS libraries, excluding the cells that the flow excludes,
``fakeram_256x64`` as a black box from its Liberty) gave 12,521 standard cells,
1,745 of them flip-flops, and 1,538 um\ :sup:`2` of cells. OpenSTA on that
netlist, with a 970 ps clock, ideal clocks and no wire load, met setup with
these margins:

.. list-table:: Trial timing (no placement, no wires)
   :header-rows: 1

   * - Path
     - Slack
   * - arbiter to a bank's ``addr_in`` (setup 50 ps in the Liberty)
     - 86 ps
   * - E4 result register through the check back to E4 (U field)
     - 87 ps
   * - the same loop to the E field
     - 98 ps

These figures rest on the SRAM's typical-only Liberty (218 ps clock to
``rd_out``, 50 ps setup and hold at every corner) and are estimates. They are
not the flow's: the project's flow with placement and wires has not been run
on the checker.

Open points
-----------

* The arbiter's path to the banks' address pins had 86 ps of margin before
  wires, and the banks stand in the macro row while the lanes sit in the
  north band. It is the first path to watch after placement.
* The checker is about three times the plan's estimate of 4,000 instances.
  The largest parts are the flops of the input buffers and pipeline, the
  five read-end adders of each check stage and the bank ports' data select.
* A connection whose two QPs have different offsets from their ``qp_base``
  is mis-paired and tracked wrongly. Tracking needs both hosts to use equal
  offsets.
* The checker relies on responses reaching it after their requests (see
  Check rules).
* The saturation of the 32-bit counters is not reached by any test.
