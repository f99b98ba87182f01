#!/usr/bin/env python3
# Port partition test cases

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model", "ref"))

import ibpkt as ib  # noqa: E402
import port_model as pm  # noqa: E402

COMMAND = "python3 tests/gen_port_cases.py"
CASES = os.path.join(HERE, "cases")

# Partition registers
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_QP_BASE = 0x003
REG_FILTER = 0x010
REG_FILTER_CONTROL = 0x030
REG_HITS = 0x040
REG_ERRORS = 0x050
REG_LOSS = 0x060
REG_DATA_PACKETS = 0x050
REG_FLOW_CONTROL_PACKETS = 0x05A
REG_SUMMARIES_WRITTEN = 0x05B
CONTROL_SNAPSHOT = 0x1
CONTROL_CLEAR = 0x2

# End-of-run register checks
CHECK_RANGE = 0
CHECK_LOSS = 1
CHECK_ANSWERS = 2
CHECK_LOSS_CORE = 3

# Event kinds for the bench partner
EVENT_IMPORT = 0
EVENT_ALIVE_LOW = 1
EVENT_ALIVE_HIGH = 2

# Bench flags
FLAG_LOSSY = 0x1
FLAG_FIGURE = 0x2
FLAG_BACKPRESSURE = 0x4
FLAG_BASE_ORDER = 0x8

# Expected-summary flag of a summary that the writer drops
ENTRY_DROPPED = 0x10

# QP_BASE writes at a fixed cycle: flags
TIMED_FIGURE = 0x1
TIMED_HELD = 0x2
TIMED_PENDING = 0x4
NO_OFFSET = 0xFF

# Bench reset kinds
RESET_NONE = 0
RESET_PRT = 1
RESET_CORE = 2
RESET_REG = 3

# Link rate: 25 bytes a ns is 2.94 bytes a lane at 0.941 ns a word
BYTES_PER_LANE = 25.0 * 0.941176 / ib.LANES_PER_WORD

# Bench partner: a handshake that takes longer fails the run
HANDSHAKE_CYCLES = 48

SUMMARY_BUFFER_DEPTH = 64


class Traffic:
    """PCS stream of one run, with the transmitter's own credit view."""

    def __init__(self, seed, qp_base=0, idle_fill=0, paced=True):
        self.rng = random.Random(seed)
        self.packer = ib.Packer(self.rng, idle_fill)
        self.qp_base = qp_base
        self.paced = paced
        self.wire_bytes = 0
        self.next_lane = 0.0
        self.blocks = [0] * 16
        self.next_psn = {}
        self.events = []
        self.partner_limit = [None] * 16
        self.fccl = [0] * 16
        self.fctbs_resync = pm.Config.fctbs_resync
        self.init_sets_blocks = pm.Config.init_sets_blocks

    def cycle(self):
        """Word index of the next lane, invalid words counted."""
        position = self.packer.position()
        word = position // ib.LANES_PER_WORD
        extra = 0
        for after, count in self.packer.invalid_after.items():
            if after < word:
                extra += count
        return word + extra

    def pace(self, wire_bytes):
        """Start a packet no sooner than the link rate allows after the one before."""
        if self.paced:
            while self.packer.position() < self.next_lane:
                self.packer.idle()
        self.next_lane = self.packer.position() + wire_bytes / BYTES_PER_LANE
        self.wire_bytes += wire_bytes

    def psn(self, destqp, step=1):
        value = self.next_psn.get(destqp, self.rng.getrandbits(24))
        self.next_psn[destqp] = (value + step) % (1 << 24)
        return value

    def data(self, packet, counted=True):
        self.pace(packet.pktlen() * 4 + 2)
        first = self.packer.put(packet)
        if counted and packet.vl != ib.VL_MANAGEMENT:
            pktlen = packet.pktlen()
            self.blocks[packet.vl] = (self.blocks[packet.vl] + ib.blocks(pktlen)) % 4096
        return first

    def flow_control(self, vl, fccl=None, fctbs=None, op=ib.FC_OP_NORMAL, **faults):
        if fccl is None:
            fccl = (self.fccl[vl] + self.rng.randint(1, 64)) % 4096
        self.fccl[vl] = fccl
        if fctbs is None:
            fctbs = self.blocks[vl]
        packet = ib.FlowControlPacket(op=op, fctbs=fctbs, vl=vl, fccl=fccl, **faults)
        good = not faults.get("lpcrc_xor")
        if good and op == ib.FC_OP_NORMAL and self.fctbs_resync:
            self.blocks[vl] = fctbs
        if good and op == ib.FC_OP_INIT and self.init_sets_blocks:
            self.blocks[vl] = fctbs
        self.pace(6)
        self.packer.put(packet)
        return packet

    def grant(self, vl, fccl, cycle=None):
        """The partner sends a new credit limit for this port's data."""
        if cycle is None:
            cycle = self.cycle()
        self.partner_limit[vl] = fccl
        self.events.append((cycle, EVENT_IMPORT, vl, fccl))

    def alive(self, level, cycle=None):
        if cycle is None:
            cycle = self.cycle()
        self.events.append((cycle, EVENT_ALIVE_HIGH if level else EVENT_ALIVE_LOW, 0, 0))

    def keep_credit(self, vl, margin=700, lead=1500):
        limit = self.partner_limit[vl]
        if limit is None or (limit - self.blocks[vl]) % 4096 < margin:
            self.grant(vl, (self.blocks[vl] + lead) % 4096)

    def words(self):
        self.packer.align()
        return self.packer.words()


def import_events(events):
    """Earliest and latest start of each import at the bench partner."""
    out = []
    alive = []
    latest = -HANDSHAKE_CYCLES
    for cycle, kind, vl, fccl in sorted(events, key=lambda event: event[0]):
        if kind == EVENT_IMPORT:
            start = max(cycle, latest + HANDSHAKE_CYCLES)
            out.append(pm.ImportEvent(cycle, start, vl, fccl))
            latest = start
        else:
            alive.append(pm.AliveEvent(cycle, 1 if kind == EVENT_ALIVE_HIGH else 0))
    return out, alive


def random_packet(traffic, vls=range(8), tracked_share=0.9, small=False):
    rng = traffic.rng
    choice = rng.random()
    if rng.random() < tracked_share:
        destqp = (traffic.qp_base + rng.randrange(0, 1024)) % (1 << 24)
    else:
        destqp = (traffic.qp_base + rng.randrange(1024, 1 << 24)) % (1 << 24)
    packet = ib.DataPacket(destqp=destqp, vl=rng.choice(list(vls)), sl=rng.randrange(16),
                           dlid=rng.choice((0x0010, 0x0011, 0x0100, 0xC001)),
                           slid=rng.choice((0x0020, 0x0021, 0x0200)),
                           pkey=rng.choice((0xFFFF, 0x8001)), ackreq=rng.randrange(2))
    if rng.random() < 0.15:
        packet.lnh = ib.LNH_GLOBAL
        packet.tclass = rng.getrandbits(8)
        packet.flow_label = rng.getrandbits(20)
        packet.hoplmt = rng.getrandbits(8)
        packet.sgid = rng.getrandbits(128)
        packet.dgid = rng.getrandbits(128)
    size = rng.choice((0, 0, 4, 8, 16, 64, 256)) if small else rng.choice(
        (0, 0, 1, 2, 3, 8, 16, 64, 128, 256, 256, 1024))
    if choice < 0.25:
        packet.opcode = ib.RC_SEND_ONLY
        packet.payload = bytes(rng.getrandbits(8) for _ in range(size))
    elif choice < 0.35:
        packet.opcode = rng.choice((ib.RC_SEND_FIRST, ib.RC_SEND_MIDDLE, ib.RC_SEND_LAST,
                                    ib.RC_SEND_LAST_IMMEDIATE))
        packet.payload = bytes(rng.getrandbits(8) for _ in range(256 if not small else 16))
    elif choice < 0.45:
        packet.opcode = rng.choice((ib.RC_WRITE_ONLY, ib.RC_WRITE_FIRST, ib.RC_WRITE_MIDDLE))
        packet.virtual_address = rng.getrandbits(64)
        packet.rkey = rng.getrandbits(32)
        packet.dmalen = rng.randrange(1 << 16)
        packet.payload = bytes(rng.getrandbits(8) for _ in range(size))
    elif choice < 0.55:
        packet.opcode = ib.RC_READ_REQUEST
        packet.virtual_address = rng.getrandbits(64)
        packet.rkey = rng.getrandbits(32)
        packet.dmalen = rng.choice((0, 1, 255, 256, 257, 4096, rng.randrange(1 << 20),
                                    rng.randrange(1 << 31)))
    elif choice < 0.65:
        packet.opcode = rng.choice((ib.RC_READ_RESPONSE_FIRST, ib.RC_READ_RESPONSE_MIDDLE,
                                    ib.RC_READ_RESPONSE_LAST, ib.RC_READ_RESPONSE_ONLY))
        packet.syndrome = rng.choice((ib.SYNDROME_ACK, 0x00, 0x05))
        packet.msn = rng.getrandbits(24)
        packet.payload = bytes(rng.getrandbits(8) for _ in range(size))
    elif choice < 0.88:
        packet.opcode = ib.RC_ACKNOWLEDGE
        packet.syndrome = rng.choice((ib.SYNDROME_ACK, ib.SYNDROME_ACK, ib.SYNDROME_NAK_SEQUENCE,
                                      ib.SYNDROME_RNR_NAK | 0x0E))
        packet.msn = rng.getrandbits(24)
    elif choice < 0.94:
        packet.opcode = ib.UD_SEND_ONLY
        packet.extra_header = rng.getrandbits(64).to_bytes(8, "big")
        packet.payload = bytes(rng.getrandbits(8) for _ in range(size))
    else:
        packet.opcode = ib.UC_SEND_ONLY
        packet.payload = bytes(rng.getrandbits(8) for _ in range(size))
    packet.psn = traffic.psn(destqp)
    return packet


def min_packet(traffic, destqp, vl=0):
    return ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=destqp, vl=vl, psn=traffic.psn(destqp))


def filter_writes(filters):
    writes = []
    for index, entry in enumerate(filters):
        base = REG_FILTER + 4 * index
        writes.append((base + 0, entry.value & 0xFFFFFFFF))
        writes.append((base + 1, entry.value >> 32))
        writes.append((base + 2, entry.mask & 0xFFFFFFFF))
        writes.append((base + 3, entry.mask >> 32))
        writes.append((REG_FILTER_CONTROL + index, 1 if entry.enabled else 0))
    return writes


def standard_filters():
    opcode_mask = 0xFF << 24
    return [
        pm.Filter(ib.RC_ACKNOWLEDGE << 24, opcode_mask),
        pm.Filter(0x0010 << 48, 0xFFFF << 48),
        pm.Filter(ib.RC_READ_REQUEST << 24 | (0x0020 << 32), opcode_mask | (0xFFFF << 32)),
        pm.Filter(0x000000, 0x000000F0),
    ]


class Case:
    def __init__(self, name, traffic, config, flags=0):
        self.name = name
        self.traffic = traffic
        self.config = config
        self.flags = flags
        self.writes = [(REG_QP_BASE, config.qp_base)] + filter_writes(config.filter_list())
        self.configured_base = config.qp_base
        self.checks = []
        self.meta = {}
        self.prt_reset = None
        self.optional = []
        self.reprogram_after_reset = False
        self.counter_reset_cycle = None
        self.delineation_slack = 0
        self.tail_words = []
        self.tail_count = 1
        self.timed = []
        self.above_half = []

    def build(self):
        base = self.traffic.words()
        self.words = base + self.tail_words * self.tail_count
        imports, alive = import_events(self.traffic.events)
        model = pm.PortModel(self.config, imports, alive)
        model.model_queue = not self.flags & FLAG_LOSSY

        # The configuration's QP_BASE write sends a loss summary ahead of the traffic
        model.write_qp_base(self.config.qp_base, -CONFIG_LEAD)
        for write in self.timed:
            model.write_qp_base(write.value, write.cycle)
        for first, last in self.above_half:
            model.buffer_above_half(first, last)
        holds = set(write.hold_word for write in self.timed)
        for index, word in enumerate(self.words):
            if index in holds and (model.occupancy or model.loss_pending or model.offered_now):
                raise ValueError("the writer is busy at hold word %d" % index)
            if self.prt_reset and index == self.prt_reset[0]:
                model.reset_prt_state(self.prt_reset[1])
                model.reset_counters()
                model.final_from = len(model.exports)
                if not self.reprogram_after_reset:
                    model.reset_configuration()
            if self.prt_reset and self.prt_reset[0] <= index < self.prt_reset[1]:
                continue
            model.word(word, index)
        for first, last in self.optional:
            model.mark_optional(first, last)
        model.finish(len(self.words) + 64)
        self.model = model
        loss = pm.Summary(pm.layout_g(0, 0, 0, 0, 0, pm.KIND_LOSS, 0, 0), 0, 0)
        if model.model_queue and self.flags & FLAG_BASE_ORDER:
            # Dropped summaries stay in the stream, so that the bench can count them
            for summary, fate in model.stream:
                if fate == "dropped":
                    summary.flags |= ENTRY_DROPPED
            self.summaries = [loss] + [summary for summary, _ in model.stream]
        else:
            self.summaries = [loss] + model.summaries
        self.place_timed()
        self.floats = []
        for summary in model.floating:
            if self.prt_reset and summary.first_word >= self.prt_reset[0] > summary.first_word - 400:
                continue
            low = sum(1 for entry in self.summaries
                      if entry.last_word + SUMMARY_DELAY < summary.first_word - 4)
            high = sum(1 for entry in self.summaries
                       if entry.last_word + SUMMARY_DELAY <= summary.last_word + 4)
            self.floats.append(pm.Summary(summary.value, low, high, pm.FLAG_FLOAT))
        self.add_counter_checks()
        if self.tail_count > 1:
            self.fold_tail(len(base))

    def place_timed(self):
        """Entry of each timed write's loss summary and of the summary it is placed around."""
        boundaries = [index for index, summary in enumerate(self.summaries)
                      if summary.flags & pm.FLAG_BOUNDARY]
        if self.timed and len(boundaries) != len(self.timed) + 1:
            raise ValueError("%d write loss summaries for %d writes" % (len(boundaries), len(self.timed) + 1))
        for write, boundary in zip(self.timed, boundaries[1:]):
            write.boundary = boundary
            write.target_entry = 0xFFFFFFFF
            if write.target_word is not None:
                write.target = next(summary for summary in self.model.offered
                                    if summary.last_word == write.target_word
                                    and (summary.value >> 63 or (summary.value >> 12) & 3 == pm.KIND_DATA))
                write.target_entry = next(index for index, summary in enumerate(self.summaries)
                                          if summary is write.target)
                old = write.target.base_epoch < self.summaries[boundary].base_epoch
                if old != (write.offset >= 2):
                    raise ValueError("summary at offset %d has the wrong base" % write.offset)
            if write.ready_low:
                held = [summary for summary in self.summaries
                        if write.ready_low <= summary.last_word <= write.ready_high
                        and not summary.flags & ENTRY_DROPPED]
                if len(held) > HELD_MOST:
                    raise ValueError("%d summaries written while sum_ready is low" % len(held))

    def fold_tail(self, base_count):
        """Keep one period of a repeated tail, which the bench repeats again.

        The model has run over every copy, so the counter checks hold the
        whole run. The summaries of the copies must repeat exactly.
        """
        period = len(self.tail_words)
        tail = [summary for summary in self.summaries if summary.last_word >= base_count]
        head_count = len(self.summaries) - len(tail)
        if self.floats or any(summary.last_word >= base_count for summary in self.summaries[:head_count]):
            raise ValueError("tail summaries are not the last ones")
        entries = len(tail) // self.tail_count
        if entries * self.tail_count != len(tail):
            raise ValueError("tail copies give different numbers of summaries")
        for index, summary in enumerate(tail):
            first = tail[index % entries]
            offset = (index // entries) * period
            if (summary.value, summary.flags) != (first.value, first.flags) or \
                    summary.first_word != first.first_word + offset or summary.last_word != first.last_word + offset:
                raise ValueError("tail copy %d differs at summary %d" % (index // entries, index % entries))
        self.summaries = self.summaries[:head_count + entries]
        self.words = self.words[:base_count + period]
        self.meta.update(repeat_words=period, repeat_entries=entries, repeat_count=self.tail_count)

    def add_counter_checks(self):
        low = [0] * pm.ERR_CLASSES
        high = [0] * pm.ERR_CLASSES
        hits_low = [0] * self.config.filter_count
        hits_high = [0] * self.config.filter_count
        data_low = 0
        data_high = 0
        start = self.counter_reset_cycle if self.counter_reset_cycle is not None else -1
        for summary in self.model.offered + self.model.floating:
            if summary.last_word < start:
                continue
            value = summary.value
            if value >> 63:
                error = 0
                hits = (value >> 23) & 0x3F
            else:
                error = (value >> 8) & 0xF
                hits = (value >> 14) & 0x3F if ((value >> 12) & 3) == pm.KIND_DATA else 0
            high[error] += 1
            if not summary.flags & pm.FLAG_OPTIONAL:
                low[error] += 1
            if value >> 63 or ((value >> 12) & 3) == pm.KIND_DATA:
                data_high += 1
                if not summary.flags & pm.FLAG_OPTIONAL:
                    data_low += 1
            for index in range(self.config.filter_count):
                if hits >> index & 1:
                    hits_high[index] += 1
                    if not summary.flags & pm.FLAG_OPTIONAL:
                        hits_low[index] += 1
        low[pm.ERR_DELINEATION] = self.model.errors[pm.ERR_DELINEATION]
        low[pm.ERR_DELINEATION] = max(0, low[pm.ERR_DELINEATION] - self.delineation_slack)
        high[pm.ERR_DELINEATION] = self.model.errors[pm.ERR_DELINEATION] + self.delineation_slack
        for error in range(1, pm.ERR_LOSS):
            self.checks.append((CHECK_RANGE, REG_ERRORS + error, low[error], high[error]))
        self.checks.append((CHECK_LOSS, REG_ERRORS + pm.ERR_LOSS, 0, 0))
        self.checks.append((CHECK_LOSS_CORE, REG_LOSS, 0, 0))
        self.checks.append((CHECK_RANGE, REG_DATA_PACKETS, data_low, data_high))
        fc_packets = self.model.flow_control_packets
        self.checks.append((CHECK_RANGE, REG_FLOW_CONTROL_PACKETS, fc_packets, fc_packets))
        if not self.flags & FLAG_LOSSY and not self.prt_reset and not self.meta.get("reset_kind"):
            written = len([summary for summary in self.summaries if not summary.flags & ENTRY_DROPPED])
            written += len(self.floats)
            self.checks.append((CHECK_RANGE, REG_SUMMARIES_WRITTEN, written, written))
            dropped = self.model.errors[pm.ERR_LOSS]
            self.checks.append((CHECK_RANGE, REG_ERRORS + pm.ERR_LOSS, dropped, dropped))
        for index in range(self.config.filter_count):
            self.checks.append((CHECK_RANGE, REG_HITS + index, hits_low[index], hits_high[index]))
        final = {REG_QP_BASE: self.config.qp_base}
        final.update(dict(filter_writes(self.config.filter_list())))
        for address in sorted(final):
            self.checks.append((CHECK_RANGE, address, final[address], final[address]))
        self.checks.append((CHECK_ANSWERS, REG_ID, 0, 0))

    def write(self, directory):
        header = "// generated by %s (run %s), do not edit\n" % (COMMAND, self.name)
        prefix = os.path.join(directory, "port_%s_" % self.name)

        with open(prefix + "words.hex", "w") as out:
            out.write(header)
            for word in self.words:
                value = (word.valid << 280) | (word.link << 272) | (word.eop << 264)
                value |= (word.sop << 256) | word.data
                out.write("%072x\n" % value)

        with open(prefix + "summaries.hex", "w") as out:
            out.write(header)
            for summary in self.summaries + self.floats:
                value = ((summary.base_epoch & 0xFF) << 120) | (summary.flags << 112) | (summary.first_word << 88)
                value |= (summary.last_word << 64) | summary.value
                out.write("%032x\n" % value)

        events = sorted(self.traffic.events, key=lambda event: event[0])
        with open(prefix + "events.hex", "w") as out:
            out.write(header)
            for cycle, kind, vl, fccl in events:
                out.write("%08x%02x%02x%04x\n" % (cycle, kind, vl, fccl))
            out.write("%08x%02x%02x%04x\n" % (0xFFFFFFFF, 0xFF, 0, 0))

        with open(prefix + "config.hex", "w") as out:
            out.write(header)
            for address, data in self.writes:
                out.write("%04x%08x\n" % (address, data & 0xFFFFFFFF))

        with open(prefix + "checks.hex", "w") as out:
            out.write(header)
            for kind, address, low, high in self.checks:
                out.write("%02x%04x%08x%08x\n" % (kind, address, low & 0xFFFFFFFF,
                                                   high & 0xFFFFFFFF))

        with open(prefix + "timed.hex", "w") as out:
            out.write(header)
            for write in self.timed:
                out.write("%02x%02x%08x%08x%08x%08x%08x%08x%08x\n" % (
                    write.flags, write.offset, write.hold_word, write.cycle, write.value,
                    write.ready_low, write.ready_high, write.boundary, write.target_entry))
            out.write("%02x%02x%08x%08x%08x%08x%08x%08x%08x\n" % ((0xFF, 0xFF) + (0xFFFFFFFF,) * 7))

        possible = {}
        for vl, fccl, _ in self.model.exports:
            possible.setdefault(vl, []).append(fccl)
        final = self.model.final_exports()
        with open(prefix + "exports.hex", "w") as out:
            out.write(header)
            count = 0
            for vl in sorted(possible):
                for fccl in possible[vl]:
                    out.write("%02x%02x%04x\n" % (0, vl, fccl))
                    count += 1
                if vl in final:
                    out.write("%02x%02x%04x\n" % (1, vl, final[vl]))
                    count += 1
        exports = count

        meta = [
            len(self.words),
            len(self.summaries) + len(self.floats),
            len(events) + 1,
            len(self.writes),
            len(self.checks),
            exports,
            self.flags,
            self.meta.get("reset_kind", RESET_NONE),
            self.meta.get("reset_cycle", 0),
            self.meta.get("reset_length", 0),
            self.meta.get("pause_word", 0),
            self.meta.get("ready_percent", 100),
            self.meta.get("stall_cycle", 0),
            self.meta.get("stall_length", 0),
            self.meta.get("seed", 1),
            self.configured_base,
            len(self.floats),
            self.meta.get("repeat_words", 0),
            self.meta.get("repeat_entries", 0),
            self.meta.get("repeat_count", 1),
            len(self.timed),
        ]
        with open(prefix + "meta.hex", "w") as out:
            out.write(header)
            for value in meta:
                out.write("%08x\n" % value)

        print("%-12s %6d words %5d summaries %4d events %3d exports" % (
            self.name, len(self.words), len(self.summaries), len(events), exports))
        if self.tail_count > 1:
            print("%-12s last %d words and %d summaries repeated %d times" % (
                "", len(self.tail_words), self.meta["repeat_entries"], self.tail_count))


# Credit errors leave in summaries of their own once the hold window ends
CREDIT_SUMMARIES = True

# A summary leaves the writer this many port cycles after its packet's last word
SUMMARY_DELAY = 6

# Model cycles between the configuration's QP_BASE write and the first word
CONFIG_LEAD = 16


def config_with(qp_base, filters=None):
    config = pm.Config(qp_base=qp_base, credit_summaries=CREDIT_SUMMARIES)
    config.filters = filters if filters is not None else standard_filters()
    return config


# Runs

def case_workload():
    traffic = Traffic(101, qp_base=0x000400)
    for vl in range(15):
        traffic.grant(vl, 300)
    while traffic.cycle() < 10240:
        for vl in range(15):
            traffic.keep_credit(vl, margin=150, lead=500)
        if traffic.rng.random() < 0.06:
            vl = traffic.rng.randrange(15)
            traffic.flow_control(vl)
        else:
            traffic.data(random_packet(traffic, vls=range(16), small=True))
    traffic.packer.align()
    while traffic.cycle() < 10240:
        traffic.packer.idle(8)
    case = Case("workload", traffic, config_with(0x000400), FLAG_FIGURE)
    return case


def case_minpkt():
    traffic = Traffic(102, qp_base=0, paced=False)
    for index in range(3000):
        traffic.data(min_packet(traffic, index % 1024, vl=index % 4))
        traffic.packer.idle(1)
    return Case("minpkt", traffic, config_with(0), FLAG_LOSSY)


def case_r7():
    traffic = Traffic(107, qp_base=0, paced=False)
    rng = traffic.rng

    # four flow-control packets in one word, each VL with its own block count
    for vl in range(4):
        for _ in range(vl + 1):
            traffic.data(min_packet(traffic, 10 + vl, vl=vl))
            traffic.packer.idle(2)
    traffic.packer.align()
    traffic.packer.idle(8)
    for vl in range(4):
        traffic.flow_control(vl, fccl=0x100 + vl)
    traffic.packer.idle(8)

    # one of four with a wrong FCTBS, then a good one on that VL
    for vl in range(4):
        traffic.flow_control(vl, fccl=0x200 + vl,
                             fctbs=(traffic.blocks[vl] + 3) % 4096 if vl == 2 else None)
    traffic.packer.idle(8)
    traffic.flow_control(2, fccl=0x2F2)
    traffic.packer.align()

    # tight limits, then four imports back to back and data that needs all four
    for vl in range(4):
        traffic.grant(vl, (traffic.blocks[vl] + 6) % 4096)
    traffic.packer.idle(8 * 5 * HANDSHAKE_CYCLES)
    for vl in range(4):
        traffic.grant(vl, (traffic.blocks[vl] + 40) % 4096)
    traffic.packer.idle(8 * 5 * HANDSHAKE_CYCLES)
    for round_index in range(3):
        for vl in range(4):
            packet = min_packet(traffic, 20 + vl, vl=vl)
            packet.payload = bytes(200)
            traffic.data(packet)
    for vl in range(4):
        traffic.grant(vl, (traffic.blocks[vl] + 1500) % 4096)
    traffic.packer.idle(8 * 5 * HANDSHAKE_CYCLES)

    # data packet followed by flow-control packets in the same word
    traffic.packer.align()
    traffic.packer.idle(1)
    traffic.data(min_packet(traffic, 30, vl=1))
    traffic.flow_control(1)
    traffic.packer.align()
    traffic.packer.idle(6)
    traffic.flow_control(0)
    traffic.flow_control(1)
    traffic.flow_control(2)
    traffic.flow_control(3)
    traffic.flow_control(0)

    # two data packets that end in one word
    traffic.packer.align()
    traffic.packer.idle(8)
    traffic.packer.align(2)
    traffic.data(min_packet(traffic, 40, vl=0))
    traffic.data(min_packet(traffic, 41, vl=1))
    traffic.packer.align(4)
    traffic.data(min_packet(traffic, 42, vl=2))
    traffic.data(min_packet(traffic, 43, vl=3))
    traffic.flow_control(0)

    # data, flow-control error and data in one word
    traffic.packer.align()
    traffic.packer.idle(4)
    traffic.data(min_packet(traffic, 47, vl=0))
    traffic.flow_control(3, lpcrc_xor=0x0100)
    traffic.data(min_packet(traffic, 44, vl=1))
    traffic.packer.idle(16)
    traffic.packer.align()
    traffic.flow_control(1, fctbs=(traffic.blocks[1] + 1) % 4096)
    traffic.data(min_packet(traffic, 45, vl=3))
    traffic.packer.idle(8)
    traffic.flow_control(2, fctbs=(traffic.blocks[2] + 7) % 4096)
    traffic.packer.idle(16)

    # straddling flow-control packets and a data packet that starts in lane 7
    for shift in range(8):
        traffic.packer.align(7)
        traffic.flow_control(shift % 4)
        traffic.packer.align(7)
        traffic.data(min_packet(traffic, 50 + shift, vl=shift % 4))

    # random mixes of short packets on every flow-controlled VL
    for _ in range(300):
        if rng.random() < 0.4:
            traffic.flow_control(rng.randrange(15))
        else:
            packet = min_packet(traffic, 60 + rng.randrange(8), vl=rng.randrange(15))
            packet.payload = bytes(rng.choice((0, 4, 8, 12, 36)))
            traffic.data(packet)
        if rng.random() < 0.2:
            traffic.packer.idle(rng.randrange(4))

    # FCTBS mismatches in every lane pair, each followed by a matching packet
    for lane in range(0, 8, 2):
        for vl in (lane + 1, 14 - lane):
            traffic.packer.align()
            traffic.packer.idle(8 + lane)
            traffic.flow_control(vl, fctbs=(traffic.blocks[vl] + 0x5A5 + lane) % 4096)
            traffic.packer.idle(8)
            traffic.data(min_packet(traffic, 70, vl=vl))
            traffic.packer.idle(8)
            traffic.flow_control(vl)
    # block counts above 511, and data and flow-control packets of VLs that
    # differ only in bit 3 in one word
    traffic.packer.idle(8 * 640)
    for vl in range(15):
        traffic.packer.align()
        traffic.flow_control(vl, op=ib.FC_OP_INIT, fctbs=0x600 + 0x35 * vl)
    for vl in range(4):
        traffic.grant(vl, (traffic.blocks[vl] + 1500) % 4096)
    traffic.packer.idle(8 * 5 * HANDSHAKE_CYCLES)
    for low in range(7):
        for data_vl, fc_vl in ((low + 8, low), (low + 8, low + 8), (low, low + 8)):
            traffic.packer.align(7)
            traffic.data(min_packet(traffic, 80, vl=data_vl))
            traffic.flow_control(fc_vl)
            traffic.packer.idle(8)
            traffic.packer.align(7)
            traffic.packer.idle(1)
            traffic.flow_control(fc_vl, op=ib.FC_OP_INIT, fctbs=(traffic.blocks[fc_vl] + 0x123) % 4096)
            traffic.data(min_packet(traffic, 81, vl=data_vl))
            traffic.packer.idle(8)
            traffic.flow_control(fc_vl)
            traffic.packer.idle(8)
    for _ in range(4):
        traffic.packer.align()
        for slot in range(4):
            traffic.flow_control(traffic.rng.randrange(15))
        traffic.packer.idle(8)

    # A flow-control packet that straddles into lane 0 leaves lanes 1 to 7
    # for a whole minimum data packet, the only way that a good data packet
    # ends after a flow-control packet in one word. The initialization
    # packet moves the VL's block count, so the next FCTBS shows whether it
    # was taken, with the data on the same VL and on the VL eight above.
    # The order of the two VLs alternates, so that both data slots meet it.
    traffic.packer.idle(8 * 8)
    for vl in range(7):
        for data_vl in ((vl, vl + 8) if vl % 2 else (vl + 8, vl)):
            traffic.packer.align(7)
            traffic.flow_control(vl, op=ib.FC_OP_INIT, fctbs=(traffic.blocks[vl] + 0x2A + vl) % 4096)
            traffic.data(min_packet(traffic, 90 + vl, vl=data_vl))
            traffic.packer.idle(8)
            traffic.flow_control(vl)
            traffic.flow_control(data_vl)
            traffic.packer.idle(8)

    # the same with an FCTBS or LPCRC error, whose summary leaves first
    for vl, faults in ((2, {"fctbs": 0x155}), (3, {"lpcrc_xor": 0x0200})):
        traffic.packer.align(7)
        traffic.flow_control(vl, **faults)
        traffic.data(min_packet(traffic, 90 + vl, vl=vl))
        traffic.packer.idle(8)
        traffic.flow_control(vl)
        traffic.packer.idle(8)

    # the partner goes down and returns, and the port sends its limits again
    for vl in range(15):
        traffic.flow_control(vl)
    traffic.packer.idle(8 * 15 * 14)
    traffic.alive(0)
    traffic.packer.idle(8 * 64)
    traffic.alive(1)
    traffic.packer.idle(8 * 15 * 14)

    # the partner goes down while the port is still sending its limits
    for lead in (14, 17, 20, 23):
        for vl in range(15):
            traffic.flow_control(vl)
        traffic.packer.idle(8 * lead)
        traffic.alive(0)
        traffic.packer.idle(8 * 64)
        traffic.alive(1)
        traffic.packer.idle(8 * 15 * 14)
    return Case("r7", traffic, config_with(0))


def case_r8():
    qp_base = 0x000100
    traffic = Traffic(108, qp_base=qp_base)
    qp = qp_base + 5

    def add(**fields):
        packet = ib.DataPacket(**fields)
        traffic.data(packet)
        traffic.packer.idle(2)
        return packet

    # ACK and NAK with the same QP and PSN
    add(opcode=ib.RC_ACKNOWLEDGE, destqp=qp, psn=0x100, syndrome=ib.SYNDROME_ACK, msn=7)
    add(opcode=ib.RC_ACKNOWLEDGE, destqp=qp, psn=0x100, syndrome=ib.SYNDROME_NAK_SEQUENCE, msn=7)
    add(opcode=ib.RC_ACKNOWLEDGE, destqp=qp, psn=0x100, syndrome=ib.SYNDROME_RNR_NAK | 0x12, msn=7)
    add(opcode=ib.RC_ACKNOWLEDGE, destqp=qp, psn=0x100, syndrome=ib.SYNDROME_ACK, msn=7,
        lnh=ib.LNH_GLOBAL, tclass=3, flow_label=0x54321, hoplmt=9, sgid=1, dgid=2)

    # read requests, layout R and its length field
    for dmalen in (0, 1, 255, 256, 257, 4096, 65537, 1 << 20, (1 << 31) - 255, 1 << 31):
        add(opcode=ib.RC_READ_REQUEST, destqp=qp, psn=traffic.psn(qp), dmalen=dmalen,
            virtual_address=0x1000, rkey=0x55)
    add(opcode=ib.RC_READ_REQUEST, destqp=qp_base + 1023, psn=0xFFFFFF, dmalen=512,
        slid=0x0020)
    add(opcode=ib.RC_READ_REQUEST, destqp=qp_base, psn=0, dmalen=513, lnh=ib.LNH_GLOBAL,
        slid=0x0020, dlid=0x0010)

    # read requests that stay in layout G
    add(opcode=ib.RC_READ_REQUEST, destqp=qp_base + 1024, psn=0x10, dmalen=4096)
    add(opcode=ib.RC_READ_REQUEST, destqp=qp_base - 1, psn=0x11, dmalen=4096)
    add(opcode=ib.RC_READ_REQUEST, destqp=qp, psn=0x12, dmalen=4096, icrc_xor=1)
    add(opcode=ib.RC_READ_REQUEST, destqp=qp, psn=0x13, dmalen=4096, pktlen_delta=1)

    # read responses and other opcodes
    for opcode in (ib.RC_READ_RESPONSE_FIRST, ib.RC_READ_RESPONSE_MIDDLE,
                   ib.RC_READ_RESPONSE_LAST, ib.RC_READ_RESPONSE_ONLY):
        add(opcode=opcode, destqp=qp, psn=traffic.psn(qp + 1), syndrome=0x1F, msn=3,
            payload=bytes(range(20)))
    for opcode in (ib.RC_SEND_FIRST, ib.RC_SEND_MIDDLE, ib.RC_SEND_LAST, ib.RC_SEND_ONLY,
                   ib.RC_SEND_LAST_IMMEDIATE, ib.RC_SEND_ONLY_IMMEDIATE, ib.RC_WRITE_FIRST,
                   ib.RC_WRITE_MIDDLE, ib.RC_WRITE_LAST, ib.RC_WRITE_LAST_IMMEDIATE,
                   ib.RC_WRITE_ONLY, ib.RC_WRITE_ONLY_IMMEDIATE):
        for size in (0, 1, 2, 3):
            add(opcode=opcode, destqp=qp_base + 900, psn=traffic.psn(qp_base + 900),
                payload=bytes(range(size + 4)), dmalen=size)
    add(opcode=ib.UD_SEND_ONLY, destqp=qp_base + 3, psn=5, extra_header=bytes(8))
    add(opcode=ib.UC_SEND_ONLY, destqp=qp_base + 3, psn=6)
    add(opcode=ib.RC_SEND_ONLY, destqp=(qp_base + (1 << 24) - 1) % (1 << 24), psn=7)
    add(opcode=ib.RC_SEND_ONLY, destqp=0xFFFFFF, psn=8)

    # filter fields one at a time
    for dlid in (0x0010, 0x0011, 0x1010):
        for slid in (0x0020, 0x0021):
            add(opcode=ib.RC_READ_REQUEST, destqp=qp + 2, psn=traffic.psn(qp + 2),
                dlid=dlid, slid=slid, dmalen=100)
            add(opcode=ib.RC_ACKNOWLEDGE, destqp=qp + 2 + 0x10, psn=traffic.psn(qp + 2),
                dlid=dlid, slid=slid)
    for _ in range(200):
        traffic.data(random_packet(traffic, tracked_share=0.8))
    traffic.packer.idle(16)
    case = Case("r8", traffic, config_with(qp_base))

    # Eight acknowledgements that hit both filters, one every eleven lanes as
    # the link rate allows, repeated until both hit counts pass 2^17
    tail = ib.Packer(traffic.rng, 0)
    for index in range(8):
        tail.put(ib.DataPacket(opcode=ib.RC_ACKNOWLEDGE, destqp=qp_base + 16 * index, psn=0x800 + index,
                               dlid=0x0010, syndrome=ib.SYNDROME_ACK, msn=index))
        tail.idle(3)
    case.tail_words = tail.words()
    case.tail_count = 16400
    return case


def case_credit():
    traffic = Traffic(109, qp_base=0)
    rng = traffic.rng

    def send(vl, count, size=200):
        for _ in range(count):
            packet = min_packet(traffic, 100 + vl, vl=vl)
            packet.payload = bytes(size)
            traffic.data(packet)

    # VLs 7 to 14 hold a low limit and never send, so an over-limit result
    # that reached one of them by mistake would show
    for vl in range(7, 15):
        traffic.grant(vl, 1)
    traffic.packer.idle(8 * 9 * HANDSHAKE_CYCLES)

    # no limit yet, so no check
    send(0, 12)
    send(15, 2)
    traffic.packer.idle(8 * 64)

    # a limit, data under it, then over it
    traffic.grant(0, (traffic.blocks[0] + 18) % 4096)
    traffic.packer.idle(8 * 2 * HANDSHAKE_CYCLES)
    send(0, 4)
    send(0, 6)
    send(15, 2)
    traffic.packer.idle(8 * 64)

    # a new limit shortly before the data that needs it
    for vl in (1, 2, 3):
        traffic.grant(vl, (traffic.blocks[vl] + 2) % 4096)
    traffic.packer.idle(8 * 4 * HANDSHAKE_CYCLES)
    for lead in (0, 1, 2, 4):
        for vl in (1, 2, 3):
            limit = traffic.partner_limit[vl]
            while (limit - traffic.blocks[vl]) % 4096 > 2:
                send(vl, 1, size=0)
            traffic.grant(vl, (limit + 16) % 4096)
            traffic.packer.idle(8 * lead)
            send(vl, 2, size=100)
            traffic.packer.idle(8 * 2 * HANDSHAKE_CYCLES)

    # the same data with no new limit is over
    send(1, 4, size=200)
    traffic.packer.idle(8 * 640)

    # the partner resets, so limits are invalid until new ones arrive, and
    # the port sends its own limits again when the partner returns
    for vl in range(15):
        traffic.flow_control(vl, fccl=0x300 + 0x11 * vl)
    traffic.packer.idle(8 * 15 * 14)
    traffic.alive(0)
    traffic.packer.idle(8 * 64)
    send(0, 4)
    traffic.packer.idle(8 * 32)
    traffic.alive(1)
    traffic.packer.idle(8 * 64)
    send(0, 4)
    traffic.packer.idle(8 * 32)
    traffic.grant(0, (traffic.blocks[0] + 10) % 4096)
    traffic.packer.idle(8 * 2 * HANDSHAKE_CYCLES)
    send(0, 6)
    traffic.packer.idle(8 * 640)

    # two over-limit packets of different VLs that end in one word
    traffic.grant(5, (traffic.blocks[5] + 2) % 4096)
    traffic.grant(6, (traffic.blocks[6] - 2) % 4096)
    traffic.packer.idle(8 * 3 * HANDSHAKE_CYCLES)
    traffic.paced = False
    traffic.packer.align(0)
    first = min_packet(traffic, 105, vl=5)
    first.payload = bytes(200)
    traffic.data(first)
    traffic.data(min_packet(traffic, 106, vl=6))
    traffic.paced = True
    traffic.packer.idle(8 * 640)

    # two over-limit packets of one VL that end in one word, the older one
    # in each slot in turn, and a limit inside the window that covers both
    for _ in range(2):
        traffic.grant(5, (traffic.blocks[5] - 3) % 4096)
        traffic.packer.idle(8 * 2 * HANDSHAKE_CYCLES)
        traffic.paced = False
        traffic.packer.align(2)
        traffic.data(min_packet(traffic, 105, vl=5))
        traffic.data(min_packet(traffic, 105, vl=5))
        traffic.paced = True
        traffic.packer.idle(8 * 40)
        traffic.grant(5, (traffic.blocks[5] + 20) % 4096)
        traffic.packer.idle(8 * 640)
        send(15, 1)
        traffic.packer.idle(8 * 64)

    # a limit that is numerically larger but behind in modulo 4096
    traffic.packer.idle(8 * 32)
    traffic.grant(4, 4000)
    traffic.packer.idle(8 * 2 * HANDSHAKE_CYCLES)
    send(4, 2)
    traffic.packer.idle(8 * 640)
    traffic.grant(4, 60)
    traffic.packer.idle(8 * 2 * HANDSHAKE_CYCLES)
    while (60 - traffic.blocks[4]) % 4096 > 2:
        send(4, 1, size=100)
    send(4, 3)
    traffic.packer.idle(16)
    case = Case("credit", traffic, config_with(0))
    return case


def case_errors():
    traffic = Traffic(110, qp_base=0, idle_fill=None)
    rng = traffic.rng

    def good(vl=5, opcode=ib.RC_SEND_ONLY, **fields):
        packet = ib.DataPacket(opcode=opcode, destqp=200, vl=vl,
                               psn=traffic.psn(200), **fields)
        traffic.data(packet)
        return packet

    def bad(vl=6, opcode=ib.RC_SEND_ONLY, **fields):
        packet = ib.DataPacket(opcode=opcode, destqp=201, vl=vl,
                               psn=traffic.psn(201), **fields)
        traffic.data(packet, counted=False)
        return packet

    # CRC and length errors
    for _ in range(3):
        bad(icrc_xor=1 << rng.randrange(32))
        bad(vcrc_xor=1 << rng.randrange(16))
        bad(icrc_xor=0x10, vcrc_xor=0x10)
        bad(pktlen_delta=1, payload=bytes(8))
        bad(pktlen_delta=-1, payload=bytes(8))
        bad(wire_lanes_delta=1)
        bad(opcode=ib.RC_READ_REQUEST, extension=bytes(8))
        good(payload=bytes(12))

    # 4,117 lanes, whose PktLen field wraps to 20 and whose lane count would
    # wrap to 21 without saturating
    bad(payload=bytes(4 * 4110))

    # The largest PktLen, 2,047: a correct packet of 2,048 lanes, whose lane
    # count needs the twelfth bit of the expected count
    good(payload=bytes(4 * 2041))

    # header errors
    traffic.data(ib.DataPacket(destqp=202, vl=15, psn=1, lver=1))
    traffic.data(ib.DataPacket(destqp=202, vl=15, psn=2, tver=1))
    traffic.data(ib.DataPacket(destqp=202, vl=15, psn=3, tver=2, icrc_xor=4))

    # variant fields and pad bytes are not covered
    for _ in range(4):
        packet = ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=203, vl=rng.randrange(8),
                               psn=traffic.psn(203), lnh=ib.LNH_GLOBAL,
                               tclass=rng.getrandbits(8), flow_label=rng.getrandbits(20),
                               hoplmt=rng.getrandbits(8), resv8a=rng.getrandbits(8),
                               pcs_pad=bytes((rng.getrandbits(8), rng.getrandbits(8))),
                               payload=bytes(rng.randrange(40)))
        traffic.data(packet)
        traffic.flow_control(packet.vl, pcs_pad=b"\xA5\x5A")

    # flow-control errors, one summary a word
    traffic.packer.align()
    traffic.flow_control(0, lpcrc_xor=0x8000)
    traffic.packer.align()
    traffic.flow_control(0, op=2)
    traffic.packer.align()
    traffic.flow_control(0, op=0xF, lpcrc_xor=0)
    traffic.packer.align()
    traffic.flow_control(1, fctbs=(traffic.blocks[1] + 100) % 4096)
    traffic.packer.align()
    traffic.flow_control(1)
    traffic.packer.align()
    traffic.flow_control(2, op=ib.FC_OP_INIT, fctbs=300)
    good(vl=2)
    traffic.flow_control(2)

    # invalid words inside packets
    for _ in range(6):
        traffic.packer.align(rng.randrange(8))
        packet = ib.DataPacket(opcode=ib.RC_WRITE_ONLY, destqp=204, vl=3,
                               psn=traffic.psn(204), payload=bytes(rng.randrange(100)))
        first = traffic.packer.position() + 4
        traffic.packer.put(packet)
        traffic.blocks[3] = (traffic.blocks[3] + ib.blocks(packet.pktlen())) % 4096
        traffic.packer.lanes, tail = traffic.packer.lanes[:first], traffic.packer.lanes[first:]
        traffic.packer.invalid(rng.randrange(1, 3))
        traffic.packer.lanes.extend(tail)
    traffic.packer.align(7)
    traffic.packer.invalid(2)
    traffic.flow_control(3)

    # delineation errors, each in a word of its own

    def fresh_word():
        traffic.packer.align()
        traffic.packer.idle(8)

    fresh_word()
    traffic.packer.idle(3)
    traffic.packer.raw_lane(0x12345678, eop=1)
    fresh_word()
    packet = ib.DataPacket(destqp=205, vl=15, psn=1, payload=bytes(40))
    traffic.packer.put(packet, eop=False)
    fresh_word()
    again = ib.DataPacket(destqp=205, vl=15, psn=2)
    traffic.packer.put(again)
    fresh_word()
    for lane in range(8):
        traffic.packer.align()
        mixed = ib.DataPacket(destqp=205, vl=15, psn=3, payload=bytes(40))
        link_index = lane if lane else 8
        traffic.packer.put(mixed, link_flags=[1 if index == link_index else 0 for index in range(mixed.lanes())])
        # a link lane and a flow-control start inside a data packet, with more
    # packets after them in the same word
    for lane in range(1, 6):
        traffic.packer.align(4)
        broken = ib.DataPacket(destqp=205, vl=15, psn=4).wire()
        traffic.packer.put(broken[:4 * (4 + lane)], eop=False)
        traffic.packer.raw_lane(0x0BADF00D, link=1)
        traffic.packer.raw_lane(0x0BADF00D, eop=1)
        traffic.packer.put(ib.FlowControlPacket(vl=3, fccl=0x40 + lane, fctbs=traffic.blocks[3]))
        fresh_word()
        traffic.packer.align(4)
        traffic.packer.put(broken[:4 * (4 + lane)], eop=False)
        traffic.packer.put(ib.FlowControlPacket(vl=3, fccl=0x50 + lane, fctbs=traffic.blocks[3]))
        traffic.packer.idle(1)
        fresh_word()
    long_link = ib.FlowControlPacket(vl=1, fccl=5).wire() + bytes(4)
    traffic.packer.put(long_link, link=True)
    fresh_word()
    traffic.packer.put(ib.FlowControlPacket(vl=1, fccl=6).wire()[:4], link=True)
    fresh_word()
    traffic.packer.put(ib.FlowControlPacket(vl=1, fccl=7), link_flags=[1, 0])
    fresh_word()
    traffic.packer.align(2)
    traffic.packer.put(ib.DataPacket(destqp=206, vl=15, psn=1))
    traffic.packer.put(ib.DataPacket(destqp=206, vl=15, psn=2).wire()[:24])
    traffic.packer.put(ib.DataPacket(destqp=206, vl=15, psn=3))
    fresh_word()
    fresh_word()

    # good traffic afterwards
    for vl in range(8):
        traffic.flow_control(vl)
    for _ in range(60):
        packet = random_packet(traffic, vls=range(8), small=True)
        traffic.data(packet)
    for vl in range(8):
        traffic.flow_control(vl)
    traffic.packer.idle(16)
    case = Case("errors", traffic, config_with(0))
    return case


def case_backpressure():
    traffic = Traffic(111, qp_base=0)

    # four flow-control errors in one word overflow the two-entry queue
    for vl in range(4):
        traffic.flow_control(vl, lpcrc_xor=0x0001 << vl)
    traffic.packer.idle(8)
    traffic.packer.align(1)
    traffic.data(min_packet(traffic, 5, vl=0))
    traffic.flow_control(1, lpcrc_xor=0x0040)
    traffic.data(min_packet(traffic, 6, vl=0))
    traffic.packer.idle(8)
    for _ in range(900):
        traffic.data(random_packet(traffic, small=True))
        traffic.packer.idle(traffic.rng.randrange(12))
    traffic.packer.idle(16)
    case = Case("backpressure", traffic, config_with(0), FLAG_LOSSY | FLAG_BACKPRESSURE)
    case.meta.update(ready_percent=70, stall_cycle=800, stall_length=400, seed=11)
    return case


def reset_traffic(traffic, words):
    while traffic.cycle() < words:
        for vl in range(15):
            traffic.keep_credit(vl)
        traffic.data(random_packet(traffic, vls=range(15), small=True))
        if traffic.rng.random() < 0.05:
            traffic.flow_control(traffic.rng.randrange(15))
    traffic.packer.align()


# QP_BASE write after the port reset of run reset_prt
RESET_WRITE_WORD = 2600
RESET_WRITE_BASE = 0x000200


def case_reset(kind, name, seed):
    words = 4096
    reset_cycle = 1800
    reset_length = 64 if kind != RESET_REG else 8
    traffic = Traffic(seed, qp_base=0)
    case = Case(name, traffic, config_with(0))
    if kind != RESET_PRT:
        reset_traffic(traffic, words)
        if kind == RESET_CORE:
            case.optional = [(reset_cycle - 160, reset_cycle + reset_length + 400)]
        case.meta.update(reset_kind=kind, reset_cycle=reset_cycle, reset_length=reset_length)
        return case

    # The port reset falls inside a long packet, so that wherever the domain
    # leaves reset the rest of that packet is idle to it and its end marker is
    # one delineation error.
    reset_traffic(traffic, reset_cycle - 20)
    start = traffic.cycle()
    long_packet = ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=77, vl=0, psn=traffic.psn(77),
                                payload=bytes(4096))
    traffic.data(long_packet, counted=False)
    end = traffic.cycle()
    reset_cycle = start + 20
    release = reset_cycle + reset_length + 24
    assert release + 8 < end
    traffic.blocks = [0] * 16
    traffic.partner_limit = [None] * 16
    drop_events(traffic, start - 2 * HANDSHAKE_CYCLES, end)
    reset_traffic(traffic, RESET_WRITE_WORD)

    # a QP_BASE write in traffic after the reset, whose loss summary follows
    # the reset's own
    traffic.packer.idle(8 * 24)
    hold = traffic.cycle()
    reset_traffic(traffic, hold + 24)
    cycle = traffic.cycle() + 3
    traffic.qp_base = RESET_WRITE_BASE
    reset_traffic(traffic, words)
    case.timed.append(TimedWrite(RESET_WRITE_BASE, cycle, hold))
    case.prt_reset = (reset_cycle, release)
    case.optional = [(start - 60, start)]
    case.counter_reset_cycle = reset_cycle
    case.meta.update(reset_kind=kind, reset_cycle=reset_cycle, reset_length=reset_length)
    return case


def drop_events(traffic, first, last):
    traffic.events = [event for event in traffic.events if not first <= event[0] <= last]


def case_r4():
    traffic = Traffic(104, qp_base=0)
    for _ in range(60):
        traffic.data(random_packet(traffic, small=True))
    traffic.packer.align()
    pause = traffic.cycle()
    for _ in range(60):
        traffic.data(random_packet(traffic, small=True))
    traffic.packer.idle(16)
    # every configuration word is non-zero, so that its reset shows
    filters = [pm.Filter(((0x0010 + index) << 48) | (0x0020 << 32) | (0x04 << 24) | (index + 1),
                         (0xFFFF << 48) | (0x00FF << 32) | (0xFF << 24) | 0x000010)
               for index in range(4)]
    case = Case("r4", traffic, config_with(0x000077, filters))
    case.meta.update(pause_word=pause)
    case.prt_reset = (pause, pause)
    case.reprogram_after_reset = True
    case.counter_reset_cycle = pause
    return case


class TimedWrite:
    """A QP_BASE write whose new base the bench places at a given model cycle."""

    def __init__(self, value, cycle, hold_word, offset=NO_OFFSET, flags=0):
        self.value = value
        self.cycle = cycle
        self.hold_word = hold_word
        self.offset = offset
        self.flags = flags
        self.target = None
        self.ready_low = 0
        self.ready_high = 0
        self.target_word = None
        self.boundary = 0
        self.target_entry = 0xFFFFFFFF


# Summaries written while sum_ready is low: enough to pass half of the
# crossing buffer with two entries in its read side, and never enough to
# fill it, which the model does not follow
HELD_FILL = 38
HELD_MOST = 60

# Bases that the qp_base run writes in turn, the same value twice among them
QP_BASES = (0x000400, 0x000C00, 0x000C00, 0x7FFE00, 0x000000, 0xFFFF80, 0x012345)


def case_qp_base():
    config = config_with(QP_BASES[0])
    traffic = Traffic(112, qp_base=QP_BASES[0], paced=False)
    case = Case("qp_base", traffic, config, FLAG_BASE_ORDER)
    rng = traffic.rng
    packer = traffic.packer
    state = {"index": 0}

    def next_base():
        state["index"] += 1
        return QP_BASES[state["index"] % len(QP_BASES)]

    def idle_words(count):
        packer.align()
        packer.idle(8 * count)

    def data_at(word, base):
        """A minimum packet in lanes 0 to 6 of a word, tracked under base."""
        idle_words(0)
        while traffic.cycle() < word:
            packer.idle(8)
        if traffic.cycle() != word:
            raise ValueError("word %d is taken" % word)
        destqp = (base + rng.randrange(1024)) % (1 << 24)
        before = len(case.traffic.packer.starts)
        traffic.data(min_packet(traffic, destqp, vl=rng.randrange(8)))
        return before

    def overflow_at(word):
        """Three flow-control packets with LPCRC errors end in one word, so one summary drops."""
        idle_words(0)
        while traffic.cycle() < word:
            packer.idle(8)
        for vl in range(3):
            traffic.flow_control(vl, lpcrc_xor=0x0100 << vl)

    def link_rate(words, vls=range(8)):
        traffic.paced = True
        end = traffic.cycle() + words
        while traffic.cycle() < end:
            if rng.random() < 0.06:
                traffic.flow_control(rng.randrange(8))
            else:
                traffic.data(random_packet(traffic, vls=vls, small=True))
        traffic.paced = False

    def timed(value, cycle, hold, **fields):
        write = TimedWrite(value, cycle, hold, **fields)
        case.timed.append(write)
        return write

    def scenario(offset, held=False, overflow=None):
        idle_words(24)
        fill_end = None
        ready_low = 0
        if held:
            ready_low = traffic.cycle()
            for _ in range(HELD_FILL):
                data_at(traffic.cycle(), traffic.qp_base)
                idle_words(1)
            fill_end = traffic.cycle()
            idle_words(16)
        hold = traffic.cycle()
        link_rate(24)
        idle_words(2)
        old = traffic.qp_base
        new = next_base()
        cycle = traffic.cycle() + 4
        # pins at cycle + 1 (last of the old base) and cycle + 2 (first of
        # the new), and the target at cycle + 3 - offset
        target_word = cycle + 3 - offset
        slots = {cycle + 1: old, cycle + 2: new, target_word: old if offset >= 2 else new}
        if overflow is not None:
            slots.pop(cycle + overflow, None)
        plan = sorted(set(slots) | ({cycle + overflow} if overflow is not None else set()))
        for word in plan:
            if overflow is not None and word == cycle + overflow:
                overflow_at(word)
            else:
                data_at(word, slots[word])
        traffic.qp_base = new
        for _ in range(6):
            data_at(traffic.cycle() + rng.randrange(1, 3), new)
        link_rate(16)
        flags = (TIMED_HELD if held else 0) | (TIMED_PENDING if overflow is not None else 0)
        write = timed(new, cycle, hold, offset=offset, flags=flags)
        write.target_word = target_word
        idle_words(24)
        if held:
            write.ready_low = ready_low
            write.ready_high = traffic.cycle()
            case.above_half.append((fill_end, write.ready_high + 40))
            idle_words(64)

    # every offset with no loss pending, with the buffer above half full,
    # and with a loss pending from an overflow 3 or 2 cycles before the
    # write, and 1 before to 1 after where that word is free
    for offset in range(5):
        scenario(offset)
    for offset in range(5):
        scenario(offset, held=True)
    for overflow in (-3, -2, -1, 0, 1):
        for offset in range(5):
            if 3 - offset != overflow:
                scenario(offset, overflow=overflow)
    for offset in range(5):
        scenario(offset, held=True, overflow=-2)

    # writes at random cycles in link-rate traffic, for the drops per write
    for _ in range(40):
        idle_words(24)
        hold = traffic.cycle()
        link_rate(24 + rng.randrange(8))
        cycle = traffic.cycle() + rng.randrange(8)
        new = next_base()
        link_rate(cycle - traffic.cycle() + 2)
        traffic.qp_base = new
        link_rate(30)
        timed(new, cycle, hold, flags=TIMED_FIGURE)
    idle_words(24)

    return case


BUILDERS = {
    "workload": case_workload,
    "minpkt": case_minpkt,
    "reset_prt": lambda: case_reset(RESET_PRT, "reset_prt", 201),
    "reset_core": lambda: case_reset(RESET_CORE, "reset_core", 202),
    "reset_reg": lambda: case_reset(RESET_REG, "reset_reg", 203),
    "r4": case_r4,
    "r7": case_r7,
    "r8": case_r8,
    "credit": case_credit,
    "errors": case_errors,
    "backpressure": case_backpressure,
    "qp_base": case_qp_base,
}


def main():
    parser = argparse.ArgumentParser(description="Write the port partition test cases.")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("runs", nargs="*", default=sorted(BUILDERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        print("building %s" % name)
        case = BUILDERS[name]()
        case.build()
        case.write(args.out)


if __name__ == "__main__":
    main()
