# -----------------------------------------------------------------------------
# floe_model.py : reference model of the Floe-SW relay cluster
# -----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
FLIT_W = 136
DATA_W = 128
VC_N = 4
PORT_N = 8
ID_W = 12
ENTRY_W = 16
TABLE_N = 1 << ID_W
BANK_N = 4
WORD_N = 256
COUNTER_MAX = 0xFFFF_FFFF
TX_CREDIT_MAX = 15


def package_depth(path=Path(__file__).resolve().parent.parent / "rtl" / "floe_pkg.sv"):
    """VC_DEPTH as the package sets it after the synthesis count (3 to 6)."""
    try:
        match = re.search(r"VC_DEPTH\s*=\s*(\d+)", path.read_text())
    except OSError:
        match = None
    return int(match[1]) if match else 4


VC_DEPTH = package_depth()

# -----------------------------------------------------------------------------
# Flit fields
# -----------------------------------------------------------------------------
KIND_BODY = 0
KIND_HEAD = 1
KIND_TAIL = 2
KIND_HEAD_TAIL = 3

DATA_MASK = (1 << DATA_W) - 1
POISON_BIT = 132


def make_flit(kind, vc, data, poison=0, reserved=0):
    return (reserved & 7) << 133 | (poison & 1) << 132 | (vc & 3) << 130 | (kind & 3) << 128 | (data & DATA_MASK)


def flit_data(flit):
    return flit & DATA_MASK


def flit_kind(flit):
    return (flit >> 128) & 3


def flit_vc(flit):
    return (flit >> 130) & 3


def flit_poison(flit):
    return (flit >> POISON_BIT) & 1


def is_head(flit):
    return flit_kind(flit) in (KIND_HEAD, KIND_HEAD_TAIL)


def is_tail(flit):
    return flit_kind(flit) in (KIND_TAIL, KIND_HEAD_TAIL)


def head_dest(flit):
    return (flit >> 116) & 0xFFF


def head_hop(flit):
    return (flit >> 108) & 0xFF


def with_hop(flit, hop):
    return flit & ~(0xFF << 108) | (hop & 0xFF) << 108


def with_crc(flit, crc):
    return flit & ~0xFFFF_FFFF | (crc & 0xFFFF_FFFF)


# -----------------------------------------------------------------------------
# CRC-32/MPEG-2, direct form, most significant bit first
# -----------------------------------------------------------------------------
CRC_POLY = 0x04C1_1DB7
CRC_INIT = 0xFFFF_FFFF


def crc_update(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF_FFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc32_mpeg2(message):
    crc = CRC_INIT
    for byte in message:
        crc = crc_update(crc, byte, 8)
    return crc


def packet_residue(flits):
    """Running CRC after the whole packet, CRC field included. Zero for a good packet."""
    crc = CRC_INIT
    for flit in flits:
        crc = crc_update(crc, flit_data(flit), DATA_W)
    return crc


def seal(flits):
    """The packet with its tail's CRC field set from bits 127:32 of the tail and all earlier data."""
    crc = CRC_INIT
    for flit in flits[:-1]:
        crc = crc_update(crc, flit_data(flit), DATA_W)
    crc = crc_update(crc, flit_data(flits[-1]) >> 32, DATA_W - 32)
    return flits[:-1] + [with_crc(flits[-1], crc)]


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------
def kinds(length):
    if length == 1:
        return [KIND_HEAD_TAIL]
    return [KIND_HEAD] + [KIND_BODY] * (length - 2) + [KIND_TAIL]


def make_packet(dest, hop, vc, payload, reserved=None, corrupt=None):
    """A sealed packet from a list of 128-bit data words, one a flit.

    The head's bits 127:108 are replaced by the destination and hop count.
    corrupt names a data bit of the tail to invert after sealing.
    """
    reserved = reserved or [0] * len(payload)
    flits = []
    for index, (kind, data) in enumerate(zip(kinds(len(payload)), payload)):
        if index == 0:
            data = data & ~(0xFFFFF << 108) | (dest & 0xFFF) << 116 | (hop & 0xFF) << 108
        flits.append(make_flit(kind, vc, data, 0, reserved[index]))
    flits = seal(flits)
    if corrupt is not None:
        flits[-1] ^= 1 << corrupt
    return flits


# -----------------------------------------------------------------------------
# Route table
# -----------------------------------------------------------------------------
def bank_of(ident):
    bank = 0
    for shift in range(0, ID_W, 2):
        bank ^= (ident >> shift) & 3
    return bank


def word_of(ident):
    return (ident >> 4) & 0xFF


def slot_of(ident):
    return (ident >> 2) & 3


def make_entry(primary, alternate=None, valid=1, upper=0):
    alternate = primary if alternate is None else alternate
    return (upper & 0x1FF) << 7 | (alternate & 7) << 4 | (primary & 7) << 1 | (valid & 1)


def entry_valid(entry):
    return entry & 1


def entry_primary(entry):
    return (entry >> 1) & 7


def entry_alternate(entry):
    return (entry >> 4) & 7


def choose_port(entry, levels, vc):
    """Egress port for a valid entry. levels[port][vc] are the allocator's credit counts."""
    primary, alternate = entry_primary(entry), entry_alternate(entry)
    return alternate if levels[alternate][vc] > levels[primary][vc] else primary


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
TABLE_BASE = 0x0000
CRC_ERROR_BASE = 0x4000
HOP_DROP_BASE = 0x4020
ROUTE_MISS_BASE = 0x4040
STATUS_ADDR = 0x4060

STATUS_CLEAR = 1 << 0
STATUS_BIST_RUNNING = 1 << 1
STATUS_BIST_DONE = 1 << 2

# -----------------------------------------------------------------------------
# TAP
# -----------------------------------------------------------------------------
IR_W = 4
IR_CAPTURE = 0b0001
IR_IDCODE = 0x1
IR_SCAN_MODE = 0x2
IR_MBIST_CTRL = 0x8
IR_MBIST_STATUS = 0x9
IR_BYPASS = 0xF
IDCODE = 0x1F10_E001
MBIST_STATUS_W = 6

# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------
MARCH_C_MINUS = [("up", "w0"), ("up", "r0", "w1"), ("up", "r1", "w0"),
                 ("down", "r0", "w1"), ("down", "r1", "w0"), ("up", "r0")]
MBIST_LIMIT_CYCLES = 3000


def march_operations(words=WORD_N):
    return sum(len(element) - 1 for element in MARCH_C_MINUS) * words


# -----------------------------------------------------------------------------
# Pipeline figures
# -----------------------------------------------------------------------------
RESET_EDGES = 6
HEADER_LATENCY_LIMIT = 10
CREDIT_TO_GRANT_LIMIT = 4
PERMUTATION_MIN_FLITS = 8000


def saturating_add(value, count):
    return min(COUNTER_MAX, value + count)


# -----------------------------------------------------------------------------
# Tile transfer functions
# -----------------------------------------------------------------------------
def ingress(flits):
    """The packet after the ingress check, and whether its CRC failed."""
    failed = packet_residue(flits) != 0
    if failed:
        flits = flits[:-1] + [flits[-1] | 1 << POISON_BIT]
    return flits, failed


def egress(flits):
    """The packet as transmitted, or None when its head arrives with hop count zero.

    The head's hop count is decremented, and the tail's CRC field is rewritten from
    the running CRC over the transmitted flits, so the next hop checks to zero.
    """
    hop = head_hop(flits[0])
    if hop == 0:
        return None
    flits = [with_hop(flits[0], hop - 1)] + flits[1:]
    return seal(flits)


# -----------------------------------------------------------------------------
# Cluster state
# -----------------------------------------------------------------------------
@dataclass
class Outcome:
    """What one packet does: delivered on out_port as out_flits, or dropped."""

    in_port: int
    vc: int
    flits: list
    out_port: int = None
    out_flits: list = None
    dropped: str = None  # "route_miss" or "hop_drop"
    crc_error: bool = False


@dataclass
class Cluster:
    table: list = field(default_factory=lambda: [0] * TABLE_N)
    crc_error: list = field(default_factory=lambda: [0] * PORT_N)
    hop_drop: list = field(default_factory=lambda: [0] * PORT_N)
    route_miss: list = field(default_factory=lambda: [0] * PORT_N)
    bist_done: bool = False
    bist_fail: int = 0

    # resets
    def core_reset(self):
        """rst_n: counters to zero, and the hardware clear empties the table."""
        self.table = [0] * TABLE_N
        self.crc_error = [0] * PORT_N
        self.hop_drop = [0] * PORT_N
        self.route_miss = [0] * PORT_N
        self.bist_done = False
        self.bist_fail = 0

    def bist_run(self, aborted=False):
        """March C- leaves the banks to the clear that follows it."""
        self.table = [0] * TABLE_N
        self.bist_done = not aborted
        self.bist_fail = 0

    # traffic
    def send(self, in_port, flits, levels=None):
        """One packet into in_port. levels gives the credit counts the route choice sees."""
        vc = flit_vc(flits[0])
        outcome = Outcome(in_port, vc, list(flits))
        checked, outcome.crc_error = ingress(flits)
        if outcome.crc_error:
            self.crc_error[in_port] = saturating_add(self.crc_error[in_port], 1)
        entry = self.table[head_dest(flits[0])]
        if not entry_valid(entry):
            outcome.dropped = "route_miss"
            self.route_miss[in_port] = saturating_add(self.route_miss[in_port], 1)
            return outcome
        levels = levels or [[0] * VC_N for _ in range(PORT_N)]
        outcome.out_port = choose_port(entry, levels, vc)
        out = egress(checked)
        if out is None:
            outcome.dropped = "hop_drop"
            self.hop_drop[outcome.out_port] = saturating_add(self.hop_drop[outcome.out_port], 1)
            return outcome
        outcome.out_flits = out
        return outcome

    # APB
    def apb_write(self, address, data):
        """Returns PSLVERR."""
        index = (address >> 2) & 7
        if address & 3:
            return 1
        if address < CRC_ERROR_BASE:
            self.table[address >> 2] = data & 0xFFFF
            return 0
        if CRC_ERROR_BASE <= address < CRC_ERROR_BASE + 32:
            self.crc_error[index] = data & COUNTER_MAX
            return 0
        if HOP_DROP_BASE <= address < HOP_DROP_BASE + 32:
            self.hop_drop[index] = data & COUNTER_MAX
            return 0
        if ROUTE_MISS_BASE <= address < ROUTE_MISS_BASE + 32:
            self.route_miss[index] = data & COUNTER_MAX
            return 0
        return 1

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR)."""
        index = (address >> 2) & 7
        if address & 3:
            return 0, 1
        if address < CRC_ERROR_BASE:
            return self.table[address >> 2], 0
        if CRC_ERROR_BASE <= address < CRC_ERROR_BASE + 32:
            return self.crc_error[index], 0
        if HOP_DROP_BASE <= address < HOP_DROP_BASE + 32:
            return self.hop_drop[index], 0
        if ROUTE_MISS_BASE <= address < ROUTE_MISS_BASE + 32:
            return self.route_miss[index], 0
        if address == STATUS_ADDR:
            return self.status(), 0
        return 0, 1

    def status(self):
        return (STATUS_BIST_DONE if self.bist_done else 0) | (self.bist_fail & 0xF) << 4

    def mbist_status(self):
        """The six bits that MBIST_STATUS captures: done, running, fail per bank."""
        return (1 if self.bist_done else 0) | (self.bist_fail & 0xF) << 2
