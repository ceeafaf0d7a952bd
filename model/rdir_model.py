from dataclasses import dataclass, field

# SIZES

SETS = 512
WAYS = 8
POINTERS = 4
SLICES = 64
REPLICA_SETS = 1024
REPLICA_WAYS = 2
INBOUND_SLOTS = 4
CREDIT_LIMIT = 15
COUNTER_MAX = 0xFFFF
ALL_SLICES = (1 << SLICES) - 1

# REGISTER MAP

ID = 0x00
CONTROL = 0x01
STATUS = 0x02
ECC_SINGLE_COUNT = 0x03
ECC_DOUBLE_COUNT = 0x04
ECC_LOG = 0x05
ACK_DROP_COUNT = 0x06
RTB_PARITY_COUNT = 0x07
INJECT = 0x08
POISON_CLEAR = 0x09

REVISION = 0x01
REPL_EN = 1 << 8
CONTROL_MASK = 0x3F | REPL_EN

INIT_DONE = 1 << 0
ECC_SINGLE = 1 << 1
ECC_DOUBLE = 1 << 2
POISON_BUSY = 1 << 3
ACK_DROPPED = 1 << 4
RTB_PARITY = 1 << 5
STICKY_BITS = ECC_SINGLE | ECC_DOUBLE | ACK_DROPPED | RTB_PARITY

INJECT_MASK = (1 << 18) - 1
POISON_BUSY_BIT = 1 << 31
COUNTERS = (ECC_SINGLE_COUNT, ECC_DOUBLE_COUNT, ACK_DROP_COUNT, RTB_PARITY_COUNT)


def inject_value(bit_a, bit_b=0, way=0, double=False, replica=False, arm=True):
    return int(arm) | int(double) << 1 | bit_a << 2 | bit_b << 8 | way << 14 | int(replica) << 17


# FLITS

MESSAGES = {
    "WRITE": (0, 0),
    "REPLICA_READ": (0, 1),
    "INVALIDATE": (1, 0),
    "REPLICA_GRANT": (1, 1),
    "REPLICA_DENY": (1, 2),
    "INV_ACK": (2, 0),
}
MESSAGE_NAMES = {code: name for name, code in MESSAGES.items()}
CLASS_NAMES = ("REQ", "FWD", "RSP")
FLIT_FIELDS = (
    ("source", 4, 6),
    ("destination", 10, 6),
    ("line", 16, 40),
    ("pwt_index", 56, 5),
    ("fill_tag", 61, 8),
    ("request_id", 69, 13),
)
FLIT_BITS = 96


@dataclass(frozen=True)
class Flit:
    message: str
    source: int = 0
    destination: int = 0
    line: int = 0
    pwt_index: int = 0
    fill_tag: int = 0
    request_id: int = 0

    @property
    def message_class(self):
        return CLASS_NAMES[MESSAGES[self.message][0]]


def _pack_fields(word, record, layout):
    for name, low, width in layout:
        value = getattr(record, name)
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << low
    return word


def _unpack_fields(word, layout):
    return {name: word >> low & ((1 << width) - 1) for name, low, width in layout}


def encode_flit(flit):
    message_class, message_type = MESSAGES[flit.message]
    return _pack_fields(message_class | message_type << 2, flit, FLIT_FIELDS)


def decode_flit(word):
    word &= (1 << FLIT_BITS) - 1  # bits 127:96 belong to the mesh stop
    code = (word & 3, word >> 2 & 3)
    if code not in MESSAGE_NAMES:
        raise ValueError(f"class {code[0]} type {code[1]} is not a message")
    return Flit(MESSAGE_NAMES[code], **_unpack_fields(word, FLIT_FIELDS))


# LLC COMMANDS

LLC_OPCODES = {
    "WRITE_GRANT": 0,
    "RECALL_DONE": 1,
    "REPLICA_SEND": 2,
    "REPLICA_INSTALL": 3,
    "REPLICA_DROP": 4,
    "REPLICA_DENIED": 5,
}
LLC_NAMES = {code: name for name, code in LLC_OPCODES.items()}
LLC_FIELDS = (
    ("line", 3, 40),
    ("slice_number", 43, 6),
    ("fill_tag", 49, 8),
    ("request_id", 57, 13),
    ("way_mask", 70, 2),
)


@dataclass(frozen=True)
class LlcCommand:
    command: str
    line: int
    slice_number: int = 0
    fill_tag: int = 0
    request_id: int = 0
    way_mask: int = 0


def encode_llc(command):
    return _pack_fields(LLC_OPCODES[command.command], command, LLC_FIELDS)


def decode_llc(word):
    opcode = word & 7
    if opcode not in LLC_NAMES:
        raise ValueError(f"opcode {opcode} is not a command")
    return LlcCommand(LLC_NAMES[opcode], **_unpack_fields(word, LLC_FIELDS))


# SEC-DED (64,57)

DATA_BITS = 57
DATA_MASK = (1 << DATA_BITS) - 1
DATA_POSITIONS = tuple(position for position in range(1, 64) if position & (position - 1))
ENTRY_BIT_AT_POSITION = {0: 63}
ENTRY_BIT_AT_POSITION.update({1 << k: DATA_BITS + k for k in range(6)})
ENTRY_BIT_AT_POSITION.update({position: index for index, position in enumerate(DATA_POSITIONS)})


def _parity(value):
    return bin(value).count("1") & 1


def ecc_check_bits(data):
    check = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            check ^= position
    return check


def ecc_encode(data):
    if not 0 <= data <= DATA_MASK:
        raise ValueError("directory data is 57 bits")
    word = data | ecc_check_bits(data) << DATA_BITS
    return word | _parity(word) << 63


def ecc_syndrome(word):
    syndrome = ecc_check_bits(word & DATA_MASK) ^ (word >> DATA_BITS & 0x3F)
    return syndrome, _parity(word)


def ecc_decode(word):
    syndrome, parity = ecc_syndrome(word)
    if parity:
        corrected = word ^ 1 << ENTRY_BIT_AT_POSITION[syndrome]
        return corrected & DATA_MASK, "single"
    if syndrome:
        return None, "double"
    return word & DATA_MASK, "none"


# DIRECTORY ENTRIES

INVALID = 0
VALID = 1
POISONED = 2
UNUSED = 3


@dataclass
class DirectoryEntry:
    state: int = INVALID
    tag: int = 0
    pointer_valid: int = 0
    pointers: list = field(default_factory=lambda: [0] * POINTERS)
    overflow: bool = False
    lost: bool = False  # a holder list of this set was lost

    def pack(self):
        data = self.tag | self.state << 25 | self.pointer_valid << 27
        data |= int(self.overflow) << 55 | int(self.lost) << 56
        for number, pointer in enumerate(self.pointers):
            data |= pointer << 31 + 6 * number
        return data

    @classmethod
    def unpack(cls, data):
        pointers = [data >> 31 + 6 * number & 0x3F for number in range(POINTERS)]
        return cls(data >> 25 & 3, data & 0x1FFFFFF, data >> 27 & 0xF, pointers, bool(data >> 55 & 1),
                   bool(data >> 56 & 1))

    def listed(self):
        return [self.pointers[number] for number in range(POINTERS) if self.pointer_valid >> number & 1]

    def holders(self):
        if self.overflow:
            return POINTERS + 1
        return len(self.listed())

    def holder_mask(self, own_slice):
        if self.overflow:
            return ALL_SLICES & ~(1 << own_slice)
        mask = 0
        for pointer in self.listed():
            mask |= 1 << pointer
        return mask


def directory_set(line):
    return line >> 6 & (SETS - 1)


def directory_tag(line):
    return line >> 15


# REPLICA TAGS

REPLICA_TAG_MASK = (1 << 30) - 1
REPLICA_VALID = 1 << 30


def replica_set(line):
    return line >> 6 & (REPLICA_SETS - 1)


def replica_tag(line):
    return (line >> 16) << 6 | line & 0x3F


def replica_tag_word(line):
    word = replica_tag(line) | REPLICA_VALID
    return word | _parity(word) << 31


def replica_parity_ok(word):
    return _parity(word) == 0


def replica_bank(set_index):
    return set_index & 3


# PENDING-WRITE TABLE

@dataclass
class PendingEntry:
    line: int
    recall: bool
    writer: int
    request_id: int
    mask: int
    ahead: int | None  # entry waited for
    waiting: bool
    youngest: bool = True  # tail bit of its line


@dataclass
class HeldAck:
    flit: Flit
    mask: int
    after: int  # replica commands that must be taken first


class PortClosed(Exception):
    pass


class ReplicaDirectory:
    def __init__(self, pwt_entries=16, bypass_slots=2):
        if not 8 <= pwt_entries <= 24:
            raise ValueError("PWT_ENTRIES is 8 to 24")
        self.pwt_entries = pwt_entries
        self.bypass_slots = bypass_slots
        self.reset()
        self.finish_sweep()

    # RESET AND SWEEP

    def reset(self):
        self.in_reset = True
        self.init_done = False

        # macro contents are left as they were, and all ones is a valid codeword
        self.directory = [[(1 << 64) - 1] * WAYS for _ in range(SETS)]
        self.replica_tags = [[(1 << 32) - 1] * REPLICA_WAYS for _ in range(REPLICA_SETS)]
        self.written = {}
        self.slot = 0

        self.pwt = [None] * self.pwt_entries
        self.pwt_grant_room = None
        self.victim_pointer = 0
        self.replica_round_robin = [0] * 4

        self.llc_home = []
        self.llc_replica = []
        self.replica_taken = 0
        self.fwd_out = []
        self.rsp_out = []
        self.fwd_sent = 0
        self.rsp_sent = 0
        self.credits = {"FWD": 0, "RSP": 0}

        self.control = 0
        self.sticky = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.ecc_log = 0
        self.inject = 0
        self.poison_target = 0
        self.poison_busy = False

    def finish_sweep(self):
        for set_index in range(SETS):
            self.directory[set_index] = [ecc_encode(0)] * WAYS
        for set_index in range(REPLICA_SETS):
            self.replica_tags[set_index] = [0] * REPLICA_WAYS
        self.in_reset = False
        self.init_done = True

    def initial_credits(self):
        count = INBOUND_SLOTS if self.init_done else 0
        return dict.fromkeys(CLASS_NAMES, count)

    def _require_ready(self):
        if self.in_reset:
            raise PortClosed("the block is in reset")

    # CONFIGURATION

    @property
    def slice_id(self):
        return self.control & 0x3F

    @property
    def replication_enabled(self):
        return bool(self.control & REPL_EN)

    def read_register(self, address):
        if self.in_reset:
            return None
        if address == ID:
            return self.pwt_entries | REVISION << 8
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return int(self.init_done) | self.sticky | (POISON_BUSY if self.poison_busy else 0)
        if address in self.counters:
            return self.counters[address]
        if address == ECC_LOG:
            return self.ecc_log
        if address == INJECT:
            return self.inject
        if address == POISON_CLEAR:
            return self.poison_target | (POISON_BUSY_BIT if self.poison_busy else 0)
        return 0

    def write_register(self, address, value):
        if self.in_reset:
            return False
        if address == CONTROL:
            self.control = value & CONTROL_MASK
        elif address == STATUS:
            self.sticky &= ~(value & STICKY_BITS)
        elif address in self.counters:
            self.counters[address] = 0
        elif address == ECC_LOG:
            self.ecc_log = 0
        elif address == INJECT:
            self.inject = value & INJECT_MASK
        elif address == POISON_CLEAR and not self.poison_busy:
            self.poison_target = value & 0xFFF
            self.poison_busy = True
        return True

    def _count(self, address, sticky_bit):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)
        self.sticky |= sticky_bit

    def _injection(self, replica):
        armed = self.inject & 1 and bool(self.inject >> 17 & 1) == replica
        way = self.inject >> 14 & 7
        return (way & 1 if replica else way) if armed else None

    def _inject_flip(self, word, bit_mask):
        word ^= 1 << (self.inject >> 2 & bit_mask)
        if self.inject >> 1 & 1:
            word ^= 1 << (self.inject >> 8 & bit_mask)
        self.inject &= ~1
        return word

    # DIRECTORY ARRAY

    def _array_word(self, set_index, way):
        # writes of the last bypass_slots slots are seen as meant, so an injected error stays hidden there
        record = self.written.get((set_index, way))
        if record is not None and self.slot - record[0] <= self.bypass_slots:
            return record[1]
        return self.directory[set_index][way]

    def _read_set(self, set_index):
        entries = []
        repaired = set()
        singles = []
        doubles = []
        for way in range(WAYS):
            data, outcome = ecc_decode(self._array_word(set_index, way))
            if outcome == "single":
                self._count(ECC_SINGLE_COUNT, ECC_SINGLE)
                singles.append(way)
                repaired.add(way)
            elif outcome == "double":
                self._count(ECC_DOUBLE_COUNT, ECC_DOUBLE)
                doubles.append(way)
                data = DirectoryEntry(POISONED).pack()
                repaired.add(way)
            entry = DirectoryEntry.unpack(data)
            if entry.state == UNUSED:
                entry.state = POISONED
            entries.append(entry)
        # a double error is logged ahead of a single one, then the lowest way
        if doubles:
            self.ecc_log = 1 << 31 | 1 << 12 | doubles[0] << 9 | set_index
        elif singles:
            self.ecc_log = 1 << 31 | singles[0] << 9 | set_index
        return entries, repaired

    def _write_set(self, set_index, entries, dirty, repaired):
        for way in sorted(dirty | repaired):
            self._write_entry(set_index, way, entries[way], injectable=way in dirty)

    def _write_entry(self, set_index, way, entry, injectable=True):
        word = ecc_encode(entry.pack())
        self.written[(set_index, way)] = (self.slot, word)
        if injectable and self._injection(replica=False) == way:
            word = self._inject_flip(word, 0x3F)
        self.directory[set_index][way] = word

    def entry(self, set_index, way):
        data, _ = ecc_decode(self.directory[set_index][way])
        return None if data is None else DirectoryEntry.unpack(data)

    # REQUEST SLOTS

    def step(self, request=None, acks=()):
        """One directory slot. Acks given here land between the request's PWT check and its update."""
        self._require_ready()
        clearing = self.poison_busy
        if clearing:
            self.slot += 1
            self._clear_poison()
        if request is not None or not clearing:
            self.slot += 1

        issued = request is not None and None in self.pwt
        pending = self._youngest(request.line) if issued else None
        for flit in acks:
            self._take_ack(flit)
        self._grant()
        if issued:
            self._decide(request, pending)
            self._grant()
        return issued

    def issue_request(self, flit):
        return self.step(request=flit)

    def idle(self, slots=1):
        for _ in range(slots):
            self.step()

    def _clear_poison(self):
        set_index = self.poison_target & (SETS - 1)
        way = self.poison_target >> 9 & 7
        entries, repaired = self._read_set(set_index)
        dirty = set()
        # the cleared way keeps the set lost, because replicas of the lost line may still be held
        if entries[way].state == POISONED:
            entries[way] = DirectoryEntry(lost=True)
            dirty.add(way)
        self._write_set(set_index, entries, dirty, repaired)
        self.poison_busy = False

    def _decide(self, request, pending):
        line = request.line
        if line & 0x3F != self.slice_id:
            raise ValueError(f"line {line:#x} is not homed in slice {self.slice_id}")
        set_index = directory_set(line)
        tag = directory_tag(line)
        entries, repaired = self._read_set(set_index)
        dirty = set()
        lost = any(entry.state == POISONED or entry.lost for entry in entries)
        hit = next((way for way, entry in enumerate(entries) if entry.state == VALID and entry.tag == tag), None)

        if request.message == "WRITE":
            self._decide_write(request, pending, entries, dirty, hit, lost)
        elif request.message == "REPLICA_READ":
            self._decide_read(request, pending, entries, dirty, hit, lost, set_index)
        else:
            raise ValueError(f"{request.message} is not a REQ message")

        self._write_set(set_index, entries, dirty, repaired)

    def _decide_write(self, request, pending, entries, dirty, hit, lost):
        line = request.line
        if pending is not None:
            self._allocate(line, False, request.source, request.request_id, 0, pending)
        elif (hit is not None and entries[hit].holders()) or (hit is None and lost):
            if hit is None:
                mask = ALL_SLICES & ~(1 << self.slice_id)
            else:
                mask = entries[hit].holder_mask(self.slice_id)
                entries[hit] = DirectoryEntry(lost=lost)
                dirty.add(hit)
            index = self._allocate(line, False, request.source, request.request_id, mask, None)
            self._send_fwd(Flit("INVALIDATE", source=self.slice_id, line=line, pwt_index=index), mask)
        else:
            self.llc_home.append(LlcCommand("WRITE_GRANT", line, request.source, request_id=request.request_id))

    def _decide_read(self, request, pending, entries, dirty, hit, lost, set_index):
        line = request.line
        requester = request.source
        all_poisoned = all(entry.state == POISONED for entry in entries)
        if not self.replication_enabled or requester == self.slice_id or pending is not None or all_poisoned:
            deny = Flit("REPLICA_DENY", self.slice_id, requester, line, fill_tag=request.fill_tag)
            self._send_fwd(deny, 1 << requester)
            return

        if hit is not None:
            entry = entries[hit]
            if requester not in entry.listed():
                free = next((number for number in range(POINTERS) if not entry.pointer_valid >> number & 1), None)
                if free is not None:
                    entry.pointers[free] = requester
                    entry.pointer_valid |= 1 << free
                    dirty.add(hit)
                elif not entry.overflow:
                    entry.overflow = True
                    dirty.add(hit)
        else:
            way = next((way for way, entry in enumerate(entries) if entry.state == INVALID), None)
            if way is None:
                way = self._choose_victim(entries)
                victim = entries[way]
                if victim.holders():
                    recalled = victim.tag << 15 | set_index << 6 | self.slice_id
                    mask = victim.holder_mask(self.slice_id)
                    index = self._allocate(recalled, True, 0, 0, mask, self._youngest(recalled))
                    self._send_fwd(Flit("INVALIDATE", source=self.slice_id, line=recalled, pwt_index=index), mask)
            pointers = [requester] + [0] * (POINTERS - 1)
            entries[way] = DirectoryEntry(VALID, directory_tag(line), 1, pointers, lost, lost)
            dirty.add(way)

        grant = Flit("REPLICA_GRANT", self.slice_id, requester, line, fill_tag=request.fill_tag)
        self._send_fwd(grant, 1 << requester)
        self.llc_home.append(LlcCommand("REPLICA_SEND", line, requester, request.fill_tag))

    def _choose_victim(self, entries):
        candidates = [way for way, entry in enumerate(entries) if entry.state == VALID]
        fewest = min(entries[way].holders() for way in candidates)
        tied = [way for way in candidates if entries[way].holders() == fewest]
        way = min(tied, key=lambda way: (way - self.victim_pointer) % WAYS)
        self.victim_pointer = (way + 1) % WAYS
        return way

    def _send_fwd(self, flit, mask):
        self.fwd_out.append((flit, mask))

    # PENDING WRITES

    def _youngest(self, line):
        for index, entry in enumerate(self.pwt):
            if entry is not None and entry.line == line and entry.youngest:
                return index
        return None

    def _allocate(self, line, recall, writer, request_id, mask, ahead):
        # an entry ahead that was freed during this slot is not waited for
        waiting = ahead is not None and self.pwt[ahead] is not None
        if waiting:
            self.pwt[ahead].youngest = False
        index = self.pwt.index(None)
        self.pwt[index] = PendingEntry(line, recall, writer, request_id, mask, ahead if waiting else None, waiting)
        return index

    def _grant(self):
        while self.pwt_grant_room != 0:
            index = next((index for index, entry in enumerate(self.pwt)
                          if entry is not None and not entry.mask and not entry.waiting), None)
            if index is None:
                return
            entry = self.pwt[index]
            if entry.recall:
                self.llc_home.append(LlcCommand("RECALL_DONE", entry.line))
            else:
                self.llc_home.append(LlcCommand("WRITE_GRANT", entry.line, entry.writer, request_id=entry.request_id))
            self._free(index)
            if self.pwt_grant_room is not None:
                self.pwt_grant_room -= 1

    def _free(self, index):
        self.pwt[index] = None
        for entry in self.pwt:
            if entry is not None and entry.waiting and entry.ahead == index:
                entry.waiting = False
                entry.ahead = None

    def limit_pwt_grants(self, room):
        """Let only room more PWT commands enter the LLC output queue (None for no limit, 0 to hold)."""
        self.pwt_grant_room = room
        self._grant()

    def _take_ack(self, flit):
        if flit.message != "INV_ACK":
            raise ValueError(f"{flit.message} is not an RSP message")
        entry = self.pwt[flit.pwt_index] if flit.pwt_index < self.pwt_entries else None
        bit = 1 << flit.source
        if entry is None or entry.line != flit.line or not entry.mask & bit:
            self._count(ACK_DROP_COUNT, ACK_DROPPED)
            return False
        entry.mask &= ~bit
        return True

    def receive_ack(self, flit):
        self._require_ready()
        taken = self._take_ack(flit)
        self._grant()
        return taken

    # REPLICA TAG BANK

    def receive_forward(self, flit):
        self._require_ready()
        line = flit.line
        if flit.message == "REPLICA_DENY":
            self.llc_replica.append(LlcCommand("REPLICA_DENIED", line, fill_tag=flit.fill_tag))
            return
        if flit.message not in ("REPLICA_GRANT", "INVALIDATE"):
            raise ValueError(f"{flit.message} is not an FWD message")

        set_index = replica_set(line)
        words = self.replica_tags[set_index]
        good = [replica_parity_ok(word) for word in words]
        for way in range(REPLICA_WAYS):
            if not good[way]:
                self._count(RTB_PARITY_COUNT, RTB_PARITY)
        holds = [good[way] and words[way] == replica_tag_word(line) for way in range(REPLICA_WAYS)]

        if flit.message == "REPLICA_GRANT":
            if any(holds):
                way = holds.index(True)
            else:
                free = [way for way in range(REPLICA_WAYS) if not good[way] or not words[way] & REPLICA_VALID]
                if free:
                    way = free[0]
                else:
                    bank = replica_bank(set_index)
                    way = self.replica_round_robin[bank]
                    self.replica_round_robin[bank] ^= 1
            self._write_replica_tag(set_index, way, replica_tag_word(line))
            self.llc_replica.append(LlcCommand("REPLICA_INSTALL", line, fill_tag=flit.fill_tag, way_mask=1 << way))
            return

        cleared = 0
        for way in range(REPLICA_WAYS):
            if holds[way] or not good[way]:
                self._write_replica_tag(set_index, way, 0)
                cleared |= 1 << way
        if cleared:
            self.llc_replica.append(LlcCommand("REPLICA_DROP", line, way_mask=cleared))
        ack = Flit("INV_ACK", self.slice_id, flit.source, line, flit.pwt_index)
        self.rsp_out.append(HeldAck(ack, 1 << flit.source, len(self.llc_replica)))

    def _write_replica_tag(self, set_index, way, word):
        if self._injection(replica=True) == way:
            word = self._inject_flip(word, 0x1F)
        self.replica_tags[set_index][way] = word

    def take_llc_replica(self, count=1):
        if self.replica_taken + count > len(self.llc_replica):
            raise ValueError("no such replica command to take")
        self.replica_taken += count

    def released_acks(self):
        released = []
        for held in self.rsp_out:
            if held.after > self.replica_taken:
                break
            released.append((held.flit, held.mask))
        return released

    # MESH CREDITS

    def credit_pulse(self, message_class):
        if self.in_reset:
            return False
        self.credits[message_class] += 1
        if self.credits[message_class] > CREDIT_LIMIT:
            raise ValueError(f"more than {CREDIT_LIMIT} {message_class} credits")
        return True

    def transmit(self):
        sent = []
        while self.fwd_sent < len(self.fwd_out) and self.credits["FWD"]:
            sent.append(self.fwd_out[self.fwd_sent])
            self.fwd_sent += 1
            self.credits["FWD"] -= 1
        released = len(self.released_acks())
        while self.rsp_sent < released and self.credits["RSP"]:
            held = self.rsp_out[self.rsp_sent]
            sent.append((held.flit, held.mask))
            self.rsp_sent += 1
            self.credits["RSP"] -= 1
        return sent
