Back end
========

The back end of a port partition takes the P1 bus of the front end and the P4
records of the CRC unit and the header extractor. It keeps the credit ledgers,
runs the header match filters and the error counters, and writes the summaries
into the crossing buffer, from which the core side presents them on ``sum_valid``
and ``sum_data``. Everything up to the write side of the buffer runs on
``prt_clk``. The read side, the output register and the loss count run on
``core_clk``, and the register slice on ``reg_clk``.

The stages after P4 are numbered on.

.. list-table:: Back-end stages
   :header-rows: 1

   * - Stage
     - Registered at that edge
   * - P2
     - the flow-control packets of the word with their computed LPCRC, and the last lane of each data packet
   * - P3
     - the LPCRC compare
   * - P4
     - the latest FCCL and the dirty bit of each VL
   * - P5
     - the filter hits, and the error class, index *k* and read length of each data packet
   * - P6
     - the composed data summaries, the FCTBS result of each flow-control packet, and blocks seen
   * - P7
     - the credit compare of each data packet, the summary queue and the counter increments
   * - P8
     - the held over-limit results, the counters and the lost count

Flow-control packets
--------------------

A flow-control packet is two lanes marked by ``pcs_link``. The first lane holds
Op (bits 31:28), FCTBS (27:16), VL (15:12) and FCCL (11:0). The second lane holds
the LPCRC, least significant byte first, in bits 31:16. Bits 15:0 of that lane
are ignored. The LPCRC is the VCRC's
CRC-16 (reflected polynomial 0x100B, initial value and final XOR 0xFFFF) over the
four bytes of the first lane.

The parser looks at every lane of every valid word. A packet can start in any
lane, so up to four packets end in one word, and a packet that starts in lane 7
ends in lane 0 of the next valid word. Words with ``d_valid`` low in between are
skipped. Two packets cannot end in the same pair of lanes (0 and 1, 2 and 3, and
so on), so the parser sorts them into four slots, each with one LPCRC circuit.
A lane pair that is not exactly one flow-control packet is left to the
delineator, which reports it as a delineation error.

A packet is good when its LPCRC matches and Op is 0 (normal) or 1
(initialization). Any other packet is reported with the LPCRC class, and the
ledger does not use it. A packet for VL 15 is counted but otherwise ignored,
because VL 15 is not flow controlled.

Blocks seen and FCTBS
---------------------

The ledger keeps a 12-bit count of blocks seen for each of VL 0 to VL 14. A data
packet adds ceil((PktLen + 1) / 16) blocks to the count of its VL when its ICRC,
VCRC and length are correct. A header error does not stop the count, because the
sender counted the packet in its FCTBS. A packet on VL 15, a packet with a CRC or
length error, and a packet that a delineation error broke add nothing.

Every good flow-control packet sets the count of its VL to its FCTBS, in the same
way as a receiver sets its adjusted blocks received. A normal packet (Op 0) is
first compared with the count, and a mismatch is reported with the FCTBS class.
An initialization packet (Op 1) is not compared. Because the count follows each
packet's FCTBS, one lost or damaged data packet gives one FCTBS error, not an
error on every later packet of that VL.

Within a word the events are taken in lane order. A flow-control packet is
compared with the count after the data packets that ended in earlier lanes of
the same word and before those that end later, and two flow-control packets of
one VL in one word are each compared with the count as the earlier one left it.
The FCTBS result is registered at P6.

FCCL export and import
----------------------

Ports 0 and 1 are partners, and so are ports 2 and 3. Each good packet of VL 0 to
VL 14 stores its FCCL as the latest FCCL of its VL and sets the VL's dirty bit
(P4). The last packet of a VL in a word wins. A sender sends the dirty VLs to
the partner in round-robin order, starting from the VL after the one it sent
last, over a four-phase handshake:

1. In the cycle after ``fc_out_ack`` was seen low, the sender loads ``fc_out_vl``
   and ``fc_out_fccl``, clears the VL's dirty bit and raises ``fc_out_req``.
2. The receiver synchronizes the request. When the synchronized request is high
   and its acknowledge is still low, it takes ``fc_in_vl`` and ``fc_in_fccl``
   straight from its pins as the VL's limit, marks the limit valid and raises
   ``fc_in_ack``.
3. The sender sees the synchronized acknowledge and drops the request. The
   receiver drops the acknowledge when it sees the request low.

``fc_out_vl`` and ``fc_out_fccl`` do not change from the request's rise until
the sender has seen the acknowledge, which makes them a qualified crossing. A VL
updated during a transfer becomes dirty again and is sent on its next turn.
A reset of the prt domain drops the request at its first edge, but the partner
can still take the pins until it sees the request low: up to the credit bound
of 941 ps and three of its own cycles later (a first synchronizer stage that
resolves to the old value, and two more edges). ``fc_out_vl`` and
``fc_out_fccl`` therefore keep their values through a reset and clear only at
its sixth edge, five cycles after the request fell, so that a long reset still
leaves them defined.

``fc_out_alive`` rises four cycles after the prt domain leaves reset and falls
with the reset. The delay makes even a reset of one cycle visible to the
partner, whose two-flop synchronizer samples at about the same rate. A sender
starts a transfer only while its own alive and the partner's alive are both
high. While the partner's alive is low, the receiver holds no valid limit and
gives no acknowledge. When the partner's alive falls during a transfer, the
sender drops its request and marks that VL dirty again. When the partner's alive
rises, the sender marks every VL dirty for which it holds an FCCL, so that the
partner gets all limits again.

Worst-case FCCL delay
---------------------

One handshake takes at most 12 port cycles from one request's rise to the
next. It holds four crossings through a two-flop synchronizer, and each takes at
most three cycles of the receiving clock: up to one to the first sampling edge,
one to the second stage and one to act on it. Both port clocks are nominally
1.0625 GHz, and an offset of a few hundred ppm changes these counts by far less
than one cycle.

.. list-table:: FCCL delay, from the flow-control packet's last word at the partner's P0
   :header-rows: 1

   * - Step
     - Port cycles, at most
   * - P0 to the latest FCCL and dirty bit (P1 to P4)
     - 4
   * - a transfer of another VL that started in that cycle, and up to 13 more VLs ahead in round-robin order
     - 14 x 12 = 168
   * - this VL's request to its limit in the receiver
     - 3
   * - total
     - 175

The credit ledger's unit test sends 15 dirty VLs at once, and the last limit
reaches the partner well inside this bound (see `Unit tests`_).

Credit check
------------

A data packet that counts its blocks is checked against the imported limit of
its VL. After the packet, the blocks seen are *B* and the limit is *L*. The
packet is over the limit when (*L* - *B*) mod 4096 is greater than 2048, which is
the sender's credit rule read backwards. No check is made for VL 15, for a packet
that adds no blocks, or while the VL's imported limit is not valid.

The limit that allowed a packet can still be on its way when the packet is
checked, because the flow-control packet that carried it passes the partner
port, its pipeline and the handshake. An over-limit result is therefore held.
The held check reads the limit again at the end of a window and raises the
credit error only if that limit is still exceeded.

The compare is registered at P7 and the held result at P8. The window counts
ticks of 64 port cycles and ends on the fifth tick, so it lasts 257 to 320
cycles. The ledger then takes the ended results out one VL a cycle, the lower VL
first, and reads the limit one cycle after that, so VLs whose windows end
together wait up to 14 more cycles. The limit is thus read at least
8 + 257 = 265 cycles after the packet's last word reached P0.

The held check raises no false credit error. The sender can use a limit only
after the flow-control packet that carried it has passed the analyzer on its way
to the sender, so that packet reaches the partner's P0 before the data packet
reaches this port's P0. Its limit is in force here at most 175 cycles later,
which is 90 cycles before the held check reads it. The 90 cycles also cover a
difference in PCS latency between the two directions of up to about 84 ns.

Each VL holds one over-limit result at a time. Of two over-limit packets of
one VL that end in one word, the later one is held. Further over-limit packets of
that VL are not checked until its window ends, and the next one after that
starts a new window. A sender that keeps breaking its limit is therefore
reported once a window. Two effects can hide a violation, and both are accepted.
A packet inside another packet's window is not checked, and a limit that the
receiver raises within the window covers a packet that was over when it was
sent.

A credit error cannot be written into the data packet's own summary, because
that summary leaves the partition long before the window ends. The ledger
reports it with a summary of its own (kind 1, class credit), which the writer
inserts between the summaries of the cycle in which the window ends. Its fields
are the flow-control fields of layout G with Op 0: the VL, the limit that was
read as FCCL, and the blocks seen after the packet as FCTBS. A data packet's own
summary carries ICRC, VCRC, length or header, never credit. The partition
testbench's credit run (``+test=credit``) fails on this point, because its
reference model puts the credit class into the data packet's summary.

When the partner's alive falls, the imported limits become invalid. A held
result whose limit is invalid when its window ends is dropped without an error.
A reset of this port's prt domain clears the blocks seen, the latest FCCLs, the
dirty bits, the imported limits and the held results.

Header match filters
--------------------

Each of the ``FILTER_COUNT`` filters compares a 64-bit key of every data packet
with its value under its mask. The key is {DLID, SLID, opcode, DestQP}, with the
DLID in bits 63:48 and the DestQP in bits 23:0. A packet hits filter *f* when the
filter is enabled and ((key XOR value) AND mask) is zero. A mask bit of 1
compares that key bit. Every data packet is filtered, including one with an
error, and the hits are registered at P5 and carried in its summary.

Each filter counts its hits in a 32-bit counter that stops at 0xFFFFFFFF. The
filters are independent, so a packet can hit several of them, and each of them
counts it.

Error counters
--------------

The error counters count events in 32-bit counters that stop at 0xFFFFFFFF.
The register map in the interface description lists them. A data packet counts
once, in the class of its summary. Flow-control packets count by their own
class, a credit error when the held check raises it, a delineation error once a
word, and a lost summary when the writer drops it. The increments are
registered at P7 and added at P8.

A snapshot command copies every counter and every filter's hit counter into its
snapshot register at the same edge, and a clear command sets them to zero. The
registers read the snapshots only. The counters, the hit counters, the
snapshot registers, the filter values and masks, and ``qp_base`` sit behind
``rltc_clock_gate`` cells (see `Clock gates`_).

Summary writer
--------------

The writer builds the summary of each data packet in two stages. At P5 it picks
the error class (ICRC, VCRC, length, header, in that order), subtracts
``qp_base`` from the DestQP and reduces the DMA length. At P6 it decides
tracking and composes layout G or R with the filter hits. At the same stage the
flow-control packets of the word are known, with their LPCRC and FCTBS results.

In each cycle the writer orders the summaries of one word by the lane in which
their packets end: up to two data summaries and up to four flow-control
summaries. A credit summary from the ledger comes after them. The first two go
into a two-entry queue, from which one summary a cycle is written into the
crossing buffer.

A summary that finds no room in the queue is dropped and counted, and a loss
is then pending. A loss is pending from the edge that ends a cycle in which
the writer drops a summary or the crossing buffer is held in reset, and
through a reset of the prt domain, until the writer restarts and queues its
loss summary. While a loss is
pending, the writer drops and counts every summary offered. It restarts in the
first cycle in which all of these hold:

* the queue was empty at the start of the cycle,
* the crossing buffer is not held,
* the buffer held at most 32 summaries in the previous cycle by the writer's
  count, which is its write pointer less the synchronized read pointer
  (``write_half_empty``),
* fewer than two summaries are offered in the cycle.

The restart queues the loss summary first, with the number dropped since the
previous loss summary, and the cycle's one summary, if any, behind it. The
loss summary takes a queue entry like any other summary. Restarting as soon
as one entry is free would let each loss summary take the place of the next
summary, so that a full buffer passed nothing but loss summaries. A cycle
with more than two summaries always drops at least one. Two data summaries
and a credit summary make three, and so do a data summary and two
flow-control packets with errors.

While the buffer is held in reset, the writer empties its queue and counts
what it held as dropped. The first summary after a reset of the prt domain is
also a loss summary, with a count of zero.

In release 1.1 (ECO 1) a write to QP_BASE also makes a loss pending, so that
the top restarts the table entries that the old base named (case Q3 of the
design review). Every write does so, whatever its value, the same value
included. The register slice's write strobe to QP_BASE, which also enables
the register's clock gate, goes to the writer as ``qp_base_write``, and two
flops (``base_in_w1`` and ``base_in_w2``, reset with the prt domain) carry it
along beside P5 and P6.

Let T be the ``prt_clk`` edge at which QP_BASE takes the new value, and name
each cycle by the edge that starts it. The index is registered at P5, so a
data packet whose P5 edge is T or earlier carries the old base. Summaries of
the old base are therefore still offered to the queue in cycles T and T + 1,
and every data summary offered from cycle T + 2 on carries the new base.
Flow-control and credit summaries carry no index. They are placed by the
cycle in which they are offered, in the same way as data summaries.

The writer does not restart in cycles T and T + 1, and a loss is pending
from edge T + 2, whatever else happens in those cycles. The restart condition
is otherwise release 1.0's, so ECO 1 changes the restart of no other loss.
The write's loss summary thus lies exactly between the last summary of the
old base and the first of the new base. No summary of the old base comes
after it, and none of the new base goes ahead of it.

One loss summary reports every drop and every QP_BASE write since the
previous loss summary. A write therefore shares the loss summary of a loss
that is still pending in cycle T, whether that loss comes from a drop, a held
buffer, a port reset or an earlier write. It sends a loss summary of its own
when the writer restarted in cycle T - 1 or earlier. Two writes thus send one
loss summary when the second one's edge T comes before the writer restarts
for the first, and two otherwise.

Without a loss pending in cycle T, the summaries offered in cycles T and
T + 1 are queued or dropped exactly as they would be without the write, so
the write drops no summary of the old base. With a loss already pending, they
are dropped and counted, as every summary is while a loss is pending, because
the restart now waits until they have left P6. Without the write, a restart
in cycle T or T + 1 would have queued them behind the loss summary. This is
the one case in which the write changes what happens to a summary of the old
base, and it arises only when a loss was pending before the write.

Summaries of the new base are dropped only from cycle T + 2 until the
write's restart. Take a write with no loss pending in cycle T and a buffer
that holds at most 30 summaries at edge T + 2 by the writer's count. The
queue then holds at most two summaries at edge T + 2 and passes one a cycle,
so it is empty in cycle T + 4 at the latest, and the count stays at most 32,
so ``write_half_empty`` stays high. The writer therefore restarts at the
latest in the first cycle from T + 4 on that offers fewer than two summaries,
and the write drops at most the summaries offered in cycles T + 2 and T + 3
and those of each later cycle that offers two or more. A well-formed data packet takes at least seven lanes
(28 bytes), so a word ends two data packets only in lanes 0 and 7, and the
six words after it end at most one each. With well-formed data packets alone,
one write drops at most four summaries: one, one and two in cycles T + 2 to
T + 4, after which the restart comes in cycle T + 5. Each flow-control or
credit summary offered from cycle T + 2 until the restart adds at most two,
its own and one data summary of the cycle by which it can delay the
restart. With a
fuller buffer at edge T + 2 the drops go on until the buffer has drained to
half full, as after any loss. From a full buffer that takes at least 32 core
cycles, about 28 summaries with minimum packets at link rate.

A second loss can follow the write's restart, and it is not part of that
bound. When the restart cycle also queues a summary, the queue holds two
summaries at the next edge, one more than it would hold without the loss
summary. It stays one fuller until it starts a cycle with at most one
summary, and a cycle in that time that offers two summaries drops one, for
example two summaries offered in the cycle after the restart. The writer then
restarts again a few cycles later with a loss summary of its own, which the
top receives within the refresh pass that the first one started (see "Restart after a loss" in the
queue-pair checker's section). The port bench's ``qp_base`` run counts the
summaries that each write drops at link rate: at most one, and none in 39 of
its 40 writes in link-rate traffic (run E1). It does not count how often a
second loss follows a write.

A reset of the prt domain returns QP_BASE to 0 and leaves a loss pending, so
the first summary after it is the reset's own loss summary. On an idle port
the writer restarts for it in cycle 6, 7 or 8 after the domain leaves reset
(see the crossing buffer below). The register slice takes no write while the
domain is in reset, and the earliest write that it takes afterwards has its
strobe in cycle 18, because the slice first sees the domain out of reset
through its synchronizer and the access then crosses to ``prt_clk``. That
write therefore sends a loss summary of its own, unless cycles that offer two
or more summaries hold the reset's restart back for more than ten cycles.
Release 1.0 has none of this ECO's behaviour: a QP_BASE write changes the
base for the packets whose P5 edge comes after it and sends no loss summary.

Crossing buffer
---------------

The crossing buffer is a ``fakeregfile_64x64`` behind ``rltc_regfile_64x64``,
written on ``prt_clk`` and read on ``core_clk``. Its read data is registered in
the macro on the rising edge of ``rclk``, 218 ps after the edge in the kit's
Liberty. The Liberty gives no function for a cycle with ``ren_in`` low, so the
read side uses the read data only in the cycle after a read. The write mask is
tied to all ones.

The pointers are seven bits wide and cross as Gray codes through ``rltc_sync``.
The write side is full when its pointer equals the read pointer with the two top
bits inverted, and the read side is empty when the pointers are equal. The read
side has an output register (``sum_valid``, ``sum_data``, edge E0) and one skid
register, and reads ahead only as far as those two can take, so that it delivers
one summary a core cycle while ``sum_ready`` is high.

Each side has a reset request and acknowledge towards the other, both
synchronized. A side raises its request in its own reset and holds it until the
other side acknowledges, so that a reset of one cycle still reaches the other
side. Each side holds its half of the buffer empty while either request or
either acknowledge is high. A side leaves its hold only after the other side
has acknowledged and dropped its acknowledge again, so neither side leaves reset
until both have been in it. The summaries in the buffer at that time are lost
without a count, and the first summary after it is a loss summary. Each side
stops in the cycle in which its own reset is seen, so ``sum_valid`` is low from
the first cycle of a core reset. A stopped side clears its pointer to 0 only
while the other side's request or acknowledge is high at its synchronizer,
that is once the other side holds, so the other side never uses the clear,
a jump of several bits, while it still runs.

After a reset of the prt domain, count the port cycles from edge 0, the first
``prt_clk`` edge at which the domain's registers leave reset. The prt side
drops its request at edge 0. The core side sees that through its
synchronizer and drops its acknowledge one core edge later, and the prt side
sees the acknowledge fall through its own synchronizer and leaves its hold one
edge after that. ``write_held`` therefore falls at edge 5, 6 or 7, depending
on the phase of ``core_clk`` and on whether the core side had acknowledged
before edge 0, which a reset of only four edges can miss.
``write_half_empty`` rises one edge later, so the writer can restart from
cycle 6, 7 or 8.

The core side adds up the counts of the loss summaries that leave on
``sum_data``. The total is read as the loss count register.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each clock pin of ``fakeregfile_64x64`` draws 1.345 pJ at every edge in the
kit's Liberty, whether or not the macro is enabled, so the register file
wrapper gates both clocks. ``u_write_gate`` passes the ``prt_clk`` edges with
a write (``write_enable``). ``u_read_gate`` passes the ``core_clk`` edges
while the buffer is not empty and the core side is not stopped
(``~empty & ~core_stop``). Both take the crossing buffer's test enable, which
is ``scan_en``. Each gated clock is a net of its own, and the flow adds the
buffer that drives the macro pin.

The read gate's enable is a superset of the read enable, which also needs
room in the output and skid registers. Room depends on ``sum_ready``, a
partition input that leaves no time for the gate's setup at SS, so the gate
leaves it out. The two are equal while ``sum_ready`` is high, and a gated
edge without a read costs only its energy. The read enable is the gate's
enable ANDed with room, and the write gate's enable is the write enable
itself, so every read and every write finds its gate open.

A read clock edge without a read changes nothing that the read side uses.
The Liberty times ``rdata_out`` from the rising edge of ``rclk`` only and
gives no function for an edge with ``ren_in`` low, and the read side takes
the read data only in the cycle after a read (``read_pending``). The
read-ahead and the skid register therefore work as before, whether a
cycle without a read has a gated edge or none. While the test enable is
high, both gates pass every edge and the macro's own ``wen_in`` and
``ren_in`` decide what it writes and reads.

Clock gates
-----------

Most registers of the back end hold their value for many cycles, and their
clock pins draw energy at every edge all the same. The groups below
therefore sit behind ``rltc_clock_gate`` cells, one gate for each group. A
gate's enable is the condition under which its group loads, so that a gated
register holds exactly what it held on the free clock. Every enable comes
from registers of the gate's own clock domain, and every gate takes
``scan_en`` as its test enable, so that the gated registers shift in shift
mode. A group with a synchronous reset has the reset in its enable.

.. list-table:: Clock gates of the back end
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Levels
   * - ``u_crossing_buffer.u_regfile.u_write_gate``
     - the macro's ``wclk``
     - a write into the buffer
     - 9
   * - ``u_crossing_buffer.u_regfile.u_read_gate``
     - the macro's ``rclk``
     - buffer not empty and core side not stopped
     - 5
   * - ``u_credit_ledger.u_blocks.g_seen[v].u_gate``
     - blocks seen of VL *v* (12 flops, 15 gates)
     - reset, or the last flow-control or counted data packet of VL *v* in the word at stage Y
     - 10 to 12
   * - ``u_credit_ledger.u_export.u_gate_latest``
     - latest FCCL of every VL (180)
     - a good flow-control packet of VL 0 to 14 at P3
     - 4
   * - ``u_credit_ledger.u_import.u_gate_limit``
     - imported limit of every VL (180)
     - ``accept``, the partner's request taken
     - 3
   * - ``u_credit_ledger.u_credit.u_gate_held``
     - held results (pending flag, window age and blocks of every VL, 240)
     - reset, a result taken out, a result arriving at a VL that holds none,
       or a tick while a window runs
     - 10
   * - ``u_credit_ledger.u_parse.u_gate_straddle``
     - straddling flow-control lane (32)
     - a flow-control packet starts in lane 7
     - 4
   * - ``u_error_counters.g_counter[c].u_gate``
     - counter *c* (32, 12 gates)
     - reset, clear, or an increment of counter *c*
     - 6
   * - ``g_filter[f].g_present.u_filter.u_gate_count``
     - hit count of filter *f* (32)
     - reset, clear or a hit
     - 6
   * - ``u_crossing_buffer.u_gate_loss_count``
     - loss count (32, ``core_clk``)
     - reset, clear or a loss summary that left
     - 5
   * - ``u_regs.u_gate_bus``
     - ``bus_address``, ``bus_wdata``, ``prt_write`` (45)
     - the port stage takes an access
     - 2
   * - ``u_regs.u_gate_prt_rdata``
     - ``prt_rdata`` (32)
     - ``prt_stage``
     - 1
   * - ``u_regs.u_gate_core_rdata``
     - ``core_rdata`` (32, ``core_clk``)
     - the core stage takes an access
     - 2

The snapshot registers, the filter values and masks, ``qp_base`` and the
loss snapshot were gated in release 1.0 and are left as they are. The
header extractor gates five of its captured lanes (see "Header extraction"
in the front end's section). The levels are the cells from the launching
register to the gate's enable pin in the netlist of ``make port-synth`` at
commit ``6645148``, before placement buffers them. Every gate's enable is
due at the gate's clock pin, which is earlier than the registers' by the
gate and its subtree, about 60 to 70 ps at SS.

Two enables are not exact. The read gate's is a superset, as described
under `Macro clock gates`_. The limits' gate opens on ``accept`` for any VL,
VL 15 included, although no limit of VL 15 exists. This keeps the
asynchronous ``fc_in_vl`` pins off the clock path, so that the partner's VL
still reaches only the VL selects of the limit registers, as the qualified
crossing assumes. A partner never sends VL 15, and the selects keep every
limit when it does.

Where the enable is exact, the gated registers load at every edge that
their gate passes and have no hold mux. The per-VL groups keep their VL
selects, which pick the new value. A register without a hold mux loads at
every edge while the test enable is high. That happens only in shift mode,
where every scan flop takes its scan input, so it changes nothing.

Unit tests
----------

Three unit tests cover the back end. They are not part of the sign-off bench.
You run them from the project's root with ``tb/unit/run_backend.sh``, whose
first argument is the build folder (default ``build/unit``). Further arguments
go to every run, for example ``+verilator+seed+5``. Each test prints its phases
and ends with UNIT PASS or UNIT FAIL, and the script fails when a test fails, does
not build or prints no result. Each test was seen to fail with ``+break=1``,
which changes the expected value of one check.

.. list-table:: Unit tests
   :header-rows: 1

   * - Test
     - What it runs
   * - ``tb/unit/rltc_credit_ledger_tb.sv``
     - two ledgers wired as partners on unrelated clocks: four packets in a word and one straddling, round robin over 15 VLs, the burst time, an over-limit packet whose limit comes within the window, one whose limit never comes, FCTBS and LPCRC errors, a reset of one side in a burst, and a packet in the first cycle after it
   * - ``tb/unit/rltc_crossing_buffer_tb.sv``
     - the summary writer and the crossing buffer on unrelated clocks: both resets alone and overlapping in traffic, a long core reset, a full buffer with ``sum_ready`` low, the same with the clock gates held open by the test enable, a slower core clock, random ``sum_ready``, a gap check in which every missing summary must be announced by a loss summary, and a check at every edge that a read or a write finds its macro clock gate open
   * - ``tb/unit/rltc_port_regs_tb.sv``
     - the register slice with the prt and core domains held in reset, a reset during an access, a stopped ``prt_clk``, a reset of the reg domain alone, accesses in the first cycle after each reset, and the order of a snapshot and a clear written together
   * - ``tb/unit/rltc_header_extract_tb.sv``
     - the header extractor on the front end's vector cases, with a gate check on each header lane held across a packet
   * - ``tb/unit/rltc_port_counters_tb.sv``
     - the error counters and two filters against a model: traffic with snapshots read back, clears under traffic, a snapshot and a clear together, a reset in traffic, and setting changes

The crossing buffer's gate check samples the read and write enables at each
clock edge and requires the gated clock to be high 1 ps later. ``make
unit-gate-test`` plants three faults in scratch copies of the RTL and passes
only when the crossing buffer's test fails on each: a read gate that also
needs ``sum_ready``, a write gate that closes for odd write addresses, and
the macro's write enable held high. The first two fail the gate check. The
third changes nothing while the gates work, and fails the gap check in the
phase with the gates held open, where it overwrites the oldest entry of the
full buffer. ``RTL_DIR`` points ``tb/unit/run_backend.sh`` at such a copy,
and ``UNITS`` limits it to the tests that it names.

The register-group gates are checked in the same tests, in the header
extractor's test and in ``tb/unit/rltc_port_counters_tb.sv`` (error counters
and filters), and ``make unit-gate-test`` plants a term left out of each
family of them as well. These faults also fail the two added tests' own
checks (the header extractor's vector compare and the counters' snapshot
compare), which stand in for ``+break=1`` there. The section "Gate checks in
the unit tests" of the
partition testbench's description gives these checks, their directed cases
and their results.

The three tests passed with seeds 1 to 12. In that run the longest register
access took 26 ``reg_clk`` cycles (the stopped clock), and the last limit of the
15-VL burst arrived 147 port cycles after its first word left P1. The testbench
model of the clock gate cell, ``tb/unit/ICGx1_ASAP7_75t_R.v``, serves only these
tests.
