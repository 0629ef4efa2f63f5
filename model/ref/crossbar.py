from .address import ADDRESS_MASK, channel_of
from .fields import DEPTH, STENCIL

# REQUEST KINDS
DEPTH_READ = 0
DEPTH_WRITE = 1
STENCIL_READ = 2
STENCIL_WRITE = 3
META_READ = 4
META_WRITE = 5
CREDITS = 8


# SLICE REQUEST WORD
def pack_slice_request(kind, surface, offset, payload):
    return (kind << 57) | (surface << 54) | ((offset & 0x3FFFFF) << 32) | (payload & 0xFFFFFFFF)


def unpack_slice_request(word):
    return ((word >> 57) & 0x7, (word >> 54) & 0x7, (word >> 32) & 0x3FFFFF, word & 0xFFFFFFFF)


# FABRIC REQUEST WORD
def pack_fabric_request(kind, slice_index, address, payload):
    return (kind << 69) | (slice_index << 66) | ((address & ADDRESS_MASK) << 32) | (payload & 0xFFFFFFFF)


def unpack_fabric_request(word):
    return ((word >> 69) & 0x7, (word >> 66) & 0x7, (word >> 32) & ADDRESS_MASK, word & 0xFFFFFFFF)


# FILL TAG
def pack_fill_tag(slice_index, plane, entry, generation, pair):
    return (slice_index << 5) | (plane << 4) | (entry << 2) | (generation << 1) | pair


def unpack_fill_tag(tag):
    return ((tag >> 5) & 7, (tag >> 4) & 1, (tag >> 2) & 3, (tag >> 1) & 1, tag & 1)


def kind_plane(kind):
    return STENCIL if kind in (STENCIL_READ, STENCIL_WRITE) else DEPTH


# ROUTING
def route_request(slice_index, word, desc_table, plane=None):
    """Crossbar view of one slice request: returns (channel, fabric word).

    A metadata write carries no plane in the slice word, so the caller names it.
    """
    kind, surface, offset, payload = unpack_slice_request(word)
    desc = desc_table[surface]
    if kind <= STENCIL_WRITE:
        address = desc.base(kind_plane(kind)) + offset
    elif kind == META_READ:
        plane = (payload >> 4) & 1
        address = desc.meta_base(plane) * 8 + offset
        payload = (slice_index << 5) | (payload & 0x1F)
    elif kind == META_WRITE:
        if plane is None:
            raise ValueError("metadata write needs its plane")
        element = desc.meta_base(plane) * 8 + (offset >> 1)
        address = 2 * element + (offset & 1)
    else:
        raise ValueError(f"kind {kind}")
    address &= ADDRESS_MASK
    return channel_of(address), pack_fabric_request(kind, slice_index, address, payload)


def route_fill(data, tag):
    """Returns (slice, slice fill tag, the pair's 32 bits) for one fill."""
    slice_index, plane, entry, generation, pair = unpack_fill_tag(tag)
    return slice_index, (plane << 3) | (entry << 1) | generation, (data >> (32 * pair)) & 0xFFFFFFFF


class CreditCounter:
    def __init__(self, credits=CREDITS):
        self.limit = credits
        self.credits = credits
        self.overflow = False

    def reset(self):
        self.credits = self.limit

    def can_send(self):
        return self.credits > 0

    def send(self):
        if self.credits == 0:
            raise RuntimeError("request sent without a credit")
        self.credits -= 1

    def give(self):
        if self.credits == self.limit:
            self.overflow = True
        else:
            self.credits += 1
