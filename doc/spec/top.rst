Top
===

The top holds the four port partitions, the registers that capture their PCS
inputs, the two queue-pair checkers, the trigger sequencer with its record
FIFO, the register block, the clock muxes and the top's reset synchronizers. This section covers everything at the top except
the checkers, which have their own section.

Assembly
--------

.. list-table:: Top units
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_port0`` to ``u_port3``
     - ``rltc_port``
     - own
     - port partitions, placed with no parameter override
   * - ``u_pcs_capture0`` to ``u_pcs_capture3``
     - ``rltc_pcs_capture``
     - port *N*
     - capture registers of partition *N*'s PCS inputs
   * - ``u_qp_checker0``, ``u_qp_checker1``
     - ``rltc_qp_checker``
     - core
     - link 0 (ports 0 and 1) and link 1 (ports 2 and 3)
   * - ``u_sequencer``
     - ``rltc_sequencer``
     - core
     - trigger sequencer
   * - ``u_event_fifo``
     - ``rltc_event_fifo``
     - core
     - record FIFO, ``evt_*`` outputs
   * - ``u_top_regs``
     - ``rltc_top_regs``
     - register and core
     - register port, forwarding, top registers
   * - ``u_prt_clock_mux0`` to ``u_prt_clock_mux3``, ``u_core_clock_mux``
     - ``rltc_clock_mux``
     -
     - clock muxes at the domain roots
   * - ``u_core_reset_sync``, ``u_reg_reset_sync``
     - ``rltc_reset_sync``
     - core, register
     - the top's reset synchronizers

Partition *N*'s ``sum_valid``, ``sum_data`` and ``sum_ready`` connect to lane
*N* mod 2 of checker *N* / 2. The partitions' flow-control ports are
cross-connected in pairs, so that ``fc_out_*`` of port 0 drives ``fc_in_*`` of
port 1 and the other way round, with each ``fc_out_ack`` taken from the
partner's ``fc_in_ack``. Ports 2 and 3 are paired in the same way. The top adds
no logic to these handshakes.

PCS capture
-----------

Every PCS input is registered at the top before it reaches its partition.
``u_pcs_captureN`` holds one flip-flop for each of the 281 inputs of port *N*
(``pcsN_data``, ``pcsN_valid``, ``pcsN_sop``, ``pcsN_eop`` and ``pcsN_link``),
1,124 in all. It is clocked by ``u_prt_clock_muxN``, the same clock that the
partition's ``prt_clk`` pin receives, and its outputs drive the partition's
``pcs_*`` pins with no logic between in the RTL. The partition keeps its own input stage,
so a word reaches the partition's P0 registers one port cycle after it is at
the die pins.

.. list-table:: Capture registers of port *N*
   :header-rows: 1

   * - Register
     - Width
     - Input
     - Drives
   * - ``u_pcs_captureN.data``
     - 256
     - ``pcsN_data``
     - ``u_portN.pcs_data``
   * - ``u_pcs_captureN.valid``
     - 1
     - ``pcsN_valid``
     - ``u_portN.pcs_valid``
   * - ``u_pcs_captureN.sop``
     - 8
     - ``pcsN_sop``
     - ``u_portN.pcs_sop``
   * - ``u_pcs_captureN.eop``
     - 8
     - ``pcsN_eop``
     - ``u_portN.pcs_eop``
   * - ``u_pcs_captureN.link``
     - 8
     - ``pcsN_link``
     - ``u_portN.pcs_link``

The capture registers have no reset. The partition's input stage clears its
own valid bit while its port domain is in reset, and a capture register holds
a defined value from the first edge of ``prt_clkN`` at which the PCS drives one.
Each bit is its own flip-flop, because each has its own die pin, so synthesis
merges none of them, and the flow finds them by instance name
(``u_pcs_capture0.data[0]$_DFF_P_`` in the synthesized netlist). The kit's
flip-flop has an inverted output, so synthesis places an inverter between each
capture flop and its partition pin, and that inverter is part of the path that
the rules below cover. Like every other register the capture flops become scan
flops in the layout and shift on ``reg_clk`` through the same mux.

The registers were added after the first RTL freeze and are part of the
present one (see RTL freeze), for finding L2 of the design review and the PCS
hold misses of run T8. The sign-off command counts a level's port budgets
from the mean clock arrival of that level's own registers and leaves a
hardened block's registers out. With no top register on ``prt_clkN``, the
top's PCS budget counted from the clock's ideal edge, while the partition's
view adds its own clock latency of about 240 ps to the hold arc at every
``pcs`` pin, and all 1,124 PCS inputs missed hold in run T8 (by up to 172 ps at
SS). With the capture registers the die pins are timed at the registers that
take them, and each partition sees a register-to-register path on its own
clock.

That path must meet hold on the partition's side, which sets the following
rules for the layout.

- Each capture register stands in the band between the die's south edge and its
  partition, straight above its die pin, and ``u_prt_clock_muxN`` stands in
  the same band under the partition's ``prt_clk`` pin.
- The capture registers are clocked at the partition's port registers or up to
  about 40 ps after them at FF, never ahead. The capture flop's clock to output
  (about 40 ps) and the short wire alone leave the partition's hold without
  margin, so a capture clock that leads by the domain skew would break it.
- The clock reaches both the capture registers and the partition's port
  registers within 350 ps of its die pin.
- The path from the capture registers into the partition is timed flat at SS and
  FF in both modes, and the partition's own PCS budget is derived from it. A
  hold buffer on that path counts against the partition's budget.

The cost is one port cycle of latency, about 410 um\ :sup:`2` of scan flops and
a band of about six rows under each partition.

Summary path
------------

Every summary that leaves a checker's input stage, whether it updates the
table, is untracked or is discarded during a clear, is passed on to the
sequencer together with its port. Every check result that the checker produces
at its check stage is passed on with the lane that made the update, and the top
sorts the results by port. The sequencer registers both in its own input stage,
so the checkers' outputs only need to reach it within one core cycle. The
register block counts the summaries of each port from that input stage.

Records and trigger output
--------------------------

Records from the sequencer go into a FIFO of 16 entries built from flip-flops,
each entry behind its own clock gate. One more record waits on ``evt_data`` in
the output register. The receiver takes a record when ``evt_valid`` and
``evt_ready`` are both high, and ``evt_data`` does not change while it waits.
The output register is loaded from the FIFO whenever it is empty or its record
is taken, so the output carries one record per cycle while the FIFO holds
records and ``evt_ready`` stays high.

The link cannot be stalled, so the FIFO never pushes back on the sequencer.
A record that arrives when all 16 entries are full is dropped and counted. To
keep ``evt_ready`` out of the write path, the drop is decided from the entries
held at the start of the cycle, so a record can be dropped in a cycle in which
the output takes one. The first record stored after a drop carries a mark
(bit 66), so you can tell from the record stream where records are missing.

``trig_out`` is a register in the sequencer, loaded with the trigger value of
the state being entered. It is 0 while the sequencer is disarmed and in reset.

Register block
--------------

The register block samples ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` into registers beside the west pins and drives ``reg_ack`` and
``reg_rdata`` from registers. It serves one access at a time. Once an access
is acknowledged, the block waits until it has seen ``reg_req`` low before it
takes the next one.

An access to a partition (``reg_addr[15:12]`` from 1 to 4) is forwarded on that
partition's ``reg_req`` with ``reg_addr[11:0]``, ``reg_write`` and
``reg_wdata``. The four partitions share the address and data nets, and only
the target's request is raised. The block drops the partition's request in the
cycle after its acknowledge and returns the partition's read data. The
partition bounds its own access time, so the block adds no time limit of its
own to a forwarded access.

ID and STATUS are in the register domain, because you must be able to read
them while the core domain is in reset. Every other top register is in the
core domain, where it is used. The register block reaches these over a
four-phase request and acknowledge handshake. The register side sets the
address, the write data and a one-bit tag, raises the request in the next
cycle, and holds all of them until it has seen the acknowledge. The core side
synchronizes the request, makes the access in the cycle in which it sees the
request rise, captures the read data and the tag, and raises the acknowledge.
The register side accepts an acknowledge only with the tag that it sent, so an
acknowledge that arrives late for an abandoned access is never taken for the
current one. The core side's read data register also serves as the counter
snapshot, because it captures a counter in the core domain and holds it while
the value crosses.

The core reset is seen in the register domain through a two-flop synchronizer
of the core domain's own synchronized reset, two to three cycles late. An
access to a core register that finds the core domain in reset therefore waits
four cycles for the reset to end before it completes with ``0xDEAD0000``, so
that an access made just after the reset ends is served. An access completes
in the same way at once when the core reset asserts after the core domain was
seen running, and when 24 cycles pass without an answer, which happens only
when the core clock stops. In each case the write is dropped and the
dropped-access status bit is set. The next core access is started only after
the acknowledge of the previous one has fallen.

The partitions' port domain resets are sampled on ``reg_clk`` for the status
register only. Accesses to a partition's port domain are bounded by the
partition.

Sequencer configuration is held in the register block, in 16 registers of 24
bits that are each clocked through a clock gate. They are written only while
the sequencer is disarmed (see the trigger sequencer). The clear, MTU write and
arm outputs to the checkers and the sequencer are registers in the core domain.
A clear or MTU write command is a pulse of one core cycle.

Clock muxes
-----------

There are five clock muxes, one in front of each partition's ``prt_clk`` pin,
which also clocks that port's capture registers, and one at the root of the
core clock. Each selects the functional clock when
``scan_mode`` is 0 and ``reg_clk`` when it is 1. The core mux feeds the top's
core domain, both checkers with their banks, and the ``core_clk`` pins of all
four partitions. ``reg_clk`` needs no mux. ``scan_mode`` is static in each
mode, so the muxes need no glitch-free switching. Every clock gate at the top
takes ``scan_en`` on its test enable, so the gated registers shift in shift
mode. The banks' clock gates are the exception. No bank is on a chain, so
their test enable is 0 (see the queue-pair checker's bank clock gates).

Resets
------

The top synchronizes ``core_rst_n`` on the core mux's output and ``reg_rst_n``
on ``reg_clk``, each with a two-flop reset synchronizer. The checkers, the
sequencer, the FIFO and the core side of the register block use the
synchronized core reset, and the register side uses the synchronized register
reset. The partitions get the raw reset pins and synchronize them themselves.
What a reset of each domain alone does at the top is listed in the interface
description.

Scan
----

The eight chains run from ``scan_in`` through the chains of ``u_port0`` to
``u_port3`` in that order, which the top's RTL connects, and then through a
segment of top flip-flops to ``scan_out``. The flow stitches the top's segment,
so ``scan_out`` is tied to 0 in the RTL.
