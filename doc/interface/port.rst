Partition ports and registers
=============================

Ports
-----

``rltc_port`` has the ports below. Its one parameter, ``FILTER_COUNT`` (default
2), is never overridden where the partition is placed. The resets are active low
and asynchronous at the pin, and each is synchronized inside.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``prt_clk``
     - in
     - 1
     -
     - port clock, 1.0625 GHz
   * - ``prt_rst_n``
     - in
     - 1
     -
     - reset of the port domain
   * - ``pcs_data``
     - in
     - 256
     - ``prt_clk``
     - PCS word, lane *i* in bits 32 *i* + 31 to 32 *i*, lane 0 first on the wire
   * - ``pcs_valid``
     - in
     - 1
     - ``prt_clk``
     - the word is valid
   * - ``pcs_sop``, ``pcs_eop``, ``pcs_link``
     - in
     - 8 each
     - ``prt_clk``
     - start, end and link-packet marks, one bit per lane
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - reset of the core domain
   * - ``sum_valid``
     - out
     - 1
     - ``core_clk``
     - a summary is on ``sum_data``, registered (E0)
   * - ``sum_data``
     - out
     - 64
     - ``core_clk``
     - the summary, registered (E0) and held while ``sum_ready`` is low
   * - ``sum_ready``
     - in
     - 1
     - ``core_clk``
     - the top takes the summary at this edge when ``sum_valid`` is also high
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - reset of the register domain
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - access request and its direction
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, registered and valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete, registered and high for one cycle
   * - ``fc_out_alive``
     - out
     - 1
     - ``prt_clk``
     - the port domain is out of reset (rises four cycles after it)
   * - ``fc_out_req``
     - out
     - 1
     - ``prt_clk``
     - four-phase request of an FCCL transfer to the partner
   * - ``fc_out_vl``, ``fc_out_fccl``
     - out
     - 4, 12
     - ``prt_clk``
     - VL and FCCL, stable from the request's rise until the acknowledge is seen, and through a reset until its sixth edge
   * - ``fc_out_ack``
     - in
     - 1
     - partner's ``prt_clk``
     - the partner's acknowledge, synchronized inside
   * - ``fc_in_alive``, ``fc_in_req``
     - in
     - 1 each
     - partner's ``prt_clk``
     - the partner's alive and request, synchronized inside
   * - ``fc_in_vl``, ``fc_in_fccl``
     - in
     - 4, 12
     - partner's ``prt_clk``
     - qualified by the synchronized ``fc_in_req``
   * - ``fc_in_ack``
     - out
     - 1
     - ``prt_clk``
     - acknowledge of the partner's request
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, connected by the flow
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in the RTL and connected by the flow

The top wires ``fc_out_*`` of port 0 to ``fc_in_*`` of port 1 and back, with
``fc_out_ack`` of each port driven by ``fc_in_ack`` of the other, and ports 2 and
3 alike. The transfer itself is described in the specification's section on FCCL
export and import.

Register access
---------------

A register is 32 bits wide and ``reg_addr`` counts registers. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold them until
``reg_ack`` has been high for one ``reg_clk`` cycle. ``reg_rdata`` is valid in
that cycle. You must drop ``reg_req`` for at least one cycle before the next
access.

``reg_ack`` rises at most 26 ``reg_clk`` cycles after the first edge that sees
``reg_req`` high. An access to the prt or core domain completes with read data
``0xDEAD0000``, drops its write and sets the dropped-access bit when that domain
is in reset at the start, when its reset asserts while the access waits, or when
it does not answer within 24 cycles. If a domain's clock stops during an access,
that access can still take effect when the clock returns. A register in another
domain answers in
about six cycles. A register in the reg domain and an unmapped register answer
in one cycle, counted as the top's latency table counts, and an unmapped register reads 0 and ignores writes.

Register map
------------

Filter *f* runs from 0 to ``FILTER_COUNT`` - 1. The registers of an absent filter
are unmapped.

.. list-table:: Partition registers
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - reg
     - read
     - 0x524C01 and ``FILTER_COUNT``
     - bits 31:16 0x524C, bits 15:8 revision 1, bits 7:0 ``FILTER_COUNT``
   * - 0x001
     - CONTROL
     - reg
     - write, reads 0
     - 0
     - bit 0 takes a snapshot of all counters, bit 1 clears them
   * - 0x002
     - STATUS
     - reg
     - read, bit 8 write 1 to clear
     - 0
     - bit 0 prt domain in reset, bit 1 core domain in reset, bit 8 an access was dropped
   * - 0x003
     - QP_BASE
     - prt
     - read and write
     - 0
     - bits 23:0, subtracted from the DestQP of every data packet. Program the base of the QPs that the port's packets are addressed to, which belong to the other side of the link. In release 1.1 every write is also reported by a loss summary (see `QP_BASE writes`_).
   * - 0x010 + 4 *f*
     - FILTER_VALUE_LOW
     - prt
     - read and write
     - 0
     - key bits 31:0 to compare
   * - 0x011 + 4 *f*
     - FILTER_VALUE_HIGH
     - prt
     - read and write
     - 0
     - key bits 63:32 to compare
   * - 0x012 + 4 *f*
     - FILTER_MASK_LOW
     - prt
     - read and write
     - 0
     - key bits 31:0 that are compared (1 compares)
   * - 0x013 + 4 *f*
     - FILTER_MASK_HIGH
     - prt
     - read and write
     - 0
     - key bits 63:32 that are compared
   * - 0x030 + *f*
     - FILTER_CONTROL
     - prt
     - read and write
     - 0
     - bit 0: filter enabled
   * - 0x040 + *f*
     - FILTER_HITS
     - prt
     - read
     - 0
     - snapshot of the filter's hit count
   * - 0x050 to 0x05B
     - COUNTERS
     - prt
     - read
     - 0
     - snapshots of the counters below
   * - 0x060
     - LOSS_COUNT
     - core
     - read
     - 0
     - the loss count at the last snapshot

The filter key is {DLID[15:0], SLID[15:0], opcode[7:0], DestQP[23:0]}, DLID in
bits 63:48.

Every counter is 32 bits wide and stops at 0xFFFFFFFF.

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counts
   * - 0x050
     - data packets
   * - 0x051
     - data packets whose summary has the ICRC class
   * - 0x052
     - data packets with the VCRC class
   * - 0x053
     - data packets with the length class
   * - 0x054
     - data packets with the header class
   * - 0x055
     - credit errors
   * - 0x056
     - flow-control packets with an LPCRC error or an Op other than 0 and 1
   * - 0x057
     - flow-control packets with an FCTBS mismatch
   * - 0x058
     - words with a delineation error
   * - 0x059
     - summaries dropped by the summary writer
   * - 0x05A
     - flow-control packets
   * - 0x05B
     - summaries written into the crossing buffer

The loss count adds the count of each loss summary as it leaves on
``sum_data``, which is the number of summaries that the writer dropped since
the previous loss summary. LOSS_COUNT reads its value at the last snapshot,
and a clear sets the count, not the snapshot, to 0. The summaries in the crossing buffer when a reset empties it are
lost without a count. In release 1.1 the loss summary that follows each
QP_BASE write adds its count in the same way, and that count can be 0.

QP_BASE writes
--------------

In release 1.1 every write to QP_BASE that the prt domain takes is reported by
a loss summary, whatever the value written, the same value included. The loss
summary lies exactly between the summaries whose index was formed with the
old base and those formed with the new one. Every summary of the old base
leaves before it or is dropped and counted in it, and every summary after it
was formed with the new base. Flow-control and credit summaries are placed in
the same way, by the port cycle in which the writer takes them. At the top the
loss summary restarts the entries of the other side of the link (see `Restart
on a QP_BASE write`_).

One loss summary reports every drop and every write since the previous one,
so a write shares the loss summary of a loss that is still pending when
QP_BASE changes, an earlier write's included. The specification's section on
the summary writer defines a pending loss and gives this rule in port cycles.
A second write that comes after the writer has restarted for the first sends
a loss summary of its own. As the specification shows, so does the first
write after a port reset, which the register slice can take only some ten
port cycles after the writer has restarted for the reset.

The write drops no summary of the old base unless a loss is pending when
QP_BASE changes. That loss is then reported by the same loss summary, and the
old-base summaries that reach the queue in the two port cycles after QP_BASE
changes are dropped and counted in it. Summaries of the new base can be
dropped and counted until the writer restarts, and the specification's
section on the summary writer bounds their number. The loss summary takes a
queue entry, so two summaries offered in the cycle after the restart can drop
one, which is then reported by a second loss summary a few port cycles later.

In release 1.0 a write changes the base and nothing else.

Requests that meet
------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests
     - Outcome
   * - a counter event and a clear in the same cycle
     - the counter is 0 after that cycle, and the event is not counted
   * - a counter event and a snapshot in the same cycle
     - the snapshot holds the count before that event
   * - a snapshot and a clear in one CONTROL write
     - the snapshot takes the counts first, and the clear follows one ``reg_clk`` cycle later
   * - a counter read after the acknowledge of a CONTROL snapshot write
     - returns the counts of that snapshot
   * - a snapshot or a clear while its domain is in reset
     - it is lost in that domain, whose reset has cleared the counters anyway
   * - two filters that hit one packet
     - both hit bits are set in its summary, and both filters count it
   * - a filter register written while packets pass
     - packets whose P4 record comes after the write use the new value. The low and high halves change in separate writes, so you must disable the filter while you change a value or a mask.
   * - QP_BASE written while packets pass
     - packets at P4 after the write use the new base. In release 1.1 a loss summary lies between the summaries of the two bases.
   * - a QP_BASE write while a loss is pending (release 1.1)
     - one loss summary reports both, and the old-base summaries of the two port cycles after QP_BASE changes are dropped and counted in it
   * - a second QP_BASE write before the writer restarts for the first (release 1.1)
     - one loss summary serves both writes, and every summary of the middle base is dropped and counted in it
   * - an access and a reset of its target domain
     - the access completes with ``0xDEAD0000`` and the dropped-access bit if the slice sees the reset before the domain's acknowledge. A write that the domain took before its reset is then cleared by that reset.
   * - an access and a reset of the reg domain
     - the access is abandoned without ``reg_ack``, and you must repeat it after the reset. A write may have taken effect.
   * - an access in the first cycle after a domain's reset ends
     - completes with ``0xDEAD0000`` and the dropped-access bit until STATUS bit 0 (prt) or 1 (core) shows the domain out of reset, up to three ``reg_clk`` cycles after it leaves reset, and is served from then on
   * - a reset of either side of the crossing buffer
     - both sides are emptied, the summaries inside are lost without a count, the summaries offered meanwhile are dropped and counted, and the first summary after it is a loss summary
   * - more than two summaries in one port cycle
     - the first in lane order that fit in the queue are queued, none while a loss is pending, and the rest are dropped and counted
   * - two credit errors whose windows end together
     - they are reported one a cycle, the lower VL first

Reset of one domain
-------------------

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Domain
     - What you see
   * - prt
     - The PCS words are ignored. ``fc_out_alive``, ``fc_out_req`` and ``fc_in_ack`` are low, so the partner drops its imported limits and its request returns to idle. ``fc_out_vl`` and ``fc_out_fccl`` keep their values up to the reset's sixth edge, so that a partner that still sees the request takes the values that it was raised with. QP_BASE, the filters, the counters and their snapshots are cleared, and so are the blocks seen, the FCCLs and the held credit results. The crossing buffer is emptied on both sides, and ``sum_valid`` stays low from the cycle in which the core side sees the reset request until the buffer runs again. The first summary after it is a loss summary. Accesses to prt registers return ``0xDEAD0000`` and STATUS bit 0 is set. After the reset, the partner sends all its limits again.
   * - core
     - ``sum_valid`` is low from the first cycle of the reset. The crossing buffer is emptied on both sides, the writer drops and counts every summary offered while the buffer is held, and the first summary after it is a loss summary. LOSS_COUNT is cleared, and accesses to it return ``0xDEAD0000`` with STATUS bit 1 set. The port logic, the ledgers and the counters run on.
   * - reg
     - ``reg_ack`` is low and an access in progress is abandoned. The dropped-access bit is cleared. No snapshot or clear reaches the other domains, and their registers keep their values.
