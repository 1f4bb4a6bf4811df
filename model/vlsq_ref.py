# =============================================================================
# vlsq_ref.py : program-order reference model of the queue
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Encodings
# -----------------------------------------------------------------------------

ADDR_BITS = 40
SPACE = 1 << ADDR_BITS
WHOLE_SPACE = (0, SPACE - 1)

LOAD_UNIT = 0
LOAD_STRIDED = 1
GATHER = 2
STORE_UNIT = 4
STORE_STRIDED = 5
SCATTER = 6

VALID_KINDS = (LOAD_UNIT, LOAD_STRIDED, GATHER, STORE_UNIT, STORE_STRIDED, SCATTER)

REGISTER_BYTES = 64
SLICE_BYTES = 16
SLICES = 4
LANES = 8

# Ring register addresses and STATUS bits
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_ST_ERR_ENTRY = 0x03
REG_BIST_FAIL0 = 0x04
REG_BIST_FAIL1 = 0x05
REG_BIST_FAIL2 = 0x06
REG_CLEAR = 0x07
ID_VALUE = 0xC5

STATUS_BIST_BUSY = 1 << 0
STATUS_BIST_DONE = 1 << 1
STATUS_BIST_REFUSED = 1 << 2
STATUS_LOST_WRITE = 1 << 3
STATUS_ST_ERR = 1 << 4
STATUS_BAD_DESC = 1 << 5


# -----------------------------------------------------------------------------
# Descriptor
# -----------------------------------------------------------------------------

@dataclass
class Descriptor:
    kind: int
    width: int
    base: int
    stride: int = 0
    group: int = 0
    vstart: int = 0
    vend: int = 0
    vreg: int = 0
    indices: list = field(default_factory=list)
    data: list = field(default_factory=list)

    @property
    def element_bytes(self):
        return 1 << self.width

    @property
    def registers(self):
        return 1 << self.group

    @property
    def per_register(self):
        return REGISTER_BYTES // self.element_bytes

    @property
    def writes_memory(self):
        return bool(self.kind & 4)

    @property
    def indexed(self):
        return self.kind in (GATHER, SCATTER)

    @property
    def unit_stride(self):
        return self.kind in (LOAD_UNIT, STORE_UNIT)

    @property
    def strided(self):
        return self.kind in (LOAD_STRIDED, STORE_STRIDED)


def signed_stride(field_value):
    field_value &= (1 << 24) - 1
    return field_value - (1 << 24) if field_value & (1 << 23) else field_value


def malformed(desc):
    if desc.kind not in VALID_KINDS or desc.width == 3 or desc.group == 3:
        return True
    if desc.vstart >= desc.vend:
        return True
    return desc.vend > desc.registers * desc.per_register


def store_beats(desc):
    """Beats taken on the store-data port: G index beats, then G data beats."""
    if malformed(desc):
        return 0
    beats = 0
    if desc.indexed:
        beats += desc.registers
    if desc.writes_memory:
        beats += desc.registers
    return beats


# -----------------------------------------------------------------------------
# Element addresses and intervals
# -----------------------------------------------------------------------------

def element_address(desc, element):
    """Byte address of an element, modulo 2^40."""
    size = desc.element_bytes
    if desc.unit_stride:
        return (desc.base + element * size) % SPACE
    if desc.strided:
        return (desc.base + element * signed_stride(desc.stride)) % SPACE
    return (desc.base + desc.indices[element] * size) % SPACE


def element_bytes(desc):
    """(element, register, register byte, memory address) of every byte in range."""
    size = desc.element_bytes
    result = []
    for element in range(desc.vstart, desc.vend):
        register = element // desc.per_register
        offset = (element % desc.per_register) * size
        address = element_address(desc, element)
        for byte in range(size):
            result.append((element, register, offset + byte, (address + byte) % SPACE))
    return result


def true_bounds(desc):
    """First and last byte reached, without wrap or saturation (may leave the space)."""
    size = desc.element_bytes
    if desc.unit_stride:
        return desc.base + desc.vstart * size, desc.base + desc.vend * size - 1
    if desc.strided:
        stride = signed_stride(desc.stride)
        first = desc.base + desc.vstart * stride
        last = desc.base + (desc.vend - 1) * stride
        return min(first, last), max(first, last) + size - 1
    return desc.base, desc.base + ((1 << (8 * size)) - 1) * size + size - 1


def interval(desc):
    """Byte interval [lo, hi] as held for the overlap test, saturated to the space."""
    lo, hi = true_bounds(desc)
    if lo < 0 or hi > SPACE - 1:
        return WHOLE_SPACE
    return lo, hi


def overlap(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


def forwards(store, load):
    """Whether a load may take its bytes from an older store that it overlaps exactly."""
    if load.unit_stride and store.unit_stride:
        return store.base == load.base and true_bounds(store) == true_bounds(load)
    if load.strided and store.strided:
        same = (store.width, store.base, store.stride, store.group, store.vstart, store.vend) == \
               (load.width, load.base, load.stride, load.group, load.vstart, load.vend)
        return same and abs(signed_stride(store.stride)) >= store.element_bytes
    return False


def beat_enables(desc, beat):
    """vrf_ld_be of one beat: the bytes of the elements in range in that register."""
    mask = 0
    size = desc.element_bytes
    for element in range(desc.vstart, desc.vend):
        if element // desc.per_register == beat:
            mask |= ((1 << size) - 1) << ((element % desc.per_register) * size)
    return mask


# -----------------------------------------------------------------------------
# TCM requests and rates
# -----------------------------------------------------------------------------

def slice_bytes(desc):
    """Element bytes that each slice carries, one count per element byte."""
    counts = [0] * SLICES
    size = desc.element_bytes
    for element in range(desc.vstart, desc.vend):
        offset = (element % desc.per_register) * size
        for byte in range(size):
            counts[(offset + byte) // SLICE_BYTES] += 1
    return counts


def slice_requests(desc, beat):
    """Requests that each slice sends for one register beat."""
    counts = []
    for slice_number in range(4):
        low = slice_number * SLICE_BYTES
        active = [offset for _, register, offset, _ in element_bytes(desc)
                  if register == beat and low <= offset < low + SLICE_BYTES]
        if not active:
            counts.append(0)
        elif desc.unit_stride:
            counts.append(1)
        else:
            lanes_per_element = 2 if desc.element_bytes == 4 else 1
            elements = len(active) // desc.element_bytes
            lanes = elements * lanes_per_element
            counts.append((lanes + LANES - 1) // LANES)
    return counts


# -----------------------------------------------------------------------------
# Program-order execution
# -----------------------------------------------------------------------------

def initial_byte(address):
    """Memory content before any store, the same function as the testbench's."""
    value = (address * 0x9E3779B1) & 0xFFFFFFFF
    value ^= value >> 15
    return value & 0xFF


class Memory:
    """Shadow memory: each byte holds the set of values that it may hold."""

    def __init__(self):
        self.bytes = {}

    def allowed(self, address):
        return self.bytes.get(address, {initial_byte(address)})

    def execute_store(self, desc):
        writes = {}
        for element, register, offset, address in element_bytes(desc):
            value = (desc.data[register] >> (8 * offset)) & 0xFF
            writes.setdefault(address, set()).add(value)
        # Elements of one store that meet on a byte leave any of their values
        for address, values in writes.items():
            self.bytes[address] = values

    def execute_load(self, desc):
        beats = []
        for beat in range(desc.registers):
            expected = {}
            for _, register, offset, address in element_bytes(desc):
                if register == beat:
                    expected[offset] = self.allowed(address)
            beats.append((beat_enables(desc, beat), expected))
        return beats


def execute(program):
    """Run descriptors in program order. Returns the memory and each load's beats."""
    memory = Memory()
    results = []
    bad_descriptor = False
    for desc in program:
        if malformed(desc):
            bad_descriptor = True
            results.append(None)
        elif desc.writes_memory:
            memory.execute_store(desc)
            results.append(None)
        else:
            results.append(memory.execute_load(desc))
    return memory, results, bad_descriptor


# -----------------------------------------------------------------------------
# BIST index map
# -----------------------------------------------------------------------------

SLICE_MACROS = ("u_sdb.u_ram_low", "u_sdb.u_ram_high", "u_lrb.u_ram_low",
                "u_lrb.u_ram_high", "u_idx.u_ram")


def macro_paths():
    paths = ["u_desc_table.u_ram_low.u_macro", "u_desc_table.u_ram_high.u_macro"]
    for slice_number in range(4):
        for macro in SLICE_MACROS:
            paths.append(f"u_slice{slice_number}.{macro}.u_macro")
    return paths


def macro_index(path_suffix):
    for index, path in enumerate(macro_paths()):
        if path == path_suffix or path.endswith("." + path_suffix) or \
                path_suffix.endswith("." + path) or path_suffix.endswith(path):
            return index
    raise KeyError(path_suffix)


def fail_registers(index):
    """BIST_FAIL0 to BIST_FAIL2 for one failing macro."""
    bits = 1 << index
    return bits & 0xFF, (bits >> 8) & 0xFF, (bits >> 16) & 0x3F


# -----------------------------------------------------------------------------
# Register ring node
# -----------------------------------------------------------------------------

def ring_header(header):
    """Header as it leaves the node: served, passed on, or unchanged when done."""
    hops = (header >> 4) & 7
    if header & 0x08:
        return header
    if hops:
        return (header & 0x8F) | ((hops - 1) << 4)
    return header | 0x08


def ring_node(frame, registers):
    """Bytes leaving the node for one frame of one to three bytes.

    A frame shorter than three bytes is not served, but its header has left
    before its length is known, so only the header changes.
    """
    frame = tuple(frame)
    if not frame:
        return frame
    header = frame[0]
    if len(frame) < 3:
        return (ring_header(header),) + frame[1:]
    address, data = frame[1], frame[2]
    served = not header & 0x08 and not (header >> 4) & 7
    if served and not header & 0x80:
        data = registers.get(address, 0)
    return (ring_header(header), address, data)
