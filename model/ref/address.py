from .fields import BLOCK_BITS, DEPTH

ADDRESS_BITS = 34
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1


# BLOCK INDEX
def rows_before_mip(height_blocks, mip):
    return sum(-(-height_blocks // (1 << level)) for level in range(mip))


def block_index(quad, desc):
    row = rows_before_mip(desc.height_blocks, quad.mip) + quad.block_y
    index = quad.array * desc.array_pitch + row * desc.pitch_blocks + quad.block_x
    return index & ((1 << BLOCK_BITS) - 1)


# BURSTS
def burst_offset(quad, plane, desc):
    tile_bits = ((quad.ty & 1) << 1) | (quad.tx & 1)
    offset = (block_index(quad, desc) << 2) | tile_bits
    if plane == DEPTH:
        offset = (offset << 2) | (((quad.qy >> 1) & 1) << 1) | ((quad.qx >> 1) & 1)
    return offset


def hash_offset(offset, hash_en):
    if not hash_en:
        return offset
    return offset ^ (((offset >> 5) ^ (offset >> 10)) & 0x1F)


def slice_offset(quad, plane, desc, hash_en):
    return hash_offset(burst_offset(quad, plane, desc), hash_en)


def burst_address(quad, plane, desc, hash_en):
    return (desc.base(plane) + slice_offset(quad, plane, desc, hash_en)) & ADDRESS_MASK


def channel_of(address):
    return address & 3


def bank_of(address):
    return (address >> 2) & 7


def burst_bit(quad, plane):
    if plane == DEPTH:
        return ((quad.qy & 1) << 1) | (quad.qx & 1)
    return quad.index


# METADATA
def pair_of(quad):
    return (quad.tx ^ quad.ty) & 1


def meta_element(quad, plane, desc):
    return desc.meta_base(plane) * 8 + block_index(quad, desc)


def meta_read_address(quad, plane, desc):
    return meta_element(quad, plane, desc) & ADDRESS_MASK


def meta_write_address(quad, plane, desc):
    return (2 * meta_element(quad, plane, desc) + pair_of(quad)) & ADDRESS_MASK


def meta_bit(quad):
    return 32 * pair_of(quad) + 16 * (quad.tx & 1) + quad.index


def pair_half(element, pair):
    return (element >> (32 * pair)) & 0xFFFFFFFF


def with_pair_half(element, pair, half):
    shift = 32 * pair
    return (element & ~(0xFFFFFFFF << shift)) | ((half & 0xFFFFFFFF) << shift)


def element_tiles(block_x, block_y):
    return {0: (2 * block_x, 2 * block_y),
            1: (2 * block_x + 1, 2 * block_y + 1),
            2: (2 * block_x, 2 * block_y + 1),
            3: (2 * block_x + 1, 2 * block_y)}
