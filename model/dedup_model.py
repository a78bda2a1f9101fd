from dataclasses import dataclass, field

# CONSTANTS
POLYNOMIAL = 0x42F0E1EBA9EA3693
MASK64 = (1 << 64) - 1
TIME_BITS = 48
TIME_MODULUS = 1 << TIME_BITS
UNIT_SHIFT = 6
UNIT_MODULUS = 1 << (TIME_BITS - UNIT_SHIFT)
BEAT_BYTES = 128
PORTS = 4
WAYS = 4
BUCKETS = 1024
# An entry this old must have been cleared by the ager, whatever the 16-bit field reads.
AGER_LIMIT = 1 << 15

KIND_IPV4 = 1
KIND_IPV6 = 2
KIND_TCP = 4
KIND_UDP = 8

MASK_TTL = 1
MASK_IPV4_CHECKSUM = 2
MASK_L4_CHECKSUM = 4
MASK_VLAN = 8
MASK_ALL = 0xF

DEFAULT_WINDOW = 0x40

# LOOKUP_COUNT and PACKET_COUNT (the next handle) wrap, DROP_COUNT holds at its top value.
COUNT_TOP = 0xFFFF


def _crc_table():
    table = []
    for value in range(256):
        register = value << 56
        for _ in range(8):
            if register & (1 << 63):
                register = ((register << 1) ^ POLYNOMIAL) & MASK64
            else:
                register = (register << 1) & MASK64
        table.append(register)
    return table


CRC_TABLE = _crc_table()


def crc64(data, state=MASK64):
    for byte in data:
        state = ((state << 8) & MASK64) ^ CRC_TABLE[((state >> 56) ^ byte) & 0xFF]
    return state


def crc64_bitwise(data, state=MASK64):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((state >> 63) & 1) ^ ((byte >> bit) & 1)
            state = (state << 1) & MASK64
            if feedback:
                state ^= POLYNOMIAL
    return state


def beat_count(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def masked_positions(length, l3_offset, l4_offset, kind, mask_ctrl=MASK_ALL):
    positions = set()
    if kind & KIND_IPV4:
        if mask_ctrl & MASK_TTL:
            positions.add(l3_offset + 8)
        if mask_ctrl & MASK_IPV4_CHECKSUM:
            positions.update((l3_offset + 10, l3_offset + 11))
    if kind & KIND_IPV6 and mask_ctrl & MASK_TTL:
        positions.add(l3_offset + 7)
    if mask_ctrl & MASK_L4_CHECKSUM:
        if kind & KIND_TCP:
            positions.update((l4_offset + 16, l4_offset + 17))
        if kind & KIND_UDP:
            positions.update((l4_offset + 6, l4_offset + 7))
    if mask_ctrl & MASK_VLAN and l3_offset >= 18:
        positions.update(range(12, l3_offset - 2))
    return {position for position in positions if position < length}


@dataclass
class Packet:
    port: int
    data: bytes                # whole beats, fill after the end included
    length: int
    l3_offset: int
    l4_offset: int
    kind: int
    timestamp: int
    delay: int = 0             # port cycles after the timestamp's first cycle
    slot: int = 0
    handle: int = -1
    signature: int = 0
    drop: bool = False
    age: object = None

    @property
    def empty(self):
        return beat_count(self.length) * BEAT_BYTES - self.length


def masked_message(packet, mask_ctrl=MASK_ALL):
    beats = beat_count(packet.length)
    message = bytearray(packet.data[:beats * BEAT_BYTES].ljust(beats * BEAT_BYTES, b"\0"))
    for position in masked_positions(packet.length, packet.l3_offset, packet.l4_offset,
                                     packet.kind, mask_ctrl):
        message[position] = 0
    for position in range(packet.length, beats * BEAT_BYTES):
        message[position] = 0
    return bytes(message)


def signature(packet, mask_ctrl=MASK_ALL):
    state = crc64(masked_message(packet, mask_ctrl))
    return state ^ (packet.length & 0xFFFF)


def wrapped(count, events=1):
    return (count + events) & COUNT_TOP


def saturated(count, events=1):
    return min(count + events, COUNT_TOP)


# TIME
def is_older(first, second):
    difference = (second - first) % TIME_MODULUS
    return 0 < difference < (1 << (TIME_BITS - 1))


def time_units(timestamp):
    return (timestamp % TIME_MODULUS) >> UNIT_SHIFT


def unit_age(packet_time, entry_units):
    difference = (time_units(packet_time) - entry_units) % UNIT_MODULUS
    if difference >= UNIT_MODULUS // 2:
        difference -= UNIT_MODULUS
    return difference


def merge_order(streams):
    """Merge per-port packet lists (each in arrival order) by age, ties to the lower port."""
    positions = [0] * len(streams)
    merged = []
    while True:
        best = None
        for port, stream in enumerate(streams):
            if positions[port] >= len(stream):
                continue
            head = stream[positions[port]]
            if best is None or is_older(head.timestamp, best.timestamp):
                best = head
        if best is None:
            return merged
        merged.append(best)
        positions[best.port] += 1


# TABLE
@dataclass
class Entry:
    port_mask: int = 0
    units: int = 0
    tag: int = 0


@dataclass
class Table:
    buckets: dict = field(default_factory=dict)

    def bucket(self, index):
        return self.buckets.setdefault(index, [Entry() for _ in range(WAYS)])

    def clear(self):
        self.buckets.clear()

    def lookup(self, port, packet_signature, timestamp, window):
        """Return (drop, way, age) and update the bucket."""
        index = packet_signature & (BUCKETS - 1)
        tag = (packet_signature >> 10) & ((1 << 44) - 1)
        ways = self.bucket(index)
        now_units = time_units(timestamp)
        bit = 1 << port

        for way, entry in enumerate(ways):
            if entry.port_mask and unit_age(timestamp, entry.units) >= AGER_LIMIT:
                ways[way] = Entry()

        for way, entry in enumerate(ways):
            if entry.port_mask and entry.tag == tag:
                age = max(unit_age(timestamp, entry.units), 0)
                if age < window and not entry.port_mask & bit:
                    entry.port_mask |= bit
                    return True, way, age
                ways[way] = Entry(bit, now_units, tag)
                return False, way, age

        victim = None
        for way, entry in enumerate(ways):
            if not entry.port_mask:
                victim = way
                break
        if victim is None:
            ages = [max(unit_age(timestamp, entry.units), 0) for entry in ways]
            victim = ages.index(max(ages))
        ways[victim] = Entry(bit, now_units, tag)
        return False, victim, None


# WHOLE BLOCK
@dataclass
class Model:
    window: int = DEFAULT_WINDOW
    mask_ctrl: list = field(default_factory=lambda: [MASK_ALL] * PORTS)
    table: Table = field(default_factory=Table)
    handles: list = field(default_factory=lambda: [0] * PORTS)
    lookups: int = 0
    drops: int = 0

    def reset(self):
        self.table.clear()
        self.handles = [0] * PORTS
        self.lookups = 0
        self.drops = 0

    def run_phase(self, streams):
        """Decide one phase, given per-port lists; return decisions in merge order."""
        for stream in streams:
            for packet in stream:
                packet.handle = self.handles[packet.port]
                self.handles[packet.port] = wrapped(self.handles[packet.port])
                packet.signature = signature(packet, self.mask_ctrl[packet.port])
        merged = merge_order(streams)
        for packet in merged:
            drop, _, age = self.table.lookup(packet.port, packet.signature, packet.timestamp,
                                             self.window)
            packet.drop = drop
            packet.age = age
            self.lookups = wrapped(self.lookups)
            self.drops = saturated(self.drops, int(drop))
        return merged
