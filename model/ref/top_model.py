# Rosendale-LTC top reference model

from dataclasses import dataclass, field

import copy

import ibpkt as ib
import port_model as pm

PSN_MODULO = 1 << 24
PSN_WINDOW = 1 << 23
CONNECTIONS = 1024

# Summary kinds and error classes
KIND_DATA = 0
KIND_FLOW_CONTROL = 1
KIND_LOSS = 2
ERR_NONE = 0
ERR_LOSS = 9

# Checker flags
FLAG_DUPLICATE = "duplicate"
FLAG_GAP = "gap"
FLAG_NAK_RETRY = "nak_retry"
FLAG_READ_ORDER = "read_order"
FLAGS = (FLAG_DUPLICATE, FLAG_GAP, FLAG_NAK_RETRY, FLAG_READ_ORDER)

# A read request in layout G carries no length, so only layout R tracks one
REQUESTS = frozenset(list(range(0x00, 0x0C)) + [0x13, 0x14, 0x16, 0x17])
ACKNOWLEDGES = frozenset((ib.RC_ACKNOWLEDGE, ib.RC_ATOMIC_ACKNOWLEDGE))
OPENING_RESPONSES = frozenset((ib.RC_READ_RESPONSE_FIRST, ib.RC_READ_RESPONSE_ONLY))
READ_RESPONSES = frozenset((
    ib.RC_READ_RESPONSE_FIRST,
    ib.RC_READ_RESPONSE_MIDDLE,
    ib.RC_READ_RESPONSE_LAST,
    ib.RC_READ_RESPONSE_ONLY,
))
RETRY_LIMIT = 255
MTU_CODE_LIMIT = 4

# Operations on an entry
OP_REQUEST = "request"
OP_ACK = "ack"
OP_NAK = "nak"
OP_READ_RESPONSE = "read_response"


class AmbiguousCase(Exception):
    """Stimulus whose outcome depends on an order that the bench cannot fix."""


def psn_distance(low, high):
    return (high - low) % PSN_MODULO


def psn_add(psn, count):
    return (psn + count) % PSN_MODULO


def ahead(psn, reference):
    return 1 <= psn_distance(reference, psn) < PSN_WINDOW


def behind(psn, reference):
    return psn_distance(reference, psn) >= PSN_WINDOW


@dataclass
class Summary:
    """A summary as the checker reads it."""
    value: int
    layout_r: bool = False
    tracked: bool = False
    k: int = 0
    opcode: int = 0
    psn: int = 0
    hits: int = 0
    kind: int = KIND_DATA
    error: int = ERR_NONE
    syndrome: int = 0
    length: int = 0


def decode(value):
    if value >> 63:
        return Summary(value, layout_r=True, tracked=True,
                       k=(value >> 53) & 0x3FF,
                       opcode=ib.RC_READ_REQUEST,
                       psn=(value >> 29) & 0xFFFFFF,
                       hits=(value >> 23) & 0x3F,
                       length=value & 0x7FFFFF)
    return Summary(value, tracked=bool((value >> 62) & 1),
                   k=(value >> 52) & 0x3FF,
                   opcode=(value >> 44) & 0xFF,
                   psn=(value >> 20) & 0xFFFFFF,
                   hits=(value >> 14) & 0x3F,
                   kind=(value >> 12) & 3,
                   error=(value >> 8) & 0xF,
                   syndrome=value & 0xFF)


def is_ack(syndrome):
    return (syndrome >> 5) == 0b000


def is_retry_nak(syndrome):
    """RNR NAK, or NAK for a PSN sequence error."""
    return (syndrome >> 5) == 0b001 or syndrome == 0x60


def response_count(length, code):
    """Read responses of a layout R length field at a path-MTU code."""
    return (length >> min(code, MTU_CODE_LIMIT)) + 1


@dataclass
class Entry:
    """One QP of one side: the responder's and the requester's fields."""
    expected_known: bool = False
    expected: int = 0
    unacknowledged_known: bool = False
    unacknowledged: int = 0
    retries: int = 0
    response_open: bool = False
    mtu: int = 0


@dataclass
class Flag:
    link: int
    lane: int
    k: int
    name: str
    retries: int = 0


class Checker:
    """Queue-pair checker of one link.

    Lane d carries what side d sends, so a tracked summary on lane d names a
    QP of side 1 - d and updates entry (1 - d, k).
    """

    def __init__(self, link, mtu_default=0):
        self.link = link
        self.mtu_default = mtu_default
        self.counts = {"updates": 0, "discarded": 0, "untracked": 0}
        for name in FLAGS:
            self.counts[name] = 0
        self.clear()

    def clear(self):
        """Empty every entry with the default path-MTU code."""
        self.table = {}
        for side in range(2):
            for k in range(CONNECTIONS):
                self.table[(side, k)] = Entry(mtu=self.mtu_default)
        self.refreshing = [False, False]
        self.owed = [False, False]

    def restart(self, side):
        """Empty one side's entries and keep their path-MTU codes."""
        for k in range(CONNECTIONS):
            self.table[(side, k)] = Entry(mtu=self.table[(side, k)].mtu)

    # The length of a refresh pass depends on the traffic, so the model
    # knows that one runs only where the bench marks its start and end.
    # Elsewhere every loss restarts its side at once.
    def loss(self, lane):
        """A loss on lane restarts side 1 - lane, or is owed while that side's
        refresh pass runs, with the lane's flags held back until it ends."""
        if self.refreshing[lane]:
            self.owed[lane] = True
        else:
            self.restart(1 - lane)

    def refresh_started(self, lane):
        self.refreshing[lane] = True

    def refresh_ended(self, lane):
        """The pass ends. An owed restart then starts the next pass at once."""
        if self.owed[lane]:
            self.owed[lane] = False
            self.restart(1 - lane)
        else:
            self.refreshing[lane] = False

    def fork(self, lane):
        """A copy for trials of one lane's summaries, which reach only side 1 - lane."""
        twin = copy.copy(self)
        twin.counts = dict(self.counts)
        twin.refreshing = list(self.refreshing)
        twin.owed = list(self.owed)
        twin.table = dict(self.table)
        for k in range(CONNECTIONS):
            twin.table[(1 - lane, k)] = copy.copy(self.table[(1 - lane, k)])
        return twin

    def set_mtu(self, side, k, code):
        self.table[(side, k)].mtu = code & 7

    @staticmethod
    def operation(summary):
        """The operation of a summary, or None when it leaves the table alone."""
        if summary.layout_r:
            return OP_REQUEST
        if not summary.tracked or summary.kind != KIND_DATA:
            return None
        if summary.opcode in REQUESTS:
            return OP_REQUEST
        if summary.opcode in READ_RESPONSES:
            return OP_READ_RESPONSE
        if summary.opcode in ACKNOWLEDGES:
            if is_ack(summary.syndrome):
                return OP_ACK
            if is_retry_nak(summary.syndrome):
                return OP_NAK
        return None

    def flag(self, lane, k, name, flags):
        if self.owed[lane] and name != FLAG_NAK_RETRY:
            return
        self.counts[name] += 1
        flags.append(Flag(self.link, lane, k, name))

    def request(self, lane, summary, entry, flags):
        """Responder's fields: the expected PSN."""
        count = 1
        if summary.layout_r:
            count = response_count(summary.length, entry.mtu)
        psn = summary.psn
        if entry.expected_known and behind(psn, entry.expected):
            self.flag(lane, summary.k, FLAG_DUPLICATE, flags)
            return
        if entry.expected_known and ahead(psn, entry.expected):
            self.flag(lane, summary.k, FLAG_GAP, flags)
        entry.expected = psn_add(psn, count)
        entry.expected_known = True

    def response(self, lane, operation, summary, entry, flags):
        """Requester's fields: the oldest unacknowledged PSN, the open read
        response and the retry count."""
        psn = summary.psn
        known = entry.unacknowledged_known
        taken = not known or not behind(psn, entry.unacknowledged)
        if operation == OP_NAK:
            self.flag(lane, summary.k, FLAG_NAK_RETRY, flags)
            entry.retries = min(entry.retries + 1, RETRY_LIMIT)
        if not taken:
            return
        if operation == OP_READ_RESPONSE and known:
            if summary.opcode in OPENING_RESPONSES:
                wrong = entry.response_open
            else:
                wrong = not entry.response_open or psn != entry.unacknowledged
            if wrong:
                self.flag(lane, summary.k, FLAG_READ_ORDER, flags)
        entry.unacknowledged = psn if operation == OP_NAK else psn_add(psn, 1)
        entry.unacknowledged_known = True
        entry.response_open = summary.opcode in (ib.RC_READ_RESPONSE_FIRST,
                                                 ib.RC_READ_RESPONSE_MIDDLE)

    def summary(self, lane, value, clearing=False):
        """Check one summary from lane 0 or 1; returns the flags it raises."""
        flags = []
        summary = decode(value)
        operation = self.operation(summary)
        if operation is None:
            self.counts["untracked"] += 1
            if not summary.layout_r and summary.kind == KIND_LOSS and not clearing:
                self.loss(lane)
            return flags
        if clearing:
            self.counts["discarded"] += 1
            return flags
        self.counts["updates"] += 1
        entry = self.table[(1 - lane, summary.k)]
        if operation == OP_REQUEST:
            self.request(lane, summary, entry, flags)
        else:
            self.response(lane, operation, summary, entry, flags)
        for flag in flags:
            flag.retries = entry.retries
        return flags


# Top register map (reg_addr[15:12] = 0)
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_MTU_DEFAULT = 0x003
REG_MTU_WRITE = 0x004
REG_SEQ_STATUS = 0x005
REG_RECORDS_DROPPED = 0x034
REG_RECORDS_WRITTEN = 0x035
ID_VALUE = 0x524C5443
DROPPED_VALUE = 0xDEAD0000

CONTROL_CLEAR_LINK0 = 1 << 0
CONTROL_CLEAR_LINK1 = 1 << 1
CONTROL_ARM = 1 << 8
STATUS_CORE_RESET = 1 << 0
STATUS_DROPPED = 1 << 16

COUNTER_INDEX = {"updates": 0, "discarded": 1, "untracked": 2,
                 FLAG_DUPLICATE: 3, FLAG_GAP: 4, FLAG_NAK_RETRY: 5,
                 FLAG_READ_ORDER: 6}

# Partition registers, seen at reg_addr[11:0] of block port + 1
PORT_ID = 0x000
PORT_ID_VALUE = 0x524C0100
PORT_CONTROL = 0x001
PORT_STATUS = 0x002
PORT_QP_BASE = 0x003
PORT_CONTROL_SNAPSHOT = 1 << 0
PORT_CONTROL_CLEAR = 1 << 1
PORT_STATUS_PRT_RESET = 1 << 0
PORT_STATUS_CORE_RESET = 1 << 1
PORT_STATUS_DROPPED = 1 << 8
PORT_LOSS_COUNT = 0x060
PORT_HITS = 0x040
PORT_ERRORS = 0x050
PORT_DATA_PACKETS = 0x050
PORT_FLOW_CONTROL_PACKETS = 0x05A
PORT_SUMMARIES_WRITTEN = 0x05B


def reg_seq_match(state):
    return 0x010 + 2 * state


def reg_seq_action(state):
    return 0x011 + 2 * state


def reg_link_counter(link, name):
    return 0x020 + 8 * link + COUNTER_INDEX[name]


def reg_port_summaries(port):
    return 0x030 + port


def port_reg(port, addr):
    return ((port + 1) << 12) | addr


def reg_port_filter(filter_index, word):
    """Filter registers: value low, value high, mask low, mask high."""
    return 0x010 + 4 * filter_index + word


def reg_port_filter_control(filter_index):
    """Bit 0 enables the filter."""
    return 0x030 + filter_index


def mtu_write_value(link, side, k, code):
    return (link << 20) | (side << 16) | ((k & 0x3FF) << 4) | (code & 7)


# Sequencer
EVENT_HIT = 0
EVENT_ERROR = {1: 6, 2: 7, 3: 8, 4: 9, 5: 10, 6: 11, 7: 12, 8: 13, 9: 14}
EVENT_LOSS = 14
EVENT_SUMMARY = 15
EVENT_FLAG = {FLAG_DUPLICATE: 16, FLAG_GAP: 17, FLAG_NAK_RETRY: 18,
              FLAG_READ_ORDER: 19}
FLAG_RESULT_BIT = {FLAG_DUPLICATE: 0, FLAG_GAP: 1, FLAG_NAK_RETRY: 2,
                   FLAG_READ_ORDER: 3}
STATES = 8


def summary_events(value):
    """Event vector bits 15:0 of a summary leaving the input stage."""
    summary = decode(value)
    vector = 1 << EVENT_SUMMARY
    vector |= summary.hits
    if not summary.layout_r:
        if summary.kind == KIND_LOSS:
            vector |= 1 << EVENT_LOSS
        if summary.error in EVENT_ERROR:
            vector |= 1 << EVENT_ERROR[summary.error]
    return vector


def flag_result(k, names, retries=0):
    value = ((retries & 0xFF) << 14) | ((k & 0x3FF) << 4)
    for name in names:
        value |= 1 << FLAG_RESULT_BIT[name]
    return value


@dataclass
class State:
    event_mask: int = 0
    port_mask: int = 0
    count: int = 0
    next_state: int = 0
    record: bool = False
    trigger: int = 0

    def match_value(self):
        return (self.event_mask & 0xFFFFF) | ((self.port_mask & 0xF) << 24)

    def action_value(self):
        return ((self.count & 0xFFFF) | ((self.next_state & 7) << 16)
                | ((1 if self.record else 0) << 20) | ((self.trigger & 0xF) << 24))


@dataclass
class Record:
    left: int
    entered: int
    check: bool
    port: int
    payload: int
    matches: int = 1
    dropped: bool = False

    def value(self):
        value = (self.left & 7) << 77
        value |= (self.entered & 7) << 74
        value |= (1 if self.check else 0) << 73
        value |= (self.port & 3) << 71
        value |= (self.matches & 0xF) << 67
        value |= (1 if self.dropped else 0) << 66
        value |= self.payload & ((1 << 64) - 1)
        return value


RECORD_TIMESTAMP_MASK = ((1 << 48) - 1) << 80
RECORD_DROPPED_MASK = 1 << 66
RECORD_MATCHES_MASK = 0xF << 67
RECORD_COMPARE_MASK = ((1 << 128) - 1) ^ RECORD_TIMESTAMP_MASK


class Sequencer:
    """Eight-state trigger sequencer, one event at a time."""

    def __init__(self):
        self.states = [State() for _ in range(STATES)]
        self.armed = False
        self.current = 0
        self.counted = 0
        self.trigger_values = []

    def configure(self, index, state):
        if not self.armed:
            self.states[index] = state

    def arm(self):
        if not self.armed:
            self.armed = True
            self.current = 0
            self.counted = 0
            self.trigger_values.append(self.states[0].trigger)

    def disarm(self):
        self.armed = False
        self.current = 0
        self.counted = 0

    def trigger(self):
        return self.states[self.current].trigger if self.armed else 0

    def matches(self, source, vector):
        state = self.states[self.current]
        return bool((state.port_mask >> (source & 3)) & 1
                    and vector & state.event_mask)

    def event(self, source, vector, payload):
        """Take one event; returns the record that it writes, or None."""
        if not self.armed or not self.matches(source, vector):
            return None
        state = self.states[self.current]
        self.counted += 1
        if self.counted < max(state.count, 1):
            return None
        left = self.current
        self.current = state.next_state
        self.counted = 0
        self.trigger_values.append(self.states[self.current].trigger)
        if not state.record:
            return None
        return Record(left, self.current, source >= 4, source & 3, payload)


# Whole top
PORT_PERIOD_NS = 0.941176

# The time from a packet's last word at the PCS pins to its summary at the
# checker's input stage is only estimated here. It orders the events of one
# phase, and a phase whose outcome would change with a few nanoseconds of
# error is refused.
SUMMARY_LATENCY_NS = 16.0
ORDER_MARGIN_NS = 40.0
LOOP_MARGIN_NS = 8.0

# State of a partition model that a copy for a trial does not need
PORT_HISTORY = ("summaries", "stream", "offered", "credit_checks", "floating", "exports")

# Worst-case FCCL delay from a flow-control packet's last word to the
# partner's limit, in port cycles, and the drift of two port clocks started
# together, which differ by about a picosecond a cycle
FCCL_DELAY = 175
CYCLE_SLIP = 4


@dataclass
class Segment:
    """PCS words that one port plays from its cycle first on."""
    port: int
    first: int
    words: list


class TopModel:
    """Expected summaries, flags, records and counters of rltc_top."""

    def __init__(self, port_configs, name="top"):
        self.name = name
        self.ports = [pm.PortModel(config) for config in port_configs]
        self.checkers = [Checker(0), Checker(1)]
        self.sequencer = Sequencer()
        self.summaries = [0] * 4
        self.records = []
        self.records_written = 0
        self.records_dropped = 0
        self.port_cycles = [0] * 4
        self.exports_taken = [0] * 4

    def core_reset(self):
        """The core domain's state and counters return to their reset values."""
        self.checkers = [Checker(0), Checker(1)]
        self.sequencer = Sequencer()
        self.summaries = [0] * 4
        self.records_written = 0
        self.records_dropped = 0

    def import_limit(self, port, cycle, vl, fccl):
        """The partner's FCCL is in force from this port cycle on."""
        model = self.ports[port]
        model.imports.append(pm.ImportEvent(cycle, cycle, vl, fccl))
        model.imports.sort(key=lambda event: event.earliest)

    def run_port(self, segment, playing):
        """Run one partition and pass its new FCCL exports to its partner.

        A partner that plays in the same phase imports a limit within the
        worst-case FCCL delay after the export, counted in its own cycles from
        the common start of both segments. A partner that does not play
        imports it at the start of its next segment.
        """
        port = segment.port
        model = self.ports[port]
        model.run(segment.words, start_cycle=segment.first)
        self.port_cycles[port] = segment.first + len(segment.words)
        exports = model.exports[self.exports_taken[port]:]
        self.exports_taken[port] = len(model.exports)
        partner = port ^ 1
        for vl, fccl, cycle in exports:
            if partner in playing:
                other = playing[partner]
                if other.first < self.port_cycles[partner]:
                    raise AmbiguousCase("%s: port %d exports after port %d has run"
                                        % (self.name, port, partner))
                earliest = other.first + cycle - segment.first - CYCLE_SLIP
                latest = earliest + 2 * CYCLE_SLIP + FCCL_DELAY
                model_partner = self.ports[partner]
                model_partner.imports.append(pm.ImportEvent(earliest, latest, vl, fccl))
                model_partner.imports.sort(key=lambda event: event.earliest)
            else:
                self.import_limit(partner, self.port_cycles[partner], vl, fccl)

    @staticmethod
    def exporters_first(segments):
        """Order segments so that a port with link packets runs before its partner."""
        def links(segment):
            return any(word.link for word in segment.words)
        ordered = sorted(segments, key=lambda segment: 0 if links(segment) else 1)
        ports = {segment.port: segment for segment in segments}
        for segment in segments:
            partner = ports.get(segment.port ^ 1)
            if partner is not None and links(segment) and links(partner):
                raise AmbiguousCase("ports %d and %d both send link packets in one phase"
                                    % (segment.port, partner.port))
        return ordered

    def skip(self, segments):
        """Run the partitions over words whose outcome at the top is uncertain."""
        playing = {segment.port: segment for segment in segments}
        for segment in self.exporters_first(segments):
            self.run_port(segment, playing)

    def segment_summaries(self, segment, playing=()):
        """Summaries of one segment with their estimated arrival times.

        A credit error summary leaves at an uncertain point of its window, so
        no other summary of that port that raises an event besides "every
        summary" may arrive near the window.
        """
        model = self.ports[segment.port]
        before = len(model.summaries)
        floating_before = len(model.floating)
        self.run_port(segment, playing)
        out = []
        for summary in model.summaries[before:]:
            offset = summary.last_word - segment.first
            out.append((offset * PORT_PERIOD_NS + SUMMARY_LATENCY_NS, summary.value))
        end = segment.first + len(segment.words)
        for summary in model.floating[floating_before:]:
            if summary.last_word >= end:
                raise AmbiguousCase("%s: port %d credit window ends after its segment"
                                    % (self.name, segment.port))
            for other in model.summaries[before:]:
                if summary_events(other.value) == 1 << EVENT_SUMMARY:
                    continue
                if summary.first_word - 40 <= other.last_word <= summary.last_word + 40:
                    raise AmbiguousCase("%s: port %d summary inside a credit window"
                                        % (self.name, segment.port))
            offset = summary.first_word - segment.first
            out.append((offset * PORT_PERIOD_NS + SUMMARY_LATENCY_NS, summary.value))
        out.sort(key=lambda item: item[0])
        return out

    def phase(self, segments, writes=()):
        """Step the checkers and the sequencer through segments played together.

        writes holds QP_BASE writes made while the segments play, each as
        (port, value, first, last): the write lands in one of the cycles
        first to last of its port's segment, and the outcome must not depend
        on which.
        """
        playing = {segment.port: segment for segment in segments}
        for port, value, first, last in writes:
            segment = playing[port]
            self.check_write_window(segment, value, first, last)
            self.ports[port].write_qp_base(value, segment.first + (first + last) // 2)
        timeline = []
        for segment in self.exporters_first(segments):
            ready = 0.0
            for arrival, value in self.segment_summaries(segment, playing):
                time = max(arrival, ready)
                ready = time + 1.0
                timeline.append((time, segment.port, value))
        self.check_losses(timeline)
        self.check_lane_order(timeline)
        self.step(timeline)

    def write_qp_base(self, port, value, cycle):
        """A QP_BASE write while the port plays nothing, at a cycle of its
        model after its last word. The loss summary reaches the checker at
        once, and the port's next segment may start at cycle + 3."""
        model = self.ports[port]
        before = len(model.summaries)
        model.write_qp_base(value, cycle)
        model.finish(cycle + 3)
        self.port_cycles[port] = cycle + 3
        self.step([(0.0, port, summary.value) for summary in model.summaries[before:]])

    def fork_port(self, port):
        """A copy of a partition model without the summaries that it has written."""
        model = self.ports[port]
        history = {name: getattr(model, name) for name in PORT_HISTORY}
        for name in history:
            setattr(model, name, [])
        try:
            twin = copy.deepcopy(model)
        finally:
            for name, value in history.items():
                setattr(model, name, value)
        return twin

    def check_write_window(self, segment, value, first, last):
        """Refuse a QP_BASE write whose checker flags, counts, table or
        records change with the cycle in which it lands.

        Each lane owns the side that its summaries reach, so the written
        port's summaries alone decide it. Every cycle of the window is tried
        on copies of the partition, the checker and the sequencer. Each
        trial runs the partition model from the window's start to a few
        cycles past its end, where every trial must have left loss mode with
        the same queue, and all trials share the summaries after that.
        Trials that give the checker the same summaries are checked once.
        """
        port = segment.port
        lane = port % 2
        join = last + 8
        if first < 0 or join > len(segment.words):
            raise ValueError("%s: port %d QP_BASE write outside its segment" % (self.name, port))
        prefix = self.fork_port(port)
        prefix.run(segment.words[:first], start_cycle=segment.first)
        outcome = None
        shared = None
        tried = set()
        for cycle in range(first, last + 1):
            twin = copy.deepcopy(prefix)
            twin.write_qp_base(value, segment.first + cycle)
            twin.run(segment.words[first:join], start_cycle=segment.first + first)
            state = (twin.occupancy, twin.loss_pending, twin.lost, twin.config.qp_base)
            if shared is None:
                shared = (state, self.tail(twin, segment, join))
            elif state != shared[0]:
                raise AmbiguousCase("%s: port %d is still in loss mode after its QP_BASE write"
                                    % (self.name, port))
            values = [summary.value for summary in twin.summaries] + shared[1]
            key = (tuple(values), twin.errors[pm.ERR_LOSS])
            if key in tried:
                continue
            tried.add(key)
            checker = self.checkers[port // 2].fork(lane)
            flags = []
            events = []
            for value_in in values:
                events.append((port, summary_events(value_in), value_in))
                for flag in checker.summary(lane, value_in):
                    flags.append((flag.k, flag.name, flag.retries))
                    events.append((4 + port, 1 << EVENT_FLAG[flag.name],
                                   flag_result(flag.k, [flag.name], flag.retries)))
            sequencer = copy.deepcopy(self.sequencer)
            records = []
            for source, vector, payload in events:
                record = sequencer.event(source, vector, payload)
                if record is not None:
                    records.append(record.value())
            table = [checker.table[(1 - lane, k)] for k in range(CONNECTIONS)]
            result = (flags, checker.counts, table, records, sequencer.current,
                      len(values), twin.errors[pm.ERR_LOSS])
            if outcome is None:
                outcome = result
            elif result != outcome:
                raise AmbiguousCase("%s: port %d QP_BASE write changes the outcome at cycle %d"
                                    % (self.name, port, cycle))

    @staticmethod
    def tail(model, segment, join):
        """Summary values of the segment's words from join on."""
        twin = copy.deepcopy(model)
        before = len(twin.summaries)
        twin.run(segment.words[join:], start_cycle=segment.first + join)
        return [summary.value for summary in twin.summaries[before:]]

    def step(self, timeline):
        """Take summaries at their estimated times into the checkers and the sequencer."""
        timeline.sort(key=lambda item: (item[0], item[1]))
        events = []
        for time, port, value in timeline:
            link = port // 2
            self.summaries[port] += 1
            flags = self.checkers[link].summary(port % 2, value)
            events.append((time, port, summary_events(value), value))
            for flag in flags:
                events.append((time + 3.0, 4 + 2 * link + flag.lane,
                               1 << EVENT_FLAG[flag.name],
                               flag_result(flag.k, [flag.name], flag.retries)))
        events.sort(key=lambda item: (item[0], item[1]))
        self.run_sequencer(events)

    def check_losses(self, timeline):
        """Refuse a second loss on one port within a phase.

        A second loss that comes while its side's refresh pass runs holds back
        that side's flags for a time that the bench cannot fix.
        """
        ports = [port for _, port, value in timeline
                 if not value >> 63 and decode(value).kind == KIND_LOSS]
        for port in set(ports):
            if ports.count(port) > 1:
                raise AmbiguousCase("%s: port %d loses summaries twice in one phase"
                                    % (self.name, port))

    def check_lane_order(self, timeline):
        """Check that the outcome does not change with either lane of a link
        ahead by the ordering margin, as it must when each lane owns its
        entries."""
        links = [link for link in range(2)
                 if {2 * link, 2 * link + 1} <= {port for _, port, _ in timeline}]
        if not links:
            return
        outcomes = []
        for shift in (-ORDER_MARGIN_NS, ORDER_MARGIN_NS):
            shifted = sorted(((time + (shift if port % 2 else 0.0), port, value)
                              for time, port, value in timeline),
                             key=lambda item: (item[0], item[1]))
            trial = copy.deepcopy(self.checkers)
            flags = []
            for _, port, value in shifted:
                flags.extend((port, flag.k, flag.name, flag.retries)
                             for flag in trial[port // 2].summary(port % 2, value))
            outcomes.append((sorted(flags), [checker.counts for checker in trial],
                             [checker.table for checker in trial]))
        if outcomes[0] != outcomes[1]:
            raise AmbiguousCase("%s: outcome depends on the order of the lanes" % self.name)

    def run_sequencer(self, events):
        sequencer = self.sequencer
        for index, (_, source, vector, payload) in enumerate(events):
            before = sequencer.current
            state = sequencer.states[before]
            matched = sequencer.armed and sequencer.matches(source, vector)
            record = sequencer.event(source, vector, payload)
            if not matched or sequencer.counted != 0:
                continue

            # Records of a state that records every event of several ports
            # keep the order of their source only.
            loop = state.next_state == before and state.count <= 1
            self.check_competition(events, index, state, loop)
            if record is not None:
                self.records_written += 1
                self.records.append((source if loop else 0, RECORD_COMPARE_MASK,
                                     record.value()))

    def check_competition(self, events, index, state, loop):
        """Refuse a state change that another source could have made first."""
        time, source = events[index][0], events[index][1]
        margin = LOOP_MARGIN_NS if loop else ORDER_MARGIN_NS
        for other_time, other_source, vector, _ in events:
            if other_source == source or abs(other_time - time) >= margin:
                continue
            if (state.port_mask >> (other_source & 3)) & 1 and vector & state.event_mask:
                raise AmbiguousCase("%s: sources %d and %d compete %.1f ns apart"
                                    % (self.name, source, other_source,
                                       abs(other_time - time)))

    def port_counters(self, port):
        """Partition counter snapshots by top address, for a run without a
        port reset. The crossing buffer's first summary after reset is a loss
        summary, which counts as written, and so is the loss summary of each
        QP_BASE write."""
        model = self.ports[port]
        out = {port_reg(port, PORT_DATA_PACKETS): model.data_packets,
               port_reg(port, PORT_FLOW_CONTROL_PACKETS): model.flow_control_packets,
               port_reg(port, PORT_SUMMARIES_WRITTEN):
                   1 + len(model.summaries) + len(model.floating),
               port_reg(port, PORT_LOSS_COUNT): model.errors[pm.ERR_LOSS]}
        for error in range(1, 9):
            out[port_reg(port, PORT_ERRORS + error)] = model.errors[error]
        for index in range(2):
            out[port_reg(port, PORT_HITS + index)] = model.hit_counts[index]
        return out

    def counters(self):
        """Every counter that the top's registers show, by address."""
        out = {}
        for link in range(2):
            for name in COUNTER_INDEX:
                out[reg_link_counter(link, name)] = self.checkers[link].counts[name]
        for port in range(4):
            out[reg_port_summaries(port)] = self.summaries[port]
        out[REG_RECORDS_WRITTEN] = self.records_written
        out[REG_RECORDS_DROPPED] = self.records_dropped
        return out
