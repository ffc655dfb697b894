from collections import namedtuple
from functools import lru_cache

TABLES = 4
ENTRIES_PER_ROW = 2
BUCKET_MEMORIES = 3 * ENTRIES_PER_ROW
ROWS = 256
DESCRIPTORS = 128
PROFILES = 64
KEY_BYTES = 32
SLICE_KEY_BITS = 160

# REVISIONS
REVISIONS = ("A", "B", "C")
L4_ZERO_BIT = 224         # profile bit
L4_FIRST_KEY_BIT = 224    # key bytes 28 to 31
SHARE_BIT = 225           # profile bit
SHARE_KEY_BYTE = 27

# RING PACKET FIELDS
OP_READ = 1
OP_WRITE = 2
STATUS_OK = 0
STATUS_BUSY = 1
STATUS_ERROR = 2

# REGISTER ADDRESSES
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_STAGE = 0x0100
ADDR_ECC_INJECT = 0x0110
ADDR_COMMIT = 0x0120
ID_VALUE = 0x41544331
STAGE_WORDS = 12

# COMMIT KINDS
KIND_CONFIG = 0
KIND_DESCRIPTOR = 1
KIND_ENTRY = 2
KIND_PROFILE = 3
REQUIRED_FILL = {KIND_CONFIG: 0x01F, KIND_DESCRIPTOR: 0x00F, KIND_ENTRY: 0xFFF, KIND_PROFILE: 0x0FF}
COMMIT_KEEP = 1 << 16

# CLK RESET TIMING, IN EDGES AFTER THE FIRST EDGE THAT SAMPLES THE NEW LEVEL
FIRST_TAKE_AFTER_RISE = 5
FIRST_TAKE_AFTER_FALL = 9

Result = namedtuple("Result", "valid hit error index pointer unknown")
MISS = Result(1, 0, 0, 0, 0, 0)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def parity(value):
    return bin(value).count("1") & 1


# SEC-DED (128,120)
DATA_POSITIONS = [p for p in range(3, 128) if p & (p - 1)]
INVERTED_CHECKS = (1 << 1) | (1 << 2)


def syndrome_of(word):
    syndrome = 0
    position = 1
    word >>= 1
    while word:
        if word & 1:
            syndrome ^= position
        word >>= 1
        position += 1
    return syndrome


def encode(data):
    word = 0
    for i, position in enumerate(DATA_POSITIONS):
        if (data >> i) & 1:
            word |= 1 << position
    checks = syndrome_of(word)
    for j in range(7):
        if (checks >> j) & 1:
            word |= 1 << (1 << j)
    word |= parity(word)
    return word ^ INVERTED_CHECKS


def extract(word):
    data = 0
    for i, position in enumerate(DATA_POSITIONS):
        if (word >> position) & 1:
            data |= 1 << i
    return data


@lru_cache(maxsize=None)
def decode(stored, flip_on_uncorrectable=False):
    """Return (data, uncorrectable, corrected)."""
    word = stored ^ INVERTED_CHECKS
    syndrome = syndrome_of(word)
    overall = parity(word)
    if overall:
        return extract(word ^ (1 << syndrome)), False, True
    if syndrome:
        # The base design compares the raw data of an uncorrectable word. The
        # flag lets the generator prove that a case does not depend on it.
        if flip_on_uncorrectable:
            word ^= 1 << syndrome
        return extract(word), True, False
    return extract(word), False, False


# TABLE FORMATS
Entry = namedtuple("Entry", "value mask pointer index valid")
Descriptor = namedtuple("Descriptor", "positions enable base valid reserved")
SliceConfig = namedtuple("SliceConfig", "byte_select index_position")
ProfileByte = namedtuple("ProfileByte", "enable source")


def pack_entry(entry):
    groups = [0, 0, 0]
    for bit in range(SLICE_KEY_BITS):
        group = min(bit // 60, 2)
        pair = bit - 60 * group
        groups[group] |= ((entry.value >> bit) & 1) << (2 * pair)
        groups[group] |= ((entry.mask >> bit) & 1) << (2 * pair + 1)
    groups[2] |= entry.pointer << 80
    groups[2] |= entry.index << 96
    groups[2] |= entry.valid << 105
    return groups


def unpack_entry(groups):
    value = 0
    mask = 0
    for bit in range(SLICE_KEY_BITS):
        group = min(bit // 60, 2)
        pair = bit - 60 * group
        value |= ((groups[group] >> (2 * pair)) & 1) << bit
        mask |= ((groups[group] >> (2 * pair + 1)) & 1) << bit
    return Entry(value, mask, field(groups[2], 80, 16), field(groups[2], 96, 9), field(groups[2], 105, 1))


def pack_descriptor(descriptor):
    word = 0
    for i, position in enumerate(descriptor.positions):
        word |= position << (8 * i)
    word |= descriptor.enable << 64
    word |= descriptor.base << 72
    word |= descriptor.valid << 80
    word |= descriptor.reserved << 81
    return word


@lru_cache(maxsize=None)
def unpack_descriptor(word):
    return Descriptor(tuple(field(word, 8 * i, 8) for i in range(8)), field(word, 64, 8),
                      field(word, 72, 8), field(word, 80, 1), field(word, 81, 47))


def pack_config(config):
    word = 0
    for j, select in enumerate(config.byte_select):
        word |= select << (5 * j)
    for i, position in enumerate(config.index_position):
        word |= position << (100 + 8 * i)
    return word


@lru_cache(maxsize=None)
def unpack_config(word):
    return SliceConfig(tuple(field(word, 5 * j, 5) for j in range(20)),
                       tuple(field(word, 100 + 8 * i, 8) for i in range(7)))


def pack_profile(key_bytes, reserved=0):
    word = 0
    for k, key_byte in enumerate(key_bytes):
        word |= (key_byte.enable << 6 | key_byte.source) << (7 * k)
    return word | reserved << 224


@lru_cache(maxsize=None)
def unpack_profile(word):
    return tuple(ProfileByte(field(word, 7 * k + 6, 1), field(word, 7 * k, 6)) for k in range(KEY_BYTES))


# KEY PATH
def build_key(profile_word, data, sideband=0, revision="A", profile_id=0):
    key = 0
    for k, key_byte in enumerate(unpack_profile(profile_word)):
        if key_byte.enable:
            key |= field(data, 8 * key_byte.source, 8) << (8 * k)
    if revision != "A" and sideband and field(profile_word, L4_ZERO_BIT, 1):
        key = field(key, 0, L4_FIRST_KEY_BIT)
    if revision == "C" and field(profile_word, SHARE_BIT, 1):
        key = key & ~(0xFF << 8 * SHARE_KEY_BYTE) | profile_id << 8 * SHARE_KEY_BYTE
    return key


def slice_key(config_word, key):
    config = unpack_config(config_word)
    skey = 0
    for j, select in enumerate(config.byte_select):
        skey |= field(key, 8 * select, 8) << (8 * j)
    return skey


def key_bit(skey, position):
    return (skey >> position) & 1 if position < SLICE_KEY_BITS else 0


def descriptor_index(config_word, skey):
    config = unpack_config(config_word)
    return sum(key_bit(skey, position) << i for i, position in enumerate(config.index_position))


def bucket_row(descriptor_word, skey):
    descriptor = unpack_descriptor(descriptor_word)
    offset = 0
    for i, position in enumerate(descriptor.positions):
        if (descriptor.enable >> i) & 1:
            offset |= key_bit(skey, position) << i
    return (descriptor.base + offset) % ROWS


def entry_matches(entry, skey):
    return entry.valid == 1 and (skey ^ entry.value) & entry.mask == 0


def search_row(codewords, skey, flip_on_uncorrectable=False, revision="A"):
    """Return (hit, error, index, pointer) for one row of stored codewords."""
    error = 0
    winner = None
    for e in range(ENTRIES_PER_ROW):
        groups = []
        for g in range(3):
            data, uncorrectable, _ = decode(codewords[3 * e + g], flip_on_uncorrectable)
            error |= uncorrectable
            groups.append(data)
        entry = unpack_entry(groups)
        if winner is None and entry_matches(entry, skey):
            winner = entry
    if error and revision != "A":
        return 0, 1, 0, 0
    if winner is None:
        return 0, error, 0, 0
    return 1, error, winner.index, winner.pointer


class AtcamModel:
    """Tables, configuration and ring node of the key partitioner.

    Memory that was never written reads as zero, as RTL memories start in
    simulation, and any lookup that touched it is marked unknown. The slice
    configuration has no reset either, so it is treated the same way until
    it is written. Revision "A" is the base design and "B" adds the two late
    changes: an uncorrectable row reads as a miss with error, and a non-first
    fragment under profile bit 224 gets zero key bytes 28 to 31. Revision "C"
    is revision B in which profile bit 225 puts the profile ID in key byte 27."""

    def __init__(self, revision="A"):
        assert revision in REVISIONS
        self.revision = revision
        self.profiles = [None] * PROFILES
        self.descriptors = [[None] * DESCRIPTORS for _ in range(TABLES)]
        self.buckets = [[[None] * ROWS for _ in range(BUCKET_MEMORIES)] for _ in range(TABLES)]
        self.configs = [None] * TABLES
        self.staging = [0] * STAGE_WORDS
        self.fill = 0
        self.inject = 0
        self.clk_reset_seen = 0
        self.clk_in_reset = 0

    # RESETS
    def clk_reset_begin(self):
        self.clk_in_reset = 1
        self.clk_reset_seen = 1
        self.fill = 0
        self.inject = 0

    def clk_reset_end(self):
        self.clk_in_reset = 0

    def ring_reset(self):
        self.clk_reset_seen = 1

    # LOOKUP
    def lookup(self, data, profile_id, sideband=0, flip_on_uncorrectable=False, revision=None):
        revision = revision or self.revision
        profile_word = self.profiles[profile_id]
        key = build_key(profile_word or 0, data, sideband, revision, profile_id)
        results = []
        for table in range(TABLES):
            config_word = self.configs[table]
            unknown = profile_word is None or config_word is None
            skey = slice_key(config_word or 0, key)
            didx = descriptor_index(config_word or 0, skey)
            descriptor_word = self.descriptors[table][didx]
            unknown |= descriptor_word is None
            descriptor_word = descriptor_word or 0
            if not unpack_descriptor(descriptor_word).valid:
                results.append(Result(1, 0, 0, 0, 0, int(unknown)))
                continue
            row = bucket_row(descriptor_word, skey)
            codewords = [self.buckets[table][m][row] for m in range(BUCKET_MEMORIES)]
            unknown |= any(word is None for word in codewords)
            codewords = [word or 0 for word in codewords]
            hit, error, index, pointer = search_row(codewords, skey, flip_on_uncorrectable, revision)
            results.append(Result(1, hit, error, index, pointer, int(unknown)))
        return results

    def trace(self, data, profile_id, sideband=0, revision=None):
        """Descriptor and row reached in every table, for the generator."""
        key = build_key(self.profiles[profile_id] or 0, data, sideband, revision or self.revision, profile_id)
        reached = []
        for table in range(TABLES):
            skey = slice_key(self.configs[table] or 0, key)
            didx = descriptor_index(self.configs[table] or 0, skey)
            descriptor_word = self.descriptors[table][didx] or 0
            row = bucket_row(descriptor_word, skey) if unpack_descriptor(descriptor_word).valid else None
            reached.append((didx, row, skey))
        return reached

    # RING NODE
    def status_word(self):
        return self.clk_reset_seen | self.clk_in_reset << 1

    def request(self, packet):
        """Return the node's output for one request: ("forward", packet) or ("response", packet)."""
        if packet >> 63:
            return "forward", packet
        hops = field(packet, 59, 4)
        if hops:
            return "forward", packet - (1 << 59)
        opcode = field(packet, 56, 3)
        tag = field(packet, 48, 8)
        address = field(packet, 32, 16)
        data = field(packet, 0, 32)
        status, read_data = self._access(opcode, address, data)
        return "response", 1 << 63 | status << 56 | tag << 48 | address << 32 | read_data

    def _access(self, opcode, address, data):
        if opcode == OP_READ:
            if address == ADDR_ID:
                return STATUS_OK, ID_VALUE
            if address == ADDR_STATUS:
                return STATUS_OK, self.status_word()
            return STATUS_ERROR, 0
        if opcode != OP_WRITE:
            return STATUS_ERROR, 0
        if address == ADDR_STATUS:
            self.clk_reset_seen &= ~data & 1
            return STATUS_OK, 0
        clk_domain = ADDR_STAGE <= address < ADDR_STAGE + STAGE_WORDS or address in (ADDR_ECC_INJECT, ADDR_COMMIT)
        if not clk_domain:
            return STATUS_ERROR, 0
        if self.clk_in_reset:
            return STATUS_ERROR, 0
        if address == ADDR_ECC_INJECT:
            self.inject = data
        elif address == ADDR_COMMIT:
            return self._commit(data), 0
        else:
            word = address - ADDR_STAGE
            self.staging[word] = data
            self.fill |= 1 << word
        return STATUS_OK, 0

    def staged(self, low, width):
        whole = sum(word << (32 * i) for i, word in enumerate(self.staging))
        return field(whole, low, width)

    def _commit(self, command):
        kind = field(command, 0, 2)
        table = field(command, 2, 2)
        entry = field(command, 4, 2)
        address = field(command, 8, 8)
        required = REQUIRED_FILL[kind]
        if self.fill & required != required:
            return STATUS_ERROR
        if kind == KIND_DESCRIPTOR and address >= DESCRIPTORS:
            return STATUS_ERROR
        if kind == KIND_PROFILE and address >= PROFILES:
            return STATUS_ERROR
        if kind == KIND_ENTRY and entry >= ENTRIES_PER_ROW:
            return STATUS_ERROR
        if kind == KIND_CONFIG:
            self.configs[table] = self.staged(0, 156)
        elif kind == KIND_DESCRIPTOR:
            self.descriptors[table][address] = self.staged(0, 128)
        elif kind == KIND_PROFILE:
            self.profiles[address] = self.staged(0, 256)
        else:
            codewords = [encode(self.staged(120 * g, 120)) for g in range(3)]
            # A group field of 3 names no codeword and plants nothing.
            group = field(self.inject, 16, 2)
            if group < 3:
                codewords[group] ^= self._flips()
            for g in range(3):
                self.buckets[table][3 * entry + g][address] = codewords[g]
            self.inject = 0
        if not command & COMMIT_KEEP:
            self.fill = 0
        return STATUS_OK

    def _flips(self):
        flips = 0
        if field(self.inject, 7, 1):
            flips ^= 1 << field(self.inject, 0, 7)
        if field(self.inject, 15, 1):
            flips ^= 1 << field(self.inject, 8, 7)
        return flips


# PACKET HELPERS
def request_packet(opcode, address, data=0, tag=0, hops=0):
    return hops << 59 | opcode << 56 | tag << 48 | address << 32 | data


def commit_word(kind, table=0, entry=0, address=0, keep=0):
    return kind | table << 2 | entry << 4 | address << 8 | keep << 16


def first_lookup_taken(fall, rise):
    """Edge of the first lookup taken after a clk reset whose rst_n was first
    sampled low at edge fall and first sampled high at edge rise. A short
    pulse acts as a four-cycle one."""
    return max(rise + FIRST_TAKE_AFTER_RISE, fall + FIRST_TAKE_AFTER_FALL)


def stage_words(value, count):
    return [field(value, 32 * w, 32) for w in range(count)]


def entry_staging(entry):
    groups = pack_entry(entry)
    return groups[0] | groups[1] << 120 | groups[2] << 240
