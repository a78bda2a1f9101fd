import argparse
import random
from pathlib import Path

from model.dedup_model import (
    BEAT_BYTES, BUCKETS, DEFAULT_WINDOW, KIND_IPV4, KIND_IPV6, KIND_TCP, KIND_UDP,
    MASK_ALL, MASK_IPV4_CHECKSUM, MASK_L4_CHECKSUM, MASK_TTL, MASK_VLAN, PORTS,
    TIME_MODULUS, Model, Packet, beat_count, masked_positions, signature,
)

COMMAND = "python3 -m model.make_cases"
QUANTUM = 32                   # ns per step of the case time of day
UNIT = 64                      # ns per unit of the first-seen time
SLOT_CYCLES = 24               # port cycles a slot may use, of 28.8
PORT_PERIOD = 1.110
# Hit ages this close below the window are left out, because the ager may clear such an
# entry first (its age relative to the merge frontier can be one unit higher).
WINDOW_MARGIN = 3

# RECORD CODES
RECORD_PHASE = 0x50
RECORD_OFFSET = 0x4F
RECORD_PACKET = 0x4B
RECORD_EXPECT = 0x45
RECORD_WRITE = 0x52
RECORD_READ = 0x51
RECORD_ADVANCE = 0x41
RECORD_CLOCK = 0x43
RECORD_END = 0x5A

ADDRESS_MASK_CTRL = 0x000
ADDRESS_PACKET_COUNT = 0x002
ADDRESS_WINDOW = 0x000
ADDRESS_PORT_ENABLE = 0x001
ADDRESS_LOOKUP_COUNT = 0x003
ADDRESS_DROP_COUNT = 0x004
ADDRESS_LATE_COUNT = 0x005

KINDS = [
    KIND_IPV4 | KIND_TCP,
    KIND_IPV4 | KIND_UDP,
    KIND_IPV6 | KIND_TCP,
    KIND_IPV6 | KIND_UDP,
    KIND_IPV4,
    KIND_IPV6,
]

ALL_FIELDS = MASK_TTL | MASK_IPV4_CHECKSUM | MASK_L4_CHECKSUM | MASK_VLAN


# PACKET CONTENT
def header_offsets(kind, tags):
    l3_offset = 14 + 4 * tags
    if kind & KIND_IPV4:
        l4_offset = l3_offset + 20
    else:
        l4_offset = l3_offset + 40
    l4_size = 20 if kind & KIND_TCP else 8
    return l3_offset, l4_offset, l4_offset + l4_size


def make_content(rng, length, kind=None, tags=None):
    if kind is None:
        kind = rng.choice(KINDS)
    if tags is None:
        tags = rng.choice([0, 0, 1, 2])
    l3_offset, l4_offset, header_end = header_offsets(kind, tags)
    length = max(length, header_end)
    data = bytes(rng.getrandbits(8) for _ in range(beat_count(length) * BEAT_BYTES))
    return Packet(port=0, data=data, length=length, l3_offset=l3_offset,
                  l4_offset=l4_offset, kind=kind, timestamp=0)


def make_copy(rng, content, port, timestamp, delay=0, fields=ALL_FIELDS, fill=True):
    data = bytearray(content.data)
    for position in masked_positions(content.length, content.l3_offset, content.l4_offset,
                                     content.kind, fields):
        data[position] = rng.getrandbits(8)
    if fill:
        for position in range(content.length, len(data)):
            data[position] = rng.getrandbits(8)
    return Packet(port=port, data=bytes(data), length=content.length,
                  l3_offset=content.l3_offset, l4_offset=content.l4_offset,
                  kind=content.kind, timestamp=timestamp % TIME_MODULUS, delay=delay)


# CASE WRITER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Model()
        self.words = []
        self.base = 0
        self.offsets = [0] * PORTS
        self.streams = None
        self.load = {}

    def write_register(self, hop, address, data):
        self.words.append(RECORD_WRITE << 56 | hop << 48 | address << 32 | data)
        if hop == 0 and address == ADDRESS_WINDOW:
            self.model.window = data & 0x3FFF
        if hop > 0 and address == ADDRESS_MASK_CTRL:
            self.model.mask_ctrl[hop - 1] = data & 0xF

    def check_register(self, hop, address, data, mask=0xFFFF):
        self.words.append(RECORD_READ << 56 | hop << 48 | address << 32 | mask << 16 | data)

    def phase(self, base, offsets=None):
        self.base = base % TIME_MODULUS
        self.offsets = list(offsets or [0] * PORTS)
        self.streams = [[] for _ in range(PORTS)]
        self.load = {}

    def slot_time(self, port, slot):
        return (self.base + self.offsets[port] + slot * QUANTUM) % TIME_MODULUS

    def fits(self, port, slot, delay, beats):
        used_delay, used_beats = self.load.get((port, slot), (0, 0))
        return max(used_delay, delay) + used_beats + beats <= SLOT_CYCLES

    def send(self, content, port, slot, delay=0, fields=ALL_FIELDS, fill=True, spill=False):
        beats = beat_count(content.length)
        if spill or delay + beats > SLOT_CYCLES:
            span = int((delay + beats) * PORT_PERIOD // QUANTUM) + 1
            while any((port, slot + step) in self.load for step in range(span + 1)):
                if spill:
                    raise ValueError(f"{self.name}: a long packet must have its port to itself")
                slot += 1
            for step in range(span + 1):
                self.load[(port, slot + step)] = (SLOT_CYCLES, SLOT_CYCLES)
        else:
            while not self.fits(port, slot, delay, beats):
                slot += 1
            used_delay, used_beats = self.load.get((port, slot), (0, 0))
            self.load[(port, slot)] = (max(used_delay, delay), used_beats + beats)
        packet = make_copy(self.rng, content, port, self.slot_time(port, slot), delay,
                           fields, fill)
        packet.slot = slot
        self.streams[port].append(packet)
        return packet

    def close_phase(self):
        for stream in self.streams:
            stream.sort(key=lambda packet: packet.slot)
        merged = self.model.run_phase(self.streams)
        for packet in merged:
            if (packet.age is not None and
                    self.model.window - WINDOW_MARGIN <= packet.age < self.model.window):
                raise ValueError(f"{self.name}: hit age {packet.age} too close to the window")
        self.words.append(RECORD_PHASE << 56 | QUANTUM << 48 | self.base)
        for port, offset in enumerate(self.offsets):
            if offset:
                self.words.append(RECORD_OFFSET << 56 | port << 48 | offset % TIME_MODULUS)
        for stream in self.streams:
            for packet in stream:
                self.words.append(RECORD_PACKET << 56 | packet.port << 48 | packet.length << 32
                                  | packet.l3_offset << 24 | packet.l4_offset << 16
                                  | packet.kind << 8)
                self.words.append(packet.delay << 48 | packet.timestamp)
                for start in range(0, beat_count(packet.length) * BEAT_BYTES, 8):
                    self.words.append(int.from_bytes(packet.data[start:start + 8], "little"))
        for packet in merged:
            self.words.append(RECORD_EXPECT << 56 | packet.port << 48 | packet.handle << 32
                              | int(packet.drop))
            self.words.append(packet.signature)
        self.streams = None
        return merged

    def clock(self, port, period_ps):
        self.words.append(RECORD_CLOCK << 56 | port << 48 | period_ps)

    def advance(self, target, step):
        self.words.append(RECORD_ADVANCE << 56 | target % TIME_MODULUS)
        self.words.append(step)

    def check_counters(self):
        self.check_register(0, ADDRESS_LOOKUP_COUNT, self.model.lookups)
        self.check_register(0, ADDRESS_DROP_COUNT, self.model.drops)
        for port in range(PORTS):
            self.check_register(port + 1, ADDRESS_PACKET_COUNT, self.model.handles[port])

    def save(self, folder):
        self.words.append(RECORD_END << 56)
        lines = [f"// generated by {COMMAND} (case {self.name}); do not edit"]
        lines += [f"{word:016x}" for word in self.words]
        path = Path(folder) / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path


# R2: COPIES WITH DIFFERENT VARIABLE FIELDS
COPY_LENGTHS = [60, 64, 65, 100, 127, 128, 129, 150, 200, 255, 256, 257, 300, 313, 383,
                384, 385, 424, 500, 511, 512, 513, 535, 600, 640, 641, 646, 700, 767, 768,
                769, 1000, 1023, 1024, 1025, 1200, 1500, 1518, 1600, 2047, 2048]


def case_copies():
    case = Case("copies", 2)
    rng = case.rng
    base = 0x0000_1234_5000_0000

    case.phase(base)
    for index, length in enumerate(COPY_LENGTHS):
        content = make_content(rng, length)
        first = index % PORTS
        second = (first + 1 + (index // PORTS) % 3) % PORTS
        slot = index // 3
        case.send(content, first, slot, delay=rng.randrange(0, 12))
        case.send(content, second, slot + 1 + index % 2, delay=rng.randrange(0, 12))
        if index % 3 == 0:
            third = next(port for port in range(PORTS) if port not in (first, second))
            case.send(content, third, slot + 3, delay=rng.randrange(0, 12))
        if index % 5 == 0:
            case.send(content, first, slot + 4)
    case.close_phase()

    # only the fill after the end differs
    case.phase(base + 100 * UNIT)
    for index in range(12):
        content = make_content(rng, rng.randrange(60, 1600))
        case.send(content, index % PORTS, index // 2, fields=0)
        case.send(content, (index + 1) % PORTS, index // 2 + 1, fields=0)
    case.close_phase()

    # TTL not masked on ports 0 and 1, VLAN tags not masked on port 2
    case.write_register(1, ADDRESS_MASK_CTRL, MASK_ALL & ~MASK_TTL)
    case.write_register(2, ADDRESS_MASK_CTRL, MASK_ALL & ~MASK_TTL)
    case.write_register(3, ADDRESS_MASK_CTRL, MASK_ALL & ~MASK_VLAN)
    case.phase(base + 200 * UNIT)
    slot = 0
    for field_class in (MASK_TTL, MASK_IPV4_CHECKSUM, MASK_L4_CHECKSUM, MASK_VLAN):
        for pair in ((0, 1), (2, 3), (3, 0)):
            kind = rng.choice([KIND_IPV4 | KIND_TCP, KIND_IPV4 | KIND_UDP, KIND_IPV6 | KIND_UDP])
            content = make_content(rng, rng.randrange(60, 700), kind=kind, tags=2)
            case.send(content, pair[0], slot, fields=field_class)
            case.send(content, pair[1], slot + 1, fields=field_class)
        slot += 1
    case.close_phase()

    # nothing masked but the end of the packet
    case.write_register(1, ADDRESS_MASK_CTRL, 0)
    case.write_register(4, ADDRESS_MASK_CTRL, 0)
    case.phase(base + 300 * UNIT)
    for index in range(8):
        content = make_content(rng, rng.randrange(60, 1000), tags=1)
        fields = ALL_FIELDS if index % 2 else 0
        case.send(content, 0, index, fields=fields)
        case.send(content, 3, index + 1, fields=fields)
    case.close_phase()

    for hop in range(1, PORTS + 1):
        case.write_register(hop, ADDRESS_MASK_CTRL, MASK_ALL)
    case.check_counters()
    return case


# R4: EQUAL TIMESTAMPS AND THE WRAP OF TIME
DELAY_PAIRS = [(0, 0), (0, 3), (3, 0), (0, 17), (17, 0), (5, 19), (11, 12), (12, 11),
               (20, 0), (0, 20)]


def case_order():
    case = Case("order", 4)
    rng = case.rng
    base = TIME_MODULUS - 40 * QUANTUM

    case.phase(base)
    slot = 0
    pairs = [(0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2)]
    for first_delay, second_delay in DELAY_PAIRS:
        for pair_index in range(0, len(pairs), 2):
            for lower, upper in pairs[pair_index:pair_index + 2]:
                content = make_content(rng, rng.choice([60, 64, 200]))
                if rng.getrandbits(1):
                    case.send(content, lower, slot, first_delay)
                    case.send(content, upper, slot, second_delay)
                else:
                    case.send(content, upper, slot, second_delay)
                    case.send(content, lower, slot, first_delay)
            slot += 1
    for delays in ((0, 0, 0, 0), (9, 6, 3, 0), (0, 20, 10, 15)):
        content = make_content(rng, 128)
        for port in range(PORTS):
            case.send(content, port, slot, delays[port])
        slot += 1
    case.close_phase()

    # mixed traffic with copies while time wraps
    case.phase(TIME_MODULUS - 4 * QUANTUM)
    recent = []
    for slot in range(8):
        for port in range(PORTS):
            for _ in range(rng.randrange(0, 3)):
                if recent and rng.random() < 0.5:
                    content = rng.choice(recent)
                else:
                    content = make_content(rng, rng.randrange(60, 400))
                    recent.append(content)
                case.send(content, port, slot, rng.randrange(0, 6))
    case.close_phase()

    # one port a step of 1 or 2 ns older than another, on a long packet that is still in
    # progress when the newer port's short packet reaches the merge. The older port's clock
    # also runs slower than 900 MHz, so its handshake meets the core clock in other phases.
    start = 64 * QUANTUM
    for older in range(PORTS):
        for newer in range(PORTS):
            if newer == older:
                continue
            for low_bits, step, period in ((0, 1, 1500), (4, 1, 2500), (0, 2, 1110),
                                           (4, 2, 1110)):
                offsets = [low_bits + 8] * PORTS
                offsets[older] = low_bits
                offsets[newer] = low_bits + step
                case.clock(older, period)
                case.phase(start, offsets)
                for slot in range(3):
                    case.send(make_content(rng, 1024), older, slot)
                    case.send(make_content(rng, 64), newer, slot, delay=slot)
                case.close_phase()
                start += 16 * QUANTUM
        case.clock(older, round(PORT_PERIOD * 1000))

    case.check_counters()
    return case


# R5: WINDOW, LATE DESCRIPTORS AND THE RANGE OF THE FIRST-SEEN FIELD
def case_aging():
    case = Case("aging", 5)
    rng = case.rng
    base = 0x0000_7FFF_FFF0_0000 & ~(UNIT - 1)

    first, second, third = (make_content(rng, 300) for _ in range(3))
    case.phase(base)
    case.send(first, 0, 0)
    case.send(second, 2, 0)
    case.send(third, 1, 0)
    case.close_phase()

    case.phase(base + 60 * UNIT)
    case.send(first, 1, 0)                      # age 60: drop
    case.send(third, 1, 0)                      # same port: forward, restart
    case.close_phase()

    case.phase(base + 64 * UNIT)
    case.send(second, 3, 0)                     # age 64: forward, restart
    case.send(third, 2, 0)                      # age 4 after the restart: drop
    case.close_phase()

    case.phase(base + 66 * UNIT)
    case.send(second, 0, 0)                     # age 2 after the restart: drop
    case.close_phase()

    # short window
    case.write_register(0, ADDRESS_WINDOW, 10)
    fourth = make_content(rng, 64)
    case.phase(base + 80 * UNIT)
    case.send(fourth, 0, 0)
    case.close_phase()
    case.phase(base + 86 * UNIT)
    case.send(fourth, 1, 0)                     # age 6: drop
    case.close_phase()
    case.phase(base + 90 * UNIT)
    case.send(fourth, 2, 0)                     # age 10: forward
    case.send(fourth, 3, 1)                     # age 1 after the restart: drop
    case.close_phase()
    case.write_register(0, ADDRESS_WINDOW, DEFAULT_WINDOW)

    # late descriptor from a disabled port, whose clock runs 50 steps behind
    case.write_register(0, ADDRESS_PORT_ENABLE, 0xD)
    late = make_content(rng, 200)
    behind = [0, -50 * UNIT, 0, 0]
    case.phase(base + 150 * UNIT, behind)
    case.send(late, 0, 2)
    case.close_phase()
    case.phase(base + 190 * UNIT, behind)
    case.send(late, 1, 2)                       # 10 steps before the first copy: drop
    case.close_phase()
    case.write_register(0, ADDRESS_PORT_ENABLE, 0xF)
    case.check_register(0, ADDRESS_LATE_COUNT, 1)

    # repeat after more than the 16-bit range, with time advanced fast
    repeat = [make_content(rng, rng.randrange(60, 400)) for _ in range(4)]
    start = base + 300 * UNIT
    case.phase(start)
    for index, content in enumerate(repeat):
        case.send(content, index, 0)
    case.close_phase()
    target = start + (1 << 16) * UNIT + 5 * UNIT
    case.advance(target, 1400)
    case.phase(target)
    for index, content in enumerate(repeat):
        case.send(content, (index + 1) % PORTS, 0)   # field reads age 5: forward
    fresh = make_content(rng, 128)
    case.send(fresh, 0, 1)
    case.close_phase()
    case.phase(target + 4 * UNIT)
    case.send(fresh, 3, 0)                      # drop
    for index, content in enumerate(repeat):
        case.send(content, (index + 2) % PORTS, 0)   # age 4, another port: drop
    case.close_phase()

    case.check_counters()
    return case


# BACK-TO-BACK LOOKUPS OF ONE BUCKET
def find_contents(rng, index, count, length=64):
    found = []
    while len(found) < count:
        content = make_content(rng, length, kind=KIND_IPV4 | KIND_TCP, tags=0)
        if signature(content) & (BUCKETS - 1) == index:
            found.append(content)
    return found


def case_bucket():
    case = Case("bucket", 6)
    rng = case.rng
    base = 0x0000_0000_1000_0000
    index = 0x2A5
    same = find_contents(rng, index, 10)
    other_bank = find_contents(rng, index ^ 0x080, 2)
    other_row = find_contents(rng, index ^ 0x001, 2)
    holder = make_content(rng, 64 * BEAT_BYTES, kind=KIND_IPV4 | KIND_UDP)

    bursts = [
        (1, {0: [0, 1, 2, 3, 0, 4, 1, 5, 2, 10, 11, 6, 3]}),
        (0, {1: [0, 1, 2, 3, 4, 5, 6, 12, 7], 2: [6, 7, 8, 13, 0]}),
        (3, {2: [8, 9, 8, 9, 0, 1], 0: [9, 10, 12, 2, 3, 4]}),
        (2, {3: [5, 5, 6, 6, 7, 7, 8, 8], 1: [1, 11, 13, 1]}),
    ]
    pool = same + other_bank + other_row
    for number, (holder_port, sequences) in enumerate(bursts):
        case.phase(base + number * 10 * UNIT)
        case.send(holder, holder_port, 0, delay=20, spill=True)
        for port, sequence in sequences.items():
            for item in sequence:
                case.send(pool[item], port, 1)
        case.close_phase()

    # ways of different ages: the oldest goes first
    case.phase(base + 100 * UNIT)
    for slot, item in enumerate([0, 1, 2, 3]):
        case.send(pool[item], slot % PORTS, slot * 4)
    case.close_phase()
    case.phase(base + 120 * UNIT)
    case.send(holder, 3, 0, delay=20, spill=True)
    for item in [4, 1, 0, 5, 2, 3]:
        case.send(pool[item], 2, 1)
    case.close_phase()

    # copies on two ports merged 1 to 16 cycles apart, each in a bucket of its own
    for shift in range(2):
        contents = [make_content(rng, 64, kind=KIND_IPV4 | KIND_UDP, tags=0) for _ in range(9)]
        case.phase(base + (140 + 10 * shift) * UNIT)
        case.send(holder, 3, 0, delay=20, spill=True)
        for content in contents[:8]:
            case.send(content, 0, 1)
        if shift:
            case.send(contents[8], 1, 1)
        for content in reversed(contents[:8]):
            case.send(content, 1, 1)
        case.close_phase()

    case.check_counters()
    return case


CASES = {
    "copies": case_copies,
    "order": case_order,
    "aging": case_aging,
    "bucket": case_bucket,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    Path(arguments.output).mkdir(parents=True, exist_ok=True)
    for name in arguments.names:
        case = CASES[name]()
        path = case.save(arguments.output)
        decisions = case.model.lookups
        print(f"{path}: {len(case.words)} words, {decisions} decisions, {case.model.drops} drops")


if __name__ == "__main__":
    main()
