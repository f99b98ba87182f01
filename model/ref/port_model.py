# Port partition reference model

from dataclasses import dataclass, field

import ibpkt as ib

MODULO = 4096

# Error classes
ERR_NONE = 0
ERR_ICRC = 1
ERR_VCRC = 2
ERR_LENGTH = 3
ERR_HEADER = 4
ERR_CREDIT = 5
ERR_LPCRC = 6
ERR_FCTBS = 7
ERR_DELINEATION = 8
ERR_LOSS = 9
ERR_CLASSES = 10

# Summary kinds
KIND_DATA = 0
KIND_FLOW_CONTROL = 1
KIND_LOSS = 2

# Expected-summary flags: may be absent, or only its layout, kind and error class are defined
FLAG_OPTIONAL = 0x1
FLAG_LOOSE = 0x2
FLAG_FLOAT = 0x4

# A QP_BASE write's loss summary. In a run whose queue is not modelled only
# its place is fixed, and its count is the number of entries dropped around it.
FLAG_BOUNDARY = 0x8


class AmbiguousCase(Exception):
    """Stimulus whose outcome depends on timing that the model cannot fix."""


@dataclass
class Filter:
    value: int = 0
    mask: int = 0
    enabled: bool = True

    def hit(self, key):
        return self.enabled and ((key ^ self.value) & self.mask) == 0


@dataclass
class Config:
    qp_base: int = 0
    filter_count: int = 2
    filters: list = field(default_factory=list)

    # An import that the bench partner starts at or before the cycle of a
    # packet's last word is in force by the end of the hold window, and one
    # started later than credit_window_max cycles after it never is.
    credit_sure_lead: int = 0
    credit_window_max: int = 600
    alive_band: int = 24

    # Credit errors as summaries of their own after a hold window. In port
    # cycles from the packet's last word, the compare is made within
    # check_delay, and the window ends between window_first and window_last.
    credit_summaries: bool = True
    check_delay: int = 16
    window_first: int = 265
    window_last: int = 350
    import_transfer: int = 16

    # Ledger rules of the back end section
    init_sets_blocks: bool = True
    fctbs_resync: bool = True
    header_error_counts_blocks: bool = True
    export_on_fctbs_error: bool = True
    credit_error_counts_blocks: bool = True

    def filter_list(self):
        out = list(self.filters)
        while len(out) < self.filter_count:
            out.append(Filter(0, 0, False))
        return out[:self.filter_count]


@dataclass
class Summary:
    value: int
    first_word: int
    last_word: int
    flags: int = 0
    note: str = ""
    qp_base: int = None
    base_epoch: int = 0


@dataclass
class ImportEvent:
    earliest: int
    latest: int
    vl: int
    fccl: int


@dataclass
class AliveEvent:
    cycle: int
    alive: int


def filter_key(dlid, slid, opcode, destqp):
    return (dlid << 48) | (slid << 32) | (opcode << 24) | destqp


def read_length(dmalen):
    units = max((dmalen + 255) // 256, 1) - 1
    return units & 0x7FFFFF


def layout_g(tracked, k, opcode, psn, hits, kind, error, syndrome):
    value = (tracked & 1) << 62
    value |= (k & 0x3FF) << 52
    value |= (opcode & 0xFF) << 44
    value |= (psn & 0xFFFFFF) << 20
    value |= (hits & 0x3F) << 14
    value |= (kind & 0x3) << 12
    value |= (error & 0xF) << 8
    value |= syndrome & 0xFF
    return value


def layout_r(k, psn, hits, length):
    value = 1 << 63
    value |= (k & 0x3FF) << 53
    value |= (psn & 0xFFFFFF) << 29
    value |= (hits & 0x3F) << 23
    value |= length & 0x7FFFFF
    return value


def decode(value):
    """Readable form of a summary, for logs and the bench's messages."""
    if value >> 63:
        return ("R k=%d psn=0x%06x hits=0x%02x length=%d" % (
            (value >> 53) & 0x3FF, (value >> 29) & 0xFFFFFF,
            (value >> 23) & 0x3F, value & 0x7FFFFF))
    return ("G tracked=%d k=%d opcode=0x%02x psn=0x%06x hits=0x%02x kind=%d "
            "error=%d syndrome=0x%02x" % (
                (value >> 62) & 1, (value >> 52) & 0x3FF, (value >> 44) & 0xFF,
                (value >> 20) & 0xFFFFFF, (value >> 14) & 0x3F,
                (value >> 12) & 3, (value >> 8) & 0xF, value & 0xFF))


class PortModel:
    """Expected behaviour of one rltc_port from its PCS words and imports."""

    def __init__(self, config, imports=(), alive_events=()):
        self.config = config
        self.imports = sorted(imports, key=lambda event: event.earliest)
        self.alive_events = sorted(alive_events, key=lambda event: event.cycle)
        self.summaries = []
        self.stream = []
        self.offered = []
        self.offered_now = []
        self.model_queue = True
        self.exports = []
        self.final_from = 0
        self.errors = [0] * ERR_CLASSES
        self.data_packets = 0
        self.flow_control_packets = 0
        self.hit_counts = [0] * config.filter_count
        self.credit_checks = []
        self.floating = []
        self.base_writes = []
        self.base_epoch = 0
        self.above_half = []
        self.next_cycle = None
        self.reset_prt_state(0)

    # Prt-domain state
    def reset_prt_state(self, cycle):
        self.blocks_seen = [0] * 16
        self.held = {}
        self.valid_from = cycle
        self.in_packet = False
        self.packet_lanes = []
        self.packet_kind = None
        self.packet_first_word = 0
        self.packet_broken = False
        self.occupancy = 0
        self.loss_pending = False
        self.boundary_due = False
        self.lost = 0
        self.next_cycle = cycle

    def reset_configuration(self):
        """Port-domain registers return to their reset values."""
        self.config.qp_base = 0
        self.config.filters = []

    def reset_counters(self):
        self.errors = [0] * ERR_CLASSES
        self.data_packets = 0
        self.flow_control_packets = 0
        self.hit_counts = [0] * self.config.filter_count

    def mark_optional(self, first_cycle, last_cycle, flags=FLAG_OPTIONAL):
        """Summaries of packets that end in this span may be absent."""
        for summary in self.offered:
            if first_cycle <= summary.last_word <= last_cycle:
                summary.flags |= flags

    # QP_BASE writes
    def write_qp_base(self, value, cycle):
        """QP_BASE takes value at the edge that starts this cycle of the model.

        The summaries offered up to cycle + 1 carry the old base, no restart
        happens in cycle and cycle + 1, and the writer enters loss mode at
        cycle + 2, so that one loss summary lies between the two bases. Call
        it before the model runs that cycle. A cycle before the first word
        places the loss summary ahead of the traffic. In a run whose queue is
        not modelled the loss summary is placed at cycle + 2 with
        FLAG_BOUNDARY, and drops are not counted.
        """
        if self.next_cycle is not None and cycle < self.next_cycle:
            if self.next_cycle == 0 and not self.summaries and not self.offered:
                self.next_cycle = cycle
            else:
                raise ValueError("QP_BASE write at cycle %d, model already at %d" % (cycle, self.next_cycle))
        self.base_writes.append((cycle, value))
        self.base_writes.sort(key=lambda write: write[0])

    def buffer_above_half(self, first, last):
        """The crossing buffer holds more than half its entries from first to last, so no restart."""
        self.above_half.append((first, last))

    def base_event(self, cycle, offset):
        return any(write_cycle + offset == cycle for write_cycle, _ in self.base_writes)

    def apply_base(self, cycle):
        for write_cycle, value in self.base_writes:
            if write_cycle + 2 == cycle:
                self.config.qp_base = value
                self.base_epoch += 1

    # Summary queue
    def offer(self, summary):
        summary.qp_base = self.config.qp_base
        summary.base_epoch = self.base_epoch
        self.offered.append(summary)
        self.offered_now.append(summary)

    def queue_step(self, cycle):
        """Two-entry queue that writes one summary a cycle into the crossing buffer.

        After a drop or a QP_BASE write the writer drops every summary until
        the queue is empty, the buffer at most half full and fewer than two
        summaries are offered, and then writes the loss summary first. The
        model takes the buffer as never full and at most half full outside
        the spans given to buffer_above_half.
        """
        offered = self.offered_now
        self.offered_now = []
        self.next_cycle = cycle + 1
        word = max(cycle, 0)
        if not self.model_queue:
            if self.base_event(cycle, 2):
                value = layout_g(0, 0, 0, 0, 0, KIND_LOSS, 0, 0)
                loss = Summary(value, word, word, FLAG_BOUNDARY, note="loss")
                loss.base_epoch = self.base_epoch
                self.summaries.append(loss)
            self.summaries.extend(offered)
            return
        half_empty = not any(first <= cycle <= last for first, last in self.above_half)
        blocked = self.base_event(cycle, 0) or self.base_event(cycle, 1)
        restart = (self.loss_pending and self.occupancy == 0 and half_empty and len(offered) < 2
                   and not blocked)
        dropped = 0
        if restart:
            value = layout_g(0, 0, 0, min(self.lost, 0xFFFFFF), 0, KIND_LOSS, 0, 0)
            loss = Summary(value, word, word, FLAG_BOUNDARY if self.boundary_due else 0, note="loss")
            loss.base_epoch = self.base_epoch
            self.boundary_due = False
            self.summaries.append(loss)
            self.stream.append((loss, "loss"))
            self.summaries.extend(offered)
            self.occupancy = len(offered) + 1
            self.lost = 0
        elif self.loss_pending:
            dropped = len(offered)
            if self.occupancy > 0:
                self.occupancy -= 1
        else:
            if self.occupancy > 0:
                self.occupancy -= 1
            accepted = offered[:2 - self.occupancy]
            self.summaries.extend(accepted)
            self.occupancy += len(accepted)
            dropped = len(offered) - len(accepted)
        for index, summary in enumerate(offered):
            fate = "dropped" if index >= len(offered) - dropped else "written"
            if fate == "dropped":
                summary.note = fate
            self.stream.append((summary, fate))
        self.lost += dropped
        self.errors[ERR_LOSS] += dropped
        if self.base_event(cycle, 1):
            self.boundary_due = True
        if dropped or self.base_event(cycle, 1):
            self.loss_pending = True
        elif restart:
            self.loss_pending = False

    def idle_until(self, cycle):
        """Run the writer through cycles without a word, up to the one before cycle."""
        if self.next_cycle is None:
            self.next_cycle = cycle
        while self.next_cycle < cycle:
            busy = (self.loss_pending or self.occupancy
                    or any(self.next_cycle <= write + 2 for write, _ in self.base_writes))
            if not busy:
                self.next_cycle = cycle
                break
            self.apply_base(self.next_cycle)
            self.queue_step(self.next_cycle)

    # Delineation
    def word(self, word, cycle):
        """One PCS word. A broken packet stays open, with its lanes idle, up to its end marker."""
        self.idle_until(cycle)
        self.apply_base(cycle)
        self.parse_word(word, cycle)
        self.queue_step(cycle)

    def finish(self, cycle):
        """Idle words after the last one, so that a pending loss summary is written."""
        self.idle_until(cycle)

    def parse_word(self, word, cycle):
        if not word.valid:
            return
        delineation_error = False
        touching = 1 if (self.in_packet and self.packet_kind == "data" and not self.packet_broken) else 0
        for lane in range(ib.LANES_PER_WORD):
            sop = (word.sop >> lane) & 1
            eop = (word.eop >> lane) & 1
            link = (word.link >> lane) & 1
            value = word.lane_bytes(lane)
            if sop:
                if self.in_packet and not self.packet_broken:
                    delineation_error = True
                self.in_packet = True
                self.packet_kind = "link" if link else "data"
                self.packet_lanes = []
                self.packet_first_word = cycle
                self.packet_broken = False
                if self.packet_kind == "data":
                    if touching >= 2:
                        delineation_error = True
                        self.packet_broken = True
                    else:
                        touching += 1
            if not self.in_packet:
                if eop:
                    delineation_error = True
                continue
            if self.packet_broken:
                if eop:
                    self.in_packet = False
                continue
            if self.packet_kind == "data" and link:
                delineation_error = True
                self.packet_broken = True
                if eop:
                    self.in_packet = False
                continue
            if self.packet_kind == "link":
                index = len(self.packet_lanes)
                if (index == 0 and eop) or (index == 1 and (not eop or not link)):
                    delineation_error = True
                    self.packet_broken = True
                    if eop:
                        self.in_packet = False
                    continue
            self.packet_lanes.append(value)
            if eop:
                self.in_packet = False
                data = b"".join(self.packet_lanes)
                if self.packet_kind == "link":
                    self.flow_control(data, self.packet_first_word, cycle)
                else:
                    self.data_packet(data, self.packet_first_word, cycle)
        if delineation_error:
            self.errors[ERR_DELINEATION] += 1

    # Data packets
    def data_packet(self, data, first_word, cycle):
        config = self.config
        lanes = len(data) // 4
        self.data_packets += 1
        covered = data[:4 * (lanes - 2)]
        icrc_bytes = data[4 * (lanes - 2):4 * (lanes - 1)]
        vcrc_bytes = data[4 * (lanes - 1):4 * (lanes - 1) + 2]
        icrc_ok = ib.crc32(ib.icrc_mask(covered) + icrc_bytes) == ib.ICRC_RESIDUE
        vcrc_ok = ib.crc16(covered + icrc_bytes) == int.from_bytes(vcrc_bytes, "little")

        vl = data[0] >> 4
        lver = data[0] & 0xF
        lnh = data[1] & 0x3
        dlid = int.from_bytes(data[2:4], "big")
        pktlen = ((data[4] & 0x7) << 8) | data[5]
        slid = int.from_bytes(data[6:8], "big")
        bth = 48 if lnh == ib.LNH_GLOBAL else 8
        header = data[bth:bth + 12].ljust(12, b"\x00")
        opcode = header[0]
        tver = header[1] & 0xF
        destqp = int.from_bytes(header[5:8], "big")
        psn = int.from_bytes(header[9:12], "big")
        extension = bth + 12
        syndrome = 0
        dmalen = 0
        if ib.has_aeth(opcode):
            syndrome = data[extension] if extension < len(data) else 0
            extension += 4
        if ib.has_reth(opcode):
            dmalen = int.from_bytes(data[extension + 12:extension + 16], "big")
            extension += 16
        fits = extension + 4 <= 4 * pktlen
        length_ok = lanes == pktlen + 1 and fits
        header_ok = lver == 0 and lnh in (ib.LNH_LOCAL, ib.LNH_GLOBAL) and tver == 0

        error = ERR_NONE
        if not icrc_ok:
            error = ERR_ICRC
        elif not vcrc_ok:
            error = ERR_VCRC
        elif not length_ok:
            error = ERR_LENGTH
        elif not header_ok:
            error = ERR_HEADER

        # credits
        good = icrc_ok and vcrc_ok and length_ok
        if not header_ok and not config.header_error_counts_blocks:
            good = False
        if good and vl != ib.VL_MANAGEMENT:
            after = (self.blocks_seen[vl] + ib.blocks(pktlen)) % MODULO
            if config.credit_summaries:
                self.held_check(vl, after, cycle)
                self.blocks_seen[vl] = after
            else:
                over = self.credit_over(vl, after, cycle)
                if over and error == ERR_NONE:
                    error = ERR_CREDIT
                if not over or config.credit_error_counts_blocks:
                    self.blocks_seen[vl] = after

        # filters
        key = filter_key(dlid, slid, opcode, destqp)
        hits = 0
        for index, entry in enumerate(config.filter_list()):
            if entry.hit(key):
                hits |= 1 << index
                self.hit_counts[index] += 1

        k = (destqp - config.qp_base) % (1 << 24)
        tracked = k < 1024 and ib.is_rc(opcode) and error == ERR_NONE
        if error != ERR_NONE:
            self.errors[error] += 1
        if tracked and opcode == ib.RC_READ_REQUEST:
            value = layout_r(k, psn, hits, read_length(dmalen))
        else:
            if not ib.has_aeth(opcode):
                syndrome = 0
            value = layout_g(1 if tracked else 0, k, opcode, psn, hits,
                             KIND_DATA, error, syndrome)
        flags = 0 if fits else FLAG_LOOSE
        self.offer(Summary(value, first_word, cycle, flags))

    def limit_states(self, vl, sure_by, possible_by):
        """Imported limits that a VL may hold at one time, the sure one first.

        An import counts for sure when its handshake starts by sure_by, and
        may count when it starts by possible_by. None stands for no valid limit.
        """
        timeline = []
        for event in self.imports:
            if event.vl == vl and event.earliest >= self.valid_from:
                timeline.append((event.earliest, event.latest, event.fccl))
        for event in self.alive_events:
            if not event.alive and event.cycle >= self.valid_from:
                timeline.append((event.cycle, event.cycle, None))
        timeline.sort(key=lambda entry: entry[0])
        state = None
        possible = []
        band = self.config.alive_band
        for earliest, latest, value in timeline:
            if value is None and abs(earliest - sure_by) <= band:
                raise AmbiguousCase("credit check at %d next to an alive edge" % sure_by)
            if latest <= sure_by and not possible:
                state = value
            elif value is None and earliest <= sure_by:
                state = None
                possible = []
            elif earliest <= possible_by:
                possible.append(value)
        return [state] + possible

    def over_limit(self, vl, after, limit):
        if limit is None:
            return None
        distance = (after - limit) % MODULO
        if distance in (0, 1, 2047, 2048, 2049, MODULO - 1):
            raise AmbiguousCase("VL %d at %d against limit %d" % (vl, after, limit))
        return 1 <= distance < 2048

    def credit_over(self, vl, after, cycle):
        """Credit check with the data packet's own summary carrying the error."""
        config = self.config
        states = self.limit_states(vl, cycle + config.credit_sure_lead,
                                   cycle + config.credit_window_max)
        outcomes = set(bool(self.over_limit(vl, after, limit)) for limit in states)
        if len(outcomes) > 1:
            raise AmbiguousCase("credit outcome at cycle %d depends on import timing" % cycle)
        over = outcomes.pop()
        self.credit_checks.append((cycle, vl, after, states[0], over))
        return over

    def held_check(self, vl, after, cycle):
        """Credit check reported by a summary of its own when the hold window ends."""
        config = self.config
        held = self.held.get(vl)
        now = self.limit_states(vl, cycle + config.credit_sure_lead, cycle + config.check_delay)
        over_now = set(bool(self.over_limit(vl, after, limit)) for limit in now)
        if len(over_now) > 1:
            raise AmbiguousCase("credit check at cycle %d depends on import timing" % cycle)
        over_now = over_now.pop()
        if held is not None:
            if cycle <= held + config.window_first:
                return
            if cycle <= held + config.window_last:
                if over_now:
                    raise AmbiguousCase("over-limit packet at %d may fall in a window" % cycle)
                return
            self.held[vl] = None
        if not over_now:
            return
        self.held[vl] = cycle
        first = cycle + config.window_first
        last = cycle + config.window_last
        states = self.limit_states(vl, first - config.import_transfer, last)
        ends = set()
        for limit in states:
            over = self.over_limit(vl, after, limit)
            ends.add(limit if over else None)
        if len(ends) > 1:
            raise AmbiguousCase("credit window of cycle %d ends undecided" % cycle)
        limit = ends.pop()
        if limit is None:
            return
        self.errors[ERR_CREDIT] += 1
        value = layout_g(0, 0, vl, (limit << 12) | after, 0, KIND_FLOW_CONTROL, ERR_CREDIT, 0)
        self.floating.append(Summary(value, first, last, FLAG_FLOAT))

    # Flow-control packets
    def flow_control(self, data, first_word, cycle):
        config = self.config
        self.flow_control_packets += 1
        head = int.from_bytes(data[0:4], "big")
        op = head >> 28
        fctbs = (head >> 16) & 0xFFF
        vl = (head >> 12) & 0xF
        fccl = head & 0xFFF
        lpcrc = int.from_bytes(data[4:6], "little")
        error = ERR_NONE
        if ib.crc16(data[0:4]) != lpcrc or op not in (ib.FC_OP_NORMAL, ib.FC_OP_INIT):
            error = ERR_LPCRC
        elif vl == ib.VL_MANAGEMENT:
            pass
        elif op == ib.FC_OP_INIT and config.init_sets_blocks:
            self.blocks_seen[vl] = fctbs
        elif fctbs != self.blocks_seen[vl]:
            error = ERR_FCTBS
            if config.fctbs_resync:
                self.blocks_seen[vl] = fctbs
        if error == ERR_NONE or (error == ERR_FCTBS and config.export_on_fctbs_error):
            if vl != ib.VL_MANAGEMENT:
                self.exports.append((vl, fccl, cycle))
        if error != ERR_NONE:
            self.errors[error] += 1
            value = layout_g(0, 0, (op << 4) | vl, (fccl << 12) | fctbs, 0,
                             KIND_FLOW_CONTROL, error, 0)
            self.offer(Summary(value, first_word, cycle))

    # Results
    def final_exports(self):
        final = {}
        for vl, fccl, _ in self.exports[self.final_from:]:
            final[vl] = fccl
        return final

    def run(self, words, start_cycle=0):
        for index, word in enumerate(words):
            self.word(word, start_cycle + index)
