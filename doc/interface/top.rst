Top ports and registers
=======================

Ports
-----

The top has the ports below. N runs from 0 to 3, and each group of PCS ports
serves partition N. All resets are active low and asynchronous at the pin.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``prt_clkN``
     - in
     - 1
     -
     - port clock of partition N, 1.0625 GHz
   * - ``prt_rst_nN``
     - in
     - 1
     -
     - reset of partition N's port domain
   * - ``pcsN_data``
     - in
     - 256
     - ``prt_clkN``
     - PCS word, lane *i* in bits 32 *i* + 31 to 32 *i*
   * - ``pcsN_valid``
     - in
     - 1
     - ``prt_clkN``
     - the word is valid
   * - ``pcsN_sop``, ``pcsN_eop``, ``pcsN_link``
     - in
     - 8 each
     - ``prt_clkN``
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
     - reset of the core domain of the top and of every partition
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - an event record is on ``evt_data``
   * - ``evt_data``
     - out
     - 128
     - ``core_clk``
     - event record
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the record
   * - ``trig_out``
     - out
     - 4
     - ``core_clk``
     - trigger value of the sequencer's current state
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - reset of the register domain of the top and of every partition
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - the access is complete
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 in shift mode, selects ``reg_clk`` at every clock mux
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``reg_clk`` in shift mode
     - scan chains 0 to 7

Every output is driven from a register, apart from ``scan_out``, which the
flow connects to the chains. In functional mode ``scan_mode`` and ``scan_en``
must be 0.

PCS inputs
----------

The top registers every ``pcsN_*`` input on ``prt_clkN`` before partition *N*
takes it, and the partition then registers it again in its own input stage. A
word is sampled at the die pins one port cycle before it reaches the partition's
``pcs_*`` pins, so every count that the partition's description gives in port
cycles from its ``pcs_*`` pins is one port cycle longer from the die pins. The
summaries, the checkers' results and the records come out one port cycle later
than with the partition's pins driven directly, and nothing else changes.

``pcsN_valid`` must be at a defined level from the first edge of ``prt_clkN``
on, also while ``prt_rst_nN`` is low, because its capture register has no reset.
``pcsN_data``, ``pcsN_sop``, ``pcsN_eop`` and ``pcsN_link`` may be unknown
while ``pcsN_valid`` is low.

Event output
------------

A record is transferred in every cycle in which ``evt_valid`` and
``evt_ready`` are both high. While ``evt_valid`` is high and ``evt_ready`` is
low, ``evt_data`` holds its value. The record format is given in the
specification's section on the trigger sequencer. ``trig_out`` changes only
with the sequencer's state and is 0 while the sequencer is disarmed.

Register access
---------------

Registers are 32 bits wide and ``reg_addr`` counts registers. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold them
until ``reg_ack`` has been high for one cycle. ``reg_ack`` is high for exactly
one ``reg_clk`` cycle, and ``reg_rdata`` is valid in that cycle (it is 0 for a
write). The top takes the next access once it has seen ``reg_req`` low.

``reg_addr[15:12]`` selects the target.

.. list-table:: Address blocks
   :header-rows: 1

   * - ``reg_addr[15:12]``
     - Target
   * - 0
     - the top's registers below
   * - 1 to 4
     - partition 0 to 3, which sees ``reg_addr[11:0]``
   * - 5 to 15
     - nothing: a read returns 0 and a write is ignored

The following counts are in ``reg_clk`` cycles from the first rising edge at
which ``reg_req`` is high to the rising edge after which ``reg_ack`` is high.

.. list-table:: Access latency
   :header-rows: 1

   * - Access
     - Cycles
   * - register domain register, unmapped address
     - 1
   * - core domain register, core domain running at 1 GHz
     - 5, or 6 when a synchronizer takes an extra cycle
   * - core domain register, core domain in reset
     - 6
   * - core domain register, at most
     - 26
   * - partition register, at most
     - the partition's own bound plus 3

An access to a core domain register completes with read data ``0xDEAD0000``
(0 for a write), drops its write and sets the dropped-access bit of the status register when
the core domain is still in reset four cycles after the access arrives, when
the core reset asserts while the access waits, or when the core domain does
not answer within the bound.
When the acknowledge of a core write rises, the write has taken effect in the
core domain. Partition accesses follow the partition's own rules for its
domains in reset.

Top registers
-------------

The address is ``reg_addr[11:0]`` with ``reg_addr[15:12]`` = 0. Every address
not listed reads 0 and ignores writes.

.. list-table:: Top register map
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
   * - 0x000
     - ID
     - register
     - read only
     - 0x524C5443
   * - 0x001
     - CONTROL
     - core
     - read and write
     - 0
   * - 0x002
     - STATUS
     - register
     - read, write 1 to clear
     - see below
   * - 0x003
     - MTU_DEFAULT
     - core
     - read and write
     - 0
   * - 0x004
     - MTU_WRITE
     - core
     - read and write
     - 0
   * - 0x005
     - SEQ_STATUS
     - core
     - read, write 1 to clear
     - 0
   * - 0x010 + 2 *s*
     - SEQ_MATCH *s* (state *s* = 0 to 7)
     - core
     - read and write
     - 0
   * - 0x011 + 2 *s*
     - SEQ_ACTION *s*
     - core
     - read and write
     - 0
   * - 0x020 + *i*
     - link 0 counter *i* (*i* = 0 to 6)
     - core
     - read only
     - 0
   * - 0x028 + *i*
     - link 1 counter *i*
     - core
     - read only
     - 0
   * - 0x030 + *p*
     - summaries of port *p* (*p* = 0 to 3)
     - core
     - read only
     - 0
   * - 0x034
     - records dropped
     - core
     - read only
     - 0
   * - 0x035
     - records written
     - core
     - read only
     - 0

.. list-table:: CONTROL (0x001)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - write 1 to clear link 0's queue-pair table, reads 0
   * - 1
     - write 1 to clear link 1's queue-pair table, reads 0
   * - 8
     - sequencer arm
   * - others
     - 0

.. list-table:: STATUS (0x002)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - the core domain is in reset
   * - 7:4
     - the port domain of partition 0 to 3 is in reset (``prt_rst_nN`` as
       sampled on ``reg_clk``)
   * - 9:8
     - the clear of link 0 or 1 is in progress, or an MTU command to that
       link has not yet been applied. The bit rises within three ``reg_clk``
       cycles of the acknowledge of the write that causes it.
   * - 16
     - a top core register access was dropped, sticky, write 1 to clear. A dropped partition access sets only that partition's STATUS bit 8.
   * - others
     - 0

.. list-table:: MTU_DEFAULT (0x003)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - path-MTU code that a clear writes into every entry of link 0
   * - 6:4
     - the same for link 1

.. list-table:: MTU_WRITE (0x004)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - path-MTU code
   * - 13:4
     - QP index *k*
   * - 16
     - side
   * - 20
     - link

A write to MTU_WRITE sends one MTU write command with these fields to the
checker of the selected link, which sets the path-MTU code of entry (side,
*k*), the QP ``qp_base`` + *k* of that side. Set the code of the QP that
receives the read requests, because a read request's response count uses the
code of the entry that it reaches. A read returns the fields of the last
write. The checker holds one command, and it holds it while the link's table
clears, so read STATUS until bit 8 + link is 0 before each write to
MTU_WRITE. A write made while the bit is 1 replaces a command that has not
been applied.

.. list-table:: SEQ_STATUS (0x005)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - current state
   * - 4
     - armed
   * - 8
     - configuration ignored, sticky, write 1 to clear
   * - others
     - 0

.. list-table:: SEQ_MATCH *s*
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - event mask
   * - 27:24
     - port mask, bit *p* for port *p*
   * - others
     - 0

.. list-table:: SEQ_ACTION *s*
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - count
   * - 18:16
     - next state
   * - 20
     - write a record when the state is left
   * - 27:24
     - trigger value
   * - others
     - 0

.. list-table:: Link counters (0x020 + 8 x link + *i*)
   :header-rows: 1

   * - *i*
     - Count
   * - 0
     - updates completed
   * - 1
     - summaries discarded during a clear
   * - 2
     - untracked summaries
   * - 3
     - duplicates flagged
   * - 4
     - gaps flagged
   * - 5
     - NAK retries flagged
   * - 6
     - out-of-order read responses flagged

The link counters are the checker's own and behave as its section states. The
summary and record counters are 32 bits wide and wrap. A counter read returns
the value that the counter holds in the core cycle in which the read reaches
the core domain, and the register block holds that value until ``reg_ack``.

Restart on a QP_BASE write
--------------------------

In release 1.1 a QP_BASE write in partition N restarts the table entries of
the other side of its link, because the partition reports every write with a
loss summary between the summaries of the old base and those of the new one.
You need no clear of the table for it. Port N is lane *d* = N mod 2 of its
link, and its loss summary restarts side 1 - *d*'s entries as every loss
does. Each entry keeps its path-MTU code, so entry *k* keeps the code that
was written for QP old base + *k*.

Where the new QP with index *k* needs another code than the old one, the
entry holds a wrong code for a time. A read request of the new QP that
reaches its entry before the new code counts its responses with the old code,
and a read request of the old QP that reaches it after the new code counts
them with the new one. Either way the responder's expected PSN moves by the
wrong number of responses, and the next request of that QP is flagged as a
gap or a duplicate. Change such codes by the procedure in the section
Queue-pair table of the integration notes, which stops read requests to those
QPs while the codes change.

Each loss summary is an event of port N with bit 14 set at the trigger
sequencer, on an idle link too, so a state that matches loss events of that
port counts one for each loss summary. A QP_BASE write gives one, unless it
shares its loss summary with another loss, and the second loss that can
follow the write's restart gives one more. To keep a write out of a
sequencer run, write QP_BASE while port N carries no traffic, read the
summaries of port N (0x030 + N) until the count has risen by one, and arm the
sequencer only then. The count rises in the core cycle in which the
sequencer counts the event, whereas the write's acknowledge can come before
the loss summary exists. The loss summary is also counted as an untracked summary of the link (link
counter 2), and its count adds to the partition's LOSS_COUNT.

A restart is owed when lane *d* sends two loss summaries within one refresh
pass of side 1 - *d*. The second one's restart then waits until the pass ends,
and meanwhile side 1 - *d* raises no duplicate, gap or read order flag (NAK
retries are still flagged). In release 1.1 the two loss summaries can be
those of a reset of port N's prt domain and of the QP_BASE write after it,
which sends its own (see the specification's section on the summary
writer), those of two QP_BASE writes that do not share one, or those of a
QP_BASE write and of a second loss right after its restart. The flags are
then held back for up to one refresh pass, which takes about 9,600 core
cycles with minimum packets at link rate on lane *d* and 1,024 on an idle
link. A clear of the link's table (bit N div 2 of CONTROL) ends the owed
restart and the pass, so checking resumes as soon as the clear has run. The
clear also loads MTU_DEFAULT into every entry of both sides, so you must write
again every code that you set with MTU_WRITE.

Release 1.0 sends no loss summary on a QP_BASE write. The entries then stand
for the QPs of the new base without a restart, and you must clear the link's
table after every QP_BASE write.

Requests that meet
------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests
     - Outcome
   * - a core register access and a core reset
     - the access completes with ``0xDEAD0000`` and the dropped-access bit, or,
       when the core has answered first, normally. A write that completes
       normally and meets the reset is lost to the reset.
   * - an access and a register reset
     - the access is abandoned without ``reg_ack``. If you hold ``reg_req``
       through the reset, the access is made again after it, so a write can
       take effect twice.
   * - a clear command and traffic on that link
     - the checker discards and counts the summaries that arrive during the
       clear, as its section states
   * - an MTU write to entry (*s*, *k*) while lane 1 - *s* of that link
       streams updates to that entry
     - the command and the lane's updates are applied in one order, the
       order in which they enter the checker's table pipeline. The command
       takes the slot of the lane that owns the entry, so no update and no
       code is lost, and every update after it uses the new code.
   * - a loss on one port (a port reset or a crossing-buffer overflow) and
       traffic
     - only the entries of the other side of that link restart, each with
       its path-MTU code kept. The other lane runs on, and no summary is
       discarded. A second loss on the same port within one refresh pass holds
       back that side's duplicate, gap and read order flags until the pass
       ends, as the checker's section states. In release 1.1 a port reset
       and the QP_BASE write after it send two loss summaries, and so can a
       QP_BASE write followed by a second loss (see `Restart on a QP_BASE
       write`_).
   * - a loss on one port and an MTU write to an entry that the loss restarts
     - the code is kept whichever comes first
   * - two MTU writes to one link while the first is held, for example
       during a clear of the link
     - only the second is applied
   * - an MTU_DEFAULT write during a clear of its link
     - the running clear writes the value that it started with, and the new
       value applies to the next clear
   * - a QP_BASE write in a partition while its link carries tracked traffic
     - in release 1.1 the other side's entries restart between the summaries
       of the two bases, each keeping its path-MTU code (see `Restart on a
       QP_BASE write`_). In release 1.0 the summaries after the write name
       different QPs with the same entries, so the first summary to an entry
       in use can be flagged, and the entry keeps the other QP's path-MTU
       code. Write QP_BASE before traffic starts, or clear the link's table
       (bit N div 2 of CONTROL) after the write.
   * - a clear command while that link's clear is in progress
     - as the checker's section states
   * - both clear bits in one write
     - both links clear
   * - a configuration write while the sequencer is armed
     - not applied, configuration-ignored bit set
   * - an arm write while armed
     - no effect, the sequence does not restart
   * - a record and a full FIFO
     - the record is dropped and counted, and the next stored record has
       bit 66 set
   * - a record and a full FIFO in a cycle in which ``evt_ready`` takes one
     - the record is dropped, because the FIFO decides from the entries held
       at the start of the cycle
   * - a counter read and an increment in one core cycle
     - the read returns the value before the increment

The FIFO holds 16 records, and one more waits on ``evt_data``.

Reset of one domain
-------------------

.. list-table:: Reset of one domain alone, as seen at the top
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - The sequencer is disarmed and its configuration cleared, the FIFO is
       emptied, ``evt_valid`` and ``trig_out`` are 0, every core register and
       counter returns to its reset value, and the timestamp restarts at 0.
       The checkers hold ``sum_ready`` low and clear their tables after the
       reset. Each partition's crossing buffer is emptied and its first summary
       after the reset is a loss summary. Core register accesses complete with
       ``0xDEAD0000``. ID, STATUS and partition registers in other domains
       answer normally.
   * - ``reg_rst_n``
     - The register block and every partition's register slice return to
       idle and ``reg_ack`` stays low. The dropped-access bit is cleared.
       Every core register keeps its value, and the sequencer and outputs run
       on.
   * - ``prt_rst_nN``
     - Only partition N's port domain is reset. Its summaries stop, and its
       first summary afterwards is a loss summary, which restarts the table
       entries of the other side of its link (their path-MTU codes are kept)
       and is an event (bit 14) for the sequencer. The reset also returns the
       partition's QP_BASE to 0. Until you write it again, the port's
       summaries with a DestQP below 1,024 update entry (other side, DestQP)
       and can raise flags there, and the others are untracked. In release
       1.1 the QP_BASE write restarts those entries again, but its restart
       can be owed for up to one refresh pass, with their flags held back
       (see `Restart on a QP_BASE write`_). A clear of the link's table
       (bit N div 2 of CONTROL) after the write resumes checking as soon as
       the clear has run. In release 1.0 you must write QP_BASE and then
       clear the link's table.
       STATUS bit 4 + N is
       set during the reset. The other partitions, the checkers and the
       sequencer run on.

A domain leaves reset two cycles of its own clock after its pin rises. An
access to a top register in the first cycle after the register reset or the
core reset ends is served normally. Partition registers follow the
partition's rule. The register block sees the core domain leave reset two to
three ``reg_clk`` cycles after the core domain does, so a core register access
that finds the core domain in reset waits four cycles for it before it is
dropped.
