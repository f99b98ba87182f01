Queue-pair checker
==================

Each link has one queue-pair checker (``rltc_qp_checker``), which follows the
transport sequence of up to 1,024 QPs on each side of the link. Lane 0 takes
the summaries of the link's side A port and lane 1 those of its side B port.
Every tracked summary reads one table entry, checks the packet against it and
writes the entry back. The table has 2,048 entries of 64 bits in eight
``fakeram_256x64`` banks, each behind a ``rltc_bank`` wrapper. The checker
runs on the core clock and is pipelined for 1.0 GHz.

An entry is one QP, as the packets addressed to it show it. Entry (*s*, *k*)
is QP ``qp_base`` + *k* of side *s*. A summary on lane *d* was sent by side
*d*, so its destination QP belongs to side 1 - *d*, and the partition has
already formed *k* = DestQP - ``qp_base`` with the base of side 1 - *d*. Every
tracked summary on lane *d* therefore updates entry (1 - *d*, *k*). The bank is
*k*\ [2:0] and the row is {1 - *d*, *k*\ [9:3]}. Requests update the
responder's fields of their entry, and acknowledgements, NAKs and read
responses update the requester's fields. A QP from its side's base to its
side's base plus 1,023 is tracked, whatever QP of the other side it is
connected to.

Lane *d* is the only lane that reaches side 1 - *d*'s entries, so the two
lanes never meet on one entry. They share the banks, because both halves of
the table lie in every bank.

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
     - index *k* of each result's entry (1 - *d*, *k*), lane *d* at
       ``[10*d +: 10]``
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
     - path-MTU code that a clear writes into every entry, taken in the
       cycle in which the clear starts
   * - ``mtu_write``, ``mtu_k``, ``mtu_side``, ``mtu_code``
     - in
     - 1, 10, 1, 3
     - one-cycle pulse that sets the path-MTU code of entry
       (``mtu_side``, ``mtu_k``), which is QP ``qp_base`` + ``mtu_k`` of side
       ``mtu_side``
   * - ``clear_busy``
     - out
     - 1
     - a clear is waiting for the pipeline to drain or is running, or an MTU
       command has not yet entered the pipeline, from a register one core
       cycle late, because the register block synchronizes it into
       ``reg_clk``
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
     - responder's field: the PSN that the next new request to this QP must
       carry
   * - 39:16
     - oldest unacknowledged PSN (U)
     - requester's field: the oldest PSN of this QP's own requests with
       neither an acknowledgement nor a read response, which is also the PSN
       of the next read response while one is open
   * - 15:8
     - retry count
     - requester's field: NAKs that asked this QP to retry, saturating at 255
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
     - requester's field: a read response FIRST or MIDDLE has been taken and
       its LAST has not
   * - 1
     - reserved
     - written as 0
   * - 0
     - generation
     - the generation of its side in which the entry was last written

An empty entry is all zeros except the path-MTU code and the generation. An
entry whose generation differs from the generation that the operation took
when it entered E2 is read as an empty entry with its own path-MTU code (see
`Restart after a loss`_). The
first summary to an empty entry starts it without a flag.

Summaries that update the table
-------------------------------

A summary updates the table when it is a layout R summary (a tracked read
request) or a layout G summary with the tracked bit set, kind 0 and one of the
RC opcodes in the table below. Every other summary is untracked. It leaves
E1 in the cycle after it arrives, is counted in ``count_untracked`` and is
passed on through ``acc_*``. A loss summary (kind 2) is untracked and also
restarts the other side's entries.

.. list-table:: Operations on entry (1 - *d*, *k*) for a summary on lane *d*
   :header-rows: 1

   * - Opcode
     - Operation
     - Fields
   * - 0x00 to 0x0B, 0x13, 0x14, 0x16, 0x17
     - request of one PSN
     - responder's
   * - layout R
     - read request of (length field >> path-MTU code) + 1 PSNs
     - responder's
   * - 0x11, 0x12 with syndrome 000xxxxx
     - acknowledgement (ACK)
     - requester's
   * - 0x11, 0x12 with syndrome 001xxxxx (RNR) or 0x60 (PSN sequence error)
     - NAK that asks for a retry
     - requester's
   * - 0x0D, 0x0E, 0x0F, 0x10
     - read response FIRST, MIDDLE, LAST, ONLY
     - requester's

Acknowledge opcodes with any other syndrome (the fatal NAKs and reserved
codes) and the reserved RC opcodes are untracked, because they change no
sequence state. A read request (0x0C) in layout G is untracked too. The
partition sends every tracked read request in layout R, and a layout G read
request carries no length from which its PSNs could be counted.

Check rules
-----------

PSNs are compared modulo 2\ :sup:`24`. A PSN *p* is ahead of a reference *r*
when (*p* - *r*) mod 2\ :sup:`24` lies in 1 to 2\ :sup:`23` - 1, and behind
it when the difference lies in 2\ :sup:`23` to 2\ :sup:`24` - 1. For a
request, *n* is 1, or the response count for a read request, which uses the
path-MTU code of the entry that the request reaches (the responder's QP).

.. list-table:: Requests (responder's fields)
   :header-rows: 1

   * - Condition
     - Flag
     - Entry afterwards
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
     - E unchanged

.. list-table:: Responses (requester's fields)
   :header-rows: 1

   * - Operation
     - Taken when
     - Flag
     - Entry afterwards, when taken
   * - ACK *p*
     - U not known, or *p* not behind U
     - none
     - U = *p* + 1, response closed
   * - NAK *p*
     - U not known, or *p* not behind U
     - NAK retry, and the retry count rises by one, whether the NAK is taken
       or not
     - U = *p*, response closed
   * - FIRST or ONLY *p*
     - U not known, or *p* not behind U
     - read order when U is known, *p* is not behind U and a response is
       open
     - U = *p* + 1, response open for FIRST and closed for ONLY
   * - MIDDLE or LAST *p*
     - U not known, or *p* not behind U
     - read order when U is known, *p* is not behind U, and either no
       response is open or *p* is not U
     - U = *p* + 1, response open for MIDDLE and closed for LAST

A response behind U is a copy of a response to a request that the requester
sent again. It is ignored and flags nothing, and so is an ACK behind U. After
a gap or a read order flag the entry takes the new PSN, so that one lost
packet gives one flag.

Requests and responses of one QP use separate fields, so the order in which
the two lanes' summaries reach the checker never changes a result. Two updates
to one entry always come from one lane and are checked in the order in which
they left E1.

What the checks give up
-----------------------

Each entry sees one direction of each of its QP's two streams, so the checker
does not pair a request with its response. This costs three checks that a
pairing of the two QPs of a connection could make:

* A resend after a NAK reaches the responder's entry behind its expected PSN
  and is flagged as a duplicate there. The NAK itself is flagged as a NAK
  retry at the requester's entry, which is a different entry on the other
  lane, and the two flags are not tied together.
* An acknowledgement or a read response is not compared with the requests
  that were sent. A response for a PSN that was never requested is taken
  without a flag.
* The entry holds no read-response window that a read request opens: a read
  request names only the responder's QP, and the requester's entry cannot be
  found from it. Read responses are checked for order only inside one
  response: a FIRST or ONLY inside an open response, and a MIDDLE or LAST
  that does not follow the response before it. The response to a later read
  that arrives first is taken without a flag, and the earlier read's
  responses are then behind U and ignored. A response that is one packet
  short or long, with consecutive PSNs, is not flagged either. A read
  response that arrives after an ACK of a later PSN is behind U and is
  ignored.

In return the checker needs no pairing of QP numbers between the sides, and a
response can reach it before or after its request.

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
     - the bank captures the read; the operation's entry, PSN, generation and
       whether its flags are held back, and whether its result will be
       dropped from the write-back
   * - E3
     - the read data of the operation's bank with its generation compared,
       the PSN plus one, and the source of the entry for the check
   * - E4
     - the new entry and the flags (``flag_*`` outputs)
   * - E5
     - the bank captures the write-back unless it is dropped, and the write
       shadow always captures the entry

The table write comes at E5, inside the limit of E7. E6 and E7 are spare.

The pipeline has two slots. Slot *d* carries lane *d*'s updates, the MTU
commands for side 1 - *d*'s entries and the refresh pass of side 1 - *d*, so
each slot owns one half of the table and the slots never share an entry.

Arbitration lies between E1 and E2. Each slot admits at most one operation a
cycle and picks it before the two slots are compared. A waiting MTU command
takes the slot, and in a cycle in which the command is not eligible the slot
admits nothing. Otherwise the slot takes the lane's update if it is eligible,
and the refresh pass only in a cycle in which the lane offers no update. The
choice between the candidates depends on registers only, not on each other's
eligibility, so that it stays off the path from E1 to the bank address. A
slot whose pick loses its bank to the other slot admits nothing in that
cycle. An operation
is eligible when no clear is waiting or running and it either skips its read
or its bank has no write-back at this edge. A lane update skips the read
when an older operation of its own slot to the same entry is at E2 or E3,
because that one will be in the slot's E4 register or write shadow when this
one checks. A match at E4 does not skip: that operation writes at this edge,
so the younger one waits a cycle and reads. A command or a refresh never
skips. It reads its bank even when an older operation to its entry is in
flight, and the check takes that operation's result over the read data, as
for any operation. This keeps the entry compare off its path to the bank
address, and costs only a bank cycle in the rare case of a match. At most one operation enters E2 for each bank in
a cycle, whether or not it reads, so write-backs never meet in a bank. When
both slots are eligible for one bank, the priority slot enters and the
priority passes to the other slot.

The check takes the entry from the youngest older operation of its own slot
to the same entry whose write comes after this one's read: the slot's E4
result register (one cycle older), else its write shadow (two cycles older),
else the bank's read data. The source and whether the forwarded entry belongs
to an older generation are decided at E2 and registered, and the generation of
the bank's read data is compared at E3, so the one-cycle loop from the E4
register through the check and back is a 3-way AND-OR select, the PSN
comparisons and the selection of the new fields. The end PSN of a read request
is formed for each path-MTU code beside that select, so the loop only chooses
one.

A write-back that a younger operation of its own slot to the same entry at E2
or E3 will overwrite is dropped, which frees the bank for a read. Without the
drop a stream to one entry writes its bank in every cycle and the other lane's
reads to that bank wait for as long as the stream lasts. The drop is decided
when the operation enters E4 and is registered.

The checker therefore sustains:

* one update a cycle on each lane while each cycle's reads and write-backs
  fall in different banks, two a cycle on the link;
* one update a cycle on a stream to one entry, because each update skips its
  read.

Restart after a loss
--------------------

A loss summary on lane *d* says that summaries of side *d*'s packets were
lost, so side 1 - *d*'s entries may have missed updates. It restarts exactly
those entries, keeps every entry's path-MTU code, and leaves side *d*'s
entries and the other lane's traffic alone. No summary is discarded.

Each side has a current generation of one bit, and every entry holds the
generation in which it was last written. The loss summary on lane *d*
inverts side 1 - *d*'s generation at the edge at which it leaves E1. Every operation samples its
side's generation when it enters E2 and writes that generation with its
result, and an entry whose generation differs is checked as an empty entry
with its own path-MTU code. Updates of lane *d* that entered E2 before the
loss summary left E1 finish against the old state, and every later one sees
a restarted entry.

An entry that nobody writes keeps its old generation, and after a second
inversion it would look current again. A refresh pass therefore follows each
restart. It walks side 1 - *d*'s 1,024 entries in order of *k* through slot
*d*, one entry each time it is admitted, and writes each back as read, with an
old entry emptied and every entry in the current generation. The refresh is
an operation like an update, with its read skip, forwarding and drop, but it
raises no flag and is not counted. When it has entered E2 for *k* = 1,023,
every entry of the side holds the current generation.

A loss on lane *d* while side 1 - *d*'s refresh pass runs cannot invert the
generation. The restart is then owed: from the edge at which that loss
summary leaves E1, side 1 - *d*'s checks raise no duplicate, gap or read order
flag (NAK retries are still flagged and every field is still updated), and at
the end of the pass the generation is inverted and a new pass starts. The
end of a pass is the edge at which the refresh of *k* = 1,023 enters E2. That
refresh still carries the old generation, and every later operation on its
entry either forwards from it or reads after its write, so it sees an entry
of an older generation. Further losses while a restart is owed add nothing.

A pass takes at least 1,024 cycles, and it advances only in cycles in which
lane *d* offers no update and no command waits on slot *d*. With both lanes idle it takes exactly
1,024 cycles. With lane *d* at its highest rate within the link's packet
rate (minimum packets of 28 bytes at 200 Gb/s, 0.89 summaries a core cycle)
the refresh gets about one cycle in nine, so a pass takes about 9,600
cycles, and longer while the other slot contends for the refresh's banks.
This bounds how long flags are held back after a second loss.

Clear, reset and MTU commands
-----------------------------

A clear is started by ``clear_request`` or by the core reset. It waits until
E2 to E4 are empty, which takes at most three cycles, and then writes an empty
entry with generation 0 to row 0 to 255 of every bank, one row a cycle. The
entries take the ``mtu_default`` that the clear found when it started, so a
change of MTU_DEFAULT during a clear applies to the next clear. Both sides' generations return to 0, and any refresh pass and
owed restart end when the clear starts. From the cycle after the clear starts
waiting until it ends, every summary still leaves E1 at once: tracked ones are
discarded and counted in ``count_discarded``, and untracked ones are counted
in ``count_untracked``. All are passed on through ``acc_*``. A loss summary
has no other effect during the clear, and a clear request that arrives while
the clear runs is dropped, because nothing enters the table until the clear
ends. In reset ``lane_ready`` is low, and it rises in the second cycle after
the reset ends. Only the clear loads ``mtu_default``.

An MTU write command for entry (*s*, *k*) is held until it enters E2 on slot
1 - *s*, the slot of the lane that owns the entry, as an operation that
changes only the path-MTU code of its entry (an entry of an older generation
is emptied with it). It therefore takes part in that slot's forwarding and
write-back drop, and a lane update and a command to one entry are applied in
the order in which they enter E2. A waiting command goes ahead of the lane's
next update. It waits while a clear waits or runs, so a clear never overwrites
a later command. The checker holds one command, and a second command that
arrives before the first has entered replaces it. ``clear_busy`` is therefore
also high while a command waits, and you must see it low (STATUS bit 8 +
link) before each MTU write. Outside a clear a command enters within a few
core cycles, far less than one register access.

.. list-table:: Operations that meet
   :header-rows: 1

   * - Operations
     - Outcome
   * - an MTU command and lane updates to its entry
     - applied in the order in which they enter E2 on one slot. No update
       and no code is lost, and the update after the command uses the new
       code.
   * - an MTU command and a loss on the lane that owns its entry
     - the code is kept by the restart whether the command entered before or
       after the loss summary left E1
   * - a loss on lane *d* and updates of lane *d*
     - updates that entered E2 before the loss summary left E1 use the old
       state, every later one sees a restarted entry
   * - a loss on lane *d* and traffic on lane 1 - *d*
     - side *d*'s entries are not touched, and lane 1 - *d* runs on
   * - a loss on lane *d* while side 1 - *d*'s refresh pass runs
     - the restart is owed until the pass ends, with that side's duplicate,
       gap and read order flags held back meanwhile
   * - a loss and a clear
     - the clear restarts everything, and the loss has no further effect
   * - a clear request and a clear in progress
     - the request is dropped
   * - a clear and an MTU command
     - the command waits and is applied after the clear
   * - a second MTU command while the first waits
     - the second replaces the first
   * - an MTU_DEFAULT change during a clear
     - the running clear keeps the code that it started with

Bank clock gates
----------------

A bank's clock pin takes 1.345 pJ at every edge, whether or not ``ce_in`` is
high, so each ``rltc_bank`` wrapper clocks its bank through a clock gate of
its own (``rltc_clock_gate``, instance ``u_clock_gate``). The gate's output
net ``bank_clk`` reaches the bank's clock pin and nothing else. No bank is on
a scan chain, so the gate's test enable is tied to 0. An ``ICGx1`` is too weak
for the bank's 25 fF clock pin (design review P3), so the flow sizes the gate
or puts a buffer after it, and it finds the sixteen gates by the name
``*u_clock_gate*`` under each bank.

.. list-table:: Bank clock gates
   :header-rows: 1

   * - Instance in the RTL
     - Cell after synthesis
   * - ``u_qp_checker0.g_bank[0].u_bank.u_clock_gate`` to
       ``u_qp_checker0.g_bank[7].u_bank.u_clock_gate``
     - ``u_qp_checker0.g_bank[0].u_bank.u_clock_gate.u_icg`` to
       ``u_qp_checker0.g_bank[7].u_bank.u_clock_gate.u_icg``
   * - ``u_qp_checker1.g_bank[0].u_bank.u_clock_gate`` to
       ``u_qp_checker1.g_bank[7].u_bank.u_clock_gate``
     - ``u_qp_checker1.g_bank[0].u_bank.u_clock_gate.u_icg`` to
       ``u_qp_checker1.g_bank[7].u_bank.u_clock_gate.u_icg``

The gate's enable must be high for every edge at which the bank takes an
access, and it is due at the gate's clock pin, which runs ahead of the bank's
by the gate and its buffer. Against ``ce_in`` the enable is due 86 to 117 ps
earlier at SS, depending on the gate and buffer that the flow picks (run G1).
The enable is therefore the OR of the terms below, and only the read term is
a superset. ``ce_in`` itself is unchanged.

.. list-table:: Gate enable of bank *b*
   :header-rows: 1

   * - Term
     - Signal
     - Reason
   * - clear
     - ``clear_active``
     - a register, high exactly while the clear writes every bank
   * - write-back
     - ``select0[b]`` or ``select1[b]``
     - registers at E4, with the drop of an overwritten write-back already
       decided. Write-backs of updates, refreshes and MTU commands all pass
       here. A stream's write-back often goes to a bank that no slot reads at
       that edge (design review P4).
   * - read
     - the arbiter's read candidates for bank *b*
     - each slot's waiting MTU command, else its lane's update unless it skips
       its read, else its refresh when the lane offers no update, and none
       while a clear waits or runs. This is the slot's choice without the
       grant between the slots and without the eligibility against a
       write-back at this edge.

A candidate that the grant or the eligibility stops was aimed at a bank that
the other slot or a write-back takes at the same edge. The read term
therefore opens a gate without an access only when the slot that wins a
shared bank skips its read. The exact read enable was not taken, because its
path to ``ce_in`` had 71.5 ps at SS on link 0 bank 6 in release 1.1's routed
top, which is short of the 86 to 117 ps that the gate needs. The candidates
leave out the last part of that path.

.. list-table:: Enable timing at SS (run G1, release 1.1's routed top and the synthesized release 2.0 RTL)
   :header-rows: 1

   * - Item
     - Worst bank
     - All 16 banks
   * - ``ce_in`` slack from the read sources (release 1.1)
     - 71.5 ps (link 0 bank 6, from ``command_valid``)
     - 71.5 to 165.0 ps
   * - ``we_in`` slack, the clear and write-back terms (release 1.1)
     - 410.7 ps (link 0 bank 7, from ``clear_active``)
     - 410.7 to 595.7 ps
   * - the gate enable ahead of ``ce_in`` in the synthesized netlist
     - 123.1 ps (link 1 bank 4)
     - 123.1 to 229.9 ps
   * - estimated gate enable slack, exact read enable
     - -45.6 to -14.9 ps (link 0 bank 6)
     - 9 banks negative with the weakest gate choice, 1 with the strongest
   * - estimated gate enable slack, read candidates
     - +106.7 to +137.4 ps (link 1 bank 4)
     - all positive

The estimates take release 1.1's ``ce_in`` slack, add the lead of the gate
enable over ``ce_in`` in the synthesized netlist, and take off the 86 to
117 ps that the gate needs. They hold until the gated top is placed and
routed, and its sign-off run times the gates' clock-gating checks in place
of these estimates. ``make bank-enable-timing`` reports the slack of every
source group to every bank's ``ce_in``, ``we_in`` and ``addr_in``, and to its
gate's enable where the layout has gates, together with the needs of each
gate choice. You can point it at any routed top with
``BANK_TIMING_RESULTS``.

Over the top bench's ``workload`` run, which the sign-off power check
averages, every bank's gate is open at 1,418 of 8,206 edges (17.3%), and the
bank takes an access at each of them (run G1). Per bank that is 256 clear
writes, 512 refresh reads and write-backs of the two passes that the run's
QP_BASE writes start, and 650 reads and write-backs of traffic. You can
repeat the count with ``make bank-duty``.

The gates are checked in two places. The checker's unit bench looks at every
bank's clock pin 100 ps after each edge and raises an error when ``ce_in``
was high at that edge and the pin did not rise. The top's four-state run
adds the same check on all sixteen banks (``tests/rltc_bank_gate_check.v``),
whose misses count against its verdict, and it also fails on an unknown
``ce_in`` after reset. ``make bank-gate-test`` drops the write-back term
from every gate enable in a scratch copy of the RTL and passes only when
both checks report an access with its clock gate closed. At commit
``d7797c7`` the unit bench saw 113,484 accesses, all with the gate open, and
1,226 more open edges without an access (1.1%). The four-state run saw
18,011 accesses and no open edge without one.

Models
------

Two Murphi models check these rules. ``make model`` runs them on one thread
each (it calls ``make -C model model``, which needs ``rumur`` and ``gcc``),
and each run must finish within 300 s. Each verifier is generated by rumur
with stuck-state deadlock detection and compiled with ``gcc -O2 -mcx16``.
``make -C model model-faults`` seeds 14 faults into copies of the models and
passes only when each model stops on the named error.

.. list-table:: Model results (``make model``, one thread each, checkout 8b07a5f)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``qp_messages``
     - 9,882,903
     - 42,561,578
     - 184 s
     - no error
   * - ``qp_pipeline``
     - 472,720
     - 3,536,928
     - 159 s
     - no error
   * - ``qp_restart`` (``qp_pipeline.m`` with losses)
     - 495,997
     - 2,358,640
     - 148 s
     - no error
   * - ``qp_clear`` (``qp_pipeline.m`` with clear requests)
     - 128,821
     - 1,545,852
     - 55 s
     - no error

``qp_messages.m`` holds two connections of one link whose QPs have different
offsets from the bases: QP 0 of side A (the requester) with QP 1 of side B,
and QP 0 of side B (the requester) with QP 1 of side A. The checker finds
each entry from the packet's destination QP, as the partitions and the
checker do, so the two request streams and the two response streams reach
four different entries, and requests and responses of both connections
interleave on both lanes. PSNs are taken modulo 6 with a window of 3 and at
most two PSNs outstanding on each connection. Requests are sends and read
requests of one or two responses. Each responder answers in order, sends one
NAK (PSN sequence error) for a gap and executes duplicates again. One packet
may be lost after the tap, each requester retries after a NAK or a time-out,
and one lane may lose summaries once, after which its loss summary restarts
the other side's entries. A response for a PSN that the requester never sent
is an error. The model checks that no gap and no read order error is ever
flagged (the tap sees every packet that is sent), that a duplicate is flagged
only on a resend, and that no entry is reached by two connections. A NAK is
always flagged as a NAK retry, which is never false. The model leaves out
RNR NAKs, which take the path of a sequence error NAK, the path-MTU code
(each read request carries its response count) and the checker's pipeline.

``qp_pipeline.m`` is E1 to E5 cycle by cycle with both slots, the arbiter,
the read skip, the forwarding from each slot's E4 register and write shadow,
the write-back with its drop, MTU commands, the generations, refresh passes
and owed restarts, and the clear. It is cut down to three entries in two
banks: slot 0 owns two entries in banks 0 and 1, and slot 1 one entry in
bank 0, so the slots meet on bank 0. An entry holds a one-bit path-MTU code,
its generation, and for one watched entry a version that every update
advances, so an operation that checks anything but its predecessor's result,
or misses a restart, or loses a code, shows as a wrong value. The model
knows for each operation whether its side restarted since the entry's last
operation entered E2, and checks that exactly then it sees an empty entry
with the code kept. It also checks that no operation reads a row that was
never written, that no two operations enter one bank in a cycle, that no read
meets a write-back, that the clear finds the pipeline empty, that an update
to the entry admitted in the previous cycle never waits unless the other
slot wants the same bank, that two eligible picks to different banks both
enter, and that lane 1 never waits more than three cycles in a row between
commands. It runs in three configurations, because one with everything
exceeds 300 s:

* ``qp_pipeline``: both lanes update, one MTU command goes to either slot's
  shared-bank entry, no loss, and the clear after reset.
* ``qp_restart``: lane 0 updates and loses summaries any number of times, one
  MTU command goes to slot 0, lane 1 is idle, and the clear after reset. The
  lane wait bound is not checked.
* ``qp_clear``: both lanes update, clear requests come at any time, and
  there are no commands and no losses. The lane wait bound is not checked.

All three leave out untracked summaries, which never touch the table, the
flags and counters, losses on lane 1 (which take the path of lane 0's), and
a command stream longer than one command, which the register port cannot
produce.

The models forced these decisions:

* The drop of an overwritten write-back is kept. Without it the pipeline
  model stops on "a lane waits too long": a stream to one entry takes its
  bank in every cycle, and the other lane's reads of that bank wait.
* A command must take part in its slot's forwarding. A command whose check
  ignores an older result in flight stops the model on a stale entry. With
  that forwarding a command or refresh needs no read skip, and always reads
  its bank.
* Every refresh must write the current generation, and a loss during a pass
  must wait for its end. A pass that ends at once, or an inversion during a
  pass, stops the restart run when an entry of the generation before last
  looks current.
* The stale compare uses the generation that the operation took at E2. The
  side's current generation restarts operations that were already in flight.
* The lane wait bound holds only between commands: a command takes its
  slot's turn on a shared bank, so the model counts the wait again after a
  command.

The seeded faults are: both sides in one half of the message model's table,
a restart of the wrong side, and a MIDDLE taken without its open response
(message model); no drop, a read skip on a match at E4, no write shadow, a
drop of every write-back, two operations in one bank, and a command kept out
of the forwarding (pipeline run); a clear that does not wait for the pipeline
(clear run); a pass that ends at once, an inversion during a pass, a restart
that loses the code, and a compare with the current generation (restart
run).

Each model result became a unit test: ``starve`` and ``alternate`` (the drop),
``mtu_stream`` and ``two_streams`` (commands against a stream), ``loss``
(a restart with a code kept) and ``owed`` (a second loss during a pass).

Verification
------------

The unit testbench ``tb/unit/rltc_qp_checker_tb.sv`` drives both lanes with
valid and ready, keeps its own copy of the check rules, and checks every
``acc_*`` summary, every check result with its flags, ``flag_k`` and
``flag_retries``, and every counter. It takes the order of restarts and MTU
commands against each lane's updates from the checker's generation and E2
registers, and raises an error for a restart without a loss. ``make unit``
builds and runs it with Verilator among the top's unit benches, and it ends
with ``TEST PASS`` or ``TEST FAIL``.

.. list-table:: Unit tests (``make unit``, TEST PASS, checkout 7a4ca33)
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
     - two updates to one entry one to four cycles apart, and one index on
       both lanes
     - no flags
   * - ``one_bank``
     - both lanes on one bank, to one index and to two rows
     - no flags
   * - ``nak_retry``
     - a sequence error NAK and an RNR NAK, each followed by its resends
     - one NAK retry at the requester's entry and the resends as duplicates
       at the responder's, for each
   * - ``reads``
     - an MTU write, read requests with their response counts, responses in
       and out of order
     - two read order flags, as expected
   * - ``loss``
     - an untracked summary, a fatal NAK and a gap; then a loss on lane 1
       while lane 1 reads at a code other than the default and lane 0 streams
     - one gap; one restart of side 0 alone, no clear, no flag after it
   * - ``owed``
     - a second loss on lane 1 while its refresh pass runs, then a jump in
       PSN, then one gap after the owed restart
     - flags held back while owed, one gap after it
   * - ``clear_streaming``
     - a clear while both lanes stream, then the first packet to each entry
     - 520 summaries discarded and counted, no flags
   * - ``nak_after_clear``
     - a clear between a NAK and its resends
     - two duplicates
   * - ``starve``
     - lane 0 streams one entry of bank 4 while lane 1 reads 20 other rows of
       bank 4
     - lane 1 latency at most 6 cycles, lane 0 300 updates in 320 cycles
   * - ``alternate``
     - lane 0 returns to one entry every other cycle while lane 1 reads that
       bank
     - lane 1 latency at most 6 cycles, lane 0 300 updates in 320 cycles
   * - ``mtu_stream``
     - an MTU write to an entry while its lane streams to it, then a read
       request that uses the code
     - no update lost, no flags
   * - ``two_streams``
     - one entry on each lane at one summary a cycle, with two MTU commands
       to each entry
     - ``lane_ready`` low for 2 cycles on each lane, no flags
   * - ``mtu_clear``
     - two MTU commands and an MTU_DEFAULT change during a clear
     - only the second command applied, the clear's own code kept,
       ``clear_busy`` high until the command has entered
   * - ``layout_g_read``
     - a tracked read request in layout G
     - untracked, no flags
   * - ``read_miss``
     - the response to a later read before the earlier read's responses
     - no flag, as the specification gives up
   * - ``random``
     - 40,000 random summaries on both lanes to four entries in two banks,
       with idles, untracked and loss summaries
     - 43,269 checks agree with the reference

A trial synthesis compared this checker with the one keyed by lane (checkout
dfe27eb) under one script: ``rltc_qp_checker`` alone in yosys 0.69 with ABC
mapping to the ASAP7 RVT SS libraries and ``fakeram_256x64`` as a black box
from its Liberty, then OpenROAD's ``repair_design`` and ``repair_timing`` with
the platform's wire resistance and capacitance but no placement, at a 1.0 ns
clock with 30 ps of uncertainty. The figures are estimates, far from the
flow's, and only their difference is of use.

.. list-table:: Trial timing and size (no placement)
   :header-rows: 1

   * - Item
     - Keyed by lane
     - Keyed by destination QP
   * - E1 to a bank's ``addr_in``, slack
     - +16 ps
     - +99 ps
   * - E4 register through the check back to E4 (E field), slack
     - -107 ps
     - -112 ps
   * - standard cells after synthesis
     - 9,911 (1,507 um\ :sup:`2`)
     - 9,592 (1,476 um\ :sup:`2`)

The path to the bank address is shorter because each slot compares only its
own operations and takes its choice of candidate from registers. The check
loop is within a few picoseconds of the old one, which the routed top met at
+2.4 ps (run T8) on its critical path to the banks. Run T11 placed and routed
this checker, but that run has no final database and no sign-off run.

Open points
-----------

* The arbiter's path to the banks' address pins was the top's critical path
  (run T8). The trial synthesis above gives it more margin than before, and
  it is still among the worst paths of run T11's placement, but no sign-off
  run has timed this checker.
* The bank gates' timing rests on estimates (see `Bank clock gates`_) until
  the gated top is laid out. The flow has yet to size each gate or give it a
  buffer for the bank's clock pin, aim its output like a bank pair's head,
  and time the gates' clock-gating checks at SS and FF.
* The checker is about three times its first estimate of 4,000 instances
  (see Sizes and margins).
* While a restart is owed, one side's duplicate, gap and read order flags are
  held back until the running refresh pass ends, for less than one pass (see
  `Restart after a loss`_). It happens when a lane sends two loss summaries
  within one pass. In release 1.0 only two losses of summaries do that. In
  release 1.1 every QP_BASE write is reported by a loss summary as well, so it
  also happens when a QP_BASE write follows a port reset within the pass that
  the reset's loss summary started, because the write's loss summary comes
  after the reset's, and when a QP_BASE write's restart is followed by a
  second loss. The partition's loss summary takes a queue entry,
  as every loss summary does in release 1.0, so two summaries offered in the
  cycle after the write's restart can drop one and send a second loss summary
  a few port cycles later. The interface description states this window. A
  clear of the link's table ends an owed restart, so checking resumes as soon
  as the clear has run.
* The saturation of the 32-bit counters is not reached by any test.
