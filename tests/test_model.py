import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rdir_model as rdir
from rdir_model import DirectoryEntry, Flit, LlcCommand

HOME = 9
REMOTE_HOME = 40
OTHERS = rdir.ALL_SLICES & ~(1 << HOME)


# HELPERS

def line_at(set_index, tag, home=HOME):
    return tag << 15 | set_index << 6 | home


def remote_line(replica_set_index, tag):
    return tag << 16 | replica_set_index << 6 | REMOTE_HOME


def configured(**options):
    model = rdir.ReplicaDirectory(**options)
    model.write_register(rdir.CONTROL, HOME | rdir.REPL_EN)
    return model


def read(model, line, requester, fill_tag=0):
    return model.issue_request(Flit("REPLICA_READ", source=requester, line=line, fill_tag=fill_tag))


def write(model, line, writer, request_id=0):
    return model.issue_request(Flit("WRITE", source=writer, line=line, request_id=request_id))


def write_flit(line, writer, request_id=0):
    return Flit("WRITE", source=writer, line=line, request_id=request_id)


def ack(line, source, index):
    return Flit("INV_ACK", source=source, destination=HOME, line=line, pwt_index=index)


def invalidate(line, index=0):
    return Flit("INVALIDATE", source=REMOTE_HOME, line=line, pwt_index=index)


def grant(line, fill_tag=0):
    return Flit("REPLICA_GRANT", source=REMOTE_HOME, destination=HOME, line=line, fill_tag=fill_tag)


def fwd_sent(model):
    return [(flit.message, flit.destination, flit.line, mask) for flit, mask in model.fwd_out]


def invalidates(model):
    return [(flit.line, flit.pwt_index, mask) for flit, mask in model.fwd_out if flit.message == "INVALIDATE"]


def home_llc(model):
    return [(command.command, command.line) for command in model.llc_home]


def write_grants(model):
    return [command.request_id for command in model.llc_home if command.command == "WRITE_GRANT"]


def holders_entry(tag, holders, overflow=False, lost=False):
    pointers = list(holders) + [0] * (rdir.POINTERS - len(holders))
    return DirectoryEntry(rdir.VALID, tag, (1 << len(holders)) - 1, pointers, overflow, lost)


def preload(model, set_index, way, entry):
    model.directory[set_index][way] = rdir.ecc_encode(entry.pack())


def pwt_empty(model):
    return all(entry is None for entry in model.pwt)


def bits(value):
    return [bit for bit in range(value.bit_length()) if value >> bit & 1]


# SEC-DED CODE

ECC_VECTORS = [
    (0x000000000000000, 0x0000000000000000),  # encoded empty entry
    (0x000000000000001, 0x8600000000000001),  # entry bit 0 alone
    (0x00002229B234567, 0x3E0002229B234567),  # valid, tag 1234567, holders 5 and 17
    (0x0881840FA000001, 0x24881840FA000001),  # valid, tag 1, holders 1 to 4, overflow
    (0x000000004000000, 0xC200000004000000),  # poisoned
    (0x1FFFFFFFFFFFFFF, 0xFFFFFFFFFFFFFFFF),  # all data ones
]

# positions 1 to 63 that are not powers of two, in ascending order
DATA_POSITIONS = [position for position in range(64) if bin(position).count("1") > 1]


def expected_syndrome(entry_bit):
    if entry_bit == 63:
        return 0
    if entry_bit >= 57:
        return 1 << entry_bit - 57
    return DATA_POSITIONS[entry_bit]


# ecc fixed encodings
@pytest.mark.parametrize("data, word", ECC_VECTORS, ids=["empty", "bit0", "valid", "overflow", "poisoned", "ones"])
def test_ecc_fixed_encodings(data, word):
    assert rdir.ecc_encode(data) == word
    assert rdir.ecc_decode(word) == (data, "none")


# ecc all-zero word is the encoded empty entry
def test_ecc_all_zero_word_is_codeword():
    assert rdir.ecc_encode(DirectoryEntry().pack()) == 0
    assert rdir.ecc_decode(0) == (0, "none")


# ecc check bits follow the position rule
def test_ecc_check_bits_from_positions():
    for index, position in enumerate(DATA_POSITIONS):
        word = rdir.ecc_encode(1 << index)
        assert word >> 57 & 0x3F == position
        assert word >> 63 == (bin(position).count("1") + 1) & 1


# ecc every single-bit error corrected
def test_ecc_every_single_bit_error_corrected():
    generator = random.Random(57)
    samples = [data for data, _ in ECC_VECTORS] + [generator.getrandbits(57) for _ in range(16)]
    for data in samples:
        word = rdir.ecc_encode(data)
        for bit in range(64):
            flipped = word ^ 1 << bit
            assert rdir.ecc_syndrome(flipped) == (expected_syndrome(bit), 1)
            assert rdir.ecc_decode(flipped) == (data, "single")


# ecc every double-bit error detected on a sample
def test_ecc_double_bit_errors_detected():
    generator = random.Random(64)
    samples = [data for data, _ in ECC_VECTORS] + [generator.getrandbits(57) for _ in range(4)]
    for data in samples:
        word = rdir.ecc_encode(data)
        for first, second in itertools.combinations(range(64), 2):
            assert rdir.ecc_decode(word ^ 1 << first ^ 1 << second) == (None, "double")


# DR2 all ones is a codeword, so the macros need the sweep
def test_ecc_all_ones_is_codeword():
    data, outcome = rdir.ecc_decode((1 << 64) - 1)
    assert outcome == "none"
    entry = DirectoryEntry.unpack(data)
    assert entry.overflow and entry.pointers == [63] * 4


# FIELD LAYOUTS

FLIT_BITS = {
    "source": (9, 4),
    "destination": (15, 10),
    "line": (55, 16),
    "pwt_index": (60, 56),
    "fill_tag": (68, 61),
    "request_id": (81, 69),
}

LLC_BITS = {
    "line": (42, 3),
    "slice_number": (48, 43),
    "fill_tag": (56, 49),
    "request_id": (69, 57),
    "way_mask": (71, 70),
}


def field_ones(high, low):
    return ((1 << high - low + 1) - 1) << low


# flit fields at their bits
@pytest.mark.parametrize("name", FLIT_BITS)
def test_flit_field_bits(name):
    high, low = FLIT_BITS[name]
    flit = Flit("WRITE", **{name: (1 << high - low + 1) - 1})
    assert rdir.encode_flit(flit) == field_ones(high, low)


# flit class and type codes
@pytest.mark.parametrize("message, code", [
    ("WRITE", 0x0), ("REPLICA_READ", 0x4), ("INVALIDATE", 0x1),
    ("REPLICA_GRANT", 0x5), ("REPLICA_DENY", 0x9), ("INV_ACK", 0x2),
])
def test_flit_message_codes(message, code):
    assert rdir.encode_flit(Flit(message)) == code
    assert rdir.decode_flit(code).message == message


# flit fixed encoding, inbound bits 127:96 ignored
def test_flit_fixed_encoding():
    flit = Flit("REPLICA_GRANT", source=0x2A, destination=0x15, line=0xABCDEF0123, fill_tag=0xC5)
    word = 0x18A0ABCDEF012356A5
    assert rdir.encode_flit(flit) == word
    assert rdir.decode_flit(0xDEADBEEF << 96 | word) == flit
    invalidate_flit = Flit("INVALIDATE", source=HOME, line=line_at(3, 0x12345), pwt_index=21)
    assert rdir.encode_flit(invalidate_flit) == 0x150091A280C90091
    assert rdir.decode_flit(0x150091A280C90091) == invalidate_flit


# flit of class 3 or an unlisted type is refused
@pytest.mark.parametrize("code", [0x3, 0xD, 0x6, 0xA, 0xE])
def test_flit_undefined_codes_refused(code):
    with pytest.raises(ValueError):
        rdir.decode_flit(code)


# llc command fields at their bits
@pytest.mark.parametrize("name", LLC_BITS)
def test_llc_field_bits(name):
    high, low = LLC_BITS[name]
    command = LlcCommand("WRITE_GRANT", **{"line": 0, name: (1 << high - low + 1) - 1})
    assert rdir.encode_llc(command) == field_ones(high, low)


# llc fixed encodings
def test_llc_fixed_encodings():
    write_grant = LlcCommand("WRITE_GRANT", line_at(3, 0x12345), slice_number=7, request_id=0x1ABC)
    install = LlcCommand("REPLICA_INSTALL", remote_line(0x2F, 0xABC), fill_tag=0x5A, way_mask=0b10)
    drop = LlcCommand("REPLICA_DROP", remote_line(0x2F, 0xABC), way_mask=0b11)
    assert rdir.encode_llc(write_grant) == 0x35780038048D140648
    assert rdir.encode_llc(install) == 0x8000B4000055E05F43
    assert rdir.encode_llc(drop) == 0xC00000000055E05F44
    for command in (write_grant, install, drop):
        assert rdir.decode_llc(rdir.encode_llc(command)) == command
    with pytest.raises(ValueError):
        rdir.decode_llc(6)


# directory entry fields at their bits
def test_directory_entry_layout():
    assert DirectoryEntry(tag=0x1FFFFFF).pack() == field_ones(24, 0)
    assert DirectoryEntry(state=3).pack() == field_ones(26, 25)
    assert DirectoryEntry(pointer_valid=0xF).pack() == field_ones(30, 27)
    assert DirectoryEntry(pointers=[0x3F, 0, 0, 0]).pack() == field_ones(36, 31)
    assert DirectoryEntry(pointers=[0, 0, 0, 0x3F]).pack() == field_ones(54, 49)
    assert DirectoryEntry(overflow=True).pack() == 1 << 55
    assert DirectoryEntry(lost=True).pack() == 1 << 56


# replica tag layout and even parity
def test_replica_tag_layout():
    line = 0xABCDEF0123
    word = rdir.replica_tag_word(line)
    assert word & 0x3FFFFFFF == (line >> 16) << 6 | line & 0x3F
    assert word >> 30 & 1 == 1
    assert bin(word).count("1") % 2 == 0
    assert word == 0xEAF37BE3
    assert rdir.replica_set(line) == 0x004


# HOME DIRECTORY, WRITE

# write rule 3: a miss takes the fast path
def test_write_rule3_miss_fast_path():
    model = configured()
    line = line_at(5, 0x100)
    assert write(model, line, 3, request_id=0x77)
    assert model.llc_home == [LlcCommand("WRITE_GRANT", line, 3, request_id=0x77)]
    assert model.fwd_out == [] and pwt_empty(model)


# write rule 3: a hit with no holder takes the fast path
def test_write_rule3_hit_without_holder_fast_path():
    model = configured()
    line = line_at(5, 0x100)
    preload(model, 5, 2, holders_entry(0x100, []))
    write(model, line, 3, request_id=1)
    assert model.llc_home == [LlcCommand("WRITE_GRANT", line, 3, request_id=1)]
    assert model.fwd_out == [] and pwt_empty(model)


# write rule 2: a hit with holders invalidates them and frees the entry
def test_write_rule2_hit_with_holders():
    model = configured()
    line = line_at(5, 0x100)
    read(model, line, 3)
    read(model, line, 20)
    write(model, line, 7, request_id=5)
    assert invalidates(model) == [(line, 0, 1 << 3 | 1 << 20)]
    flit = model.fwd_out[-1][0]
    assert flit.source == HOME and flit.destination == 0 and flit.request_id == 0
    assert model.entry(5, 0).state == rdir.INVALID
    assert write_grants(model) == []

    model.receive_ack(ack(line, 3, 0))
    assert write_grants(model) == []
    model.receive_ack(ack(line, 20, 0))
    assert model.llc_home[-1] == LlcCommand("WRITE_GRANT", line, 7, request_id=5)
    assert pwt_empty(model)


# write rule 2: an overflowed entry invalidates every slice but this one
def test_write_rule2_overflowed_broadcasts():
    model = configured()
    line = line_at(6, 0x200)
    for requester in range(1, 6):
        read(model, line, requester)
    assert model.entry(6, 0).overflow
    write(model, line, 7)
    assert invalidates(model) == [(line, 0, OTHERS)]
    assert model.pwt[0].mask == OTHERS


# write rule 2: a miss in a set with a poisoned way broadcasts
def test_write_rule2_miss_in_poisoned_set_broadcasts():
    model = configured()
    preload(model, 7, 4, DirectoryEntry(rdir.POISONED))
    line = line_at(7, 0x300)
    write(model, line, 2, request_id=9)
    assert invalidates(model) == [(line, 0, OTHERS)]
    assert write_grants(model) == []
    for source in bits(OTHERS):
        model.receive_ack(ack(line, source, 0))
    assert model.llc_home == [LlcCommand("WRITE_GRANT", line, 2, request_id=9)]


# write rule 1: a write behind a pending entry waits with an empty mask
def test_write_rule1_orders_behind_pending_entry():
    model = configured()
    line = line_at(8, 0x10)
    read(model, line, 3)
    write(model, line, 4, request_id=1)
    write(model, line, 5, request_id=2)
    assert invalidates(model) == [(line, 0, 1 << 3)]
    assert model.pwt[1].mask == 0 and model.pwt[1].waiting
    assert write_grants(model) == []
    model.receive_ack(ack(line, 3, 0))
    assert write_grants(model) == [1, 2]
    assert model.llc_home[-1].slice_number == 5
    assert pwt_empty(model)


# HOME DIRECTORY, REPLICA_READ

def deny_case_disabled(model, line):
    model.write_register(rdir.CONTROL, HOME)
    return 3


def deny_case_own_slice(model, line):
    return HOME


def deny_case_pending(model, line):
    read(model, line, 3)
    write(model, line, 4)
    return 5


def deny_case_all_poisoned(model, line):
    for way in range(rdir.WAYS):
        preload(model, rdir.directory_set(line), way, DirectoryEntry(rdir.POISONED))
    return 3


# replica read rule 1: each denial condition
@pytest.mark.parametrize("setup", [deny_case_disabled, deny_case_own_slice, deny_case_pending, deny_case_all_poisoned])
def test_replica_read_rule1_denied(setup):
    model = configured()
    line = line_at(10, 0x55)
    requester = setup(model, line)
    sends_before = home_llc(model)
    read(model, line, requester, fill_tag=0x3C)
    flit, mask = model.fwd_out[-1]
    assert flit == Flit("REPLICA_DENY", HOME, requester, line, fill_tag=0x3C)
    assert mask == 1 << requester
    assert home_llc(model) == sends_before


# replica read rule 2: a hit adds the requester to the first free pointer
def test_replica_read_rule2_first_free_pointer():
    model = configured()
    line = line_at(11, 0x66)
    preload(model, 11, 0, DirectoryEntry(rdir.VALID, 0x66, 0b0101, [12, 0, 13, 0]))
    read(model, line, 30, fill_tag=0x11)
    entry = model.entry(11, 0)
    assert entry.pointer_valid == 0b0111 and entry.pointers[:3] == [12, 30, 13]
    assert fwd_sent(model) == [("REPLICA_GRANT", 30, line, 1 << 30)]
    assert model.llc_home == [LlcCommand("REPLICA_SEND", line, 30, 0x11)]


# replica read rule 2 and DR12: a listed requester changes nothing
def test_replica_read_rule2_same_slice_five_times_one_pointer():
    model = configured()
    line = line_at(12, 0x77)
    for fill_tag in range(5):
        read(model, line, 3, fill_tag=fill_tag)
    entry = model.entry(12, 0)
    assert entry.listed() == [3] and not entry.overflow
    assert [message for message, *_ in fwd_sent(model)] == ["REPLICA_GRANT"] * 5
    write(model, line, 4)
    assert invalidates(model) == [(line, 0, 1 << 3)]


# replica read rule 2: a fifth holder sets overflow instead
def test_replica_read_rule2_fifth_holder_sets_overflow():
    model = configured()
    line = line_at(13, 0x88)
    for requester in (1, 2, 3, 4, 5):
        read(model, line, requester)
    entry = model.entry(13, 0)
    assert entry.listed() == [1, 2, 3, 4] and entry.overflow
    assert fwd_sent(model)[-1] == ("REPLICA_GRANT", 5, line, 1 << 5)
    word = model.directory[13][0]
    read(model, line, 2)
    read(model, line, 6)
    assert model.directory[13][0] == word


# replica read rule 3: a miss takes the lowest invalid way
def test_replica_read_rule3_lowest_invalid_way():
    model = configured()
    lines = [line_at(14, tag) for tag in (1, 2, 3)]
    read(model, lines[0], 3)
    read(model, lines[1], 3)
    write(model, lines[0], 4)
    model.receive_ack(ack(lines[0], 3, 0))
    read(model, lines[2], 5)
    assert model.entry(14, 0).tag == 3 and model.entry(14, 1).tag == 2
    assert model.entry(14, 0).listed() == [5]
    assert invalidates(model) == [(lines[0], 0, 1 << 3)]


def fill_set(model, set_index, holder_lists):
    for way, holders in enumerate(holder_lists):
        overflow = len(holders) > rdir.POINTERS
        preload(model, set_index, way, holders_entry(0x40 + way, holders[:rdir.POINTERS], overflow))


# replica read rule 3: the victim has the fewest holders and is recalled
def test_replica_read_rule3_victim_fewest_holders_recalled():
    model = configured()
    fill_set(model, 15, [[1, 2]] * 5 + [[7]] + [[1, 2, 3]] * 2)
    line = line_at(15, 0x99)
    read(model, line, 20, fill_tag=0x42)
    victim = line_at(15, 0x45)
    assert invalidates(model) == [(victim, 0, 1 << 7)]
    assert sorted(fwd_sent(model)) == sorted([
        ("INVALIDATE", 0, victim, 1 << 7), ("REPLICA_GRANT", 20, line, 1 << 20)])
    entry = model.entry(15, 5)
    assert entry.tag == 0x99 and entry.listed() == [20] and not entry.overflow
    assert model.pwt[0].recall and model.pwt[0].mask == 1 << 7

    model.receive_ack(ack(victim, 7, 0))
    assert home_llc(model) == [("REPLICA_SEND", line), ("RECALL_DONE", victim)]
    assert model.llc_home[-1] == LlcCommand("RECALL_DONE", victim)


# replica read rule 3: round robin among equal victims
def test_replica_read_rule3_victim_round_robin():
    model = configured()
    fill_set(model, 16, [[1]] * 8)
    fill_set(model, 17, [[1]] * 8)
    read(model, line_at(16, 0x100), 2)
    read(model, line_at(16, 0x101), 2)
    read(model, line_at(17, 0x102), 2)  # one pointer serves every set
    victims = [line >> 15 & 0x1FFFFFF for line, _, _ in invalidates(model)]
    assert victims == [0x40, 0x41, 0x42]
    assert model.entry(16, 0).tag == 0x100 and model.entry(16, 1).tag == 0x101
    read(model, line_at(16, 0x103), 2)
    assert model.entry(16, 3).tag == 0x103


# replica read rule 3: overflow counts as more than four holders
def test_replica_read_rule3_overflow_counts_above_four():
    model = configured()
    fill_set(model, 18, [[1, 2, 3, 4, 5]] + [[1, 2, 3, 4]] * 7)
    read(model, line_at(18, 0x123), 6)
    assert invalidates(model) == [(line_at(18, 0x41), 0, 0b11110)]
    model.receive_ack(ack(line_at(18, 0x41), 1, 0))
    fill_set(model, 19, [[1, 2, 3, 4, 5]] * 7 + [[1, 2, 3, 4]])
    read(model, line_at(19, 0x124), 6)
    assert invalidates(model)[-1][0] == line_at(19, 0x47)


# replica read rule 3: an overflowed victim is recalled from every slice
def test_replica_read_rule3_overflowed_victim_broadcast_recall():
    model = configured()
    fill_set(model, 20, [[1, 2, 3, 4, 5]] * 8)
    read(model, line_at(20, 0x125), 6)
    assert invalidates(model) == [(line_at(20, 0x40), 0, OTHERS)]


# replica read rule 3: a victim without holders is replaced without a recall
def test_replica_read_rule3_victim_without_holders():
    model = configured()
    fill_set(model, 21, [[1]] * 3 + [[]] + [[1]] * 4)
    read(model, line_at(21, 0x126), 6)
    assert invalidates(model) == [] and pwt_empty(model)
    assert model.entry(21, 3).tag == 0x126


# replica read rule 3: the new entry starts overflowed in a poisoned set
def test_replica_read_rule3_new_entry_overflowed_in_poisoned_set():
    model = configured()
    preload(model, 22, 3, DirectoryEntry(rdir.POISONED))
    line = line_at(22, 0x127)
    read(model, line, 6, fill_tag=1)
    entry = model.entry(22, 0)
    assert entry.state == rdir.VALID and entry.listed() == [6] and entry.overflow
    assert fwd_sent(model) == [("REPLICA_GRANT", 6, line, 1 << 6)]
    write(model, line, 7)
    assert invalidates(model) == [(line, 0, OTHERS)]


# a poisoned way never hits and is never a victim
def test_poisoned_way_never_hits_or_victim():
    model = configured()
    line = line_at(23, 0x128)
    poisoned = DirectoryEntry(rdir.POISONED, 0x128)
    fill_set(model, 23, [[]] + [[1, 2]] * 7)
    preload(model, 23, 0, poisoned)
    read(model, line, 6)
    assert model.entry(23, 0) == poisoned
    assert invalidates(model) == [(line_at(23, 0x41), 0, 0b110)]
    assert model.entry(23, 1).tag == 0x128 and model.entry(23, 1).overflow


# HOME DIRECTORY, ECC ERRORS

def inject(model, bit_a, way, bit_b=0, double=False):
    model.write_register(rdir.INJECT, rdir.inject_value(bit_a, bit_b, way, double))


# single-bit error corrected before the decision and written back
def test_single_bit_error_corrected_and_written_back():
    model = configured()
    line = line_at(24, 0x129)
    read(model, line, 3)
    inject(model, 33, way=0)
    read(model, line, 4)
    assert model.read_register(rdir.INJECT) & 1 == 0
    stored = model.directory[24][0]
    assert rdir.ecc_decode(stored)[1] == "single"
    model.idle(2)

    read(model, line, 3)
    assert model.read_register(rdir.ECC_SINGLE_COUNT) == 1
    assert model.read_register(rdir.STATUS) & rdir.ECC_SINGLE
    assert model.read_register(rdir.ECC_LOG) == 1 << 31 | 0 << 9 | 24
    assert model.directory[24][0] == stored ^ 1 << 33
    assert model.entry(24, 0).listed() == [3, 4]

    model.idle(2)
    read(model, line, 5)
    assert model.read_register(rdir.ECC_SINGLE_COUNT) == 1
    assert model.entry(24, 0).listed() == [3, 4, 5]


# DR7 double-bit error poisons the way, and a write to the lost line broadcasts
def test_double_bit_error_poisons_and_write_broadcasts():
    model = configured()
    line = line_at(25, 0x12A)
    read(model, line, 3)
    read(model, line, 4)
    inject(model, 0, way=0, bit_b=40, double=True)
    read(model, line, 5)
    model.idle(2)

    write(model, line, 7, request_id=3)
    assert invalidates(model) == [(line, 0, OTHERS)]
    assert model.entry(25, 0).state == rdir.POISONED
    assert model.read_register(rdir.ECC_DOUBLE_COUNT) == 1
    assert model.read_register(rdir.STATUS) & rdir.ECC_DOUBLE
    assert model.read_register(rdir.ECC_LOG) == 1 << 31 | 1 << 12 | 0 << 9 | 25

    model.idle(3)
    read(model, line_at(25, 0x12B), 6)
    assert model.read_register(rdir.ECC_DOUBLE_COUNT) == 1
    assert model.entry(25, 1).overflow


# injected error hidden by the bypass on the next slot
def test_injected_error_hidden_by_bypass():
    model = configured()
    line = line_at(26, 0x12B)
    read(model, line, 3)
    inject(model, 0, way=0, bit_b=40, double=True)
    read(model, line, 4)
    write(model, line, 7)
    assert invalidates(model) == [(line, 0, 1 << 3 | 1 << 4)]
    assert model.read_register(rdir.ECC_DOUBLE_COUNT) == 0
    assert model.read_register(rdir.ECC_SINGLE_COUNT) == 0


# two entries with errors in one request count two
def test_two_errors_in_one_request_count_two():
    model = configured()
    first, second = line_at(27, 1), line_at(27, 2)
    read(model, first, 3)
    read(model, second, 3)
    inject(model, 10, way=0)
    read(model, first, 4)
    inject(model, 50, way=1)
    read(model, second, 4)
    model.idle(2)
    read(model, first, 3)
    assert model.read_register(rdir.ECC_SINGLE_COUNT) == 2
    log = model.read_register(rdir.ECC_LOG)
    assert log >> 31 and log & 0x1FF == 27 and log >> 9 & 7 in (0, 1) and not log >> 12 & 1


# one request logs the lower of two single errors, and a double ahead of a single
@pytest.mark.parametrize("first, second, logged", [
    ((2, 33), (5, 61), 0 << 12 | 2 << 9),
    ((1, 5), (4, (3, 40)), 1 << 12 | 4 << 9),
    ((0, (7, 50)), (6, 12), 1 << 12 | 0 << 9),
], ids=["two-singles", "single-then-double", "double-then-single"])
def test_error_log_priority_in_one_request(first, second, logged):
    model = configured()
    for way, flipped in (first, second):
        word = rdir.ecc_encode(holders_entry(0x130 + way, [1]).pack())
        for bit in flipped if isinstance(flipped, tuple) else (flipped,):
            word ^= 1 << bit
        model.directory[29][way] = word
    write(model, line_at(29, 0x1FF), 7)
    doubles = sum(isinstance(flipped, tuple) for _, flipped in (first, second))
    assert model.read_register(rdir.ECC_SINGLE_COUNT) == 2 - doubles
    assert model.read_register(rdir.ECC_DOUBLE_COUNT) == doubles
    assert model.read_register(rdir.ECC_LOG) == 1 << 31 | logged | 29


# a stored state-3 entry is read as poisoned, counted nowhere, and emptied by POISON_CLEAR
def test_state_three_entry_read_as_poisoned():
    model = configured()
    state_three = DirectoryEntry(rdir.UNUSED, 0x131, 0x3, [4, 5, 0, 0])
    preload(model, 30, 3, state_three)
    line = line_at(30, 0x132)
    read(model, line, 6)
    assert model.entry(30, 0) == holders_entry(0x132, [6], overflow=True, lost=True)
    model.idle(2)
    write(model, line_at(30, 0x131), 7)
    assert invalidates(model) == [(line_at(30, 0x131), 0, OTHERS)]
    assert model.entry(30, 3) == state_three
    for counter in (rdir.ECC_SINGLE_COUNT, rdir.ECC_DOUBLE_COUNT, rdir.ECC_LOG):
        assert model.read_register(counter) == 0
    model.write_register(rdir.POISON_CLEAR, 3 << 9 | 30)
    model.idle()
    assert model.entry(30, 3) == DirectoryEntry(lost=True)


# POISON_CLEAR takes the slot ahead of the next REQ and clears only a poisoned entry
def test_poison_clear():
    model = configured()
    for way in (0, 1, 4, 5, 6, 7):
        preload(model, 28, way, holders_entry(0x10 + way, [1]))
    preload(model, 28, 2, DirectoryEntry(rdir.POISONED))
    preload(model, 28, 3, holders_entry(0x5, [1]))
    model.write_register(rdir.POISON_CLEAR, 3 << 9 | 28)
    assert model.read_register(rdir.POISON_CLEAR) == 1 << 31 | 3 << 9 | 28
    assert model.read_register(rdir.STATUS) & rdir.POISON_BUSY
    model.idle()
    assert model.entry(28, 3) == holders_entry(0x5, [1])
    assert model.read_register(rdir.POISON_CLEAR) == 3 << 9 | 28

    model.write_register(rdir.POISON_CLEAR, 2 << 9 | 28)
    model.write_register(rdir.POISON_CLEAR, 3 << 9 | 28)
    assert model.read_register(rdir.POISON_CLEAR) == 1 << 31 | 2 << 9 | 28
    line = line_at(28, 0x77)
    read(model, line, 6)
    assert model.entry(28, 2) == holders_entry(0x77, [6], overflow=True, lost=True)
    assert invalidates(model) == []
    assert not model.read_register(rdir.STATUS) & rdir.POISON_BUSY


# LOST HOLDER LISTS

def everyone_but(home):
    return rdir.ALL_SLICES & ~(1 << home)


def configured_as(home):
    model = rdir.ReplicaDirectory()
    model.write_register(rdir.CONTROL, home | rdir.REPL_EN)
    return model


def poisoned_by_write(model, line):
    set_index = rdir.directory_set(line)
    other = line_at(set_index, 0x1234, home=model.slice_id)
    write(model, other, 60, request_id=1)
    assert invalidates(model) == [(other, 0, everyone_but(model.slice_id))]
    assert model.entry(set_index, 0).state == rdir.POISONED
    model.write_register(rdir.POISON_CLEAR, set_index)


def poisoned_by_clear(model, line):
    model.write_register(rdir.POISON_CLEAR, rdir.directory_set(line))


def lose_holder_list(model, line, first, second, poison):
    read(model, line, first)
    inject(model, 3, way=0, bit_b=40, double=True)
    read(model, line, second)
    model.idle(2)
    poison(model, line)


POISONINGS = pytest.mark.parametrize("poison", [poisoned_by_write, poisoned_by_clear],
                                     ids=["write-finds-error", "clear-finds-error"])


# lost holder list: after POISON_CLEAR a write of the line still invalidates every other slice
@POISONINGS
def test_lost_holders_write_after_poison_clear_broadcasts(poison):
    model = configured_as(21)
    line = 0x49A0E2B6D5
    lose_holder_list(model, line, 41, 52, poison)
    write(model, line, 7, request_id=2)
    flit, mask = model.fwd_out[-1]
    assert (flit.message, flit.line, mask) == ("INVALIDATE", line, everyone_but(21))
    assert write_grants(model) == []
    assert model.read_register(rdir.ECC_DOUBLE_COUNT) == 1
    assert model.directory[219][0] == rdir.ecc_encode(1 << 56)

    for source in bits(mask):
        model.receive_ack(ack(line, source, flit.pwt_index))
    assert write_grants(model) == [2]


# lost holder list: after POISON_CLEAR a new entry of the line starts overflowed
@POISONINGS
def test_lost_holders_new_entry_after_poison_clear_overflowed(poison):
    model = configured_as(44)
    line = 0x39D4EB7CEC
    lose_holder_list(model, line, 3, 17, poison)
    read(model, line, 24, fill_tag=0x2B)
    assert fwd_sent(model)[-1] == ("REPLICA_GRANT", 24, line, 1 << 24)
    entry = model.entry(499, 0)
    assert entry.listed() == [24] and entry.overflow
    stored = holders_entry(rdir.directory_tag(line), [24], overflow=True, lost=True)
    assert model.directory[499][0] == rdir.ecc_encode(stored.pack())

    write(model, line, 7, request_id=2)
    flit, mask = model.fwd_out[-1]
    assert (flit.message, flit.line, mask) == ("INVALIDATE", line, everyone_but(44))
    assert model.directory[499][0] == rdir.ecc_encode(1 << 56)


# an invalid entry with the mark makes the set lost and can be allocated
def test_lost_mark_alone_makes_set_lost():
    model = configured()
    preload(model, 54, 0, DirectoryEntry(lost=True))
    line = line_at(54, 0x10)
    write(model, line, 7, request_id=1)
    assert invalidates(model) == [(line, 0, OTHERS)]
    assert write_grants(model) == []

    read(model, line_at(54, 0x11), 6)
    assert model.entry(54, 0) == holders_entry(0x11, [6], overflow=True, lost=True)


# in a lost set a freed entry stores the mark, and an added holder keeps the entry's own mark
def test_lost_set_free_and_add():
    model = configured()
    preload(model, 55, 7, DirectoryEntry(rdir.POISONED))
    preload(model, 55, 1, holders_entry(0x41, [4]))
    preload(model, 55, 2, holders_entry(0x42, [4], lost=True))
    read(model, line_at(55, 0x41), 5)
    read(model, line_at(55, 0x42), 5)
    assert model.entry(55, 1) == holders_entry(0x41, [4, 5])
    assert model.entry(55, 2) == holders_entry(0x42, [4, 5], lost=True)

    write(model, line_at(55, 0x41), 6)
    assert invalidates(model) == [(line_at(55, 0x41), 0, 1 << 4 | 1 << 5)]
    assert model.directory[55][1] == rdir.ecc_encode(1 << 56)


# the reset sweep ends the mark
def test_lost_mark_ended_by_reset_sweep():
    model = configured()
    preload(model, 56, 2, DirectoryEntry(rdir.POISONED))
    model.write_register(rdir.POISON_CLEAR, 2 << 9 | 56)
    model.idle()
    assert model.entry(56, 2) == DirectoryEntry(lost=True)

    model.reset()
    model.finish_sweep()
    model.write_register(rdir.CONTROL, HOME | rdir.REPL_EN)
    line = line_at(56, 0x10)
    write(model, line, 7, request_id=1)
    assert model.llc_home == [LlcCommand("WRITE_GRANT", line, 7, request_id=1)]


# PENDING WRITES

# an entry is granted once its mask is empty
def test_pwt_grant_when_mask_empty():
    model = configured()
    line = line_at(30, 1)
    for requester in (3, 4, 5):
        read(model, line, requester)
    write(model, line, 6, request_id=8)
    for source in (5, 3):
        model.receive_ack(ack(line, source, 0))
        assert write_grants(model) == []
    assert model.pwt[0].mask == 1 << 4
    model.receive_ack(ack(line, 4, 0))
    assert write_grants(model) == [8]


# entries of different lines are granted in any order
def test_pwt_different_lines_any_order():
    model = configured()
    first, second = line_at(31, 1), line_at(32, 1)
    read(model, first, 3)
    read(model, second, 4)
    write(model, first, 6, request_id=1)
    write(model, second, 6, request_id=2)
    model.receive_ack(ack(second, 4, 1))
    assert write_grants(model) == [2]
    model.receive_ack(ack(first, 3, 0))
    assert write_grants(model) == [2, 1]


# DR6 one line granted in arrival order when a freed index is reused
def test_pwt_same_line_order_with_index_reuse():
    model = configured()
    line = line_at(33, 1)
    read(model, line, 3)
    model.limit_pwt_grants(1)
    write(model, line, 6, request_id=1)
    write(model, line, 6, request_id=2)
    model.receive_ack(ack(line, 3, 0))
    assert write_grants(model) == [1]
    assert model.pwt[0] is None and model.pwt[1] is not None

    write(model, line, 6, request_id=3)
    assert model.pwt[0].request_id == 3 and model.pwt[0].waiting
    model.limit_pwt_grants(None)
    assert write_grants(model) == [1, 2, 3]
    assert pwt_empty(model)


# a write to a recalled line waits for RECALL_DONE
def test_pwt_write_behind_recall():
    model = configured()
    fill_set(model, 34, [[1]] * 8)
    read(model, line_at(34, 0x200), 2)
    victim = line_at(34, 0x40)
    write(model, victim, 5, request_id=6)
    assert home_llc(model) == [("REPLICA_SEND", line_at(34, 0x200))]
    model.receive_ack(ack(victim, 1, 0))
    assert home_llc(model)[1:] == [("RECALL_DONE", victim), ("WRITE_GRANT", victim)]


# R2-4: an entry linked behind one freed in the same slot starts with its wait clear
def test_pwt_link_behind_entry_freed_in_same_slot():
    model = configured()
    line = line_at(35, 1)
    read(model, line, 3)
    write(model, line, 6, request_id=1)
    assert model.step(request=write_flit(line, 6, request_id=2), acks=[ack(line, 3, 0)])
    assert write_grants(model) == [1, 2]
    assert pwt_empty(model)
    write(model, line, 6, request_id=3)
    assert write_grants(model) == [1, 2, 3]


# R2-1: an entry stays until its command enters the LLC queue
def test_pwt_entry_kept_until_command_queued():
    model = configured()
    line = line_at(36, 1)
    read(model, line, 3)
    model.limit_pwt_grants(0)
    write(model, line, 6, request_id=1)
    model.receive_ack(ack(line, 3, 0))
    read(model, line, 4)
    assert fwd_sent(model)[-1] == ("REPLICA_DENY", 4, line, 1 << 4)
    model.limit_pwt_grants(None)
    read(model, line, 4)
    assert home_llc(model) == [("REPLICA_SEND", line), ("WRITE_GRANT", line), ("REPLICA_SEND", line)]


# INV_ACK clears its source bit
def test_inv_ack_clears_bit():
    model = configured()
    line = line_at(37, 1)
    read(model, line, 3)
    read(model, line, 20)
    write(model, line, 6)
    assert model.receive_ack(ack(line, 20, 0))
    assert model.pwt[0].mask == 1 << 3
    assert model.read_register(rdir.ACK_DROP_COUNT) == 0
    assert not model.read_register(rdir.STATUS) & rdir.ACK_DROPPED


def drop_free_entry(line, other):
    return ack(line, 3, 5)


def drop_other_line(line, other):
    return ack(other, 3, 0)


def drop_bit_clear(line, other):
    return ack(line, 21, 0)


# INV_ACK dropped and counted: free entry, another line, bit already clear
@pytest.mark.parametrize("make_ack", [drop_free_entry, drop_other_line, drop_bit_clear])
def test_inv_ack_dropped_and_counted(make_ack):
    model = configured()
    line, other = line_at(38, 1), line_at(38, 2)
    read(model, line, 3)
    write(model, line, 6)
    assert not model.receive_ack(make_ack(line, other))
    assert model.pwt[0].mask == 1 << 3
    assert model.read_register(rdir.ACK_DROP_COUNT) == 1
    assert model.read_register(rdir.STATUS) & rdir.ACK_DROPPED


# INV_ACK twice: the second is dropped
def test_inv_ack_repeated_dropped():
    model = configured()
    line = line_at(38, 1)
    read(model, line, 3)
    read(model, line, 4)
    write(model, line, 6)
    model.receive_ack(ack(line, 3, 0))
    assert not model.receive_ack(ack(line, 3, 0))
    assert model.read_register(rdir.ACK_DROP_COUNT) == 1


# error counters saturate at 16 bits
def test_ack_drop_counter_saturates():
    model = configured()
    stray = ack(line_at(39, 1), 3, 0)
    for _ in range(0x10002):
        model.receive_ack(stray)
    assert model.read_register(rdir.ACK_DROP_COUNT) == 0xFFFF


# a REQ issues only with a free PWT entry
def test_pwt_full_stalls_every_request():
    model = configured(pwt_entries=8)
    line = line_at(40, 1)
    read(model, line, 3)
    for request_id in range(8):
        assert write(model, line, 6, request_id=request_id)
    sent = len(model.fwd_out)
    assert not write(model, line_at(41, 1), 6)
    assert not read(model, line_at(42, 1), 4)
    assert len(model.fwd_out) == sent and write_grants(model) == []
    model.receive_ack(ack(line, 3, 0))
    assert write_grants(model) == list(range(8))
    assert read(model, line_at(42, 1), 4)


# LLC ORDER

# R2-1: a WRITE_GRANT goes ahead of a later REPLICA_SEND of the line
def test_llc_write_grant_ahead_of_later_replica_send():
    model = configured()
    line = line_at(43, 1)
    read(model, line, 3)
    write(model, line, 6, request_id=1)
    model.receive_ack(ack(line, 3, 0))
    read(model, line, 4)
    assert home_llc(model) == [("REPLICA_SEND", line), ("WRITE_GRANT", line), ("REPLICA_SEND", line)]


# an older WRITE_GRANT goes ahead of a later fast-path WRITE_GRANT
def test_llc_older_write_grant_ahead_of_fast_path():
    model = configured()
    line = line_at(44, 1)
    read(model, line, 3)
    write(model, line, 6, request_id=1)
    model.receive_ack(ack(line, 3, 0))
    write(model, line, 7, request_id=2)
    assert write_grants(model) == [1, 2]

    model.limit_pwt_grants(0)
    read(model, line, 3)
    write(model, line, 6, request_id=3)
    model.receive_ack(ack(line, 3, 0))
    write(model, line, 7, request_id=4)
    assert write_grants(model) == [1, 2]
    model.limit_pwt_grants(None)
    assert write_grants(model) == [1, 2, 3, 4]


# the replica tag bank keeps its own order, apart from the home stream
def test_llc_replica_stream_own_order():
    model = configured()
    first, second = remote_line(5, 1), remote_line(6, 2)
    model.receive_forward(grant(first, 1))
    model.receive_forward(Flit("REPLICA_DENY", source=REMOTE_HOME, line=second, fill_tag=2))
    model.receive_forward(invalidate(first))
    assert [command.command for command in model.llc_replica] == ["REPLICA_INSTALL", "REPLICA_DENIED", "REPLICA_DROP"]
    assert model.llc_home == []


# HOLDER BEHAVIOUR

# grant installs in the lowest invalid way, then by the round-robin bit
def test_holder_grant_way_choice():
    model = configured()
    lines = [remote_line(0x05, tag) for tag in (1, 2, 3, 4)]
    for fill_tag, line in enumerate(lines):
        model.receive_forward(grant(line, fill_tag))
    assert [(command.line, command.way_mask, command.fill_tag) for command in model.llc_replica] == [
        (lines[0], 0b01, 0), (lines[1], 0b10, 1), (lines[2], 0b01, 2), (lines[3], 0b10, 3)]
    assert model.replica_tags[0x05] == [rdir.replica_tag_word(lines[2]), rdir.replica_tag_word(lines[3])]


# grant of a line already held takes its way
def test_holder_grant_reuses_way_holding_line():
    model = configured()
    first, second = remote_line(0x05, 1), remote_line(0x05, 2)
    model.receive_forward(grant(first, 1))
    model.receive_forward(grant(second, 2))
    model.receive_forward(grant(second, 3))
    assert model.llc_replica[-1] == LlcCommand("REPLICA_INSTALL", second, fill_tag=3, way_mask=0b10)


# each bank has its own round-robin bit
def test_holder_grant_round_robin_per_bank():
    model = configured()
    for set_index in (0x005, 0x006):
        for tag in (1, 2):
            model.receive_forward(grant(remote_line(set_index, tag)))
    model.receive_forward(grant(remote_line(0x005, 3)))
    model.receive_forward(grant(remote_line(0x006, 3)))
    assert [command.way_mask for command in model.llc_replica[-2:]] == [0b01, 0b01]


# R2-6 and INJECT RTB: a way with a parity error counts as invalid for a grant
def test_holder_grant_parity_error_way_invalid():
    model = configured()
    first, second, third = (remote_line(0x07, tag) for tag in (1, 2, 3))
    model.receive_forward(grant(first))
    model.write_register(rdir.INJECT, rdir.inject_value(3, way=1, replica=True))
    model.receive_forward(grant(second))
    assert model.read_register(rdir.INJECT) & 1 == 0
    assert model.replica_tags[0x07][1] == rdir.replica_tag_word(second) ^ 1 << 3
    model.receive_forward(grant(third))
    assert model.llc_replica[-1].way_mask == 0b10
    assert model.read_register(rdir.RTB_PARITY_COUNT) == 1
    assert model.read_register(rdir.STATUS) & rdir.RTB_PARITY


# deny gives REPLICA_DENIED with the fill tag
def test_holder_deny():
    model = configured()
    line = remote_line(0x08, 1)
    model.receive_forward(Flit("REPLICA_DENY", source=REMOTE_HOME, destination=HOME, line=line, fill_tag=0x99))
    assert model.llc_replica == [LlcCommand("REPLICA_DENIED", line, fill_tag=0x99)]
    assert model.rsp_out == []


# invalidate drops the way holding the line and acks to the home
def test_holder_invalidate_hit():
    model = configured()
    first, second = remote_line(0x09, 1), remote_line(0x09, 2)
    model.receive_forward(grant(first))
    model.receive_forward(grant(second))
    model.take_llc_replica(2)
    model.receive_forward(invalidate(second, index=17))
    assert model.llc_replica[-1] == LlcCommand("REPLICA_DROP", second, way_mask=0b10)
    assert model.replica_tags[0x09][1] == 0
    model.take_llc_replica()
    assert model.released_acks() == [(Flit("INV_ACK", HOME, REMOTE_HOME, second, 17), 1 << REMOTE_HOME)]


# invalidate that misses acks without a drop
def test_holder_invalidate_miss():
    model = configured()
    line = remote_line(0x0A, 1)
    model.receive_forward(invalidate(line, index=3))
    assert model.llc_replica == []
    assert model.released_acks() == [(Flit("INV_ACK", HOME, REMOTE_HOME, line, 3), 1 << REMOTE_HOME)]


# DR5 an INV_ACK leaves only after its REPLICA_DROP is taken
def test_holder_ack_waits_for_drop_handshake():
    model = configured()
    line = remote_line(0x0B, 1)
    model.receive_forward(grant(line))
    model.take_llc_replica()
    model.receive_forward(invalidate(line))
    model.credit_pulse("RSP")
    assert model.released_acks() == [] and model.transmit() == []
    model.take_llc_replica()
    assert [flit.message for flit, _ in model.transmit()] == ["INV_ACK"]


# an INV_ACK also waits for every earlier replica command
def test_holder_ack_waits_for_earlier_commands():
    model = configured()
    model.receive_forward(grant(remote_line(0x0C, 1)))
    model.receive_forward(invalidate(remote_line(0x0D, 1)))
    assert model.released_acks() == []
    model.take_llc_replica()
    assert len(model.released_acks()) == 1


# RSP flits leave in the order their INVALIDATEs arrived
def test_holder_acks_in_invalidate_order():
    model = configured()
    held = remote_line(0x0E, 1)
    model.receive_forward(grant(held))
    model.take_llc_replica()
    model.receive_forward(invalidate(held, index=1))
    model.receive_forward(invalidate(remote_line(0x0F, 1), index=2))
    assert model.released_acks() == []
    model.take_llc_replica()
    assert [flit.pwt_index for flit, _ in model.released_acks()] == [1, 2]


# R2-6: a parity error on INVALIDATE drops the way
def test_holder_invalidate_drops_parity_error_way():
    model = configured()
    line = remote_line(0x10, 1)
    model.receive_forward(grant(remote_line(0x10, 2)))
    model.write_register(rdir.INJECT, rdir.inject_value(12, way=1, replica=True))
    model.receive_forward(grant(line))
    model.take_llc_replica(2)
    model.receive_forward(invalidate(line, index=4))
    assert model.llc_replica[-1] == LlcCommand("REPLICA_DROP", line, way_mask=0b10)
    assert model.read_register(rdir.RTB_PARITY_COUNT) == 1
    assert model.released_acks() == []
    model.take_llc_replica()
    assert [flit.pwt_index for flit, _ in model.released_acks()] == [4]
    assert model.replica_tags[0x10][1] == 0


# a hit and a parity error in one set are dropped together
def test_holder_invalidate_hit_and_parity_error():
    model = configured()
    line = remote_line(0x11, 1)
    model.receive_forward(grant(line))
    model.write_register(rdir.INJECT, rdir.inject_value(30, way=1, replica=True))
    model.receive_forward(grant(remote_line(0x11, 2)))
    model.receive_forward(invalidate(line))
    assert model.llc_replica[-1] == LlcCommand("REPLICA_DROP", line, way_mask=0b11)


# INJECT RTB with DOUBLE is shown by the parity
# INJECT RTB with DOUBLE: two inverted bits pass the parity check unseen
def test_inject_replica_double_unseen_by_parity():
    model = configured()
    line = remote_line(0x12, 1)
    model.write_register(rdir.INJECT, rdir.inject_value(1, 2, way=0, double=True, replica=True))
    model.receive_forward(grant(line))
    model.receive_forward(invalidate(line))
    assert model.read_register(rdir.RTB_PARITY_COUNT) == 0


# R2-2 and DR4: the fill tag is echoed in GRANT, SEND, INSTALL, DENY and DENIED
def test_fill_tag_echoed():
    model = configured()
    line = line_at(45, 1)
    read(model, line, 3, fill_tag=0xA7)
    assert model.fwd_out[-1][0].fill_tag == 0xA7
    assert model.llc_home[-1] == LlcCommand("REPLICA_SEND", line, 3, 0xA7)
    model.write_register(rdir.CONTROL, HOME)
    read(model, line, 4, fill_tag=0x5E)
    assert model.fwd_out[-1][0] == Flit("REPLICA_DENY", HOME, 4, line, fill_tag=0x5E)
    model.receive_forward(grant(remote_line(1, 1), 0xB3))
    model.receive_forward(Flit("REPLICA_DENY", source=REMOTE_HOME, line=remote_line(1, 2), fill_tag=0xC4))
    assert [command.fill_tag for command in model.llc_replica] == [0xB3, 0xC4]


# DR1 a recalling miss with an INVALIDATE arriving emits each flit once
def test_recalling_miss_emits_each_flit_once():
    model = configured()
    fill_set(model, 46, [[1, 2]] * 8)
    model.step(request=Flit("REPLICA_READ", source=3, line=line_at(46, 0x300)))
    model.receive_forward(invalidate(remote_line(0x20, 1)))
    for _ in range(4):
        model.credit_pulse("FWD")
    model.credit_pulse("RSP")
    sent = [flit.message for flit, _ in model.transmit()]
    assert sorted(sent) == ["INVALIDATE", "INV_ACK", "REPLICA_GRANT"]
    assert model.transmit() == []


# OUTBOUND CREDITS

# a flit leaves only with a credit, and a multicast takes one
def test_outbound_credits():
    model = configured()
    line = line_at(47, 1)
    for requester in range(1, 6):
        read(model, line, requester)
    write(model, line, 6)
    assert model.transmit() == []
    for _ in range(6):
        model.credit_pulse("FWD")
    sent = model.transmit()
    assert [flit.message for flit, _ in sent] == ["REPLICA_GRANT"] * 5 + ["INVALIDATE"]
    assert sent[-1][1] == OTHERS and model.credits["FWD"] == 0


# REGISTERS

# ID and unlisted addresses
def test_register_id_and_unlisted():
    assert configured().read_register(rdir.ID) == 0x0110
    model = configured(pwt_entries=8)
    assert model.read_register(rdir.ID) == 0x0108
    for address in (0x0A, 0x40, 0xFF):
        assert model.write_register(address, 0xFFFFFFFF)
        assert model.read_register(address) == 0
    model.write_register(rdir.ID, 0)
    assert model.read_register(rdir.ID) == 0x0108


# CONTROL fields
def test_register_control():
    model = rdir.ReplicaDirectory()
    assert model.read_register(rdir.CONTROL) == 0
    model.write_register(rdir.CONTROL, 0xFFFFFFFF)
    assert model.read_register(rdir.CONTROL) == 0x13F
    assert model.slice_id == 63 and model.replication_enabled


# STATUS sticky bits are write-one-to-clear and INIT_DONE is read-only
def test_register_status_w1c():
    model = configured()
    assert model.read_register(rdir.STATUS) == rdir.INIT_DONE
    model.receive_ack(ack(line_at(48, 1), 3, 0))
    assert model.read_register(rdir.STATUS) == rdir.INIT_DONE | rdir.ACK_DROPPED
    model.write_register(rdir.STATUS, ~rdir.ACK_DROPPED & 0xFFFFFFFF)
    assert model.read_register(rdir.STATUS) == rdir.INIT_DONE | rdir.ACK_DROPPED
    model.write_register(rdir.STATUS, rdir.ACK_DROPPED | rdir.INIT_DONE)
    assert model.read_register(rdir.STATUS) == rdir.INIT_DONE
    assert model.read_register(rdir.ACK_DROP_COUNT) == 1


# counters and the log clear on any write
def test_register_counters_clear_on_write():
    model = configured()
    line = line_at(49, 1)
    read(model, line, 3)
    inject(model, 5, way=0)
    read(model, line, 4)
    model.idle(2)
    read(model, line, 3)
    model.receive_ack(ack(line, 3, 0))
    for address in (rdir.ECC_SINGLE_COUNT, rdir.ECC_LOG, rdir.ACK_DROP_COUNT):
        assert model.read_register(address) != 0
        model.write_register(address, 0)
        assert model.read_register(address) == 0


# INJECT reads back with ARM cleared after use
def test_register_inject_readback():
    model = configured()
    value = rdir.inject_value(0x2A, 0x15, way=5, double=True)
    model.write_register(rdir.INJECT, value | 0xFFFC0000)
    assert model.read_register(rdir.INJECT) == value
    line = line_at(50, 1)
    read(model, line, 3)
    assert model.read_register(rdir.INJECT) == value
    preload(model, 50, 5, holders_entry(0x7, [1]))
    read(model, line_at(50, 0x7), 3)
    assert model.read_register(rdir.INJECT) == value & ~1
    assert model.directory[50][5] == rdir.ecc_encode(holders_entry(0x7, [1, 3]).pack()) ^ 1 << 0x2A ^ 1 << 0x15


# RESETS

def busy_model():
    model = configured()
    line = line_at(51, 1)
    read(model, line, 3)
    write(model, line, 6)
    model.receive_ack(ack(line_at(51, 2), 3, 0))
    model.receive_forward(grant(remote_line(3, 1)))
    return model, line


# DR8 a core reset clears every table and register, so no entry grants after it
def test_reset_clears_tables_and_registers():
    model, line = busy_model()
    model.reset()
    model.finish_sweep()
    assert pwt_empty(model) and model.llc_home == [] and model.fwd_out == []
    for address in range(0x100):
        expected = {rdir.ID: 0x0110, rdir.STATUS: rdir.INIT_DONE}.get(address, 0)
        assert model.read_register(address) == expected
    model.write_register(rdir.CONTROL, HOME)
    read(model, line, 3)
    assert fwd_sent(model) == [("REPLICA_DENY", 3, line, 1 << 3)]


# DR2 the sweep writes the encoded empty entry everywhere
def test_reset_sweep_writes_empty_entries():
    model, _ = busy_model()
    model.reset()
    model.finish_sweep()
    assert all(word == 0 for row in model.directory for word in row)
    assert all(word == 0 for row in model.replica_tags for word in row)


# DR9 during reset and sweep no port accepts a transfer, and a register access waits
def test_reset_ports_closed():
    model, line = busy_model()
    model.reset()
    with pytest.raises(rdir.PortClosed):
        write(model, line, 3)
    with pytest.raises(rdir.PortClosed):
        model.receive_forward(grant(remote_line(3, 1)))
    with pytest.raises(rdir.PortClosed):
        model.receive_ack(ack(line, 3, 0))
    assert model.read_register(rdir.STATUS) is None
    assert not model.write_register(rdir.CONTROL, HOME)
    assert model.initial_credits() == {"REQ": 0, "FWD": 0, "RSP": 0}
    model.finish_sweep()
    assert model.read_register(rdir.STATUS) == rdir.INIT_DONE
    assert model.initial_credits() == {"REQ": 4, "FWD": 4, "RSP": 4}


# R2-5: credit pulses during reset are lost
def test_reset_credit_pulses_lost():
    model = configured()
    model.reset()
    for _ in range(4):
        assert not model.credit_pulse("FWD")
    model.finish_sweep()
    model.write_register(rdir.CONTROL, HOME | rdir.REPL_EN)
    read(model, line_at(52, 1), 3)
    assert model.transmit() == []
    model.credit_pulse("FWD")
    assert [flit.message for flit, _ in model.transmit()] == ["REPLICA_GRANT"]


# DR3 an old INV_ACK after a reset is dropped by the free and line checks
def test_reset_old_ack_dropped():
    model, line = busy_model()
    model.reset()
    model.finish_sweep()
    model.write_register(rdir.CONTROL, HOME | rdir.REPL_EN)
    assert not model.receive_ack(ack(line, 3, 0))
    other = line_at(53, 1)
    read(model, other, 3)
    write(model, other, 7, request_id=1)
    assert not model.receive_ack(ack(line, 3, 0))
    assert model.pwt[0].mask == 1 << 3 and write_grants(model) == []
    assert model.read_register(rdir.ACK_DROP_COUNT) == 2


# DR3 an old INV_ACK of the same line and slice after a reset is dropped
@pytest.mark.xfail(strict=True, reason="the line check cannot tell an old ack from a new one when the line, "
                   "index and slice repeat; the reset conditions now make the mesh stop discard such acks")
def test_reset_old_ack_same_line_dropped():
    model, line = busy_model()
    model.reset()
    model.finish_sweep()
    model.write_register(rdir.CONTROL, HOME | rdir.REPL_EN)
    read(model, line, 3)
    write(model, line, 7, request_id=1)
    model.receive_ack(ack(line, 3, 0))
    assert write_grants(model) == []


# R2-3: a reset empties the replica tag bank, so a later INVALIDATE acks without a drop
def test_reset_empties_replica_tag_bank():
    model, _ = busy_model()
    model.reset()
    model.finish_sweep()
    model.receive_forward(invalidate(remote_line(3, 1)))
    assert model.llc_replica == []
    assert len(model.released_acks()) == 1
