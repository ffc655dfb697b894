import random

from model.atcam_model import (
    ADDR_COMMIT, ADDR_ECC_INJECT, ADDR_ID, ADDR_STAGE, ADDR_STATUS, AtcamModel, Descriptor, Entry, ID_VALUE,
    KIND_CONFIG, KIND_DESCRIPTOR, KIND_ENTRY, KIND_PROFILE, OP_READ, OP_WRITE, ProfileByte, SliceConfig,
    STATUS_ERROR, STATUS_OK, build_key, commit_word, decode, encode, entry_staging, field, first_lookup_taken,
    pack_config, pack_descriptor, pack_profile, request_packet, stage_words, syndrome_of, INVERTED_CHECKS)


def access(model, opcode, address, data=0):
    kind, response = model.request(request_packet(opcode, address, data))
    assert kind == "response"
    return field(response, 56, 3), field(response, 0, 32)


def write(model, address, data):
    return access(model, OP_WRITE, address, data)[0]


def load(model, value, words, command):
    for w, word in enumerate(stage_words(value, words)):
        assert write(model, ADDR_STAGE + w, word) == STATUS_OK
    return write(model, ADDR_COMMIT, command)


def check_secded():
    # Hand-worked codewords: data 1 sits at position 3, which sets check bits
    # 1 and 2 and the overall parity, and check bits 1 and 2 are stored inverted.
    assert encode(0) == 0b0110
    assert encode(1) == 0b1001

    for stuck in (0, (1 << 128) - 1):
        word = stuck ^ INVERTED_CHECKS
        assert syndrome_of(word) == 3 and bin(word).count("1") % 2 == 0
        assert decode(stuck)[1]

    generator = random.Random(7)
    for _ in range(20):
        data = generator.getrandbits(120)
        stored = encode(data)
        assert decode(stored) == (data, False, False)
        for position in range(128):
            assert decode(stored ^ 1 << position) == (data, False, True)
        first, second = generator.sample(range(128), 2)
        assert decode(stored ^ 1 << first ^ 1 << second)[1]


def check_lookup():
    model = AtcamModel()

    # Profile 5: key byte 0 from vector byte 3, key byte 1 from byte 60, the rest zero.
    key_bytes = [ProfileByte(0, 0)] * 32
    key_bytes[0] = ProfileByte(1, 3)
    key_bytes[1] = ProfileByte(1, 60)
    assert load(model, pack_profile(key_bytes, reserved=0xFFFFFFFF), 8, commit_word(KIND_PROFILE, address=5)) == 0

    # Table 1 slice key: byte 0 from key byte 1, byte 1 from key byte 0.
    # Index bit 0 is slice key bit 0, the others read position 200 as 0.
    config = SliceConfig([1, 0] + [31] * 18, [0] + [200] * 6)
    assert load(model, pack_config(config), 5, commit_word(KIND_CONFIG, table=1)) == STATUS_OK

    # Descriptor 1: base 255 plus slice key bits 8 and 9 as offset bits 0 and 1.
    descriptor = Descriptor([8, 9, 0, 0, 0, 0, 0, 0], 0b11, 255, 1, 0)
    assert load(model, pack_descriptor(descriptor), 4, commit_word(KIND_DESCRIPTOR, 1, address=1)) == STATUS_OK

    # Vector byte 60 = 0x81 and byte 3 = 0x02: slice key bit 0 = 1, so
    # descriptor 1, and bits 8 and 9 = 0 and 1, so row (255 + 2) mod 256 = 1.
    data = 0x81 << (8 * 60) | 0x02 << (8 * 3)
    broad = Entry(value=0x0, mask=0x0, pointer=0x1111, index=300, valid=1)
    exact = Entry(value=0x0281, mask=0xFFFF, pointer=0x2222, index=7, valid=1)
    for e, entry in ((0, exact), (1, broad)):
        status = load(model, entry_staging(entry), 12, commit_word(KIND_ENTRY, 1, e, address=1))
        assert status == STATUS_OK
    result = model.lookup(data, 5)[1]
    assert (result.hit, result.error, result.index, result.pointer, result.unknown) == (1, 0, 7, 0x2222, 0)

    # The broad entry catches a key that misses the exact one.
    result = model.lookup(data ^ 1 << (8 * 60 + 1), 5)[1]
    assert (result.hit, result.index, result.pointer) == (1, 300, 0x1111)

    # Double error in entry 0, group 1: flagged hit beside the error.
    assert write(model, ADDR_ECC_INJECT, 1 << 16 | 1 << 15 | 40 << 8 | 1 << 7 | 9) == STATUS_OK
    assert load(model, entry_staging(exact), 12, commit_word(KIND_ENTRY, 1, 0, address=1)) == STATUS_OK
    result = model.lookup(data, 5)[1]
    assert (result.hit, result.error, result.index) == (1, 1, 7)

    # An invalid descriptor misses without error, even over an unwritten row.
    invalid = Descriptor([0] * 8, 0, 100, 0, 0)
    assert load(model, pack_descriptor(invalid), 4, commit_word(KIND_DESCRIPTOR, 1, address=0)) == STATUS_OK
    result = model.lookup(0, 5)[1]
    assert (result.hit, result.error) == (0, 0)

    # An unwritten row reads as uncorrectable.
    unwritten = Descriptor([0] * 8, 0, 100, 1, 0)
    assert load(model, pack_descriptor(unwritten), 4, commit_word(KIND_DESCRIPTOR, 1, address=0)) == STATUS_OK
    result = model.lookup(0, 5)[1]
    assert (result.hit, result.error, result.unknown) == (0, 1, 1)


def check_revision_b():
    # Key bytes 28 to 31 from vector bytes 40 to 43, the rest from bytes 0 to 27.
    key_bytes = [ProfileByte(1, k) for k in range(28)] + [ProfileByte(1, 40 + k) for k in range(4)]
    data = 0x0BADCAFE << (8 * 40) | 0x1234 << 8
    layout = pack_profile(key_bytes)
    l4 = 0x0BADCAFE << 224
    for reserved, sideband, zeroed in ((0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 1), (0xFFFFFFFE, 1, 0),
                                       (0xFFFFFFFF, 1, 1)):
        profile_word = layout | reserved << 224
        assert build_key(profile_word, data, sideband) == l4 | 0x1234 << 8
        assert build_key(profile_word, data, sideband, "B") == (0 if zeroed else l4) | 0x1234 << 8

    # Table 0 reads key bytes 28 to 31 as slice key bytes 0 to 3 and one row
    # through descriptor 0. Entry 0 wants the vector's L4 bytes, entry 1 zero.
    model = AtcamModel("B")
    assert load(model, layout | 1 << 224, 8, commit_word(KIND_PROFILE, address=9)) == STATUS_OK
    assert load(model, layout, 8, commit_word(KIND_PROFILE, address=10)) == STATUS_OK
    config = SliceConfig([28, 29, 30, 31] + [0] * 16, [200] * 7)
    assert load(model, pack_config(config), 5, commit_word(KIND_CONFIG)) == STATUS_OK
    descriptor = Descriptor([0] * 8, 0, 33, 1, 0)
    assert load(model, pack_descriptor(descriptor), 4, commit_word(KIND_DESCRIPTOR)) == STATUS_OK
    full = Entry(0x0BADCAFE, 0xFFFFFFFF, 0xAAAA, 17, 1)
    zero = Entry(0, 0xFFFFFFFF, 0x5555, 18, 1)
    for e, entry in enumerate((full, zero)):
        assert load(model, entry_staging(entry), 12, commit_word(KIND_ENTRY, entry=e, address=33)) == STATUS_OK
    for profile_id, sideband, index in ((9, 0, 17), (9, 1, 18), (10, 0, 17), (10, 1, 17)):
        result = model.lookup(data, profile_id, sideband)[0]
        assert (result.hit, result.error, result.index) == (1, 0, index)
        assert model.lookup(data, profile_id, sideband, revision="A")[0].index == 17

    # A double error anywhere in the row turns every hit into a miss with
    # error, also with the other entry clean and matching. A single error is
    # corrected and not reported.
    matching = zero._replace(value=0x0BADCAFE)
    assert load(model, entry_staging(matching), 12, commit_word(KIND_ENTRY, entry=1, address=33)) == STATUS_OK
    single = 1 << 7 | 3
    double = (1 << 7 | 0) << 8 | 1 << 7 | 2
    for memory in range(6):
        entry, group = divmod(memory, 3)
        source = (full, matching)[entry]
        for positions, error in ((single, 0), (double, 1)):
            write(model, ADDR_ECC_INJECT, group << 16 | positions)
            assert load(model, entry_staging(source), 12, commit_word(KIND_ENTRY, entry=entry, address=33)) == STATUS_OK
            result = model.lookup(data, 10, 0)[0]
            expected = (0, 1, 0, 0) if error else (1, 0, 17, 0xAAAA)
            assert (result.hit, result.error, result.index, result.pointer) == expected
            flagged = model.lookup(data, 10, 0, revision="A")[0]
            assert (flagged.hit, flagged.error) == (1, error)
        assert load(model, entry_staging(source), 12, commit_word(KIND_ENTRY, entry=entry, address=33)) == STATUS_OK

    # An invalid descriptor still misses without error, and an unwritten row
    # reads as an uncorrectable miss.
    invalid = descriptor._replace(valid=0)
    assert load(model, pack_descriptor(invalid), 4, commit_word(KIND_DESCRIPTOR)) == STATUS_OK
    result = model.lookup(data, 10, 0)[0]
    assert (result.hit, result.error, result.index, result.pointer) == (0, 0, 0, 0)
    unwritten = descriptor._replace(base=34)
    assert load(model, pack_descriptor(unwritten), 4, commit_word(KIND_DESCRIPTOR)) == STATUS_OK
    result = model.lookup(data, 10, 0)[0]
    assert (result.hit, result.error, result.index, result.pointer, result.unknown) == (0, 1, 0, 0, 1)

    # Row 35 has entry 0 written and entry 1 never written. Revision A reports
    # entry 0's hit beside the error, revision B a miss with error.
    assert load(model, entry_staging(full), 12, commit_word(KIND_ENTRY, entry=0, address=35)) == STATUS_OK
    half_written = descriptor._replace(base=35)
    assert load(model, pack_descriptor(half_written), 4, commit_word(KIND_DESCRIPTOR)) == STATUS_OK
    result = model.lookup(data, 10, 0)[0]
    assert (result.hit, result.error, result.index, result.pointer, result.unknown) == (0, 1, 0, 0, 1)
    flagged = model.lookup(data, 10, 0, revision="A")[0]
    assert (flagged.hit, flagged.error, flagged.index, flagged.pointer, flagged.unknown) == (1, 1, 17, 0xAAAA, 1)


def check_revision_c():
    # Key byte 27 from vector byte 50 (0xC3), key bytes 28 to 31 from vector
    # bytes 40 to 43. Under bit 225 byte 27 is {2'b00, ID} in place of 0xC3.
    key_bytes = [ProfileByte(0, 0)] * 27 + [ProfileByte(1, 50)] + [ProfileByte(1, 40 + k) for k in range(4)]
    data = 0xC3 << (8 * 50) | 0x0BADCAFE << (8 * 40)
    layout = pack_profile(key_bytes)
    l4 = 0x0BADCAFE << 224
    for reserved, sideband, profile_id, byte27, zeroed in ((0, 0, 42, 0xC3, 0), (2, 0, 42, 0x2A, 0),
                                                           (2, 1, 63, 0x3F, 0), (3, 1, 21, 0x15, 1),
                                                           (1, 1, 21, 0xC3, 1), (0xFFFFFFFD, 1, 0, 0xC3, 1)):
        profile_word = layout | reserved << 224
        key = (0 if zeroed else l4) | byte27 << 216
        assert build_key(profile_word, data, sideband, "C", profile_id) == key
        b_key = (0 if zeroed else l4) | 0xC3 << 216
        assert build_key(profile_word, data, sideband, "B", profile_id) == b_key
        assert build_key(profile_word, data, sideband, "A", profile_id) == l4 | 0xC3 << 216

    # A disabled byte 27 still carries the ID under bit 225.
    disabled = pack_profile(key_bytes[:27] + [ProfileByte(0, 50)] + key_bytes[28:], 2)
    assert build_key(disabled, data, 0, "C", 7) == l4 | 7 << 216
    assert build_key(disabled, data, 0, "B", 7) == l4

    # Profiles 21 and 42 share table 0, whose row offset gathers key byte 27
    # bits 0 and 1 (slice byte 0), and reach rows 101 and 102. Profile 43 has
    # bit 225 clear and reads byte 0xC3, so row 103, as in revision B.
    model = AtcamModel("C")
    for profile_id, reserved in ((21, 2), (42, 2), (43, 0)):
        assert load(model, layout | reserved << 224, 8, commit_word(KIND_PROFILE, address=profile_id)) == STATUS_OK
    config = SliceConfig([27] + [0] * 19, [200] * 7)
    assert load(model, pack_config(config), 5, commit_word(KIND_CONFIG)) == STATUS_OK
    descriptor = Descriptor([0, 1, 0, 0, 0, 0, 0, 0], 0b11, 100, 1, 0)
    assert load(model, pack_descriptor(descriptor), 4, commit_word(KIND_DESCRIPTOR)) == STATUS_OK
    for row in (101, 102, 103):
        rule = Entry(0, 0, row, row, 1)
        for e in range(2):
            assert load(model, entry_staging(rule), 12, commit_word(KIND_ENTRY, entry=e, address=row)) == STATUS_OK
    for profile_id, row in ((21, 101), (42, 102), (43, 103)):
        result = model.lookup(data, profile_id)[0]
        assert (result.hit, result.error, result.index, result.unknown) == (1, 0, row, 0)
    assert model.lookup(data, 43) == model.lookup(data, 43, revision="B")
    assert model.lookup(data, 21, revision="B")[0].index == 103


def check_ring():
    model = AtcamModel()
    assert access(model, OP_READ, ADDR_ID) == (STATUS_OK, ID_VALUE)
    assert access(model, OP_WRITE, ADDR_ID, 1)[0] == STATUS_ERROR
    assert access(model, OP_READ, ADDR_STAGE)[0] == STATUS_ERROR
    assert access(model, 3, ADDR_STATUS)[0] == STATUS_ERROR
    assert access(model, OP_WRITE, ADDR_STAGE + 12, 1)[0] == STATUS_ERROR

    # Hop counts and responses pass through.
    assert model.request(request_packet(OP_READ, ADDR_ID, hops=3)) == ("forward", request_packet(OP_READ, ADDR_ID, hops=2))
    assert model.request(1 << 63 | 5) == ("forward", 1 << 63 | 5)

    # A refused commit keeps the fill mask. An accepted one clears it unless keep is set.
    for w in range(3):
        assert write(model, ADDR_STAGE + w, w) == STATUS_OK
    assert write(model, ADDR_COMMIT, commit_word(KIND_DESCRIPTOR, address=4)) == STATUS_ERROR
    assert write(model, ADDR_STAGE + 3, 3) == STATUS_OK
    assert write(model, ADDR_COMMIT, commit_word(KIND_DESCRIPTOR, address=128)) == STATUS_ERROR
    assert write(model, ADDR_COMMIT, commit_word(KIND_DESCRIPTOR, address=4, keep=1)) == STATUS_OK
    assert model.descriptors[0][4] == 3 << 96 | 2 << 64 | 1 << 32
    assert model.fill == 0x00F
    assert write(model, ADDR_COMMIT, commit_word(KIND_DESCRIPTOR, address=5)) == STATUS_OK
    assert model.descriptors[0][5] == model.descriptors[0][4]
    assert model.fill == 0
    assert write(model, ADDR_COMMIT, commit_word(KIND_DESCRIPTOR, address=6)) == STATUS_ERROR
    assert model.descriptors[0][6] is None
    assert write(model, ADDR_COMMIT, commit_word(KIND_CONFIG)) == STATUS_ERROR
    assert load(model, 0, 12, commit_word(KIND_ENTRY, entry=2)) == STATUS_ERROR
    assert load(model, 0, 8, commit_word(KIND_PROFILE, address=64)) == STATUS_ERROR

    # A profile staged without word 7 after an accepted entry commit is refused.
    assert load(model, 0, 12, commit_word(KIND_ENTRY, table=2, address=9)) == STATUS_OK
    assert load(model, 0, 7, commit_word(KIND_PROFILE, address=1)) == STATUS_ERROR
    assert model.profiles[1] is None

    # A clk reset refuses clk-domain requests and sets the sticky bit. The
    # slice configuration survives it.
    config = pack_config(SliceConfig([7] * 20, [3] * 7))
    assert load(model, config, 5, commit_word(KIND_CONFIG, table=2)) == STATUS_OK
    model.clk_reset_begin()
    assert write(model, ADDR_STAGE, 1) == STATUS_ERROR
    assert access(model, OP_READ, ADDR_STATUS) == (STATUS_OK, 3)
    model.clk_reset_end()
    assert access(model, OP_READ, ADDR_STATUS) == (STATUS_OK, 1)
    assert write(model, ADDR_STATUS, 1) == STATUS_OK
    assert access(model, OP_READ, ADDR_STATUS) == (STATUS_OK, 0)
    assert model.fill == 0 and model.configs == [None, None, config, None]

    # A ring reset sets the sticky bit.
    model.ring_reset()
    assert access(model, OP_READ, ADDR_STATUS) == (STATUS_OK, 1)


def check_reset_timing():
    # A reset of four or more edges: the 6th edge after the rise. A one-edge
    # pulse at edge 100 acts as four edges, so the first lookup is at 109.
    assert first_lookup_taken(100, 104) == 109
    assert first_lookup_taken(100, 120) == 125
    assert first_lookup_taken(100, 101) == 109
    assert first_lookup_taken(100, 102) == 109


def main():
    check_secded()
    check_lookup()
    check_revision_b()
    check_revision_c()
    check_ring()
    check_reset_timing()
    print("model self-test passed")


if __name__ == "__main__":
    main()
