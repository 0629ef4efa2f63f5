from collections import defaultdict
from dataclasses import dataclass, field

from .address import bank_of, burst_address, burst_bit, meta_bit, meta_element, slice_offset
from .fields import PLANES, STENCIL
from .metadata import MetadataState


def request_kind(plane, write):
    return 2 * plane + write


@dataclass(frozen=True)
class Part:
    plane: int
    surface: int
    offset: int
    write: int
    bit: int


def parts_of(quad, desc, hash_en):
    return [Part(plane, quad.surface, slice_offset(quad, plane, desc, hash_en), quad.write,
                 burst_bit(quad, plane))
            for plane in PLANES if quad.has_plane(plane)]


@dataclass
class Entry:
    plane: int
    surface: int
    offset: int
    write: int
    seq: int
    mask: int = 0
    clear: int = 0
    tags: list = field(default_factory=list)

    @property
    def key(self):
        return (self.plane, self.surface, self.offset)

    @property
    def bank(self):
        return bank_of(self.offset)

    @property
    def kind(self):
        return request_kind(self.plane, self.write)

    def payload(self):
        return (self.mask << 16) | (0 if self.write else self.clear)


class Coalescer:
    """Burst window: a part joins only the youngest entry of its address, and only with its own direction."""

    def __init__(self, size):
        self.size = size
        self.entries = []
        self.youngest = {}
        self.chains = defaultdict(list)
        self.count = 0

    def free(self):
        return self.size - len(self.entries)

    def target(self, part):
        entry = self.youngest.get((part.plane, part.surface, part.offset))
        if entry is None or entry.write != part.write or (entry.mask >> part.bit) & 1:
            return None
        return entry

    def allocations(self, parts):
        return sum(1 for part in parts if self.target(part) is None)

    def place(self, part, clear=0, tag=None):
        entry = self.target(part)
        if entry is None:
            if not self.free():
                raise RuntimeError("coalescer full")
            entry = Entry(part.plane, part.surface, part.offset, part.write, self.count)
            self.count += 1
            self.entries.append(entry)
            self.youngest[entry.key] = entry
            self.chains[entry.key].append(entry)
        entry.mask |= 1 << part.bit
        entry.clear |= (clear & 1) << part.bit
        if tag is not None:
            entry.tags.append(tag)
        return entry

    def issuable(self):
        return [entry for entry in self.entries if self.chains[entry.key][0] is entry]

    def take(self, entry):
        self.entries.remove(entry)
        chain = self.chains[entry.key]
        chain.pop(0)
        if not chain:
            del self.chains[entry.key]
        if self.youngest.get(entry.key) is entry:
            del self.youngest[entry.key]
        return entry


def form_bursts(quads, desc_table, hash_en, size=16, memory=None):
    """Bursts of one slice's quads, taken in slice order, with entries issued only when the window is full."""
    state = MetadataState(memory)
    window = Coalescer(size)
    issued = []
    for tag, quad in enumerate(quads):
        desc = desc_table[quad.surface]
        clear = state.apply(quad, desc)
        parts = parts_of(quad, desc, hash_en)
        while window.allocations(parts) > window.free():
            issued.append(window.take(window.issuable()[0]))
        for part in parts:
            window.place(part, clear.get(part.plane, 0), tag)
    while window.entries:
        issued.append(window.take(window.issuable()[0]))
    return issued


# REQUEST CHECKS
def check_requests(quads_by_port, requests, desc_table, hash_en, memory=None):
    """Checks burst requests seen at the fabric against the quads taken at the ports.

    requests is a list of (kind, address, payload) in the order the fabric saw them.
    Returns a list of error strings, empty when every rule holds. The order of one
    port's quads is checked at addresses that no other port touches, because the
    order between ports is free.
    """
    errors = []
    expected = defaultdict(list)
    positions = {}
    for port, quads in quads_by_port.items():
        for order, quad in enumerate(quads):
            desc = desc_table[quad.surface]
            for plane in PLANES:
                if not quad.has_plane(plane):
                    continue
                address = burst_address(quad, plane, desc, hash_en)
                kind = request_kind(plane, quad.write)
                bit = burst_bit(quad, plane)
                expected[(plane, address)].append((port, order, quad.write, bit))
                positions[(plane, address, bit)] = (meta_element(quad, plane, desc), meta_bit(quad))

    seen = defaultdict(list)
    for number, (kind, address, payload) in enumerate(requests):
        if kind > 3:
            continue
        plane = STENCIL if kind >= 2 else 0
        seen[(plane, address)].append((number, kind & 1, payload >> 16, payload & 0xFFFF))

    written = dict(memory or {})
    for key in sorted(set(expected) | set(seen)):
        plane, address = key
        wanted = defaultdict(int)
        for _, _, write, bit in expected[key]:
            wanted[(write, bit)] += 1
        got = defaultdict(int)
        for number, write, mask, clear in seen[key]:
            if mask == 0:
                errors.append(f"request {number} at {address:#x} carries no quad")
            if write and clear:
                errors.append(f"write request {number} at {address:#x} has a clear mask")
            if clear & ~mask:
                errors.append(f"request {number} at {address:#x} clears a quad it does not carry")
            for bit in range(16):
                if not (mask >> bit) & 1:
                    continue
                got[(write, bit)] += 1
                position = positions.get((plane, address, bit))
                if position is None:
                    continue
                element, metabit = position
                if write:
                    written[element] = written.get(element, 0) | (1 << metabit)
                else:
                    want_clear = 0 if (written.get(element, 0) >> metabit) & 1 else 1
                    if (clear >> bit) & 1 != want_clear:
                        errors.append(f"request {number} at {address:#x} quad {bit}: clear bit should be {want_clear}")
        for item in set(wanted) | set(got):
            if wanted[item] != got[item]:
                write, bit = item
                errors.append(f"{'write' if write else 'read'} quad {bit} at {address:#x}: "
                              f"{wanted[item]} taken, {got[item]} in requests")

        ports = {port for port, _, _, _ in expected[key]}
        if len(ports) == 1 and not errors:
            errors.extend(_check_port_order(expected[key], seen[key], address))
    return errors


def _check_port_order(parts, requests, address):
    errors = []
    used = set()
    last = -1
    last_write = None
    for _, order, write, bit in sorted(parts, key=lambda item: item[1]):
        first = last if write == last_write else last + 1
        for index in range(max(first, 0), len(requests)):
            number, request_write, mask, _ = requests[index]
            if request_write == write and (mask >> bit) & 1 and (index, bit) not in used:
                used.add((index, bit))
                last, last_write = index, write
                break
        else:
            errors.append(f"quad {order} at {address:#x} has no request in port order")
            break
    return errors


def expected_metadata(quads, desc_table, memory=None):
    state = {} if memory is None else dict(memory)
    for quad in quads:
        if not quad.write:
            continue
        desc = desc_table[quad.surface]
        for plane in PLANES:
            if quad.has_plane(plane):
                element = meta_element(quad, plane, desc)
                state[element] = state.get(element, 0) | (1 << meta_bit(quad))
    return state
