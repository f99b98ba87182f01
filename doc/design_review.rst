=============
Design review
=============

The architecture was reviewed against the requirements before design work,
and again after the first full pass, by working concrete cases through the
text step by step. Each finding below is such a failing case. The status
column says whether the test or run that covers the finding has landed and
passed, and where. "Planned" means that it has not. Bench runs are those of
the continuous integration run of the commit named in the README.

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Requests and their NAK land in different entries when entries are keyed by
       lane and destination QP, so resends look like duplicates and read windows
       never open where responses arrive.
     - high
     - Withdrawn with the fix of S2. The table is keyed by destination QP, so
       the case now gives a NAK retry at the requester's entry and the resends
       as duplicates at the responder's, as the specification states under
       what the checks give up.
     - Top bench run ``transport`` (QP 0x40 asks QP 0x80, NAK and resends)
     - passed: top bench run ``transport``
   * - R2
     - An update three cycles behind another to the same QP read its bank before
       the older write and checked against a stale entry.
     - high
     - The bypass covers every older update whose write comes after this update's
       read (E4 register and write shadow).
     - Pipeline model; top bench run with two updates to one QP at spacings of one
       to four cycles
     - passed: top bench run ``pipeline``; pipeline model
   * - R3
     - A stream to one QP ran at half rate, because every update needed a read and a
       write of one single-port bank.
     - high
     - An update that matches an update in flight skips its bank read and takes the
       forwarded entry.
     - Top bench run of one QP on one lane at one summary a cycle for 2,000 cycles
     - passed: top bench run ``pipeline``
   * - R4
     - A register access to a domain held in reset never completed, and the register
       port hung.
     - high
     - The register block and slices see each target domain's synchronized reset,
       and every access completes within 26 ``reg_clk`` cycles at the
       partition and 29 at the top.
     - Top and partition bench runs with resets held and asserted during an access
     - passed: partition bench run ``r4``, top bench run ``access``
   * - R5
     - With clock muxes inside the partition, one timing view could not serve both
       modes.
     - high
     - All clock muxes are at the top, and the partition's shift constraints define
       ``reg_clk`` on all three clock ports.
     - Early sign-off and the timing group at the top in shift mode
     - passed at the partition in both modes (run F1's release run) and at
       the top, whose whole sign-off run of run F3 met slack in both modes
       at every corner and passed (``SIGNOFF PASS``, 29 passed)
   * - R6
     - Partitions sized from synthesized area would route at 60 to 69% utilization.
     - high
     - The partition is sized for 50% of the routed area.
     - Floorplan check in CI; utilization script on the routed partition
     - passed: 49.7% routed, in the band of 49 to 55% (runs B6 and F1,
       ``make cell-report``)
   * - R7
     - A word can hold several packet boundaries, and a design taking one start a
       word loses flow-control packets.
     - medium-high
     - Any boundary on a 4-byte lane is taken: two data packets and four
       flow-control packets a word.
     - Partition bench runs with four flow-control packets in one word and with two
       data packets in one word
     - passed: partition bench run ``r7``
   * - R8
     - The summary could not tell an ACK from a NAK or follow read requests, and the
       fields did not fit 64 bits.
     - medium-high
     - AETH and RETH are extracted, ``qp_base`` is applied in the partition, and the
       summary has the two layouts of the specification.
     - Partition bench run with an ACK and a NAK at one QP and PSN; summary width
       check at six filters
     - passed: partition bench run ``r8``; summary width script at six filters
   * - R9
     - A clear that started with updates past E2 met their write-backs.
     - medium
     - The clear starts only when E2 to E5 are empty.
     - Pipeline model with the clear; top bench run clearing while both lanes
       stream
     - passed: top bench run ``clear``; pipeline model
   * - R10
     - During a clear or after a core reset, waiting summaries overflowed the
       crossing buffer and false gaps followed.
     - medium
     - The lanes discard and count summaries during the clear, and the first
       summary to an empty entry starts it.
     - Top bench run with a clear command and a core reset at link rate
     - passed: top bench run ``restart``
   * - R11
     - A 30 um band between the partitions and the banks was a channel wider than
       12 um.
     - medium
     - The macro row stands 10 um above the partitions, with the keep-out in a slot
       of the row.
     - The top's floorplan check (``make top-floorplan-check``), in ``make
       signoff`` rather than CI, since it needs the partition's abstract
     - passed on runs F2 and F3 (``make top-floorplan-check``, floorplan and
       routed databases, after its keep-out wire count was made to follow each
       via's change of layer)
   * - R12
     - In shift mode, paths that cross domains in functional mode become same-clock
       paths with branch skew and fail hold.
     - medium
     - The shift constraints make those capture registers' D pins false paths
       (``scan_en`` selects SI), and hold is repaired in both modes.
     - Sign-off timing in shift mode at FF at both levels
     - partition passed, shift hold +8.6 ps at FF (run F1's release run);
       top passed, shift hold met at every corner in run F3's whole sign-off
       run (+1.6 ps at FF). On run F3's databases the hold-buffer reports
       give the same +8.6 ps and +1.6 ps at FF, and flat timing +1.6 ps,
       since they time the registers behind clock gates in shift
   * - R13
     - A 50 ps bank clock lead and an 80 ps partition skew left nothing of the
       100 ps hierarchy skew budget.
     - medium
     - The budget is shared: 30 ps within a partition's core domain and the
       rest at the top. The fixed 30 to 50 ps bank lead gave way to a lead
       set for each corner from the banks' hold (see L4).
     - Clock tree report of the routed top at SS and FF with the banks' and
       partitions' clock pins (``make top-clock-tree``)
     - passed on run F3: 76.9 ps through the hierarchy at SS and 57.4 ps
       at FF with the banks' clock pins, 17.2 ps inside a partition
       (``make top-clock-tree``; run F2: 69.3 and 50.4 ps; run F1: 75.2 and
       64.6 ps)
   * - R14
     - One minimum packet in every word fills the crossing buffer, so 1.0 word a
       cycle cannot be sustained on that traffic.
     - medium
     - The throughput figure is measured on traffic within the link's packet rate,
       and a separate run counts the losses at one packet a word.
     - Partition bench workload run of at least 10,000 port cycles
     - passed: partition bench runs ``workload`` and ``minpkt``

Findings of the second review
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The response count of a read request depends on the connection's path MTU,
       which the partition does not know, and a count field would not fit the
       summary.
     - high
     - Layout R carries the DMA length in 256-byte units. Each table entry holds an
       MTU code, and the checker derives the count.
     - Partition bench run for layout R; top bench run with reads at two MTUs
     - passed: partition bench run ``r8``, top bench run ``transport``
   * - S2
     - Two connections on one link whose QPs have different offsets from the bases
       reach different entries with requests and acknowledgements.
     - high
     - The table is keyed by destination QP: every update of lane *d* reaches
       entry (1 - *d*, *k*), the QP ``qp_base`` + *k* of the receiving side.
       Requests use the responder's fields and responses the requester's, so
       any two tracked QPs can form a connection.
     - Message model (two connections of different offsets); top bench run
       ``transport`` (QPs 100 and 101 with 200 and 205, bases 100 and 200)
     - passed: top bench run ``transport``; message model
   * - S3
     - An update three cycles behind another to the same entry skipped its read and
       had nothing to forward at its check.
     - high
     - An update skips its read only when the match is at E2 or E3. A match at E4
       does not skip, and the update waits a cycle for the bank.
     - Pipeline model; top bench run with updates three cycles apart
     - passed: top bench run ``pipeline``; pipeline model
   * - S4
     - A skipped read let two write-backs meet in one single-port bank.
     - high
     - At most one update per bank enters E2 in a cycle, whether or not it reads.
     - Pipeline model; top bench run with two lanes to one bank
     - passed: top bench run ``pipeline``; pipeline model
   * - S5
     - Legal data can reach the check before its new credit limit has crossed from
       the paired port, and a false credit error follows.
     - medium
     - An over-limit result is held for longer than the worst-case transfer time,
       and raised only if the limit that has arrived by then is still exceeded.
     - Partition bench run with data right after a new credit limit
     - passed: partition bench run ``credit``
   * - S6
     - Summaries lost in a port reset or a buffer overflow were later flagged as
       PSN gaps.
     - medium
     - The partition writes a loss summary after any loss and after a crossing
       buffer reset. A loss summary on lane *d* restarts side 1 - *d*'s entries
       (see L3).
     - Partition and top bench runs with a port reset and with an overflow
     - passed: partition bench runs ``reset_prt``, ``reset_core``, ``backpressure``; top bench run ``port_resets``

Findings of the review of the changes after the first full pass
================================================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - With lanes owning disjoint entries, an MTU write entering on the other
       lane's slot read an entry that the owning lane was still updating and
       wrote it back over that lane's result, so a PSN was flagged as a gap or
       the code was lost.
     - high
     - A command to entry (*s*, *k*) enters on slot 1 - *s*, the slot of the
       lane that owns the entry, and takes part in its forwarding and drop.
     - Pipeline model (commands on both slots); unit tests ``mtu_stream`` and
       ``two_streams``; top bench run ``pipeline`` (MTU commands to two
       entries while each one's lane streams to it)
     - passed: top bench run ``pipeline``; pipeline model
   * - L2
     - Capture registers clocked at the partition's mean arrival, or ahead of
       it, brought PCS data to the partition's pins about 23 ps after its
       clock at FF, and 80 ps earlier with the domain's skew, against the
       partition's 25 ps minimum.
     - high
     - The capture registers stand in a band under their pins with the port
       clock mux moved into the band, clocked 0 to 40 ps after the
       partition's port registers at FF and within 350 ps of the die pin.
       The partition's PCS budget is derived from them.
     - Flat timing of the capture-to-partition paths at SS and FF in both
       modes (``make flat-timing``); the top's whole sign-off run
     - passed on run F3: flat timing meets setup by 578.6 ps at SS and
       hold by 29.5 ps at FF on the capture-to-partition paths, with a
       capture lag of 0.4 to 10.7 ps at FF, and the top's whole sign-off run
       passed (``SIGNOFF PASS``, 29 passed)
   * - L3
     - A loss cleared the whole table and loaded MTU_DEFAULT, so reads to a QP
       with another code were counted wrongly and the next request was
       flagged as a gap.
     - medium-high
     - A loss on lane *d* restarts only side 1 - *d*'s entries, by a
       generation bit and a refresh pass, and keeps every entry's code. Only
       the core reset and the clear command load MTU_DEFAULT.
     - Pipeline model (restart run); unit tests ``loss`` and ``owed``; top
       bench run ``port_resets`` (port 0 alone overflows, then reads at code
       2 with MTU_DEFAULT 4)
     - passed: top bench run ``port_resets``; pipeline model
   * - L4
     - A fixed 30 to 50 ps bank lead measured 36.5 to 57.5 ps at SS and 22.7
       to 34.9 ps at FF on one link (run T6), so no branch met the window
       at both corners.
     - medium
     - The lead is set for each corner from the banks' hold at FF without
       buffers, and the whole core clock spread at SS, banks included, is
       held within 100 ps. Each pair's branch is checked at each corner.
     - Clock tree report at SS and FF with the banks' clock pins (``make
       top-clock-tree``)
     - passed on run F3: bank lead 14.0 to 29.4 ps at SS and 12.8 to 23.2
       ps at FF, bank hold at FF +17.0 ps with no buffer (``make
       top-clock-tree``)
   * - L5
     - At the exact 50% outline one more row of the partition or one more
       site of the die broke a die-area goal set at the outline's own area.
     - medium
     - The goals are the 50% outline with about 0.5% for snapping (13,050
       and 105,200 um2), and the utilization script holds the routed
       partition to a band of 49 to 55%.
     - The die_area_um2 goals in sign-off; the cell report's utilization
       band (``make cell-report``)
     - passed at both levels: 12,974 um2 (run F1's release run) and
       104,670 um2 (the goals check of run F3's whole sign-off run)

Findings of the review of the table keyed by destination QP
============================================================

The checker's section of the specification and the interface description
were reviewed after the table was keyed by destination QP, by working cases
through the text alone. Keying, read counts, forwarding, arbitration,
latency, the loss restart with its generations and refresh pass, MTU
commands against a stream, and the clear were worked through without a
fault. The findings below changed the specification as stated. The status
column of this table and of rows L1 and L3 gives the unit bench and the
models at commit 1159e8d, and the sign-off function run (bench, coverage and
mutants) at commit 1159e8d and again at commit caf8c88, where all eleven
runs of the top bench passed and every mutant of the top's draw was caught.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - Three MTU writes during a clear are all acknowledged, but the checker
       holds one command and only the last is applied. The other QPs keep
       the default code, so their reads are counted wrongly.
     - medium-high
     - The clear status bit (STATUS bit 8 + link) is also high while an MTU
       command waits, and the interface tells you to see it low before each
       MTU write. The outcome of two writes while one is held is stated.
     - Unit test ``mtu_clear``; top bench run ``transport`` (two MTU writes
       held by a clear)
     - passed: unit bench, top bench run ``transport``
   * - Q2
     - Without a read-response window, the response to a later read that
       arrives first is taken without a flag, and a response one packet
       short or long is not flagged.
     - medium-high
     - None in this design: a read request names only the responder's QP,
       so the requester's entry cannot be found from it, and the entry has
       no spare bits. The specification states the departure and what is
       still checked.
     - Unit test ``read_miss``; top bench run ``transport`` (a later read's
       response first, no flag)
     - passed: unit bench, top bench run ``transport``
   * - Q3
     - A QP_BASE write in mid-traffic, or a port reset that returns QP_BASE to
       0, makes the same entries stand for other QPs without a restart, so
       false flags follow.
     - medium
     - ECO 1 (release 1.1): every QP_BASE write makes the partition send a
       loss summary between the summaries of the old base and those of the
       new one, which restarts the other side's entries with their path-MTU
       codes kept (see `Findings of the review of ECO 1`_). Release 1.0 is
       unchanged, and there you must clear the link's table after a
       QP_BASE write and after a port reset, as the interface states.
     - Release 1.0: top bench run ``port_resets`` (a port reset, then
       QP_BASE written and the table cleared). Release 1.1: the port
       bench's ``qp_base`` run and the top bench's ``qp_base`` run
     - open in release 1.0; closed in release 1.1, whose bench runs pass
       and which is signed off (runs E1 and E3)
   * - Q4
     - The tracked range was stated as every QP below the base plus 1,024,
       but a QP below the base is not tracked.
     - low
     - The range is stated as the base to the base plus 1,023.
     - Top bench run ``transport`` (ends of the tracked range)
     - passed: top bench run ``transport``
   * - Q5
     - A tracked layout G read request would advance the expected PSN by one
       and flag the following requests as duplicates.
     - low
     - A layout G read request is untracked.
     - Unit test ``layout_g_read``
     - passed: unit bench
   * - Q6
     - An MTU_DEFAULT write during a clear split the table between two codes.
     - low
     - The clear takes ``mtu_default`` in the cycle in which it starts.
     - Unit test ``mtu_clear``; top bench run ``transport`` (a new default
       during a clear)
     - passed: unit bench, top bench run ``transport``
   * - Q7
     - Several points had more than one reading: which side's generation a
       loss inverts, which generation an entry is compared with, the retry
       count of a NAK that is not taken, the order of a command, an update
       and the refresh in one slot, the write shadow of a dropped write, the
       edge of an owed inversion, and the length of a refresh pass.
     - low
     - Each is stated: side 1 - *d*'s generation, the generation taken at
       E2, the count rises for every NAK, the slot's pick before the slots
       are compared, the shadow always loads, the inversion at the edge at
       which the refresh of *k* = 1,023 enters E2, and 1,024 cycles with both
       lanes idle and about 9,600 at the highest packet rate.
     - Pipeline model (restart run); unit tests ``owed`` and ``mtu_stream``
     - passed: pipeline model, unit bench

Findings of the review of ECO 1
===============================

ECO 1 answers case Q3 in release 1.1. A QP_BASE write makes the summary
writer restart as after a loss, and the top, which is unchanged, restarts the
other side's entries on the loss summary. Because this changes the
architecture, the description of the change was worked through case by case
against release 1.0's summary writer and checker before its RTL was merged,
and the findings below changed it. T is the ``prt_clk`` edge at which QP_BASE takes
the new value, and each cycle is named by the edge that starts it. The
benches' ``qp_base`` runs passed in runs E1 and E3, on the patched copy that
``make check-function-eco1`` also checked in CI until release 2.0 folded the
ECO into the sources, where ``make check-function`` runs them.

These cases gave no fault: a write during a core reset (the clear after it
discards the loss summary and every old-base summary), a write during a port
reset (refused, and the reset's own loss summary leaves first), a write
during a clear, an MTU command before or after the loss summary, the other
side's entries, the cell count (the enable of QP_BASE's clock gate already
carries the write), the timing of the new path (one ``prt_clk`` domain and no
new crossing), and the top's frozen netlist, placement and boundary arcs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A loss is already pending at the write. A word with three bad
       flow-control packets drops one summary at edge T - 1, the queue
       drains by T + 1, and the writer restarts in cycle T + 1 with the
       loss summary first and a summary of the old base behind it. At the
       top that summary starts entry *k* with the PSN of QP old base +
       *k*, and the next packet of QP new base + *k* is flagged as a gap or
       a duplicate.
     - medium-high
     - No restart passes a loss summary into the queue while summaries of
       the old base are at P5 or P6 (cycles T and T + 1), whether the loss
       is new or already pending. The pending loss is reported by the
       write's loss summary, and the old-base summaries of cycles T and
       T + 1 are then dropped and counted in it.
     - The port bench's ``qp_base`` run: the write at each offset from 0 to
       4 around a summary at P5, with a loss already pending at each offset
     - passed (runs E1 and E3)
   * - E2
     - The rule was one-sided. A writer that enters loss mode at T + 3, a
       cycle late for margin, queues the first summary of the new base in
       cycle T + 2, ahead of the loss summary, and the top checks it
       against the entry of QP old base + *k*.
     - medium
     - The loss summary lies exactly between the last summary of the old
       base and the first of the new base. The writer enters loss mode at
       edge T + 2, when the first summary of the new base reaches P6, and
       what cannot be placed in order is dropped and counted.
     - The port bench's ``qp_base`` run checks both sides of the loss
       summary at offsets 0 to 4; the top bench's ``qp_base`` run checks
       that no flag is false on either side of it when the old and the new QP
       of each index have the same path-MTU code (see D4)
     - passed (runs E1 and E3)
   * - E3
     - The loss path as it stood dropped every summary offered until the
       queue was empty, an estimated 1.7 summaries a write at link rate,
       old-base ones included, among them a credit summary, the only report
       of its error. Every write also sends a kind 2 summary, which is event bit 14
       at the sequencer, so a state armed on port 0's loss event fires on a
       QP_BASE write to an idle link.
     - medium
     - The write drops no summary of the old base unless a loss was already
       pending. Summaries of the new base are dropped and counted only
       until the restart condition holds, and the specification's section
       on the summary writer derives how many that can be at link rate. The
       interface states that a write is a loss event and adds its count to
       the loss count.
     - The port bench's ``qp_base`` run (the drops of each write at link
       rate); the top bench's ``qp_base`` run (a sequencer state armed on
       bit 14 of the port)
     - passed (runs E1 and E3)
   * - E4
     - Port 0 is reset in traffic. Its loss summary inverts side B's
       generation and starts a refresh pass. Software writes QP_BASE about
       100 ns later, so the second loss summary arrives during the pass and
       its restart is owed: side B raises no duplicate, gap or read order
       flag until the pass ends, up to about 9,600 core cycles at link
       rate.
     - low
     - None in the RTL, because the top is unchanged in ECO 1 and a pass
       must end before the generation is inverted again (a result of the
       pipeline model). The interface and the checker's open points state
       the window, and a clear of the link's table resumes checking at
       once.
     - The top bench's ``qp_base`` run: a port reset followed by the write,
       checking the end of the window
     - passed (runs E1 and E3)

Findings of the review of release 2.0
=====================================

Release 2.0 recovers power with clock gates and enables only, on release
1.1's function and with its benches locked. The plan of the change was
worked through case by case against release 1.1's RTL, flow, workloads,
memory Liberty and benches before any RTL changed, and the findings below
changed it. The locked benches were run on a copy of the tree with ECO 1
folded in, and passed every run.

These cases gave no fault: a bank gated by its exact enable (the read data
is used only after a real read), the read skip and the write-back drop, the
crossing buffer's write gate (its enable comes from registers), its
read-ahead and skid, reset entry with an unknown enable and gate-level
starts from all ones, a port or core reset in traffic, the bank gates with
the test enable at 0 in shift (random bank writes in shift, as in release
1.1), the crossing buffer's gates with the test enable on ``scan_en``, no
new crossing, and the clock-gating hold at FF on the bank gates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Release 1.1's benches, as ECO 1 patched them, read their cases from
       the ECO's copy of the sources in the build folder, which only the
       ECO's copy step made. Locked as they were, every bench run on the
       folded tree finds no case file.
     - high
     - The locked benches read ``tests/cases/`` as release 1.0's did, and
       are otherwise release 1.1's benches byte for byte.
     - ``signoff run --only lock,design,bench`` at both levels on the
       folded tree
     - passed (commit ``e2bb806``: 17 of 17 partition runs, 20 of 20 top
       runs)
   * - P2
     - The crossing buffer's read enable is ``~empty & room & ~core_stop``,
       and ``room`` depends on the partition's ``sum_ready`` input, which
       arrives 470 ps into the cycle. The path had 75 ps of slack at
       placement (runs P3 and P4). A gate ahead of the read clock loses its
       insertion (about 73 ps with a buffer) and about 21 ps more setup
       than the register file's own, about -18 ps in all.
     - medium
     - The read clock's gate takes the registered superset
       ``~empty & ~core_stop``, which equals the read enable whenever
       ``sum_ready`` is high.
     - The clock-gating checks at SS in the partition's sign-off run, and
       the partition's workload power
     - passed in the partition's whole sign-off run (run W2: slack and clocks passed at every corner, 19.00 mW)
   * - P3
     - A bank branch ends in a head buffer. An ICGx1 in its place drives
       about 27 fF with about 237 ps rise slew at TT (limit 60 ps) and
       385 ps at SS, and its delay spreads about 113 ps from FF to SS, so
       no lead fits the 15 to 40 ps window at both corners.
     - medium
     - Each gate drives its bank through a buffer sized for the pin, or is
       a gate cell strong enough, and the flow aims the gate's output as it
       aims a bank pair's head. The one-sink gated nets of the partition
       get the same.
     - ``make top-clock-tree`` (bank lead at every corner, slew at TT) and
       the partition's clock-pin slew in its sign-off run
     - partition passed (run W2: clock-pin slew 20.0 ps); the top's routed clock tree report planned
   * - P4
     - On the workload lane 0 cycles through banks 0 to 3. Update *n*
       writes back to bank *n* mod 4 at the edge at which update *n* + 3
       reads bank (*n* + 3) mod 4, so no slot picks the written bank, and
       an enable made of the picks alone loses every write-back. The clear
       after reset (256 rows in each bank) is lost too.
     - medium
     - The gate enable is the OR of the registered write-back bank, the
       clear and refresh accesses, and the reads or their superset.
     - The locked top bench (``transport``, ``pipeline``, ``clear``,
       ``restart``), the gate-level runs and equivalence
     - passed on the RTL (the locked top bench and the four-state run, run G1); equivalence and gate-level runs planned
   * - P5
     - The power check averages over the whole workload run. Over the
       top's run the banks are enabled in about 11% to 20% of cycles, so
       their gates save about 34 to 38 mW, not 21 mW as first estimated
       from the stream's duty, and a top goal of 163 mW would constrain
       nothing.
     - low
     - The goals are 21.0 mW for the partition (about 1 mW from register
       gates) and 145 mW for the top, and the breakdown script counts duty
       over the whole power window.
     - The power goals of both sign-off runs, and the breakdown in the run
       record
     - partition goal met (19.00 mW, run W2); the top's goal planned

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P6
     - The register gates' rule named only the load condition. A group
       whose flops also load under a synchronous reset or a clear command
       (the credit ledger's blocks seen, the error counters) keeps stale
       values after a port reset in traffic, and never leaves its unknown
       start at gate level.
     - high
     - The enable is the OR of every condition under which a flop of the
       group can change, reset and clear and snapshot commands included.
     - Directed unit-bench cases: a port reset in traffic with counts held,
       then a flow-control packet in the first cycle; a clear under
       traffic; the four-state runs
     - passed on the RTL (credit ledger and counter unit benches: reset in traffic, clears in traffic; ``make unit-gate-test``)
   * - P7
     - The partition's arithmetic did not close: 26.07 - 3.8 leaves 1.27 mW
       for the register gates, not 1.1, and the named groups give 0.74 to
       1.31 mW with their clock pins alone, so the partition would land
       near 21.2 mW.
     - high
     - The crossing buffer saving is 4.0 mW at the measured duty; the
       register gates must give at least 1.4 mW net, for a 0.3 mW margin;
       the candidates are listed with run W1's bounds.
     - The partition's ``power_mw`` goal, the breakdown on every run
     - passed (19.00 mW against 21.0 mW, run W2)
   * - P8
     - The top had no margin. A read term made of every bank that a slot
       can pick opens one bank of each slot in nearly every cycle on the
       workload, since most picks skip their read, which puts the gate duty
       near 30 to 40% and the top at 142 to 146 mW.
     - high
     - Picks whose index equals the slot's operation in flight are left out
       (certain to skip, registers only); the section gives the break-even
       duty, 37%.
     - The enable duty of each bank counted in simulation of the top's
       workload; the top's ``power_mw`` goal
     - duty passed (17.3%, run G1); the top's power goal planned
   * - P9
     - The read superset was not listed term by term. A term built from the
       current refresh row misses the next row of the pass, and the lane
       skid and MTU write terms are never used by the locked workloads, so
       a missing term would pass the benches.
     - medium-high
     - The section lists every read term: held entry, skid entry, incoming
       summary, MTU write, next refresh row, restart at row 0.
     - An assertion that ``ce_in`` implies the gate enable, with directed
       cases for an MTU write under traffic, a lane skid and a refresh pass
     - passed on the RTL (checker unit bench: MTU reads under traffic, skid reads, refresh passes, clear writes; ``make bank-gate-test`` with the MTU term dropped)
   * - P10
     - The crossing buffer's read term could be read as a flop, which comes
       a cycle late and loses the read after every idle gap.
     - medium
     - The term is computed in the same cycle from registers only, and must
       not be registered itself.
     - An assertion that the register file's read enable implies the gate
       enable, with isolated summaries
     - passed (the crossing buffer's unit bench and ``make unit-gate-test``)
   * - P11
     - A superset enable is safe only when each flop keeps its own load
       condition. A gate enable that replaces the load condition lets a
       second over-limit packet overwrite a held required-credit result.
     - medium
     - Each flop keeps its load condition in the RTL under a wider gate enable; only where the enable equals the load condition exactly may the hold multiplexer go.
     - Two over-limit packets on one virtual lane within the window;
       mutants on every enable
     - passed on the RTL (five over-limit packets on one virtual lane; ``make unit-gate-test`` with the held result overwritten)
   * - P12
     - A gate for each virtual lane on the limits would put the partner
       partition's unsynchronized virtual lane number into a gate's enable,
       a new crossing endpoint.
     - low
     - Gate enables use only signals of the gate's own domain after their
       synchronizers.
     - The sign-off crossing check
     - section fixed; the enables use synchronized signals only (``accept`` for the limits); the crossing check on a layout planned
   * - P13
     - The verification list did not show that release 2.0 behaves as
       release 1.1 on cases the benches never reach. Equivalence compares
       each netlist with its own RTL only.
     - medium
     - Per-gate assertions (access or load implies enable) with directed
       cases for every term the workloads leave out, each seen to fail on a
       dropped term.
     - The unit-bench assertions and their planted faults
     - passed on the RTL (every register-group gate checked against its load in the unit benches; each family failed on a dropped term); netlist runs planned
   * - P14
     - The clock-tree targets were not named in the verification list,
       though the new gates stand in front of the banks, both register file
       pins and several hundred flops.
     - medium
     - The list names insertion, skew, the bank lead window at every
       corner, clock-pin slew and the hold-buffer shares.
     - ``make top-clock-tree``, the hold-buffer reports, the sign-off clock
       check
     - section fixed; tests planned
   * - P15
     - The section did not say which build carries the goals, while its
       baseline comes from release 1.1's ECO runs.
     - medium
     - Release 2.0 is a new build from the RTL with ECO 1 folded in, and
       the goals stand in ``rltc_port`` and ``rltc_top``.
     - ``make signoff`` from a clean checkout
     - section fixed; tests planned
   * - P16
     - Several figures were loose: the ``sum_ready`` budget is 500 ps, the
       register file's fixed power is inside the macro column, 7.84 mW is
       the flops' whole internal power, an open ICGx1 draws about 1.2 fJ a
       cycle, and the read gate's duty on the workload equals the read
       enable's.
     - low
     - Corrected in the section.
     - none needed
     - fixed

Findings of the review of the ECO 1 sections
============================================

The ECO 1 sections of the specification, the interface description and the
integration notes were reviewed once written, against the requirements only,
with the specification's cycle convention. Findings D1 to D10 below are that
review's R1 to R10 in order. T is the edge at which QP_BASE takes the new
value, and X is the cycle in which the writer restarts. A row's status names
the runs in which the tests that cover it passed: the benches' ``qp_base`` and
``reset_prt`` runs on the patched copy ran in the sign-off runs of release
1.1 in runs E1 and E3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The restart in cycle X queues the loss summary and one summary, so two
       summaries offered in cycle X + 1 drop one, and a second loss summary
       follows within the refresh pass and is owed at the top.
     - medium
     - None in the RTL. Restarting only in a cycle without a summary would
       change the restart of every loss, which is release 1.0's frozen
       behaviour, and the frozen partition netlist has no net for "no summary
       offered". The specification, the interface and the checker's open
       points state the second loss and its owed window, and the drop bound
       now counts only the drops from T + 2 to the restart.
     - The port bench's ``qp_base`` run (drops of each write at link
       rate; it does not count second losses)
     - accepted (runs E1 and E3)
   * - D2
     - A buffer count of 32 at edge T + 2 gives 5 drops against the bound of
       4, and one credit summary adds two drops, not one.
     - low
     - The bound is stated for a writer's count of at most 30 at edge T + 2,
       which keeps ``write_half_empty`` high from T + 3, and each
       flow-control or credit summary from T + 2 to the restart adds at most
       two.
     - The port bench's ``qp_base`` run (the drops of each write at link
       rate)
     - passed (runs E1 and E3)
   * - D3
     - The text promised one loss summary and one event for each write, while
       two writes can share one, and a write soon after a port reset had an
       undetermined outcome.
     - medium
     - The specification states the merge rule in cycles (a write shares a
       loss pending in cycle T), the hold of the crossing buffer after a port
       reset (``write_held`` falls at edge 5 to 7, restart from cycle 6 to 8)
       and the earliest write after it (strobe in cycle 18), so that write
       sends its own loss summary. The owed window and the sequencer count are
       given per loss summary.
     - The port bench's ``reset_prt`` run (a QP_BASE write after the port
       reset, whose loss summary follows the reset's own); the top bench's
       ``qp_base`` run (the held-back window after a port reset and a write)
     - passed (runs E1 and E3)
   * - D4
     - The old and the new QP of one index need different path-MTU codes, and
       a read request counted with the other code gives a false gap or
       duplicate flag, in whichever order MTU_WRITE and the loss summary come.
     - medium
     - None in the RTL, because the partition and the top are frozen. The top
       interface states the hazard, and the integration notes give a
       procedure: stop read requests to those QPs, write QP_BASE, wait until
       its loss summary has passed, write the codes and resume. E2's
       coverage is limited to equal codes.
     - Procedure, not tested
     - open in release 1.1
   * - D5
     - The port interface counted a buffer above half full as a pending loss,
       which would drop an old-base summary that the specification queues.
     - low
     - The specification defines a pending loss once (from a drop, a held
       buffer, a port reset or edge T + 2 until the restart), and the
       interface refers to it.
     - The port bench's ``qp_base`` run (writes with the buffer above half
       full, with and without a loss pending)
     - passed (runs E1 and E3)
   * - D6
     - The restart condition was given twice, once without "not held" and
       "fewer than two offered", and a word with three summaries was said to
       need three bad flow-control packets.
     - low
     - One restart condition, release 1.0's, with ECO 1's hold-off in cycles
       T and T + 1 and its pending loss from edge T + 2. The sentence now
       gives a cycle with more than two summaries, with two examples.
     - The port bench's ``qp_base`` run (each loss summary at its planned
       entry with the model's single restart condition); no case places two
       summaries in the cycle after a restart on purpose
     - passed (runs E1 and E3)
   * - D7
     - The advice to clear the table named "CONTROL bit 0 or 1", which in the
       partition is snapshot and counter clear, and left out that the clear
       loads MTU_DEFAULT into every entry.
     - low
     - The integration notes name bit N div 2 of the top's CONTROL, with bit 8
       kept at the arm state, and state that codes set with MTU_WRITE must be
       written again after the clear.
     - Procedure, not tested
     - documented
   * - D8
     - A QP_BASE write before the sequencer is armed can still be counted,
       because its acknowledge comes before its loss summary exists.
     - low
     - On an idle port, read the top's summaries of port N (0x030 + N) until
       the count has risen by one, and arm the sequencer only then.
     - Procedure, not tested
     - documented
   * - D9
     - Releases 1.0 and 1.1 read the same ID but need different procedures.
     - low
     - Declined for release 1.1. The ID's constant bits are folded into the
       frozen partition's register read logic, so a revision change is not a
       small ECO. Software tells the releases apart only by the release notes,
       which the integration notes list as open.
     - None
     - declined
   * - D10
     - No command was named that builds release 1.1 from a clean checkout.
     - low
     - ``make signoff-releases`` runs release 1.0's ``make signoff``
       unchanged and then ``make signoff-eco1`` on its results. The
       specification's section on release 1.1 names it and the ECO's targets.
     - ``make signoff-releases`` from a clean checkout
     - closed: run E3 built and signed off both releases this way from a
       clean checkout, and run E4 again, with all four release runs
