Front end
=========

The front end of a port partition turns the PCS words into packets. The input
stage registers the PCS signals beside the pins (P0). The delineator marks every
4-byte lane with its packet, its kind and its index inside the packet (P1). The
header extractor reads the LRH, the BTH and the AETH or RETH out of the data
lanes and presents one record for each finished data packet (P4), in the same
cycle as the CRC unit's result for that packet. Everything runs on ``prt_clk``
and never stalls the PCS.

A word has eight lanes. Lane *i* is ``pcs_data[32*i+31:32*i]``, lane 0 comes
first on the wire, and the first byte of a lane is in bits 31:24. A start or end
marker, and ``pcs_link``, apply to one lane each.

Input stage
-----------

``rltc_pcs_stage`` registers ``pcs_data``, ``pcs_valid``, ``pcs_sop``,
``pcs_eop`` and ``pcs_link`` into ``p0_*`` with no logic in front of the
flip-flops, so that the time left after the 425 ps input delay is spent on the
route from the pins.
Only ``p0_valid`` is reset. The other P0 signals are don't-care while
``p0_valid`` is low.

Delineation
-----------

The delineator follows one packet state across words. A lane with
``pcs_sop`` starts a packet, and the lane with ``pcs_eop`` is its last lane. A
start on a lane with ``pcs_link`` begins a flow-control packet, any other start
a data packet. The lanes between belong to that packet, and lanes outside every
packet are idle. A word with ``pcs_valid`` low carries no lanes, and its
markers are ignored. A packet simply continues in the next valid word, so that a
packet, or the two lanes of a flow-control packet, can have invalid words in
between.

A data packet takes a slot, 0 or 1, when it starts. The slot toggles at every
data packet start and stays with the packet over all its words. Because at most
two data packets touch a word, the two that share a word always have different
slots. The first data packet after reset gets slot 0.

The P1 bus below is registered. All control signals are 0 in a cycle whose
``d_valid`` is 0, and in reset.

.. list-table:: P1 bus
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``d_valid``
     - 1
     - the word was valid
   * - ``d_data``
     - 256
     - the word's data, unchanged
   * - ``d_kind``
     - 16
     - per lane at [2*i+1:2*i]: 0 idle, 1 data packet, 2 flow-control packet
   * - ``d_slot``
     - 8
     - per lane, the slot of its data packet (data lanes only)
   * - ``d_index``
     - 48
     - per lane at [6*i+5:6*i], the lane's index in its packet, saturating at
       63 (data and flow-control lanes only)
   * - ``d_first``, ``d_last``
     - 8 each
     - the first and last lane of a packet that the delineator accepted
   * - ``d_abort``
     - 2
     - per slot, the data packet in that slot was broken by an error in this
       word
   * - ``d_err_delineation``
     - 1
     - at least one delineation error was found in this word

A flow-control packet is exactly two lanes. Its first lane has ``d_first`` and
index 0, and its second lane has ``d_last`` and index 1. When the two lanes are
in different words (a start on lane 7), the second is lane 0 of the next valid
word. A flow-control packet is whole only when its ``d_last`` lane follows its
``d_first`` lane. A broken one keeps the ``d_first`` that was already given and
never gets a ``d_last``, so you must drop a pending first half when the next
flow-control lane is not its second.

Delineation errors
~~~~~~~~~~~~~~~~~~

Every error below sets ``d_err_delineation`` in the word where it is found. The
error counters count words, so several errors in one word count once. A broken
data packet is dropped: ``d_abort`` is set for its slot in that word, it never
gets ``d_last``, and the CRC unit and header extractor give no result for it.
The lanes of a broken packet that follow the error are shown idle, up to and
including its end marker, which is then taken without a second error. A new
start during those lanes begins a new packet, also without an error.

.. list-table:: Delineation errors
   :header-rows: 1

   * - Error
     - Condition
     - Outcome
   * - Start inside a packet
     - a start while a data or flow-control packet is open
     - the open packet is dropped and the new one starts on this lane
   * - End outside a packet
     - an end marker on a lane that is not in a packet
     - the marker is ignored
   * - Link lane in a data packet
     - ``pcs_link`` on a lane of an open data packet, the end lane included
     - the data packet is dropped from this lane on
   * - Data lane in a flow-control packet
     - ``pcs_link`` low on the second lane of a flow-control packet
     - the flow-control packet is dropped
   * - Flow-control packet not two lanes long
     - a flow-control start with an end on the same lane, or no end on the
       second lane
     - the flow-control packet is dropped
   * - Third data packet in a word
     - a data start in a word that two data packets already touch (one carried
       in from the previous word counts)
     - the new packet is turned away, and its lanes are idle up to its end

The delineator checks framing only. A data packet of one lane, or one that is
shorter or longer than its PktLen, is delivered whole and fails the length check
of the header extractor. ``pcs_link`` on an idle lane is ignored.

After a reset of the port domain every lane is idle until the next start. The
end of a packet that was open at the reset is therefore an end outside a
packet, and is counted once. The first data packet after the reset takes slot 0.
A reset also loses every packet whose last lane reached the pins in the four
cycles before the reset took effect, because its results were still in the
pipeline, and the words that arrive while the reset is held are ignored.

Timing structure
~~~~~~~~~~~~~~~~

The delineator has one stage from P0 to P1. The state after each lane is a
function of the state before it and of that lane's markers, so each lane is
described by a map from the four states (idle, data, flow control, discard) to
the next state. A three-level prefix tree composes the maps of lanes 0 to *i*
for every *i*. The lane outputs are formed for each of the four states the word
can start in, and the state register selects among them only at the end, so that
it stays off the long paths. The turned-away starts depend on whether a data
packet is carried in, so they are resolved for both cases beside the tree and
applied after it.

Header extraction
-----------------

The header extractor has a capture block for each slot. A data lane of the
slot is stored when its index is that of a header lane. The LNH of the packet
decides whether a 40-byte GRH shifts the BTH and the extended headers by ten
lanes. When the LRH is in the same word as the lane, its LNH is read from that
word directly, and otherwise from the LRH already captured. The GRH lanes
themselves are not stored, because no later unit uses their fields.

The block that picks the header lanes lists its inputs in place of
``always @(*)``. The lane search is a function that reads both route flags (the
LNH of the captured LRH and of each lane of the word), and ``@(*)`` leaves a
signal read only inside a called function out of its sensitivity. Icarus then
kept stale picks, so the partition's RTL gave 1,102 summaries in the
four-state run where the reference model and the routed netlist gave 1,098
(four false FCTBS summaries after wrong header captures). Synthesis and
Verilator, which the benches use, were not affected, and the synthesized
netlist of the listed block is the same as before, line for line.

.. list-table:: Header lanes
   :header-rows: 1

   * - Header
     - Index without GRH
     - Index with GRH
     - Fields taken
   * - LRH
     - 0, 1
     - 0, 1
     - VL, LVer, SL, LNH and DLID (lane 0), PktLen and SLID (lane 1)
   * - BTH
     - 2 to 4
     - 12 to 14
     - OpCode, PadCnt, TVer and P_Key (lane 0), DestQP (lane 1), AckReq and
       PSN (lane 2)
   * - AETH
     - 5
     - 15
     - Syndrome, MSN
   * - RETH
     - 5 to 8
     - 15 to 18
     - DMALength (index 8 or 18)

The AETH is taken for the opcodes 0x11 (acknowledge), 0x0D, 0x0F and 0x10
(RDMA read response first, last and only). The RETH is taken for 0x06 and 0x0A
(RDMA write first and only), 0x0B (RDMA write only with immediate) and 0x0C (RDMA
read request). Every other opcode, the atomic acknowledge among them, is taken
to carry neither.

A data packet occupies PktLen + 1 lanes: the headers, the payload padded to
whole lanes, the ICRC lane, and the lane with the VCRC and two bytes of pad. The
extractor counts the lanes of each packet in a 12-bit counter that saturates at
4,095.

Results
~~~~~~~

``hx_done[s]`` is high for one cycle, three cycles after the P1 word that held
the last lane of slot *s*'s packet, which is exactly when the CRC unit raises
``crc_done[s]``. When both slots finish in the same word, ``hx_order`` is 1 if
slot 1's packet ended first, and the older packet must be written first.
Otherwise ``hx_order`` is 0. Each per-slot result of width W holds slot *s* at
``[s*W +: W]``, and is defined only while ``hx_done[s]`` is high.

.. list-table:: P4 results for each slot
   :header-rows: 1

   * - Signal
     - Width
     - Content
   * - ``hx_vl``, ``hx_sl``, ``hx_lnh``, ``hx_dlid``
     - 4, 4, 2, 16
     - LRH lane 0
   * - ``hx_pktlen``, ``hx_slid``
     - 11, 16
     - LRH lane 1
   * - ``hx_opcode``, ``hx_padcnt``, ``hx_pkey``
     - 8, 2, 16
     - BTH lane 0
   * - ``hx_destqp``
     - 24
     - BTH lane 1
   * - ``hx_ackreq``, ``hx_psn``
     - 1, 24
     - BTH lane 2
   * - ``hx_aeth_valid``, ``hx_syndrome``, ``hx_msn``
     - 1, 8, 24
     - the opcode carries an AETH, and its Syndrome and MSN (0 without an AETH)
   * - ``hx_reth_valid``, ``hx_dmalen``
     - 1, 32
     - the opcode carries a RETH, and its DMALength (0 without a RETH)
   * - ``hx_len_ok``
     - 1
     - the lanes seen equal PktLen + 1, and they hold the headers, the ICRC
       lane and the VCRC lane
   * - ``hx_header_ok``
     - 1
     - LVer is 0, LNH is 2 or 3, and TVer is 0

When ``hx_len_ok`` is 0 because the packet is shorter than its headers, the
header fields and ``hx_header_ok`` are undefined, since some header lanes never
arrived. With ``hx_len_ok`` at 1, or with only PktLen wrong, every field is
that of the packet.

The extractor reads neither ``d_valid`` nor ``d_abort``. An invalid word has no
data lanes, a dropped packet never reaches its last lane, and the next start in
a slot restarts its capture.

The extractor captures at P2, copies the finished header at P3 while it checks
the opcode and the header versions, and compares the lane count at P4. The lane
count is added up one stage after the capture, so that the count of the last
word and the 12-bit sum fall into different stages.

Each captured lane is held from the word that carries it to the end of the
packet, so five of them sit behind clock gates (``rltc_clock_gate``). A gate
passes ``prt_clk`` only in a cycle in which its lane is picked, which is
exactly when the lane loads, and takes ``scan_en`` as its test enable. The
gated registers have no hold mux.

.. list-table:: Clock gates of each slot (``u_header_extract.gen_slot[s].u_slot``)
   :header-rows: 1

   * - Gate
     - Lane
     - Levels
   * - ``u_gate_lrh1``
     - LRH lane 1
     - 8
   * - ``u_gate_bth0``, ``u_gate_bth1``, ``u_gate_bth2``
     - BTH lanes 0 to 2
     - 10
   * - ``u_gate_aeth``
     - AETH lane
     - 10

The levels are counted as for the back end's gates (see "Clock gates" in the
back end's section). LRH lane 0 and the DMALength lane keep the free clock.
Their picks arrive late in the cycle, with 65 and 40 ps of setup slack at
their registers at SS in run E4's routed partition of release 1.1, and a
gate's enable is due about 60 to 70 ps earlier than a register's data.

Verification
------------

Each unit has a Verilator testbench that compares the RTL with a reference model
in every cycle. ``tests/gen_frontend_vectors.py`` builds the word streams,
runs its own model of the delineation rules and header fields above, and writes
three files for each case into ``tests/cases``: the stimulus
(``unit_frontend_CASE_in.hex``), the expected P1 bus (``_p1.hex``) and the
expected P4 results (``_hx.hex``). These files are generated and must not be
edited by hand. To build and run both testbenches from the repository root, use:

.. code-block:: sh

   python3 tests/gen_frontend_vectors.py
   mkdir -p build/frontend
   verilator --binary --timing -Wno-fatal -Wno-WIDTH -Irtl --top-module rltc_delineator_tb \
       -Mdir build/frontend/dl tb/unit/rltc_delineator_tb.sv rtl/rltc_pcs_stage.v rtl/rltc_delineator.v
   build/frontend/dl/Vrltc_delineator_tb
   verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-LATCH -Irtl --top-module rltc_header_extract_tb \
       -Mdir build/frontend/hx tb/unit/rltc_gate_check.sv tb/unit/rltc_header_extract_tb.sv \
       rtl/rltc_header_extract.v rtl/rltc_hx_slot.v rtl/rltc_clock_gate.v tb/unit/ICGx1_ASAP7_75t_R.v
   build/frontend/hx/Vrltc_header_extract_tb

The delineator testbench drives the PCS pins through the input stage. The header
extractor testbench drives the P1 bus from the model's expected bus and puts
random values on the slot and index of lanes where they are undefined. Each run
prints one line for each case and ends with PASS, or with FAIL and a non-zero
exit. ``+vectors=DIR`` reads the vectors from another folder.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Content
   * - ``back_to_back``
     - data packets of every AETH and RETH opcode and of other opcodes back to
       back, with flow-control packets between, a 77-lane and a 307-lane packet
   * - ``two_data``
     - a packet ending and the next starting in one word, two packets ending in
       one word with either slot first, a run of minimum packets
   * - ``four_fc``
     - four flow-control packets in one word, twice, and three starting at lane 1
       with the fourth straddling
   * - ``straddle``
     - flow-control packets straddling two words, one with invalid words between
       its lanes
   * - ``grh``
     - GRH packets whose headers span three and four words, and an LRH alone at
       the end of a word
   * - ``invalid``
     - invalid words inside data and flow-control packets and between them,
       with random markers in the invalid words
   * - ``header_checks``
     - wrong LVer, TVer and LNH, PktLen too large and too small, every header
       set at its minimum length and one lane shorter, packets of one and two
       lanes, a packet of 2,048 lanes with the largest PktLen (2,047), whose
       expected lane count needs its twelfth bit, a packet of 4,116 lanes whose
       count would wrap to its PktLen
   * - ``errors``
     - every delineation error in the table above, most of them alone in their
       word, a turned-away packet that runs into the next word, a stray end in
       the word after a quiet end, two errors in one word, and aborts in both
       slots in one word
   * - ``random``
     - 600 random data and flow-control packets with idle lanes, invalid words,
       truncated packets, stray end markers and link lanes inside data packets
   * - ``reset``
     - a reset with a data packet open, with a straddling flow-control packet
       open and with slot 1 open, and resets one to four words after packets
       ended, two of them in one word with slot 1 first

All ten cases pass in both testbenches (2,668 words and 507 finished data
packets, Verilator 5.046, with the commands above on the vectors of commit
``46e12c3``).
Each testbench was also run on a copy of the vectors with one P1 kind and one
header field changed, and each reported FAIL there. ``make unit-gate-test``
runs the header extractor's testbench on a copy of the RTL whose expected lane
count is declared eleven bits wide (``wire [11:1]``), so that PktLen + 1 of
2,048 wraps to 0; it must fail, and does, at the ``header_checks`` packet with
PktLen 2,047 and at no other packet. The partition's bench ``errors`` run
carries the same packet size through the whole partition.

A stimulus word marked 2 holds the reset for one cycle while the PCS sends a
valid word of junk. The header extractor testbench applies it two cycles early,
when its P1 bus shows the word that the delineator would present at that time.
The testbenches do not run the front end together with the CRC unit.
