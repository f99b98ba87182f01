#!/usr/bin/env python3
"""CRC unit test vectors.

Generates tests/cases/unit_crc_words.hex, the word-level stimulus and the
expected results for the CRC unit testbench (tb/unit/rltc_crc_unit_tb.sv).
The ICRC reference is zlib.crc32 and the VCRC reference is a bitwise CRC-16.
"""

import argparse
import random
import zlib

LANES = 8
PIPELINE_DEPTH = 3

KIND_IDLE = 0
KIND_DATA = 1
KIND_LINK = 2

CORRUPTIONS = [
    ("none", 40),
    ("payload", 8),
    ("header", 6),
    ("icrc", 5),
    ("icrc_only", 5),
    ("payload_vcrc_fixed", 5),
    ("vcrc", 5),
    ("variant", 12),
    ("pad", 8),
    ("lnh", 6),
]


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xD008 if crc & 1 else 0)
    return crc ^ 0xFFFF


def variant_offsets(packet, covered):
    """Byte offsets and masks of the fields that the ICRC takes as ones."""
    fields = [(0, 0xF0)]
    lnh = packet[1] & 0x3
    if lnh == 3:
        fields += [(8, 0x0F), (9, 0xFF), (10, 0xFF), (11, 0xFF), (15, 0xFF), (52, 0xFF)]
    else:
        fields += [(12, 0xFF)]
    return [(offset, mask) for offset, mask in fields if offset < covered]


def icrc(packet, covered):
    data = bytearray(packet[:covered])
    for offset, mask in variant_offsets(packet, covered):
        data[offset] |= mask
    return zlib.crc32(bytes(data))


def check(packet):
    """Return (icrc_ok, vcrc_ok) for a packet laid out as lanes, pad included."""
    lanes = len(packet) // 4
    covered = 4 * (lanes - 2)
    received_icrc = int.from_bytes(packet[covered:covered + 4], "little")
    received_vcrc = int.from_bytes(packet[covered + 4:covered + 6], "little")
    icrc_ok = icrc(packet, covered) == received_icrc
    vcrc_ok = crc16(packet[:covered + 4]) == received_vcrc
    return icrc_ok, vcrc_ok


def build_packet(rng, lanes, global_route):
    lnh = 3 if global_route else 2
    lrh = bytearray(8)
    lrh[0] = (rng.randrange(16) << 4) | 0x0
    lrh[1] = (rng.randrange(16) << 4) | (rng.randrange(4) << 2) | lnh
    lrh[2:4] = rng.randbytes(2)
    packet_length = lanes - 1
    lrh[4] = (rng.randrange(32) << 3) | (packet_length >> 8)
    lrh[5] = packet_length & 0xFF
    lrh[6:8] = rng.randbytes(2)
    header = bytes(lrh)
    if global_route:
        grh = bytearray(rng.randbytes(40))
        grh[0] = 0x60 | (grh[0] & 0x0F)
        header += bytes(grh)
    bth = bytearray(rng.randbytes(12))
    header += bytes(bth)
    covered = 4 * (lanes - 2)
    body = header + rng.randbytes(covered - len(header))
    packet = bytearray(body)
    packet += icrc(packet + bytes(4), covered).to_bytes(4, "little")
    packet += crc16(packet).to_bytes(2, "little")
    packet += rng.randbytes(2)
    return packet


def flip(packet, offset, rng):
    packet[offset] ^= 1 << rng.randrange(8)


def corrupt(rng, packet, kind):
    lanes = len(packet) // 4
    covered = 4 * (lanes - 2)
    header_end = 60 if packet[1] & 0x3 == 3 else 20
    if covered <= header_end and kind in ("payload", "payload_vcrc_fixed"):
        kind = "header"
    if kind == "payload":
        flip(packet, rng.randrange(header_end, covered), rng)
    elif kind == "header":
        while True:
            offset = rng.randrange(0, header_end)
            if offset not in [o for o, _ in variant_offsets(packet, covered)] and offset != 1:
                break
        flip(packet, offset, rng)
    elif kind == "icrc":
        flip(packet, rng.randrange(covered, covered + 4), rng)
    elif kind == "icrc_only":
        flip(packet, rng.randrange(covered, covered + 4), rng)
        packet[covered + 4:covered + 6] = crc16(packet[:covered + 4]).to_bytes(2, "little")
    elif kind == "payload_vcrc_fixed":
        flip(packet, rng.randrange(header_end, covered), rng)
        packet[covered + 4:covered + 6] = crc16(packet[:covered + 4]).to_bytes(2, "little")
    elif kind == "vcrc":
        flip(packet, rng.randrange(covered + 4, covered + 6), rng)
    elif kind == "variant":
        offset, mask = rng.choice(variant_offsets(packet, covered))
        bits = [b for b in range(8) if mask >> b & 1]
        packet[offset] ^= 1 << rng.choice(bits)
    elif kind == "pad":
        flip(packet, rng.randrange(covered + 6, covered + 8), rng)
    elif kind == "lnh":
        packet[1] ^= rng.choice([1, 2, 3])


class Packet:
    def __init__(self, packet, slot, abort_lane):
        self.lanes = len(packet) // 4
        self.data = packet
        self.slot = slot
        self.abort_lane = abort_lane
        self.icrc_ok, self.vcrc_ok = check(packet)
        self.reported = True
        self.resume = False


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.word = None
        self.slot = 1
        self.packets = []

    def new_word(self):
        self.word = {"rst_n": 1, "valid": 1, "abort": 0, "lanes": [], "results": []}

    def close_word(self):
        while len(self.word["lanes"]) < LANES:
            self.word["lanes"].append(self.idle_lane())
        self.cycles.append(self.word)
        self.word = None

    def idle_lane(self):
        rng = self.rng
        return {"kind": KIND_IDLE, "slot": rng.randrange(2), "index": rng.randrange(64),
                "first": 0, "last": 0, "data": rng.getrandbits(32)}

    def put_lane(self, lane):
        if self.word is None:
            self.new_word()
        self.word["lanes"].append(lane)
        if len(self.word["lanes"]) == LANES:
            self.close_word()
            self.maybe_invalid_words()

    def maybe_invalid_words(self):
        rng = self.rng
        while rng.random() < 0.08:
            garbage = rng.random() < 0.5
            lanes = []
            for _ in range(LANES):
                lane = self.idle_lane()
                if garbage:
                    lane["kind"] = rng.randrange(3)
                    lane["first"] = rng.randrange(2)
                    lane["last"] = rng.randrange(2)
                else:
                    lane.update(slot=0, index=0)
                lanes.append(lane)
            self.cycles.append({"rst_n": 1, "valid": 0, "abort": 0, "lanes": lanes, "results": []})

    def position(self):
        return 0 if self.word is None else len(self.word["lanes"])

    def idle(self, count):
        for _ in range(count):
            self.put_lane(self.idle_lane())

    def link_packet(self):
        for index in range(2):
            lane = self.idle_lane()
            lane.update(kind=KIND_LINK, index=index, first=int(index == 0), last=int(index == 1))
            self.put_lane(lane)

    def data_packet(self, packet, abort=True):
        rng = self.rng
        self.slot ^= 1
        abort_lane = None
        if abort and rng.random() < 0.05:
            abort_lane = rng.randrange(len(packet) // 4)
        record = Packet(packet, self.slot, abort_lane)
        record.resume = rng.random() < 0.5
        self.packets.append(record)
        self.send(record, 0, record.lanes)
        return record

    def send(self, record, start, stop):
        """Send lanes start to stop - 1, and after an abort stop at the end of the word unless resumed."""
        aborted = False
        for number in range(start, stop):
            if self.word is None:
                self.new_word()
            word = self.word
            lane = {"kind": KIND_DATA, "slot": record.slot, "index": min(number, 63),
                    "first": int(number == 0), "last": int(number == record.lanes - 1),
                    "data": int.from_bytes(record.data[4 * number:4 * number + 4], "big")}
            if number == record.abort_lane:
                word["abort"] |= 1 << record.slot
                record.reported = False
                aborted = True
            if lane["last"]:
                word["results"].append(record)
            self.put_lane(lane)
            if aborted and self.word is None and not record.resume:
                return

    def reset(self, cycles):
        if self.word is not None:
            self.close_word()
        for _ in range(cycles):
            lanes = [self.idle_lane() for _ in range(LANES)]
            self.cycles.append({"rst_n": 0, "valid": 0, "abort": 0, "lanes": lanes, "results": []})


def random_packet(rng, short=False):
    global_route = rng.random() < 0.4 and not short
    draw = rng.random()
    if short:
        lanes = rng.choice([7, 7, 8])
    elif draw < 0.45:
        lanes = rng.randint(7, 16)
    elif draw < 0.8:
        lanes = rng.randint(17, 48)
    else:
        lanes = rng.randint(49, 200)
    if global_route and lanes < 17:
        lanes = rng.randint(17, 24)
    packet = build_packet(rng, lanes, global_route)
    names = [name for name, _ in CORRUPTIONS]
    weights = [weight for _, weight in CORRUPTIONS]
    corrupt(rng, packet, rng.choices(names, weights)[0])
    return packet


def generate(seed, packet_count):
    rng = random.Random(seed)
    stream = Stream(rng)
    modes = ["cut", "continue", "after_end"]
    resets = {packet_count * step // 10: (modes[step % 3], step // 3 % 3 + 1) for step in range(1, 10)}

    for number in range(packet_count):
        if number in resets:
            interrupted_reset(stream, rng, *resets[number])
            continue

        # Send runs of minimum packets back to back, so that two end in one word
        if number % 300 < 60:
            packet = random_packet(rng, short=True)
            if rng.random() < 0.5:
                # Line the packet up to end in lane 0, so that a 7-lane packet can follow in the same word
                stream.idle((-stream.position() - len(packet) // 4 + 1) % LANES)
            stream.data_packet(packet)
            continue
        draw = rng.random()
        if draw < 0.12:
            stream.link_packet()
        if draw > 0.5:
            stream.idle(rng.randint(1, 10))
        stream.data_packet(random_packet(rng))

    if stream.word is not None:
        stream.close_word()
    for _ in range(PIPELINE_DEPTH + 2):
        stream.cycles.append({"rst_n": 1, "valid": 0, "abort": 0,
                              "lanes": [stream.idle_lane() for _ in range(LANES)], "results": []})
    return stream


def interrupted_reset(stream, rng, mode, length):
    """Reset the unit part way through a packet, or just after one ends, then start a packet at once."""
    if mode == "after_end":
        stream.data_packet(random_packet(rng, short=True), abort=False)
        if stream.word is not None:
            stream.close_word()
        stream.reset(length)
        stream.data_packet(random_packet(rng), abort=False)
        return
    packet = build_packet(rng, rng.randint(40, 120), rng.random() < 0.5)
    stream.slot ^= 1
    record = Packet(packet, stream.slot, None)
    record.reported = False
    stream.packets.append(record)
    cut = rng.randint(10, record.lanes - 10)
    stream.send(record, 0, cut)
    stream.reset(length)
    if mode == "continue":
        # Resume the packet as if only this unit had been reset
        stream.send(record, cut, record.lanes)
    stream.data_packet(random_packet(rng), abort=False)


def expected(stream):
    """Results at the unit's outputs, three cycles after the word at P1."""
    outputs = []
    cycles = stream.cycles
    for number in range(len(cycles)):
        done = icrc_ok = vcrc_ok = 0
        source = number - PIPELINE_DEPTH
        if source >= 0 and all(cycles[c]["rst_n"] for c in range(source, number)):
            for record in cycles[source]["results"]:
                if not record.reported:
                    continue
                done |= 1 << record.slot
                icrc_ok |= int(record.icrc_ok) << record.slot
                vcrc_ok |= int(record.vcrc_ok) << record.slot
        outputs.append((done, icrc_ok, vcrc_ok))
    return outputs


def line(word, result):
    lanes = word["lanes"]
    first = sum(lane["first"] << i for i, lane in enumerate(lanes))
    last = sum(lane["last"] << i for i, lane in enumerate(lanes))
    slot = sum(lane["slot"] << i for i, lane in enumerate(lanes))
    kind = sum(lane["kind"] << (2 * i) for i, lane in enumerate(lanes))
    index = sum(lane["index"] << (6 * i) for i, lane in enumerate(lanes))
    data = sum(lane["data"] << (32 * i) for i, lane in enumerate(lanes))
    done, icrc_ok, vcrc_ok = result
    return (f"1_{word['rst_n']:x}_{word['valid']:x}_{word['abort']:x}_{first:02x}_{last:02x}_"
            f"{slot:02x}_{kind:04x}_{index:012x}_{data:064x}_{done:x}_{icrc_ok:x}_{vcrc_ok:x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=900)
    parser.add_argument("--output", default="tests/cases/unit_crc_words.hex")
    args = parser.parse_args()

    print(f"gen_crc_vectors: seed {args.seed}, {args.packets} packets")
    stream = generate(args.seed, args.packets)
    outputs = expected(stream)

    done = sum(bin(d).count("1") for d, _, _ in outputs)
    icrc_bad = sum(bin(d & ~i).count("1") for d, i, _ in outputs)
    vcrc_bad = sum(bin(d & ~v).count("1") for d, _, v in outputs)
    two = sum(1 for d, _, _ in outputs if d == 3)
    aborted = sum(1 for c in stream.cycles if c["abort"])
    resets = sum(1 for a, b in zip(stream.cycles, stream.cycles[1:]) if a["rst_n"] and not b["rst_n"])
    print(f"gen_crc_vectors: {len(stream.cycles)} cycles, {done} results, "
          f"{icrc_bad} bad ICRC, {vcrc_bad} bad VCRC, {two} words with two results, "
          f"{aborted} aborts, {resets} resets")

    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/gen_crc_vectors.py --seed {args.seed} "
                     f"--packets {args.packets}, do not edit\n")
        handle.write("// 1_rst_n_valid_abort_first_last_slot_kind_index_data_done_icrcok_vcrcok\n")
        for word, result in zip(stream.cycles, outputs):
            handle.write(line(word, result) + "\n")
    print(f"gen_crc_vectors: wrote {args.output}")


if __name__ == "__main__":
    main()
