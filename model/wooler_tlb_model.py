# ---------------------------------------------------------------------------
# wooler_tlb_model.py
# Reference model of the Wooler-TLB ports and registers
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

# ===========================================================================
# Field positions and widths
# ===========================================================================

VA_BITS = 49
PA_BITS = 47
LINE_BITS = 24
PAGE_64K = 0
PAGE_2M = 1

REQUEST_FIELDS = (
    ("va",         0,  49),
    ("context",    49, 8),
    ("client_tag", 57, 12),
    ("access",     69, 3),
)

RESPONSE_FIELDS = (
    ("pa",         0,  47),
    ("page_size",  47, 1),
    ("kind",       48, 8),
    ("perm",       56, 3),
    ("fault",      59, 1),
    ("line",       60, 24),
    ("client_tag", 84, 12),
)

WALK_FIELDS = (
    ("va",      0,  33),
    ("context", 33, 8),
    ("access",  41, 3),
    ("walk_id", 44, 5),
)

PTE_FIELDS = (
    ("walk_id",   0,  5),
    ("page_size", 5,  1),
    ("ppn",       6,  31),
    ("kind",      37, 8),
    ("perm",      45, 3),
    ("fault",     48, 1),
    ("offset",    49, 16),
)

ALLOC_FIELDS = (
    ("base",   0,  24),
    ("enable", 31, 1),
)

WORD_BITS = {"request": 72, "response": 96, "walk": 64, "pte": 128, "alloc": 32}


# ===========================================================================
# Packing
# ===========================================================================

def pack(fields, values):
    word = 0
    for name, lsb, width in fields:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(fields, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in fields}


def reserved_mask(fields, total_bits):
    used = 0
    for _, lsb, width in fields:
        used |= ((1 << width) - 1) << lsb
    return ((1 << total_bits) - 1) & ~used


@dataclass(frozen=True)
class Request:
    va: int
    context: int
    client_tag: int
    access: int

    def word(self):
        return pack(REQUEST_FIELDS, self.__dict__)

    @classmethod
    def from_word(cls, word):
        return cls(**unpack(REQUEST_FIELDS, word))

    @property
    def granule(self):
        return (self.context, self.va >> 16)

    @property
    def bank(self):
        return (self.va >> 16) & 0x3

    @property
    def set_index(self):
        return (self.va >> 18) & 0x7F


@dataclass(frozen=True)
class Response:
    pa: int
    page_size: int
    kind: int
    perm: int
    fault: int
    line: int
    client_tag: int

    def word(self):
        return pack(RESPONSE_FIELDS, self.__dict__)

    @classmethod
    def from_word(cls, word):
        return cls(**unpack(RESPONSE_FIELDS, word))


@dataclass(frozen=True)
class Pte:
    page_size: int
    ppn: int
    kind: int
    perm: int
    fault: int
    offset: int

    def word(self, walk_id):
        return pack(PTE_FIELDS, dict(self.__dict__, walk_id=walk_id))

    @classmethod
    def from_word(cls, word):
        fields = unpack(PTE_FIELDS, word)
        walk_id = fields.pop("walk_id")
        return walk_id, cls(**fields)


def walk_request_word(request, walk_id):
    return pack(WALK_FIELDS, {
        "va": request.va >> 16,
        "context": request.context,
        "access": request.access,
        "walk_id": walk_id,
    })


# A PTE that the walker returns for an unmapped page
FAULT_PTE = Pte(page_size=PAGE_64K, ppn=0, kind=0, perm=0, fault=1, offset=0)


# ===========================================================================
# Page table and allocator table
# ===========================================================================

@dataclass(frozen=True)
class AllocEntry:
    base: int = 0
    enable: int = 0

    def word(self):
        return pack(ALLOC_FIELDS, self.__dict__)

    @classmethod
    def from_word(cls, word):
        return cls(**unpack(ALLOC_FIELDS, word))


class PageTable:
    def __init__(self):
        self.small = {}
        self.large = {}

    def map_64k(self, context, va, ppn, kind, perm, fault=0, offset=0):
        self.small[(context, va >> 16)] = Pte(PAGE_64K, ppn, kind, perm, fault, offset)

    def map_2m(self, context, va, ppn, kind, perm, fault=0, offset=0):
        self.large[(context, va >> 21)] = Pte(PAGE_2M, ppn, kind, perm, fault, offset)

    def walk(self, context, va):
        pte = self.large.get((context, va >> 21))
        if pte is None:
            pte = self.small.get((context, va >> 16), FAULT_PTE)
        return pte


class AllocTable:
    SIZE = 256

    def __init__(self):
        self.entries = [AllocEntry() for _ in range(self.SIZE)]

    def write(self, index, word):
        self.entries[index] = AllocEntry.from_word(word)

    def __getitem__(self, index):
        return self.entries[index]


# ===========================================================================
# Translation
# ===========================================================================

def physical_address(pte, va):
    if pte.page_size == PAGE_2M:
        return ((pte.ppn >> 5) << 21) | (va & 0x1FFFFF)
    return (pte.ppn << 16) | (va & 0xFFFF)


def comptag_line(pte, va, entry):
    if not (pte.kind >> 7) & 1 or not entry.enable:
        return 0
    extra = (va >> 16) & 0x1F if pte.page_size == PAGE_2M else 0
    return (entry.base + pte.offset + extra) % (1 << LINE_BITS)


def fault_bit(pte, access):
    return int(bool(pte.fault) or (access & ~pte.perm & 0x7) != 0)


def respond(request, pte, entry):
    return Response(
        pa=physical_address(pte, request.va),
        page_size=pte.page_size,
        kind=pte.kind,
        perm=pte.perm,
        fault=fault_bit(pte, request.access),
        line=comptag_line(pte, request.va, entry),
        client_tag=request.client_tag,
    )


def expected_response(page_table, alloc_table, request):
    pte = page_table.walk(request.context, request.va)
    return respond(request, pte, alloc_table[request.context])


# ===========================================================================
# Registers and commands
# ===========================================================================

OKAY = "OKAY"
ERROR = "ERROR"

ID_VALUE = 0x574C_0100

REG_ID = 0x000
REG_STATUS = 0x004
REG_CMD_CTX = 0x008
REG_CMD_VA_LO = 0x00C
REG_CMD_VA_HI = 0x010
REG_ALLOC_DATA = 0x014
REG_CMD = 0x018
REG_DROPPED = 0x01C

ARGUMENT_MASKS = {
    REG_CMD_CTX: 0x0000_00FF,
    REG_CMD_VA_LO: 0xFFFF_FFFF,
    REG_CMD_VA_HI: 0x0000_0001,
    REG_ALLOC_DATA: 0x80FF_FFFF,
}

CMD_INVALIDATE_ALL = 1
CMD_INVALIDATE_CONTEXT = 2
CMD_INVALIDATE_PAGE = 3
CMD_ALLOCATOR_WRITE = 4
COMMAND_CODES = (CMD_INVALIDATE_ALL, CMD_INVALIDATE_CONTEXT,
                 CMD_INVALIDATE_PAGE, CMD_ALLOCATOR_WRITE)


@dataclass(frozen=True)
class Command:
    code: int
    context: int
    va: int
    alloc_data: int

    def names_entry(self, context, va, page_size):
        """True when an invalidate must remove this entry."""
        if self.code == CMD_INVALIDATE_ALL:
            return True
        if self.code == CMD_INVALIDATE_CONTEXT:
            return context == self.context
        if self.code == CMD_INVALIDATE_PAGE:
            if page_size == PAGE_2M:
                return context == self.context and va >> 21 == self.va >> 21
            return ((va >> 16) & 0x3) == ((self.va >> 16) & 0x3) and \
                ((va >> 18) & 0x7F) == ((self.va >> 18) & 0x7F)
        return False


@dataclass
class Registers:
    core_ready: bool = False
    busy: bool = False
    dropped: int = 0
    arguments: dict = field(default_factory=lambda: {offset: 0 for offset in ARGUMENT_MASKS})
    started: list = field(default_factory=list)

    # Bus accesses
    def read(self, offset, size=2):
        if size != 2 or offset % 4:
            return ERROR, 0
        if offset == REG_ID:
            return OKAY, ID_VALUE
        if offset == REG_STATUS:
            return OKAY, int(self.core_ready) | (int(self.busy) << 1)
        if offset in ARGUMENT_MASKS:
            return OKAY, self.arguments[offset]
        if offset == REG_DROPPED:
            if not self.core_ready:
                return ERROR, 0
            return OKAY, self.dropped
        return ERROR, 0

    def write(self, offset, data, size=2):
        if size != 2 or offset % 4:
            return ERROR
        if offset in ARGUMENT_MASKS:
            self.arguments[offset] = data & ARGUMENT_MASKS[offset]
            return OKAY
        if offset == REG_CMD:
            if not self.core_ready or self.busy:
                return ERROR
            code = data & 0x7
            if code in COMMAND_CODES:
                self.busy = True
                self.started.append(self.command(code))
            return OKAY
        return ERROR

    def command(self, code):
        va = ((self.arguments[REG_CMD_VA_HI] & 1) << 48) | (self.arguments[REG_CMD_VA_LO] << 16)
        return Command(code, self.arguments[REG_CMD_CTX], va, self.arguments[REG_ALLOC_DATA])

    # Events from the core
    def complete(self):
        self.busy = False

    def drop_pte(self):
        self.dropped = (self.dropped + 1) % 256

    def core_reset(self):
        self.core_ready = False
        self.busy = False
        self.dropped = 0

    def core_ready_after_zeroing(self):
        self.core_ready = True

    def fabric_reset(self):
        self.busy = False
        self.arguments = {offset: 0 for offset in ARGUMENT_MASKS}


# ===========================================================================
# Collisions and order
# ===========================================================================

def allowed_after_invalidate(request, old_table, new_table, alloc_table, accepted_after_complete):
    """Responses allowed for a request that meets an invalidate."""
    new = expected_response(new_table, alloc_table, request)
    if accepted_after_complete:
        return {new}
    return {new, expected_response(old_table, alloc_table, request)}


def allowed_around_allocator_write(request, page_table, old_alloc, new_alloc, accepted_after_complete):
    """Responses allowed for a request that meets an allocator write."""
    new = expected_response(page_table, new_alloc, request)
    if accepted_after_complete:
        return {new}
    return {new, expected_response(page_table, old_alloc, request)}


def allowed_when_refill_replaces_hit(request, page_table, alloc_table, old_pte):
    """The lookup returns the old entry or misses and gets the walk result."""
    entry = alloc_table[request.context]
    return {respond(request, old_pte, entry),
            respond(request, page_table.walk(request.context, request.va), entry)}


def entry_after_step_and_refill(step_clears, refill_writes):
    """Valid state of one entry after an invalidate step and a refill meet."""
    if step_clears:
        return False
    return refill_writes


def walks_allowed(granule_walks):
    """Walks for one granule: poisoned flags of the walks that are outstanding."""
    return sum(1 for poisoned in granule_walks if not poisoned) <= 1


def port_order_allowed(responses_by_cycle):
    """A port gives at most one response per cycle, in any order of tags."""
    return all(len(responses) <= 1 for responses in responses_by_cycle.values())


def reply_deadline(pte_accept_cycle, older_replies):
    return pte_accept_cycle + 24 + 8 * older_replies


HIT_LATENCY = 6
HIT_LATENCY_LIMIT = 8
LOOKUPS_PER_KCYCLE_MIN = 4000
