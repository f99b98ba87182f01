#!/usr/bin/env python3
# Top bench case generator

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model", "ref"))

import ibpkt as ib  # noqa: E402
import port_model as pm  # noqa: E402
import top_model as tm  # noqa: E402

COMMAND = "python3 tests/gen_top_cases.py"
HEADER_MAGIC = 0x524C5443
WORDS = 12288
COMMANDS = 2048
RECORDS = 4096

CMD_END = 0x00
CMD_WAIT_NS = 0x01
CMD_WRITE = 0x02
CMD_READ = 0x03
CMD_RESET = 0x05
CMD_PLAY = 0x06
CMD_WAIT_PLAY = 0x07
CMD_WAIT_RECORDS = 0x08
CMD_READY = 0x09
CMD_RATE = 0x0B
CMD_FIGURE = 0x0C
CMD_RESET_LATER = 0x0D
CMD_ALLOW_DROPS = 0x0E
CMD_READ_DROPS = 0x0F
CMD_WAIT_REG = 0x11
CMD_CHECK_TRIG = 0x12
CMD_READ_SAVE = 0x13
CMD_READ_DELTA = 0x14
CMD_CHECK_RECORDS = 0x15
CMD_STEP = 0x16
CMD_POLL = 0x17
CMD_TRIG_LOG = 0x18
CMD_LATENCY = 0x19
CMD_TRIG_AT = 0x1A
CMD_READ_RANGE = 0x1B
CMD_ALIGN = 0x1C
CMD_READ_SAME = 0x1D
CMD_HEADER = 0x7F

WORD_PAUSE = 2 << 282
WORD_END = 1 << 282
WORD_IDLE_RUN = 3 << 282
WORD_REPEAT = 7 << 281
WORD_HEADER = 1 << 281

DOMAIN_CORE = 4
DOMAIN_REG = 5
MASK32 = 0xFFFFFFFF


# qp_base of each port: the base of the side that receives its packets.
# Link 1's ranges overlap (QPs 100 to 1,123 on side A, 200 to 1,223 on
# side B), as the QP numbers of two hosts usually do.
SIDE_BASE = {(0, 0): 0x000100, (0, 1): 0x000800,
             (1, 0): 100, (1, 1): 200}
PORT_QP_BASE = {0: SIDE_BASE[(0, 1)], 1: SIDE_BASE[(0, 0)],
                2: SIDE_BASE[(1, 1)], 3: SIDE_BASE[(1, 0)]}

# Latency bounds of register accesses, in reg_clk cycles
BOUND_REG = 1
BOUND_CORE = 6
BOUND_CORE_RESET = 26
BOUND_PORT = 29

MARKER_OPCODE = ib.RC_SEND_ONLY_IMMEDIATE
MARKER_DLID = 0x0001
MARKER_SLID = 0x0002
FILTER_DLID = 0x0100
FILTERS = 6


def pack_word(word):
    return ((word.valid & 1) << 280 | (word.sop & 0xFF) << 272
            | (word.eop & 0xFF) << 264 | (word.link & 0xFF) << 256
            | (word.data & ((1 << 256) - 1)))



def compress(words):
    """Stream entries of a list of PCS words, runs of invalid words folded."""
    out = []
    run = 0
    for word in words + [None]:
        if word is not None and not word.valid and not (word.data or word.sop
                                                         or word.eop or word.link):
            run += 1
            continue
        if run == 1:
            out.append(0)
        elif run > 1:
            out.append(WORD_IDLE_RUN | run)
        run = 0
        if word is not None:
            out.append(pack_word(word))
    return out


def word_of(port, value):
    """Top address of a partition register."""
    return tm.port_reg(port, value)


def request(port, k, psn, opcode=ib.RC_SEND_ONLY, **fields):
    packet = ib.DataPacket(opcode=opcode, destqp=PORT_QP_BASE[port] + k,
                           psn=psn, **fields)
    if opcode == MARKER_OPCODE:
        packet.extra_header = bytes(4)
    return packet


def acknowledge(port, k, psn, syndrome=ib.SYNDROME_ACK, msn=0):
    return ib.DataPacket(opcode=ib.RC_ACKNOWLEDGE,
                         destqp=PORT_QP_BASE[port] + k, psn=psn,
                         syndrome=syndrome, msn=msn)


def read_request(port, k, psn, dmalen):
    return ib.DataPacket(opcode=ib.RC_READ_REQUEST,
                         destqp=PORT_QP_BASE[port] + k, psn=psn,
                         dmalen=dmalen)


def atomic_acknowledge(port, k, psn, msn=0):
    """Atomic acknowledge with its AETH and AtomicAckETH, which the partition
    reads as an ACK because it takes no AETH from this opcode."""
    return ib.DataPacket(opcode=ib.RC_ATOMIC_ACKNOWLEDGE,
                         destqp=PORT_QP_BASE[port] + k, psn=psn,
                         extension=ib.aeth(ib.SYNDROME_ACK, msn) + bytes(8))


def sender(link, side, qp):
    """Port and index k of a packet that side 1 - side sends to QP qp of side."""
    return 2 * link + 1 - side, qp - SIDE_BASE[(link, side)]


def read_response(port, k, psn, opcode, payload=8):
    return ib.DataPacket(opcode=opcode, destqp=PORT_QP_BASE[port] + k,
                         psn=psn, syndrome=ib.SYNDROME_ACK,
                         payload=bytes(payload))


class Run:
    """Commands, PCS streams and expected records of one bench run."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.commands = []
        self.streams = [[] for _ in range(4)]
        self.packers = [ib.Packer() for _ in range(4)]
        self.pending = [[] for _ in range(4)]
        self.step_count = 0

        configs = [pm.Config(qp_base=PORT_QP_BASE[port], filter_count=FILTERS,
                             filters=self.filter_setting()) for port in range(4)]
        self.model = tm.TopModel(configs, name)
        self.records = self.model.records
        self.port_words = [0] * 4
        self.psn = {}

    # Partition filters: filter 0 hits markers, filter 1 DLID 0x0100
    @staticmethod
    def filter_setting():
        marker = pm.Filter(pm.filter_key(MARKER_DLID, MARKER_SLID, MARKER_OPCODE, 0),
                           pm.filter_key(0xFFFF, 0xFFFF, 0xFF, 0))
        dlid = pm.Filter(pm.filter_key(FILTER_DLID, 0, 0, 0), pm.filter_key(0xFFFF, 0, 0, 0))
        never = pm.Filter((1 << 64) - 1, (1 << 64) - 1, False)
        return [marker, dlid] + [never] * (FILTERS - 2)

    # PCS streams
    def send(self, port, packet, align=True):
        packer = self.packers[port]
        if align:
            packer.align()
        packer.put(packet)

    def idle_lanes(self, port, count):
        self.packers[port].idle(count)

    def idle_word(self, port, count=1):
        self.flush(port)
        self.pending[port].extend([ib.PcsWord()] * count)

    def flush(self, port):
        packer = self.packers[port]
        self.pending[port].extend(packer.words())
        self.packers[port] = ib.Packer()

    def position(self, port):
        """Words queued on the port since its last play."""
        return len(self.pending[port]) + (len(self.packers[port].lanes) + 7) // 8

    # Commands
    def command(self, op, a=0, b=0, c=0, d=0, note=""):
        value = ((op & 0xFF) << 112 | (a & 0xFFFF) << 96 | (b & MASK32) << 64
                 | (c & MASK32) << 32 | (d & MASK32))
        self.commands.append((value, note))

    def step(self, note):
        self.step_count += 1
        self.command(CMD_STEP, self.step_count, note=note)

    def wait_ns(self, ns):
        self.command(CMD_WAIT_NS, b=int(ns), note="wait %d ns" % ns)

    def wait_reg(self, cycles):
        self.command(CMD_WAIT_REG, b=cycles)

    @staticmethod
    def bound(addr):
        if addr >> 12:
            return BOUND_PORT
        if addr in (tm.REG_ID, tm.REG_STATUS) or addr > 0xFFF:
            return BOUND_REG
        return BOUND_CORE

    def write(self, addr, data, bound=None, note=""):
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_WRITE, addr, data, 0, bound << 8,
                     note=note or "write 0x%04x" % addr)

    def read(self, addr, value, mask=MASK32, dropped_ok=False, bound=None, note=""):
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_READ, addr, value, mask, (bound << 8) | (1 if dropped_ok else 0),
                     note=note or "read 0x%04x" % addr)

    def poll(self, addr, value, mask=MASK32, attempts=64, bound=None, note=""):
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_POLL, addr, value, mask, (bound << 8) | attempts,
                     note=note or "poll 0x%04x" % addr)

    def read_range(self, addr, low, high, bound=None, note=""):
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_READ_RANGE, addr, low, high, bound << 8,
                     note=note or "read 0x%04x" % addr)

    def read_save(self, addr, slot, bound=None):
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_READ_SAVE, addr, slot, 0, bound << 8)

    def read_delta(self, addr, slot, delta, bound=None):
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_READ_DELTA, addr, slot, delta, bound << 8)

    def read_same(self, addr, slot, bound=None, note=""):
        """The register must read what slot holds."""
        bound = self.bound(addr) if bound is None else bound
        self.command(CMD_READ_SAME, addr, slot, 0, bound << 8, note=note)

    def align(self, port, from_ps, to_ps):
        """Wait for a falling edge of reg_clk that comes from_ps to to_ps
        after a rising edge of the port's clock."""
        self.command(CMD_ALIGN, port, from_ps, to_ps)

    def reset(self, domain, level):
        self.command(CMD_RESET, domain, level)

    def reset_later(self, domain, level, cycles):
        self.command(CMD_RESET_LATER, domain, level, cycles)

    def wait_play(self, timeout_ns):
        self.command(CMD_WAIT_PLAY, c=int(timeout_ns))

    def wait_records(self, count=None, timeout_ns=2000):
        count = len(self.records) if count is None else count
        self.command(CMD_WAIT_RECORDS, b=count, c=int(timeout_ns))

    def check_records(self):
        """All records expected so far have arrived."""
        self.command(CMD_CHECK_RECORDS, b=len(self.records))

    def ready(self, mode, threshold=0):
        self.command(CMD_READY, mode, threshold)

    def allow_drops(self, allow):
        self.command(CMD_ALLOW_DROPS, 1 if allow else 0)

    def read_drops(self):
        self.command(CMD_READ_DROPS, tm.REG_RECORDS_DROPPED, 0, 0, BOUND_CORE << 8)

    def check_trig(self, value):
        self.command(CMD_CHECK_TRIG, b=value)

    def trig_at(self, change, value, record):
        self.command(CMD_TRIG_AT, change, record, value)

    def trig_log(self, changes):
        self.command(CMD_TRIG_LOG, b=changes)

    def exact_latency(self, exact):
        self.command(CMD_LATENCY, 1 if exact else 0)

    def rate(self, first_record, last_record, count, group, minimum=0.0):
        self.command(CMD_RATE, (first_record << 8) | last_record, count, 0,
                     (group << 16) | int(round(minimum * 1000)))

    def figure(self):
        self.command(CMD_FIGURE)

    def end(self):
        self.command(CMD_END)

    # Set-up sequences
    def release_resets(self):
        self.step("release the resets")
        self.reset(DOMAIN_REG, 1)
        self.reset(DOMAIN_CORE, 1)
        for port in range(4):
            self.reset(port, 1)

        # Every crossing buffer sends a loss summary after its reset, which
        # restarts the entries of the other side of its link.
        self.wait_ns(400)
        self.wait_clear()
        for port in range(4):
            self.model.summaries[port] += 1
            self.model.checkers[port // 2].counts["untracked"] += 1

        # Check every counter from its reset value on
        for addr, value in sorted(self.model.counters().items()):
            self.read(addr, value, note="counter after reset")

    def wait_clear(self):
        self.poll(tm.REG_STATUS, 0, 0x300, note="wait for both table clears")

    def mtu_write(self, link, side, k, code, note=""):
        """Write an MTU command once the link holds none, as the interface asks."""
        self.poll(tm.REG_STATUS, 0, 0x100 << link,
                  note="link %d holds no MTU command" % link)
        self.write(tm.REG_MTU_WRITE, tm.mtu_write_value(link, side, k, code),
                   note=note or "MTU code %d for entry (%d, %d) of link %d"
                   % (code, side, k, link))

    def wait_refresh(self):
        """Wait until the refresh passes after a run of losses have ended.

        A second loss on one port within a pass holds back that side's flags
        until the pass ends. Once the lanes are idle, the pass in progress and
        the one that an owed restart starts take 1,024 cycles each.
        """
        self.wait_ns(3000)

    def write_qp_base(self, port, value, model=True, note=""):
        """Write QP_BASE while the port plays nothing. The loss summary that
        the write sends restarts the side that the port's packets reach.
        The port model takes three idle cycles for it, which the PCS stream
        does not hold."""
        self.write(word_of(port, tm.PORT_QP_BASE), value,
                   note=note or "qp_base of port %d" % port)
        if model:
            self.model.write_qp_base(port, value, self.port_words[port])
            self.port_words[port] += 3

    def configure_ports(self, ports=range(4), model=True):
        for port in ports:
            self.write_qp_base(port, PORT_QP_BASE[port], model)
            filters = self.filter_setting()
            for index, entry in enumerate(filters[:2]):
                for word, value in enumerate((entry.value & MASK32, entry.value >> 32,
                                              entry.mask & MASK32, entry.mask >> 32)):
                    self.write(word_of(port, tm.reg_port_filter(index, word)), value)
            for index, entry in enumerate(filters):
                self.write(word_of(port, tm.reg_port_filter_control(index)),
                           1 if entry.enabled else 0)
            self.read(word_of(port, tm.PORT_QP_BASE), PORT_QP_BASE[port])
            self.read(word_of(port, tm.reg_port_filter(0, 3)), filters[0].mask >> 32)
            self.read(word_of(port, tm.reg_port_filter(1, 1)), filters[1].value >> 32)
            self.read(word_of(port, tm.PORT_ID), tm.PORT_ID_VALUE, 0xFFFFFF00)

    def program(self, states, arm=True):
        """Write the sequencer states, then arm it."""
        for index, state in enumerate(states):
            self.write(tm.reg_seq_match(index), state.match_value())
            self.write(tm.reg_seq_action(index), state.action_value())
            self.model.sequencer.configure(index, state)
        for index in range(len(states), tm.STATES):
            self.write(tm.reg_seq_match(index), 0)
            self.write(tm.reg_seq_action(index), 0)
            self.model.sequencer.configure(index, tm.State())
        if arm:
            self.arm()

    def arm(self):
        self.write(tm.REG_CONTROL, tm.CONTROL_ARM, note="arm the sequencer")
        self.model.sequencer.arm()

    def disarm(self):
        self.write(tm.REG_CONTROL, 0, note="disarm the sequencer")
        self.model.sequencer.disarm()

    # Model
    def play(self, ports, timeout_ns=None, wait=True, model=True, writes=()):
        """Play what was queued on the ports and apply it to the model.

        A phase whose summaries a reset or a clear makes uncertain is played
        with model=False, and its run checks only what cannot depend on them.
        writes lists the QP_BASE writes that the commands make while the
        phase plays, for the model (see TopModel.phase).
        """
        segments = []
        for port in range(4):
            if not (ports >> port) & 1:
                continue
            self.flush(port)
            words = self.pending[port]
            segments.append(tm.Segment(port, self.port_words[port], words))
            self.streams[port].extend(compress(words))
            self.streams[port].append(WORD_PAUSE)
            self.port_words[port] += len(words)
            self.pending[port] = []
        self.command(CMD_PLAY, ports, note="play ports %x" % ports)
        longest = max([len(segment.words) for segment in segments] + [0])
        if model:
            self.model.phase(segments, writes)
        else:
            self.model.skip(segments)
        if wait:
            if timeout_ns is None:
                timeout_ns = longest * 1.1 + 2000
            self.wait_play(timeout_ns)
        return segments

    def play_repeated(self, port, passes, timeout_ns=None):
        """Play the words queued on one port passes times, each pass followed
        by one invalid word, and return the summaries that the partition model
        gives for one pass. The top model is not stepped."""
        self.flush(port)
        words = self.pending[port]
        entries = compress(words)
        self.streams[port].extend(entries)
        self.streams[port].append(WORD_REPEAT | len(entries) << 32 | passes)
        self.streams[port].append(WORD_PAUSE)
        self.port_words[port] += (len(words) + 1) * passes
        self.pending[port] = []
        self.command(CMD_PLAY, 1 << port, note="play port %d, %d passes" % (port, passes))
        if timeout_ns is None:
            timeout_ns = (len(words) + 1) * passes * 1.1 + 2000
        self.wait_play(timeout_ns)
        model = pm.PortModel(self.model.ports[port].config)
        model.run(words + [ib.PcsWord()])
        return [summary.value for summary in model.summaries]

    def save_counters(self):
        """Read every counter now, so that later checks compare advances."""
        self.saved_counts = self.model.counters()
        for slot, addr in enumerate(sorted(self.saved_counts)):
            self.read_save(addr, slot)

    def check_counters(self):
        # Let the crossing buffers and the checker pipelines drain first
        self.wait_ns(300)
        now = self.model.counters()
        for slot, addr in enumerate(sorted(self.saved_counts)):
            self.read_delta(addr, slot, (now[addr] - self.saved_counts[addr]) & MASK32)

    # Files
    def write_files(self, folder):
        first = "// generated by %s; do not edit" % COMMAND
        for port in range(4):
            if self.pending[port] or self.packers[port].lanes:
                raise ValueError("%s: port %d has words that are never played"
                                 % (self.name, port))
            words = [WORD_HEADER | HEADER_MAGIC] + self.streams[port] + [WORD_END]
            if len(words) > WORDS:
                raise ValueError("%s: port %d stream of %d words is too long"
                                 % (self.name, port, len(words)))
            path = os.path.join(folder, "top_%s_port%d.hex" % (self.name, port))
            with open(path, "w") as out:
                out.write(first + "\n")
                for word in words:
                    out.write("%071x\n" % word)
        if len(self.records) + 1 > RECORDS:
            raise ValueError("%s: too many expected records" % self.name)
        path = os.path.join(folder, "top_%s_records.hex" % self.name)
        with open(path, "w") as out:
            out.write(first + "\n")
            for stream, mask, value in self.records:
                out.write("%02x%032x%032x\n" % (stream, mask, value))
            out.write("ff" + "0" * 64 + "\n")
        header = ((CMD_HEADER << 112) | (len(self.commands) << 96)
                  | (HEADER_MAGIC << 64) | (len(self.records) << 32))
        if len(self.commands) + 1 > COMMANDS:
            raise ValueError("%s: too many commands" % self.name)
        path = os.path.join(folder, "top_%s_commands.hex" % self.name)
        with open(path, "w") as out:
            out.write(first + "\n")
            out.write("// %s: %s\n" % (self.name, self.description))
            out.write("%030x\n" % header)
            for value, note in self.commands:
                if note:
                    out.write("%030x // %s\n" % (value, note))
                else:
                    out.write("%030x\n" % value)


def marker_states(order):
    """States that each wait for one marker on a port and record it."""
    states = []
    for index, port in enumerate(order):
        states.append(tm.State(event_mask=1 << tm.EVENT_HIT, port_mask=1 << port,
                               count=1, next_state=(index + 1) % tm.STATES,
                               record=True, trigger=index + 1))
    return states


def flag_watch(trigger=1):
    """One state that records every checker flag of every port."""
    mask = 0
    for bit in tm.EVENT_FLAG.values():
        mask |= 1 << bit
    return [tm.State(event_mask=mask, port_mask=0xF, count=1, next_state=0,
                     record=True, trigger=trigger)]


def pace(run, port, index, style):
    """Space packet number index of a stream on its port."""
    if style == "word":
        run.packers[port].align()
    elif style == "paced":
        run.packers[port].align()
        if index % 16 == 15:
            run.idle_word(port)
    elif style == "link":
        run.idle_lanes(port, 2)
    elif style.startswith("every"):
        run.packers[port].align()
        run.idle_word(port, int(style[5:]) - 1)


def stream(run, port, count, entries, style="word", markers=(), psn=None):
    """In-order requests to the entries in turn, continuing each entry's PSN."""
    psn = run.psn if psn is None else psn
    for index in range(count):
        k = entries[index % len(entries)]
        key = (port, k)
        value = psn.get(key, 0x10000 * (port + 1) + 64 * k)
        psn[key] = (value + 1) % tm.PSN_MODULO
        opcode = MARKER_OPCODE if index in markers else ib.RC_SEND_ONLY
        run.packers[port].align()
        run.packers[port].put(request(port, k, value, opcode))
        pace(run, port, index, style)


def lane_entries(lane, count):
    """Entries of one lane in banks 0 to 3 (lane 0) or 4 to 7 (lane 1)."""
    return [8 * (index // 4) + index % 4 + 4 * lane for index in range(count)]


def positive_control(run):
    """A PSN gap on every port, one port at a time, each flagged and recorded."""
    run.step("raise one gap on each port to show that flags are seen")
    for port in range(4):
        k = 1000 + port
        run.send(port, request(port, k, 0x500))
        run.send(port, request(port, k, 0x501))
        run.send(port, request(port, k, 0x503))
        run.play(1 << port)
        run.wait_ns(100)
    run.wait_records(timeout_ns=1000)


def first_access_after_port_reset(run, port):
    """Read QP_BASE in the first cycle after the pin rises, then again in the
    first cycle after the partition's STATUS shows the port domain running."""
    qp_base = word_of(port, tm.PORT_QP_BASE)
    status = word_of(port, tm.PORT_STATUS)
    run.read(qp_base, 0, dropped_ok=True,
             note="port %d QP_BASE in the first cycle after its reset" % port)
    run.poll(status, 0, tm.PORT_STATUS_PRT_RESET, note="port %d out of reset" % port)
    run.read(qp_base, 0, note="port %d QP_BASE at its reset value" % port)
    run.write(status, tm.PORT_STATUS_DROPPED)
    run.read(status, 0, tm.PORT_STATUS_DROPPED | tm.PORT_STATUS_PRT_RESET)


def build_workload():
    run = Run("workload", "every lane offers a summary each core cycle, reads and "
              "write-backs in different banks")
    run.release_resets()
    run.step("configure the ports and the sequencer")
    run.configure_ports()
    order = [0, 1, 2, 3, 0, 1, 2, 3]
    run.program(marker_states(order))
    run.exact_latency(True)
    run.save_counters()

    # Lane 0 uses banks 0 to 3 and lane 1 banks 4 to 7, so that the two
    # reads and the two write-backs of a cycle never share a bank.
    packets = 1300
    first = {0: 300, 1: 350, 2: 400, 3: 450}
    window = 800
    for port in range(4):
        entries = lane_entries(port % 2, 512)
        stream(run, port, 256, entries, "word", markers=())
        stream(run, port, packets - 256, entries[256:] + entries[:256], "paced",
               markers=(first[port] - 256, first[port] - 256 + window))
    run.step("stream minimum requests on all four ports")
    run.play(0xF)
    run.wait_records(8, 4000)

    run.step("measure the update rate of each link")
    for port in range(4):
        run.rate(port, port + 4, window, port // 2)
    run.figure()
    run.exact_latency(False)
    run.check_counters()
    run.read(tm.REG_SEQ_STATUS, 0x10, note="armed in state 0 after the last marker")
    run.read(tm.REG_STATUS, 0, note="no dropped access, no reset, no clear")
    run.end()
    return run


def build_access():
    run = Run("access", "register accesses to domains held in reset, a reset during "
              "an access, and an access in the first cycle after each reset")
    run.release_resets()
    run.configure_ports()
    qp_base = word_of(2, tm.PORT_QP_BASE)

    run.step("hold prt_rst_n2 low and access port 2, then the top")
    run.reset(2, 0)
    run.wait_ns(50)
    run.read(qp_base, tm.DROPPED_VALUE, note="port 2 qp_base in reset")
    run.read(tm.REG_ID, tm.ID_VALUE)
    run.read(tm.REG_STATUS, 1 << 6, note="port 2 in reset")
    run.read(word_of(2, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED | tm.PORT_STATUS_PRT_RESET,
             tm.PORT_STATUS_DROPPED | tm.PORT_STATUS_PRT_RESET | tm.PORT_STATUS_CORE_RESET,
             note="port 2 dropped the access and is in reset")
    run.read(word_of(3, tm.PORT_QP_BASE), PORT_QP_BASE[3], note="port 3 runs on")
    run.write(word_of(2, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED, note="clear the dropped bit")
    run.read(word_of(2, tm.PORT_STATUS), tm.PORT_STATUS_PRT_RESET,
             tm.PORT_STATUS_DROPPED | tm.PORT_STATUS_PRT_RESET)
    run.write(qp_base, 0x123, note="write to port 2 in reset")
    run.read(word_of(2, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED | tm.PORT_STATUS_PRT_RESET,
             tm.PORT_STATUS_DROPPED | tm.PORT_STATUS_PRT_RESET)
    run.write(word_of(2, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED)

    run.step("release prt_rst_n2 and access port 2 in the first cycle after")
    run.reset(2, 1)
    take_loss(run, 2)
    first_access_after_port_reset(run, 2)
    run.read(tm.REG_STATUS, 0, 0x100F1, note="nothing in reset or dropped")
    configure_after_reset(run, 2)

    run.step("hold core_rst_n low and access the core, then the register domain")
    run.write(tm.REG_MTU_DEFAULT, 0x25)
    run.read(tm.REG_MTU_DEFAULT, 0x25)
    run.reset(DOMAIN_CORE, 0)
    run.wait_ns(50)
    run.read(tm.REG_MTU_DEFAULT, tm.DROPPED_VALUE, note="core register in reset")
    run.read(tm.REG_STATUS, tm.STATUS_DROPPED | tm.STATUS_CORE_RESET, 0x100FF,
             note="dropped, core in reset")
    run.read(tm.REG_ID, tm.ID_VALUE)
    run.read(word_of(0, tm.PORT_QP_BASE), PORT_QP_BASE[0], note="port domain runs on")
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM, note="write to the core in reset")
    run.write(tm.REG_STATUS, tm.STATUS_DROPPED)

    run.step("release core_rst_n and access the core in the first cycle after")
    run.reset(DOMAIN_CORE, 1)
    run.read(tm.REG_MTU_DEFAULT, 0, note="MTU_DEFAULT at its reset value")
    run.read(tm.REG_CONTROL, 0, note="the dropped write did not arm")
    run.read(tm.REG_STATUS, 0x300, 0x10301, note="both tables clearing, nothing dropped")
    run.wait_ns(400)
    run.wait_clear()
    run.model.core_reset()
    for port in range(4):
        run.model.summaries[port] += 1
        run.model.checkers[port // 2].counts["untracked"] += 1
    for addr, value in sorted(run.model.counters().items()):
        run.read(addr, value, note="counter after the core reset")

    run.step("assert a port reset while an access to that port waits")
    qp_base3 = word_of(3, tm.PORT_QP_BASE)
    for delay in (1, 2, 3):
        run.reset_later(3, 0, delay)
        run.read(qp_base3, PORT_QP_BASE[3], dropped_ok=True,
                 note="read of port 3, reset %d cycles after the request" % delay)
        run.wait_ns(30)
        run.reset(3, 1)
        take_loss(run, 3)
        run.write_qp_base(3, PORT_QP_BASE[3])
        run.read(qp_base3, PORT_QP_BASE[3])
    for port in range(4):
        run.write(word_of(port, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED)

    run.step("assert the core reset while a core access waits")
    for delay in (1, 2, 3):
        run.write(tm.REG_MTU_DEFAULT, 0x31)
        run.reset_later(DOMAIN_CORE, 0, delay)
        run.read(tm.REG_MTU_DEFAULT, 0x31, dropped_ok=True, bound=BOUND_CORE_RESET,
                 note="core read, reset %d cycles after the request" % delay)
        run.wait_ns(30)
        run.reset(DOMAIN_CORE, 1)
        run.read(tm.REG_MTU_DEFAULT, 0, note="first cycle after the core reset")
        run.wait_ns(400)
        run.wait_clear()
    run.write(tm.REG_STATUS, tm.STATUS_DROPPED)

    run.step("assert the register reset while an access waits")
    run.write(tm.REG_MTU_DEFAULT, 0x52)
    run.reset_later(DOMAIN_REG, 0, 2)
    run.reset_later(DOMAIN_REG, 1, 6)
    run.read(tm.REG_MTU_DEFAULT, 0x52, bound=40,
             note="read held through a register reset is made again")
    run.read(tm.REG_STATUS, 0, note="the register reset cleared the dropped bit")
    run.reset(DOMAIN_REG, 0)
    run.wait_ns(50)
    run.reset(DOMAIN_REG, 1)
    run.wait_reg(1)
    run.read(tm.REG_ID, tm.ID_VALUE, note="first cycle after the register reset")
    run.read(tm.REG_MTU_DEFAULT, 0x52, note="core registers keep their values")
    run.read(0x5000, 0, note="unmapped block reads 0")
    run.read(0xF123, 0, note="unmapped block reads 0")
    run.end()
    return run


def event_packet(port, kind, k=900):
    """A packet whose summary raises one sequencer event."""
    if kind == "marker":
        return request(port, k, 0x40, MARKER_OPCODE)
    if kind == "good":
        return request(port, k, 0x40)
    if kind == "icrc":
        return request(port, k, 0x40, icrc_xor=1)
    if kind == "vcrc":
        return request(port, k, 0x40, vcrc_xor=1)
    if kind == "length":
        return request(port, k, 0x40, pktlen_delta=1)
    if kind == "header":
        return request(port, k, 0x40, lver=1)
    if kind == "lpcrc":
        return ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=3, fctbs=0, fccl=64, lpcrc_xor=1)
    if kind == "fctbs":
        return ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=3, fctbs=7, fccl=64)
    raise ValueError(kind)


def events_on(run, port, kinds, spacing=60):
    """Send event packets on one port, spaced apart, and play them alone."""
    for kind in kinds:
        run.send(port, event_packet(port, kind))
        run.idle_word(port, spacing)
    run.play(1 << port)
    run.wait_ns(60)


def build_sequencer():
    run = Run("sequencer", "state masks, counts, next states, records and trig_out, "
              "back-pressure and dropped records")
    run.release_resets()
    run.configure_ports()
    bit = lambda name: 1 << name
    states = [
        tm.State(bit(tm.EVENT_HIT), 0x1, 2, 1, True, 0x3),
        tm.State(bit(6) | bit(7), 0x6, 1, 2, True, 0x5),
        tm.State(bit(8), 0x8, 1, 3, False, 0x9),
        tm.State(bit(9), 0x4, 3, 4, True, 0xA),
        tm.State(bit(11) | bit(12), 0xF, 2, 5, True, 0xC),
        tm.State(bit(tm.EVENT_SUMMARY), 0x2, 5, 6, True, 0xF),
        tm.State(bit(tm.EVENT_HIT), 0xC, 1, 7, True, 0x6),
        tm.State(bit(tm.EVENT_SUMMARY), 0x0, 1, 7, True, 0x7),
    ]
    run.step("program eight states and arm")
    run.program(states)
    run.exact_latency(True)
    run.save_counters()

    run.step("state 0: two markers on port 0, with markers on port 3 ignored")
    events_on(run, 3, ["marker"])
    events_on(run, 0, ["marker", "good", "icrc"])
    events_on(run, 3, ["marker"])
    events_on(run, 0, ["marker"])
    run.step("state 1: a CRC error on port 1 or 2, port 0's ignored")
    events_on(run, 0, ["icrc", "vcrc"])
    events_on(run, 2, ["length", "vcrc"])
    run.step("state 2: a length error on port 3, left without a record")
    events_on(run, 1, ["length"])
    events_on(run, 3, ["header", "length"])
    run.step("state 3: three header errors on port 2")
    events_on(run, 2, ["header", "good", "header", "icrc", "header"])
    run.step("state 4: two flow-control errors on any port")
    events_on(run, 1, ["lpcrc"])
    events_on(run, 3, ["fctbs"])
    run.step("state 5: five summaries of port 1")
    events_on(run, 0, ["good"])
    events_on(run, 1, ["good", "icrc", "marker", "header", "good"])
    run.step("state 6: a marker on port 2 or 3")
    events_on(run, 1, ["marker"])
    events_on(run, 3, ["marker"])
    run.step("state 7 has an empty port mask and is never left")
    events_on(run, 0, ["marker", "good"])
    run.wait_records(6, 500)
    run.check_records()
    run.read(tm.REG_SEQ_STATUS, 0x17, note="armed in state 7")
    run.check_trig(0x7)
    run.trig_log(8)
    for change, (value, record) in enumerate([(0x3, None), (0x5, 0), (0x9, 1), (0xA, None),
                                              (0xC, 2), (0xF, 3), (0x6, 4), (0x7, 5)]):
        if record is not None:
            run.trig_at(change, value, record)
    run.exact_latency(False)
    run.check_counters()

    run.step("a configuration write while armed is ignored and flagged")
    run.write(tm.reg_seq_match(3), 0x0F00001)
    run.read(tm.reg_seq_match(3), states[3].match_value())
    run.read(tm.REG_SEQ_STATUS, 0x117)
    run.write(tm.REG_SEQ_STATUS, 0x100)
    run.read(tm.REG_SEQ_STATUS, 0x17)
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM, note="arm again while armed")
    run.read(tm.REG_SEQ_STATUS, 0x17, note="the sequence did not restart")

    run.step("record every summary of port 0 under back-pressure")
    run.disarm()
    run.check_trig(0)
    loop = [tm.State(bit(tm.EVENT_SUMMARY), 0x1, 1, 0, True, 0x2)]
    run.program(loop)
    run.save_counters()
    run.ready(1, 128)
    for index in range(30):
        run.send(0, event_packet(0, "good", k=index))
        run.idle_word(0, 3)
    run.play(0x1)
    run.wait_records(len(run.records), 1000)

    run.step("hold evt_ready low until the FIFO drops records")
    run.ready(2)
    before = len(run.records)
    for index in range(40):
        run.send(0, event_packet(0, "good", k=100 + index))
        run.idle_word(0, 1)
    run.play(0x1)
    run.wait_ns(200)
    kept = 17
    dropped = 40 - kept
    run.model.records_written -= dropped
    run.model.records_dropped += dropped
    first_after = before + 40
    run.allow_drops(True)
    run.ready(0)
    run.wait_records(before + kept, 1000)

    run.step("records flow again after the drops, the first one marked")
    for index in range(5):
        run.send(0, event_packet(0, "good", k=200 + index))
        run.idle_word(0, 3)
    run.play(0x1)
    stream, mask, value = run.records[first_after]
    run.records[first_after] = (stream, mask, value | tm.RECORD_DROPPED_MASK)
    run.wait_records(len(run.records), 1000)
    run.check_records()
    run.read_drops()
    run.check_counters()
    run.end()
    return run


def drop_low_half(run, kept, first_tag):
    """Drop exactly 65,535 records after a drained FIFO, so that the drop
    counter's low half reads all ones and its carry flag is set. The
    sequencer is programmed and evt_ready held low before."""
    passes = 4097
    for index in range(16):
        run.send(0, request(0, 1024, first_tag + index))
    summaries = run.play_repeated(0, passes)
    count = len(summaries) * passes
    if any(tm.decode(value).tracked for value in summaries):
        raise ValueError("drop_counter: a tracked summary in the repeated block")
    if count - kept != 0xFFFF:
        raise ValueError("drop_counter: %d records do not leave the low half all ones" % count)
    run.model.summaries[0] += count
    run.model.checkers[0].counts["untracked"] += count
    run.model.records_written += kept
    run.model.records_dropped += count - kept
    run.wait_ns(200)
    run.read(tm.REG_RECORDS_DROPPED, 0xFFFF, note="low half all ones")


def reset_core_alone(run):
    """Reset the core domain alone and read every counter back from the model."""
    run.reset(DOMAIN_CORE, 0)
    run.wait_ns(50)
    run.reset(DOMAIN_CORE, 1)
    run.model.core_reset()
    run.wait_ns(400)
    run.wait_clear()
    for port in range(4):
        run.model.summaries[port] += 1
        run.model.checkers[port // 2].counts["untracked"] += 1
    for addr, value in sorted(run.model.counters().items()):
        run.read(addr, value, note="counter after the core reset")


def drop_three_and_flow(run, loop, kept, first_tag):
    """Drop three records after a reset and let records flow again, the first
    one after the drops marked. evt_ready is held low before."""
    run.program(loop)
    before = len(run.records)
    for index in range(kept + 3):
        run.send(0, request(0, 1024, first_tag + index))
        run.idle_word(0, 1)
    run.play(0x1)
    run.wait_ns(200)
    run.model.records_written -= 3
    run.model.records_dropped += 3
    run.read(tm.REG_RECORDS_DROPPED, 3, note="three records dropped since the core reset")
    run.read(tm.REG_RECORDS_WRITTEN, kept)

    run.step("records flow again, the first one after the drops marked")
    run.allow_drops(True)
    run.ready(0)
    run.wait_records(before + kept, 1000)
    first_after = len(run.records)
    for index in range(2):
        run.send(0, request(0, 1024, first_tag + 0x100 + index))
        run.idle_word(0, 3)
    run.play(0x1)
    stream, mask, value = run.records[first_after]
    run.records[first_after] = (stream, mask, value | tm.RECORD_DROPPED_MASK)
    run.wait_records(len(run.records), 1000)
    run.check_records()


def build_drop_counter():
    run = Run("drop_counter", "65,536 records dropped so that the drop counter's low half "
              "carries into its high half, then core_rst_n alone and an exact count of "
              "later drops; then 65,535 drops, which set the carry flag, core_rst_n "
              "alone with the flag set, and an exact count of later drops")
    run.release_resets()
    for port in range(4):
        run.model.ports[port].reset_configuration()
    run.ready(2)
    loop = [tm.State(1 << tm.EVENT_SUMMARY, 0x1, 1, 0, True, 0x2)]
    run.program(loop)
    run.save_counters()

    # The FIFO and the output register keep 17 records, and every later
    # record is dropped. Port 0 alone writes one summary a core cycle at
    # most, so every summary gives its own record.
    kept = 17
    run.step("drop 65,535 records with evt_ready low and one summary each core cycle")
    drop_low_half(run, kept, 0x100)

    run.step("one more drop carries into the high half")
    run.send(0, request(0, 1024, 0x1FF))
    run.play(0x1, model=False)
    run.model.summaries[0] += 1
    run.model.checkers[0].counts["untracked"] += 1
    run.model.records_dropped += 1
    run.wait_ns(200)
    run.read(tm.REG_RECORDS_DROPPED, 0x10000, note="carried into the high half")
    run.check_counters()

    run.step("reset the core domain alone, then drop three records")
    reset_core_alone(run)
    drop_three_and_flow(run, loop, kept, 0x200)
    run.read_drops()

    # The carry flag is set only while the low half is all ones, so a core
    # reset must come in that state to show that the reset clears it: the
    # first drop after the reset would otherwise step the high half.
    run.step("drop 65,535 more records after a core reset, so that the carry flag is set")
    reset_core_alone(run)
    run.allow_drops(False)
    run.ready(2)
    run.program(loop)
    drop_low_half(run, kept, 0x400)

    run.step("reset the core domain alone with the carry flag set, then drop three records")
    reset_core_alone(run)
    # The bench's count of records not received runs over the whole run and
    # the counter restarts at each core reset, so the exact reads of the
    # counter stand in for its comparison here.
    drop_three_and_flow(run, loop, kept, 0x500)
    run.end()
    return run


def save_flag_counters(run):
    run.saved_flags = {}
    for link in range(2):
        for slot, name in enumerate(tm.FLAGS):
            run.read_save(tm.reg_link_counter(link, name), 4 * link + slot)
            run.saved_flags[(link, name)] = run.model.checkers[link].counts[name]


def check_flag_counters(run):
    """Compare the flag counts' advance with the model's, which holds no flag
    of a segment played without it."""
    for link in range(2):
        for slot, name in enumerate(tm.FLAGS):
            expected = run.model.checkers[link].counts[name] - run.saved_flags[(link, name)]
            run.read_delta(tm.reg_link_counter(link, name), 4 * link + slot, expected)


def read_flag_counters(run, gaps_per_link):
    for link in range(2):
        for name in tm.FLAGS:
            expected = gaps_per_link if name == tm.FLAG_GAP else 0
            run.read(tm.reg_link_counter(link, name), expected,
                     note="link %d %s count" % (link, name))


def reset_port(run, port, configure=True):
    """Pulse one port's reset between segments and take its loss summary."""
    run.reset(port, 0)
    run.wait_ns(100)
    run.reset(port, 1)
    run.poll(word_of(port, tm.PORT_STATUS), 0, tm.PORT_STATUS_PRT_RESET,
             note="port %d out of reset" % port)
    run.write(word_of(port, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED)
    run.wait_ns(400)
    take_loss(run, port)
    if configure:
        configure_after_reset(run, port)


def take_loss(run, port):
    """Apply a port reset and the loss summary after it to the model."""
    model = run.model.ports[port]
    model.reset_configuration()
    model.reset_prt_state(run.port_words[port])
    run.model.summaries[port] += 1
    checker = run.model.checkers[port // 2]
    checker.counts["untracked"] += 1
    checker.restart(1 - port % 2)


def configure_after_reset(run, port):
    run.configure_ports([port])
    model = run.model.ports[port]
    model.config.qp_base = PORT_QP_BASE[port]
    model.config.filters = run.filter_setting()


def build_port_resets():
    run = Run("port_resets", "each prt_rst_nN alone in mid-traffic, summaries lost in a "
              "port reset or a buffer overflow never flagged as gaps, an overflow of one port "
              "restarting only the other side's QPs with their MTU codes kept, and a port "
              "reset's QP_BASE of 0 until QP_BASE is written and the table cleared")
    run.release_resets()
    run.configure_ports()
    run.program(flag_watch())
    save_flag_counters(run)

    run.step("stream at link rate on all ports and reset each port in turn")
    for port in range(4):
        stream(run, port, 3400, lane_entries(port % 2, 64), "link")
    run.play(0xF, wait=False, model=False)
    for port in range(4):
        run.wait_ns(150)
        run.reset(port, 0)
        run.wait_ns(100)
        run.reset(port, 1)
        first_access_after_port_reset(run, port)
        run.configure_ports([port], model=False)
        run.read(tm.REG_STATUS, 0, 0xF0, note="no port in reset")
    run.wait_play(6000)
    run.wait_ns(500)
    run.wait_clear()

    # Both lanes of link 0 stream into bank 0, so each takes half a summary
    # a cycle and the crossing buffers of ports 0 and 1 overflow.
    run.step("overflow the crossing buffers of link 0")
    bank0 = [8 * index for index in range(32)]
    stream(run, 0, 500, bank0, "word")
    stream(run, 1, 500, bank0, "word")
    run.play(0x3, model=False)
    run.wait_ns(500)
    run.wait_clear()
    run.write(word_of(0, tm.PORT_CONTROL), tm.PORT_CONTROL_SNAPSHOT)
    run.read_range(word_of(0, tm.PORT_LOSS_COUNT), 1, 500, note="port 0 lost summaries")
    run.wait_refresh()

    # Side B's QPs on link 0 serve reads at 1,024 bytes (code 2) while a
    # clear would load 4,096 bytes (code 4). Each has a known expected PSN,
    # and lane 1's entries of side A have one as well.
    run.step("give side B's QPs of link 0 a code other than the default")
    read_entries = [200 + 8 * index for index in range(4)]
    kept_entries = [300 + 8 * index for index in range(4)]
    run.write(tm.REG_MTU_DEFAULT, 0x44)
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK0,
              note="clear link 0 with code 4")
    run.wait_ns(100)
    run.wait_clear()
    run.model.checkers[0].mtu_default = 4
    run.model.checkers[0].clear()
    for k in read_entries:
        run.mtu_write(0, 1, k, 2)
        run.model.checkers[0].set_mtu(1, k, 2)
    for k in read_entries:
        run.send(0, request(0, k, 0x100))
    for k in kept_entries:
        run.send(1, request(1, k, 0x200))
    run.play(0x3)
    run.wait_ns(100)

    # One packet a word on port 0 alone outruns the core clock, so only
    # port 0's crossing buffer overflows, and only side B's entries restart.
    run.step("overflow the crossing buffer of port 0 alone")
    stream(run, 0, 1600, lane_entries(0, 64), "word")
    run.play(0x1, model=False)
    run.wait_ns(500)
    run.write(word_of(0, tm.PORT_CONTROL), tm.PORT_CONTROL_SNAPSHOT)
    run.read_range(word_of(0, tm.PORT_LOSS_COUNT), 2, 700,
                   note="port 0 lost summaries in both overflows")
    run.wait_refresh()
    run.model.checkers[0].restart(1)

    run.step("reads of 4,096 bytes at code 2 after the restart, with no gap")
    for k in read_entries:
        run.send(0, read_request(0, k, 0x9000, 4096))
        run.send(0, request(0, k, 0x9004))
    run.play(0x1)
    run.wait_ns(100)
    for k in kept_entries:
        run.send(1, request(1, k, 0x201))
        run.send(1, request(1, k, 0x203))
    run.play(0x2)
    run.wait_ns(100)
    run.read(tm.REG_MTU_DEFAULT, 0x44)

    # A port reset returns QP_BASE to 0, so the port's packets then reach the
    # entry whose k is their DestQP, until QP_BASE is written and the link's
    # table cleared. Its loss summary restarts side A through slot 1, which
    # must keep the codes of side A's QPs as slot 0 kept side B's.
    run.step("reset port 1, whose packets then reach entry (0, DestQP) until QP_BASE "
             "is written again and the table cleared")
    k = 0x30
    read_entries = [0x40 + index for index in range(4)]
    for index in read_entries:
        run.mtu_write(0, 0, index, 2)
        run.model.checkers[0].set_mtu(0, index, 2)
    send_alone(run, 1, [request(1, k, 0x10), request(1, k, 0x11)]
               + [request(1, index, 0x300) for index in read_entries])
    reset_port(run, 1, configure=False)
    run.read(word_of(1, tm.PORT_QP_BASE), 0, note="port 1 QP_BASE at its reset value")
    send_alone(run, 1, [ib.DataPacket(destqp=k, psn=0x500), ib.DataPacket(destqp=k, psn=0x502),
                        request(1, k, 0x12), ib.DataPacket(destqp=0x400, psn=0x40)])
    for index in read_entries:
        send_alone(run, 1, [ib.DataPacket(opcode=ib.RC_READ_REQUEST, destqp=index,
                                          psn=0x9000, dmalen=4096),
                            ib.DataPacket(destqp=index, psn=0x9004)])
    configure_after_reset(run, 1)
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK0,
              note="clear link 0 after the new QP_BASE")
    run.wait_ns(100)
    run.wait_clear()
    run.model.checkers[0].clear()
    send_alone(run, 1, [request(1, k, 0x900), ib.DataPacket(destqp=k, psn=0x800)])

    # The entries with k = 0x2A0 are not written between two restarts of
    # their side, so only the refresh pass after the first one keeps them
    # from looking current again after the second.
    run.step("two losses on every port a refresh pass apart, with an entry of each side "
             "left alone between them")
    k = 0x2A0
    for port in range(4):
        send_alone(run, port, [request(port, k, 0x100), request(port, k, 0x101)])
    for _ in range(2):
        for port in range(4):
            reset_port(run, port)
        run.wait_refresh()
    for port in range(4):
        send_alone(run, port, [request(port, k, 0x5000), request(port, k, 0x5002)])

    # Once its refresh pass has ended, a new loss restarts a side at once, and
    # flags are not held back. The packets follow the loss summary by about
    # 100 ns, and QP_BASE is still 0, so their DestQP is the entry's k.
    run.step("a loss a refresh pass after the last one on each port, with a gap right "
             "behind it")
    k = 0x2B0
    for port in range(4):
        send_alone(run, port, [request(port, k, 100), request(port, k, 101)])
        run.reset(port, 0)
        run.wait_ns(100)
        run.reset(port, 1)
        take_loss(run, port)
        run.idle_word(port, 100)
        for psn in (500, 502):
            run.send(port, ib.DataPacket(destqp=k, psn=psn))
        run.play(1 << port)
        run.wait_ns(100)
        run.poll(word_of(port, tm.PORT_STATUS), 0, tm.PORT_STATUS_PRT_RESET,
                 note="port %d out of reset" % port)
        run.write(word_of(port, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED)
        configure_after_reset(run, port)

    positive_control(run)
    check_flag_counters(run)
    run.end()
    return run


def build_register_reset():
    run = Run("register_reset", "reg_rst_n alone in mid-traffic, and an access in the "
              "first cycle after it ends")
    run.release_resets()
    run.configure_ports()
    order = [0, 1, 2, 3, 0, 1, 2, 3]
    run.program(marker_states(order))
    run.save_counters()

    run.step("stream on all ports and reset the register domain meanwhile")
    for port in range(4):
        markers = (100 + 60 * port, 1200 + 60 * port)
        stream(run, port, 1500, lane_entries(port % 2, 256), "link", markers=markers)
    run.play(0xF, wait=False)
    run.wait_ns(400)
    run.reset(DOMAIN_REG, 0)
    run.wait_ns(100)
    run.reset(DOMAIN_REG, 1)
    run.wait_reg(1)
    run.read(tm.REG_ID, tm.ID_VALUE, note="first cycle after the register reset")
    run.read(tm.REG_CONTROL, tm.CONTROL_ARM, note="still armed")
    run.read(word_of(1, tm.PORT_QP_BASE), PORT_QP_BASE[1], note="partition port domain kept its value")
    run.read(tm.REG_STATUS, 0)
    run.wait_play(4000)
    run.wait_records(8, 2000)
    run.check_counters()
    run.end()
    return run


def build_restart():
    run = Run("restart", "minimum packets at link rate on all ports, a clear command "
              "and then core_rst_n alone, with no flag after the restart")
    run.release_resets()
    run.configure_ports()
    run.program(flag_watch())

    run.step("stream at link rate, clear both tables, then reset the core")
    for port in range(4):
        stream(run, port, 2600, lane_entries(port % 2, 128), "link")
    run.play(0xF, wait=False, model=False)
    run.wait_ns(400)
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK0 | tm.CONTROL_CLEAR_LINK1,
              note="clear both tables, stay armed")
    run.wait_ns(600)
    run.reset(DOMAIN_CORE, 0)
    run.wait_ns(50)
    run.reset(DOMAIN_CORE, 1)
    run.read(tm.REG_MTU_DEFAULT, 0, note="first cycle after the core reset")
    run.read(tm.REG_CONTROL, 0, note="the core reset disarmed the sequencer")
    run.program(flag_watch())
    run.wait_play(5000)
    run.wait_ns(300)
    read_flag_counters(run, 0)

    positive_control(run)
    read_flag_counters(run, 2)
    run.end()
    return run


def send_alone(run, port, packets, gap_words=8):
    """Play a few packets on one port and wait until the checker has them."""
    for packet in packets:
        run.send(port, packet)
        run.idle_word(port, gap_words)
    run.play(1 << port)
    run.wait_ns(60)


def read_responses(port, k, psn, count):
    if count == 1:
        return [read_response(port, k, psn, ib.RC_READ_RESPONSE_ONLY)]
    out = [read_response(port, k, psn, ib.RC_READ_RESPONSE_FIRST)]
    for index in range(1, count - 1):
        out.append(read_response(port, k, psn + index, ib.RC_READ_RESPONSE_MIDDLE))
    out.append(read_response(port, k, psn + count - 1, ib.RC_READ_RESPONSE_LAST))
    return out


def build_transport():
    run = Run("transport", "NAK then resend, duplicates, gaps, read responses in and "
              "out of order, QPs of different offsets on both sides, the tracked range, "
              "and reads at several MTUs with per-entry codes")
    run.release_resets()
    run.configure_ports()
    run.program(flag_watch())
    run.save_counters()

    for link in range(2):
        # Side A requests on link 0, side B on link 1. The requester's QP and
        # the responder's QP have different offsets from their bases.
        requester = 2 * link + link
        responder = 2 * link + 1 - link
        own, other = 0x40, 0x80
        run.step("link %d: NAK then resend, a NAK retry at the requester's QP and "
                 "duplicates at the responder's" % link)
        send_alone(run, requester, [request(requester, other, psn) for psn in (100, 101, 102)])
        send_alone(run, responder, [acknowledge(responder, own, 100),
                                    acknowledge(responder, own, 101, ib.SYNDROME_NAK_SEQUENCE)])
        send_alone(run, requester, [request(requester, other, psn) for psn in (101, 102, 103)])
        send_alone(run, responder, [acknowledge(responder, own, 103)])

        run.step("link %d: duplicates and gaps" % link)
        k = 11
        send_alone(run, requester, [request(requester, k, psn)
                                    for psn in (200, 201, 201, 202, 200, 203, 206, 207)])

        run.step("link %d: read responses in order" % link)
        k = 20
        send_alone(run, requester, [read_request(requester, k, 300, 1024)])
        send_alone(run, responder, read_responses(responder, k, 300, 4))
        send_alone(run, requester, [request(requester, k, 304)])

        run.step("link %d: read responses out of order" % link)
        k = 21
        send_alone(run, requester, [read_request(requester, k, 400, 1024)])
        responses = read_responses(responder, k, 400, 4)
        send_alone(run, responder, [responses[0], responses[3]])
        k = 23
        send_alone(run, requester, [read_request(requester, k, 600, 512),
                                    read_request(requester, k, 602, 256)])
        send_alone(run, responder, [read_response(responder, k, 600, ib.RC_READ_RESPONSE_FIRST),
                                    read_response(responder, k, 602, ib.RC_READ_RESPONSE_ONLY)])

    # The entry holds no read-response window, so the responses of a later
    # read that arrive first are taken and the earlier read's responses are
    # then behind U. Nothing is flagged, which the specification states.
    run.step("link 0: the response of a later read ahead of an earlier read's, not flagged")
    k = 24
    send_alone(run, 1, [acknowledge(1, k, 9)])
    send_alone(run, 0, [read_request(0, k, 10, 768), read_request(0, k, 13, 256)])
    send_alone(run, 1, [read_response(1, k, 13, ib.RC_READ_RESPONSE_ONLY)]
               + read_responses(1, k, 10, 3) + [acknowledge(1, k, 14)])

    run.step("link 0: an ACK behind U is ignored and leaves an open response open")
    k = 25
    send_alone(run, 1, [acknowledge(1, k, 20),
                        read_response(1, k, 21, ib.RC_READ_RESPONSE_FIRST),
                        acknowledge(1, k, 5),
                        read_response(1, k, 22, ib.RC_READ_RESPONSE_MIDDLE),
                        read_response(1, k, 23, ib.RC_READ_RESPONSE_LAST),
                        read_response(1, k, 25, ib.RC_READ_RESPONSE_MIDDLE)])

    run.step("link 0: a NAK behind U is flagged and counted but leaves U and the open "
             "response alone")
    k = 27
    send_alone(run, 1, [acknowledge(1, k, 30),
                        read_response(1, k, 31, ib.RC_READ_RESPONSE_FIRST),
                        acknowledge(1, k, 25, ib.SYNDROME_NAK_SEQUENCE),
                        read_response(1, k, 32, ib.RC_READ_RESPONSE_MIDDLE),
                        read_response(1, k, 33, ib.RC_READ_RESPONSE_LAST),
                        acknowledge(1, k, 34, ib.SYNDROME_RNR_NAK),
                        acknowledge(1, k, 34)])

    run.step("link 0: the other request and acknowledge opcodes")
    k = 26
    send_alone(run, 0, [request(0, k, 50, ib.RC_COMPARE_SWAP, payload=bytes(28)),
                        request(0, k, 51, ib.RC_FETCH_ADD, payload=bytes(28)),
                        request(0, k, 52, ib.RC_SEND_ONLY_INVALIDATE, payload=bytes(4)),
                        request(0, k, 53, ib.RC_WRITE_ONLY, dmalen=16, payload=bytes(16)),
                        request(0, k, 55, ib.RC_SEND_FIRST),
                        request(0, k, 54, ib.RC_SEND_LAST_INVALIDATE, payload=bytes(4))])
    send_alone(run, 1, [atomic_acknowledge(1, k, 60),
                        acknowledge(1, k, 61, ib.SYNDROME_RNR_NAK),
                        acknowledge(1, k, 61, 0x61),
                        atomic_acknowledge(1, k, 62),
                        acknowledge(1, k, 64, 0x60)])

    run.step("link 0: QPs at the ends of the tracked range and just outside it")
    for k in (1023, 1024, -1):
        send_alone(run, 0, [request(0, k, 0x700), request(0, k, 0x702)])

    # Two connections on link 1 whose QPs have different offsets: QP 100 of
    # side A with QP 205 of side B, and QP 101 of side A with QP 200 of side
    # B. Each QP sends requests and answers the other's, and QP 101 reads
    # from QP 200, whose path MTU is 512 bytes.
    run.step("link 1: QPs 100 and 101 of side A with QPs 200 and 205 of side B, "
             "interleaved on both lanes")
    port, k = sender(1, 1, 200)
    run.mtu_write(1, 1, k, 1, note="QP 200 of side B at 512 bytes")
    run.model.checkers[1].set_mtu(1, k, 1)
    a100, a101, b200, b205 = (sender(1, 0, 100), sender(1, 0, 101),
                              sender(1, 1, 200), sender(1, 1, 205))
    side_a = [
        request(*b205, 0x1000), request(*b205, 0x1001), request(*b200, 0x2000),
        request(*b205, 0x1002), read_request(*b200, 0x2001, 2048),
        acknowledge(*b205, 0x4001), acknowledge(*b200, 0x3000),
        read_response(*b205, 0x4002, ib.RC_READ_RESPONSE_FIRST),
        request(*b200, 0x2005),
        read_response(*b205, 0x4003, ib.RC_READ_RESPONSE_LAST),
        request(*b205, 0x1003), acknowledge(*b200, 0x3001),
    ]
    side_b = [
        request(*a100, 0x4000), request(*a101, 0x3000), request(*a100, 0x4001),
        acknowledge(*a100, 0x1002), read_request(*a100, 0x4002, 512),
    ] + read_responses(a101[0], a101[1], 0x2001, 4) + [
        acknowledge(*a101, 0x2005), request(*a100, 0x4004), request(*a101, 0x3001),
        acknowledge(*a100, 0x1003),
    ]
    for port, packets in ((2, side_a), (3, side_b)):
        for packet in packets:
            run.send(port, packet)
            run.idle_word(port, 3)
    run.play(0xC)
    run.wait_ns(100)

    run.step("link 0: reads at three MTUs, set QP by QP")
    for k, code in ((30, 0), (31, 2), (32, 4)):
        run.mtu_write(0, 1, k, code)
        run.model.checkers[0].set_mtu(1, k, code)
    run.read(tm.REG_MTU_WRITE, tm.mtu_write_value(0, 1, 32, 4))
    for k, psn, count in ((30, 700, 16), (31, 800, 4), (32, 900, 1)):
        send_alone(run, 0, [read_request(0, k, psn, 4096)])
        send_alone(run, 1, read_responses(1, k, psn, count))
        send_alone(run, 0, [request(0, k, psn + count)])

    # A command waits while its link's table clears, and STATUS shows it.
    # The checker holds one command, so a second one to the same link
    # replaces the first, and a command to the other link is not held.
    run.step("MTU commands held by a clear of their link, the second replacing the first")
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK0)
    run.write(tm.REG_MTU_WRITE, tm.mtu_write_value(0, 1, 35, 1), note="replaced")
    run.write(tm.REG_MTU_WRITE, tm.mtu_write_value(0, 1, 33, 3))
    run.write(tm.REG_MTU_WRITE, tm.mtu_write_value(1, 0, 34, 2))
    run.read(tm.REG_STATUS, 0x100, 0x100, note="link 0 busy while it clears and holds a command")
    run.wait_ns(100)
    run.wait_clear()
    run.model.checkers[0].clear()
    run.model.checkers[0].set_mtu(1, 33, 3)
    run.model.checkers[1].set_mtu(0, 34, 2)
    send_alone(run, 0, [read_request(0, 33, 0x2000, 4096)])
    send_alone(run, 0, [request(0, 33, 0x2002)])
    send_alone(run, 0, [read_request(0, 35, 0x2100, 4096)])
    send_alone(run, 0, [request(0, 35, 0x2110)])
    send_alone(run, 3, [read_request(3, 34, 0x3000, 4096)])
    send_alone(run, 3, [request(3, 34, 0x3004)])

    # The clear takes the default code when it starts, so a write during the
    # clear applies only to the next one.
    run.step("link 1: a default MTU written by a clear, and a new default during it")
    run.write(tm.REG_MTU_DEFAULT, 1 << 4)
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK1)
    run.write(tm.REG_MTU_DEFAULT, 3 << 4, note="new default while link 1 clears")
    run.read(tm.REG_STATUS, 0x200, 0x200, note="link 1 still clearing")
    run.wait_ns(100)
    run.wait_clear()
    run.model.checkers[1].mtu_default = 1
    run.model.checkers[1].clear()
    send_alone(run, 3, [read_request(3, 40, 0x1000, 2048)])
    send_alone(run, 2, read_responses(2, 40, 0x1000, 4))
    send_alone(run, 3, [request(3, 40, 0x1004)])
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK1)
    run.wait_ns(100)
    run.wait_clear()
    run.model.checkers[1].mtu_default = 3
    run.model.checkers[1].clear()
    send_alone(run, 3, [read_request(3, 40, 0x1100, 2048)])
    send_alone(run, 3, [request(3, 40, 0x1101)])

    run.step("link 1: the retry count of one QP saturates at 255")
    k = 50
    for index in range(260):
        run.send(2, acknowledge(2, k, 0x800, ib.SYNDROME_RNR_NAK))
        run.idle_word(2, 1)
    run.play(0x4)
    run.wait_ns(100)

    run.wait_records(timeout_ns=1000)
    run.check_counters()
    run.end()
    return run


def build_pipeline():
    run = Run("pipeline", "updates to one entry one to four cycles apart, one entry "
              "at one update a cycle for 2,000 cycles, two lanes in one bank, and MTU "
              "commands to entries that their lanes stream to")
    run.release_resets()
    run.configure_ports()
    states = [
        tm.State(1 << tm.EVENT_HIT, 0x1, 1, 1, True, 0x1),
        tm.State(1 << tm.EVENT_HIT, 0x1, 1, 2, True, 0x2),
    ] + flag_watch(0x3)
    states[2].next_state = 2
    run.program(states)
    run.save_counters()

    run.step("one entry on lane 0, one summary a cycle for 2,000 cycles")
    k = 5
    run.psn[(0, k)] = 0x200000
    stream(run, 0, 256, [k], "word", markers=(50,))
    stream(run, 0, 1850, [k], "paced", markers=(1794,))
    run.play(0x1, timeout_ns=4000)
    run.wait_records(2, 500)
    run.rate(0, 1, 2000, 0, minimum=1.0)

    run.step("updates to one entry one to four cycles apart")
    # A burst of fillers keeps the lane backlogged, so that the summaries
    # behind it leave the input stage one a cycle.
    fillers = lane_entries(0, 64)[8:]
    psn = 0x300000
    pattern = []
    for spacing in (1, 2, 3, 4):
        for offset in (1, 0, 2):
            pattern.append(("entry", psn))
            pattern.extend([("filler", None)] * (spacing - 1))
            pattern.append(("entry", psn + offset))
            psn = psn + offset + 1 if offset else psn + 1
            pattern.extend([("filler", None)] * 6)
    stream(run, 0, 64, fillers, "word")
    for kind, value in pattern:
        if kind == "entry":
            run.send(0, request(0, 6, value))
        else:
            stream(run, 0, 1, fillers, "word")
    run.play(0x1)
    run.wait_ns(100)

    # Both lanes share one bank here, so each is paced to a third of a
    # summary a cycle to keep the crossing buffers from overflowing.
    run.step("one index from both lanes, requests to side B's QP and ACKs to side A's")
    k = 7
    run.psn[(0, k)] = 0x400000
    stream(run, 0, 300, [k], "every3")
    for index in range(290):
        run.send(1, acknowledge(1, k, 0x400000 + index))
        run.idle_word(1, 2)
    run.play(0x3)
    run.wait_ns(100)
    stream(run, 0, 1, [k], "word")
    run.play(0x1)

    # The arbiter gives each lane half of bank 0, so 80 words at one packet
    # a word leave a backlog of about 45 summaries, under the 64 that a
    # crossing buffer holds.
    run.step("both lanes in bank 0, lane 0 on one entry and skipping its reads")
    run.psn[(0, 800)] = 0x500000
    stream(run, 0, 80, [800], "word")
    stream(run, 1, 80, [8 * index for index in range(3, 100)], "word")
    run.play(0x3)
    run.wait_ns(100)
    stream(run, 0, 1, [800], "word")
    stream(run, 1, 97, [8 * index for index in range(3, 100)], "word")
    run.play(0x3)

    # Every command enters on the slot of the lane that streams to its entry,
    # between two of that lane's updates. Requests of one PSN do not use the
    # code, so the streams raise no flag whatever the order, and the read
    # after each stream shows the code of the last command.
    # Lane 1 still drains the bank 0 backlog at half a summary a cycle, so
    # let it empty before the streams below start.
    run.wait_ns(300)
    run.step("MTU commands to two entries while each one's lane streams to it")
    entries = {0: 9, 1: 13}
    for port, k in entries.items():
        run.psn[(port, k)] = 0x600000 + 0x10000 * port
        stream(run, port, 256, [k], "word")
        stream(run, port, 1850, [k], "paced")
    run.play(0x3, wait=False)
    run.wait_ns(200)
    codes = {0: (3, 1, 2), 1: (4, 2, 3)}
    for index in range(3):
        for port, k in entries.items():
            run.mtu_write(0, 1 - port, k, codes[port][index])
            run.wait_ns(150)
    run.wait_play(4000)
    run.wait_ns(100)
    for port, k in entries.items():
        run.model.checkers[0].set_mtu(1 - port, k, codes[port][-1])
        psn = run.psn[(port, k)]
        count = (15 >> codes[port][-1]) + 1
        run.send(port, read_request(port, k, psn, 4096))
        run.idle_word(port, 8)
        run.send(port, request(port, k, psn + count))
        run.play(1 << port)
        run.wait_ns(100)

    run.wait_records(timeout_ns=1000)
    run.check_counters()
    run.end()
    return run


def build_clear():
    run = Run("clear", "a clear while both lanes stream, then the first packet to "
              "every entry that the clear reached")
    run.release_resets()
    run.configure_ports()
    run.program(flag_watch())
    save_flag_counters(run)

    run.step("stream to a first set of entries on all ports")
    first = {port: lane_entries(port % 2, 64) for port in range(4)}
    for port in range(4):
        stream(run, port, 256, first[port], "word")
    run.play(0xF)
    run.wait_ns(100)

    # Every entry of the second set gets one summary, and all of them have
    # left the input stage before the 256-cycle clear ends, so each entry is
    # either cleared or never written.
    run.step("clear both tables while all lanes stream to a second set")
    second = {port: [k + 256 for k in lane_entries(port % 2, 150)] for port in range(4)}
    for port in range(4):
        stream(run, port, 150, second[port], "word")
    run.play(0xF, wait=False, model=False)
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK0 | tm.CONTROL_CLEAR_LINK1,
              note="clear both tables, stay armed")
    run.wait_play(2000)
    run.wait_ns(100)
    run.wait_clear()
    for checker in run.model.checkers:
        checker.clear()

    run.step("send each entry a PSN far from its last one, then the next")
    for port in range(4):
        for k in first[port] + second[port]:
            run.psn[(port, k)] = (run.psn.get((port, k), 0) + 5000) % tm.PSN_MODULO
        stream(run, port, 2 * len(first[port] + second[port]),
               first[port] + second[port], "word")
    run.play(0xF)
    run.wait_ns(100)
    positive_control(run)
    check_flag_counters(run)
    run.end()
    return run


# Variant fields with zero bits, so that a variant field left unmasked in
# the ICRC shows
GRH = dict(lnh=ib.LNH_GLOBAL, tclass=0xA4, flow_label=0xABCDE, hoplmt=0x5A,
           sgid=0xFE80 << 112 | 0x11, dgid=0xFE80 << 112 | 0x22)


def mixed_packets(run, port, k, psn):
    """Every kind of packet that the partitions tell apart, for one port."""
    blocks = run.model.ports[port].blocks_seen
    data_vl4 = request(port, k, psn + 9, vl=4, payload=bytes(100))
    out = [
        request(port, k, psn, **GRH),
        request(port, k, psn + 1, payload=bytes(range(256)) + bytes(44)),
        request(port, k, psn + 2, vl=2, sl=5),
        request(port, k, psn + 3, dlid=FILTER_DLID),
        request(port, k, psn + 4, MARKER_OPCODE),
        request(port, k, psn + 5, ib.RC_WRITE_ONLY, dmalen=64, payload=bytes(64), **GRH),
        request(port, k, psn + 6, ib.RC_SEND_FIRST, payload=bytes(200)),
        request(port, k, psn + 7, ib.RC_SEND_LAST, payload=bytes(3)),
        acknowledge(port, k + 1, 0x100, syndrome=0x63),
        request(port, k + 1, 0x100, opcode=0x15),
        request(port, k + 1, 0x100, opcode=ib.UD_SEND_ONLY),
        ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=0xFFFFF0, psn=7),
        request(port, k + 2, 0x40, icrc_xor=0x80),
        request(port, k + 2, 0x41, vcrc_xor=0x0100, **GRH),
        request(port, k + 2, 0x42, pktlen_delta=2),
        request(port, k + 2, 0x43, lver=1),
        request(port, k + 2, 0x44, lnh=ib.LNH_IP),
        request(port, k + 2, 0x45, tver=1),
        ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=3, fctbs=blocks[3], fccl=100),
        ib.FlowControlPacket(op=ib.FC_OP_INIT, vl=3, fctbs=4, fccl=100),
        ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=3, fctbs=4, fccl=100, lpcrc_xor=1),
        ib.FlowControlPacket(op=5, vl=3, fctbs=4, fccl=100),
        ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=3, fctbs=9, fccl=100),
        ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=3, fctbs=9, fccl=120),
        data_vl4,
        ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=4,
                             fctbs=(blocks[4] + ib.blocks(data_vl4.pktlen())) % 4096,
                             fccl=1000),
        request(port, k, psn + 8, **GRH),
    ]

    # Data and flow-control packets of one VL back to back, so that a
    # flow-control packet shares its word with data before it
    vl6 = blocks[6]
    for index in range(3):
        data = request(port, k, psn + 26 + index, vl=6)
        vl6 = (vl6 + ib.blocks(data.pktlen())) % 4096
        out.append(("tight", data))
        out.append(("tight", ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=6, fctbs=vl6,
                                                  fccl=1000)))

    # Four flow-control packets of different VLs fill one word, so that the
    # later ones have no earlier packet of their own VL in it
    out.append(("align", None))
    for vl in range(7, 11):
        out.append(("tight", ib.FlowControlPacket(op=ib.FC_OP_NORMAL, vl=vl,
                                                  fctbs=blocks[vl], fccl=1000)))

    # Each of these starts on every lane of a word in turn, with two idle
    # lanes after it
    for index in range(8):
        out.append(request(port, k, psn + 10 + index, resv8a=0, **GRH))
    for index in range(8):
        out.append(request(port, k, psn + 18 + index, vl=ib.VL_MANAGEMENT))
    return out


def build_ports():
    run = Run("ports", "every kind of packet on every port, the credit exchange "
              "between paired ports, and the partition counters read through the top")
    run.release_resets()
    run.configure_ports()
    mask = 0
    for bit in [tm.EVENT_HIT, tm.EVENT_HIT + 1] + list(range(6, 14)):
        mask |= 1 << bit
    run.program([tm.State(mask, 0xF, 1, 0, True, 0x9)])
    run.save_counters()

    # No port holds an imported limit yet, so none of these is checked. VL v
    # gets v + 1 packets of five blocks, so that every VL's later credit
    # limit differs and a limit taken from the wrong VL shows.
    run.step("packets on every VL of every port before any credit limit")
    for port in range(4):
        psn = 0
        for vl in range(16):
            for _ in range(vl + 1):
                run.send(port, request(port, 700 + port, psn, vl=vl, payload=bytes(256)),
                         align=False)
                run.idle_lanes(port, 2)
                psn += 1
    run.play(0xF)
    run.wait_ns(500)

    # Packets back to back with two idle lanes start on every lane of a word
    run.step("a mix of packets and errors on each port alone")
    for port in range(4):
        for packet in mixed_packets(run, port, 500 + 8 * port, 0x7000):
            if isinstance(packet, tuple):
                if packet[0] == "align":
                    run.packers[port].align()
                else:
                    run.send(port, packet[1], align=False)
                continue
            run.send(port, packet, align=False)
            run.idle_lanes(port, 2)
        run.play(1 << port)
        run.wait_ns(100)

    run.step("more than 256 untracked summaries on each link")
    for port in range(4):
        for index in range(300):
            run.send(port, ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=0x800000 + index,
                                         psn=index))
    run.play(0xF)
    run.wait_ns(100)

    # The partner's flow-control packets set a limit on every VL. The first
    # packet on each VL stays under it, the second goes two blocks over, which
    # keeps clear of the compare's boundary cases, and the third, inside the
    # second's hold window, must not change the error that is reported. Data
    # packets alternate between two slots, and a round holds an odd number
    # of them, so each VL's packets take the other slot in the second round.
    run.step("credit limits on every VL, exported by each port's partner")
    for port in range(4):
        partner = port ^ 1
        for round_number in range(2):
            seen = list(run.model.ports[port].blocks_seen)
            fctbs = list(run.model.ports[partner].blocks_seen)
            packets = [[request(port, 600 + port, 0x100 * round_number + 3 * vl + index,
                                vl=vl, payload=bytes(256)) for vl in range(15)]
                       for index in range(3)]
            step = ib.blocks(packets[0][0].pktlen())
            limits = [(seen[vl] + step + 3) % 4096 for vl in range(15)]
            if len(set(limits)) != len(limits):
                raise ValueError("ports: two VLs of port %d get one credit limit" % port)
            for vl in range(15):
                run.send(partner, ib.FlowControlPacket(op=ib.FC_OP_INIT, vl=vl,
                                                       fctbs=fctbs[vl], fccl=limits[vl]),
                         align=False)
                run.idle_lanes(partner, 2)
            run.play(1 << partner)
            run.wait_ns(300)
            if (len(packets[0]) * 3) % 2 == 0:
                raise ValueError("ports: a credit round must hold an odd number of packets")
            for packet in packets[0] + packets[1] + packets[2]:
                run.send(port, packet)
            run.idle_word(port, 450)
            run.play(1 << port)
            run.wait_ns(100)
        for vl in range(15):
            run.send(partner, ib.FlowControlPacket(op=ib.FC_OP_INIT, vl=vl, fctbs=fctbs[vl],
                                                   fccl=(limits[vl] + 2000) % 4096),
                     align=False)
            run.idle_lanes(partner, 2)
        run.play(1 << partner)
        run.wait_ns(300)

    # The partner raises each limit shortly after a packet has gone over it,
    # so the raise reaches the port inside the packet's hold window and no
    # credit error may follow.
    run.step("limits raised inside the hold window on every VL")
    for port in range(4):
        partner = port ^ 1
        seen = list(run.model.ports[port].blocks_seen)
        fctbs = list(run.model.ports[partner].blocks_seen)
        packets = [request(port, 600 + port, 0x40 + vl, vl=vl, payload=bytes(256))
                   for vl in range(15)]
        step = ib.blocks(packets[0].pktlen())
        for vl in range(15):
            run.send(partner, ib.FlowControlPacket(op=ib.FC_OP_INIT, vl=vl, fctbs=fctbs[vl],
                                                   fccl=(seen[vl] + step - 2) % 4096),
                     align=False)
            run.idle_lanes(partner, 2)
        run.play(1 << partner)
        run.wait_ns(300)
        run.idle_word(partner, 40)
        for vl in range(15):
            run.send(port, packets[vl])
            run.idle_word(port, 20 - run.position(port) % 20)
            run.send(partner, ib.FlowControlPacket(op=ib.FC_OP_INIT, vl=vl, fctbs=fctbs[vl],
                                                   fccl=(seen[vl] + step + 60) % 4096))
            run.idle_word(partner, 20 - (run.position(partner) - 40) % 20)
        run.idle_word(port, 450)
        run.idle_word(partner, 450)
        run.play((1 << port) | (1 << partner))
        run.wait_ns(100)
        for vl in range(15):
            run.send(partner, ib.FlowControlPacket(op=ib.FC_OP_INIT, vl=vl, fctbs=fctbs[vl],
                                                   fccl=(seen[vl] + 2000) % 4096),
                     align=False)
            run.idle_lanes(partner, 2)
        run.play(1 << partner)
        run.wait_ns(300)

    run.wait_records(timeout_ns=1000)
    run.check_counters()
    run.step("read the partition counters")
    for port in range(4):
        run.write(word_of(port, tm.PORT_CONTROL), tm.PORT_CONTROL_SNAPSHOT)
        for addr, value in sorted(run.model.port_counters(port).items()):
            run.read(addr, value, note="port %d counter 0x%03x" % (port, addr & 0xFFF))

    filter_write_boundary(run, 2)
    run.end()
    return run


def filter_write_trial(run, port, addr, data):
    """Write one filter 0 register of a port while a packet passes in every
    word, and snapshot the filter's hits.

    Each trial starts at a falling edge of reg_clk 100 to 300 ps after a
    rising edge of the port clock, so that the stream and the write meet the
    port clock in the same phase in every trial, well away from its edges.
    """
    run.write(word_of(port, tm.PORT_CONTROL), tm.PORT_CONTROL_CLEAR)
    run.wait_reg(4)
    for index in range(160):
        run.send(port, request(port, 1024, 0x400 + index))
    run.align(port, 100, 300)
    run.play(1 << port, wait=False, model=False)
    run.wait_reg(2)
    run.write(word_of(port, addr), data, note="filter write while packets pass")
    run.wait_play(1000)
    run.wait_ns(100)
    run.write(word_of(port, tm.PORT_CONTROL), tm.PORT_CONTROL_SNAPSHOT)


def filter_write_boundary(run, port):
    """A new mask and a new enable, written at the same point of a packet
    stream, must take effect at the same packet."""
    run.step("a mask write and an enable write while packets pass take effect at one packet")
    run.disarm()
    hits = word_of(port, tm.PORT_HITS)
    control = word_of(port, tm.reg_port_filter_control(0))
    mask_high = word_of(port, tm.reg_port_filter(0, 3))
    other_dlid = pm.filter_key(MARKER_DLID ^ 1, 0, 0, 0)
    run.write(control, 0)
    run.write(word_of(port, tm.reg_port_filter(0, 0)), 0)
    run.write(word_of(port, tm.reg_port_filter(0, 1)), other_dlid >> 32)
    run.write(word_of(port, tm.reg_port_filter(0, 2)), 0)
    run.write(mask_high, 0xFFFF0000)
    run.write(control, 1)

    # The DLID mask goes away, and every packet from the write on hits.
    filter_write_trial(run, port, tm.reg_port_filter(0, 3), 0)
    run.read_range(hits, 20, 140, note="hits after the mask write")
    run.read_save(hits, 0)

    # The filter is switched on at the same point.
    run.write(control, 0)
    filter_write_trial(run, port, tm.reg_port_filter_control(0), 1)
    run.read_same(hits, 0, note="hits after the enable write")


# QP_BASE writes at the top
# A partition write lands after its command starts and before its
# acknowledge, which comes within BOUND_PORT reg_clk cycles, and each write
# ahead of it in the command list can take as long.
REG_PERIOD_NS = 5.0
WRITE_DELAY_NS = 100
BASE_SHIFT = 0x40

# A segment played right after a reset command starts one reg_clk cycle
# after the reset pin rises, and the reset's loss summary reaches the
# checker about RESET_LOSS_NS after the segment starts. It starts a refresh
# pass of 1,024 core cycles on an idle lane, one more for each update of
# that lane. A probe's summaries reach the checker about
# tm.SUMMARY_LATENCY_NS after its words, and the probes around the owed
# restart at the pass's end keep PROBE_MARGIN_NS from it.
RESET_LOSS_NS = 11.0
REFRESH_PASS_NS = 1024.0
PROBE_MARGIN_NS = 20.0


def write_window(delay_ns, writes_before=0):
    """Cycles of a segment in which a partition write can land that starts
    delay_ns after the segment's play command."""
    first = int(delay_ns / tm.PORT_PERIOD_NS) - 2
    span = (writes_before + 1) * (BOUND_PORT + 2) * REG_PERIOD_NS
    last = int((delay_ns + span) / tm.PORT_PERIOD_NS) + 2
    return first, last


def idle_until(run, port, ns):
    """Idle words up to ns after the start of the port's next segment."""
    words = int(ns / tm.PORT_PERIOD_NS) - run.position(port)
    if words < 0:
        raise ValueError("%s: port %d is already past %d ns" % (run.name, port, ns))
    run.idle_word(port, words)


def request_to(qp, psn):
    return ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=qp, psn=psn)


def response_to(qp, psn, opcode):
    return ib.DataPacket(opcode=opcode, destqp=qp, psn=psn, syndrome=ib.SYNDROME_ACK,
                         payload=bytes(8))


def paced(run, port, packet, gap_words):
    run.packers[port].align()
    run.packers[port].put(packet)
    run.idle_word(port, gap_words)


def base_change_streams(run, old, new, entries):
    """Link 0 traffic around a QP_BASE change of both ports.

    Port 0 sends requests and port 1 read responses. The retired QPs
    (old base + j) stop before the change, and their entries j belong to
    the continuing QPs (new base + j) after it, which send in order
    throughout. Without a restart, entry j would still hold the retired
    QP's PSNs.
    """
    retired = {port: [old[port] + j for j in entries] for port in (0, 1)}
    going = {port: [new[port] + j for j in entries] for port in (0, 1)}
    request_psn = {qp: 0x8000 + 0x100 * index for index, qp in enumerate(going[0])}
    response_psn = {qp: 0x9000 + 0x100 * index for index, qp in enumerate(going[1])}

    # Before the change: every QP of both sets, the responses of the
    # continuing QPs left open
    for index, qp in enumerate(retired[0]):
        for offset in range(2):
            paced(run, 0, request_to(qp, 0x1000 + 0x10 * index + offset), 1)
        paced(run, 0, request_to(going[0][index], request_psn[going[0][index]]), 1)
        request_psn[going[0][index]] += 1
    for index, qp in enumerate(retired[1]):
        psn = 0x2000 + 0x10 * index
        paced(run, 1, response_to(qp, psn, ib.RC_READ_RESPONSE_FIRST), 1)
        paced(run, 1, response_to(qp, psn + 1, ib.RC_READ_RESPONSE_LAST), 1)
        qp = going[1][index]
        paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_FIRST), 1)
        response_psn[qp] += 1
    return going, request_psn, response_psn


def continue_streams(run, going, request_psn, response_psn, words):
    """Continuing QPs in turn on both ports for about this many words."""
    for port in (0, 1):
        index = 0
        while run.position(port) < words:
            qp = going[port][index % len(going[port])]
            if port == 0:
                paced(run, 0, request_to(qp, request_psn[qp]), 1)
                request_psn[qp] += 1
            else:
                paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_MIDDLE), 1)
                response_psn[qp] += 1
            index += 1


def probe(run, port, k, psn):
    """Two requests to one entry with a PSN missed between them, a gap
    wherever the entry's flags are not held back."""
    run.send(port, request(port, k, psn))
    run.send(port, request(port, k, psn + 2))
    run.idle_word(port, 4)


def read_counters(run, note):
    """Read every top counter, whose values the model follows from reset."""
    for addr, value in sorted(run.model.counters().items()):
        run.read(addr, value, note=note)


def build_qp_base():
    run = Run("qp_base", "QP_BASE changed on both ports of link 0 in mid-traffic with no "
              "clear, a QP_BASE write as port 0's loss event on an idle link, a port reset "
              "with a QP_BASE write 100 ns after it and the end of the flags held back, and "
              "a clear that resumes checking at once after a port reset")
    run.release_resets()
    run.configure_ports()
    run.program(flag_watch())

    # Traffic on both lanes of link 0 through the change. The writes land
    # at cycles that the bench cannot fix, and the generator checks that
    # every cycle of their windows gives the same flags, counts and table.
    run.step("link 0: QP_BASE of ports 0 and 1 moved up by 0x40 while both stream, "
             "with no clear")
    old = {port: PORT_QP_BASE[port] for port in (0, 1)}
    new = {port: old[port] + BASE_SHIFT for port in (0, 1)}
    entries = lane_entries(0, 8) + lane_entries(1, 8)
    going, request_psn, response_psn = base_change_streams(run, old, new, entries)
    run.play(0x3)
    run.wait_ns(100)

    windows = [(port,) + write_window(WRITE_DELAY_NS, port) for port in (0, 1)]
    continue_streams(run, going, request_psn, response_psn, windows[1][2] + 120)
    run.play(0x3, wait=False, writes=[(port, new[port], first, last)
                                      for port, first, last in windows])
    run.wait_ns(WRITE_DELAY_NS)
    for port in (0, 1):
        run.write(word_of(port, tm.PORT_QP_BASE), new[port],
                  note="port %d QP_BASE moved in mid-traffic" % port)
    run.wait_play(2000)

    run.step("link 0: the continuing QPs go on, then a gap and a read response out of "
             "order are flagged")
    continue_streams(run, going, request_psn, response_psn, 200)
    for qp in going[1]:
        paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_LAST), 1)
        response_psn[qp] += 1
    qp = going[0][3]
    paced(run, 0, request_to(qp, request_psn[qp] + 1), 1)
    qp = going[1][5]
    paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_MIDDLE), 1)
    run.play(0x3)
    run.wait_ns(100)
    run.wait_records(timeout_ns=1000)
    run.check_records()
    read_counters(run, "counter after the change")
    run.wait_refresh()
    for port in (0, 1):
        run.write_qp_base(port, old[port], note="port %d QP_BASE back" % port)
    run.wait_refresh()

    # A QP_BASE write sends a loss summary even on an idle link, which is
    # event bit 14 of its port at the sequencer. Port 1's is outside the
    # state's port mask.
    run.step("a QP_BASE write of its own value to idle port 0 completes a state armed "
             "on port 0's loss event")
    run.disarm()
    loss_state = tm.State(1 << tm.EVENT_LOSS, 0x1, 1, 1, True, 0x4)
    watch = flag_watch(0x2)[0]
    watch.next_state = 1
    run.program([loss_state, watch])
    run.exact_latency(True)
    first_record = len(run.records)
    run.write_qp_base(1, PORT_QP_BASE[1], note="port 1 QP_BASE written with its own value")
    run.wait_ns(200)
    run.read(tm.REG_SEQ_STATUS, 0x10, note="armed in state 0")
    run.write_qp_base(0, PORT_QP_BASE[0], note="port 0 QP_BASE written with its own value")
    run.wait_records(timeout_ns=500)
    run.check_records()
    run.read(tm.REG_SEQ_STATUS, 0x11, note="armed in state 1")
    run.check_trig(0x2)

    # Check trig_out's changes: armed, disarmed, armed again, state 1
    run.trig_at(3, 0x2, first_record)
    run.exact_latency(False)
    read_counters(run, "counter after the loss events")
    for port in (0, 1):
        run.write(word_of(port, tm.PORT_CONTROL), tm.PORT_CONTROL_SNAPSHOT)
        for addr, value in sorted(run.model.port_counters(port).items()):
            run.read(addr, value, note="port %d counter 0x%03x" % (port, addr & 0xFFF))

    # Port 2's packets reach side B of link 1. The reset's loss summary
    # starts that side's refresh pass, and the write's, which comes during
    # the pass, is owed until it ends. Each probe is a gap on an entry of
    # its own, held back before the owed restart and flagged after it.
    run.step("port 2 reset and its QP_BASE written 100 ns after, with probes of side B's "
             "flags before and after the owed restart")
    checker = run.model.checkers[1]
    kept = 0x150
    send_alone(run, 2, [request(2, kept, 0x100), request(2, kept, 0x101)])
    run.reset(2, 0)
    run.wait_ns(100)
    restart_ns = RESET_LOSS_NS + REFRESH_PASS_NS + 2 * 3
    held = [(0x151, 400.0), (0x152, 700.0),
            (0x153, restart_ns - PROBE_MARGIN_NS - tm.SUMMARY_LATENCY_NS - tm.PORT_PERIOD_NS)]
    for k, ns in held:
        idle_until(run, 2, ns)
        probe(run, 2, k, 0x300)
    idle_until(run, 2, restart_ns - tm.SUMMARY_LATENCY_NS)
    run.reset(2, 1)
    take_loss(run, 2)
    checker.refresh_started(0)
    first, last = write_window(WRITE_DELAY_NS)
    segment = run.play(0x4, wait=False, writes=[(2, PORT_QP_BASE[2], first, last)])
    run.wait_ns(WRITE_DELAY_NS)
    run.write(word_of(2, tm.PORT_QP_BASE), PORT_QP_BASE[2],
              note="port 2 QP_BASE 100 ns after its reset")
    checker.refresh_ended(0)
    start = len(segment[0].words) * tm.PORT_PERIOD_NS
    flagged = [(0x154, restart_ns + PROBE_MARGIN_NS - tm.SUMMARY_LATENCY_NS),
               (0x155, restart_ns + 300.0)]
    for k, ns in flagged:
        idle_until(run, 2, ns - start)
        probe(run, 2, k, 0x300)
    run.send(2, request(2, kept, 0x5000))
    run.send(2, request(2, kept, 0x5001))
    run.play(0x4, wait=False)
    run.wait_play(3000)
    run.wait_ns(100)
    run.wait_records(timeout_ns=500)
    run.check_records()
    run.wait_refresh()
    checker.refresh_ended(0)
    configure_after_reset(run, 2)

    # The clear ends the owed restart and its held flags with the rest of
    # the link's state, so a gap right after it is flagged although side A's
    # refresh pass would still run.
    run.step("port 3 reset and its QP_BASE written 100 ns after, then a clear of link 1, "
             "after which a gap is flagged at once")
    send_alone(run, 3, [request(3, kept, 0x100), request(3, kept, 0x101)])
    run.reset(3, 0)
    run.wait_ns(100)
    idle_until(run, 3, 500.0)
    run.reset(3, 1)
    take_loss(run, 3)
    checker.refresh_started(1)
    first, last = write_window(WRITE_DELAY_NS)
    run.play(0x8, wait=False, writes=[(3, PORT_QP_BASE[3], first, last)])
    run.wait_ns(WRITE_DELAY_NS)
    run.write(word_of(3, tm.PORT_QP_BASE), PORT_QP_BASE[3],
              note="port 3 QP_BASE 100 ns after its reset")
    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK1,
              note="clear link 1, stay armed")
    checker.clear()
    idle_until(run, 3, 250.0)
    probe(run, 3, 0x156, 0x300)
    run.play(0x8, wait=False)
    run.wait_clear()
    run.wait_play(2000)
    run.wait_ns(100)
    run.wait_records(timeout_ns=500)
    run.check_records()
    configure_after_reset(run, 3)

    positive_control(run)
    run.wait_ns(300)
    read_counters(run, "counter at the end")
    run.trig_log(4)
    run.end()
    return run


BUILDERS = [
    build_workload,
    build_access,
    build_sequencer,
    build_drop_counter,
    build_port_resets,
    build_register_reset,
    build_restart,
    build_transport,
    build_pipeline,
    build_clear,
    build_ports,
    build_qp_base,
]


def main():
    parser = argparse.ArgumentParser(description="Generate the top bench cases.")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()
    for builder in BUILDERS:
        name = builder.__name__[len("build_"):]
        if args.only and name not in args.only:
            continue
        print("generating %s" % name, flush=True)
        run = builder()
        run.write_files(args.out)
        print("  %d commands, %d expected records, %s words" % (
            len(run.commands), len(run.records),
            "/".join(str(len(stream)) for stream in run.streams)), flush=True)


if __name__ == "__main__":
    main()
