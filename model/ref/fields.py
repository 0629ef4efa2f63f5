from dataclasses import dataclass

# PLANES AND PARTITIONS
DEPTH = 0
STENCIL = 1
PLANES = (DEPTH, STENCIL)
SLICES = 8
PORTS = 8
BLOCK_BITS = 18


@dataclass(frozen=True)
class Quad:
    qx: int
    qy: int
    mip: int = 0
    array: int = 0
    surface: int = 0
    planes: int = 1
    write: int = 0

    @property
    def tx(self):
        return self.qx >> 2

    @property
    def ty(self):
        return self.qy >> 2

    @property
    def block_x(self):
        return self.qx >> 3

    @property
    def block_y(self):
        return self.qy >> 3

    @property
    def index(self):
        return (self.qy & 3) * 4 + (self.qx & 3)

    def has_plane(self, plane):
        return (self.planes >> plane) & 1 == 1


@dataclass(frozen=True)
class Descriptor:
    depth_base: int = 0
    stencil_base: int = 0
    depth_meta_base: int = 0
    stencil_meta_base: int = 0
    pitch_blocks: int = 1
    height_blocks: int = 1
    array_pitch: int = 0

    def base(self, plane):
        return self.stencil_base if plane == STENCIL else self.depth_base

    def meta_base(self, plane):
        return self.stencil_meta_base if plane == STENCIL else self.depth_meta_base

    def quad_desc(self):
        return (self.array_pitch << 20) | (self.height_blocks << 10) | self.pitch_blocks


def pack_quad(quad):
    word = quad.qx & 0x3FFF
    word |= (quad.qy & 0x3FFF) << 14
    word |= (quad.mip & 0xF) << 28
    word |= (quad.array & 0x7FF) << 32
    word |= (quad.surface & 0x7) << 43
    word |= (quad.planes & 0x3) << 46
    word |= (quad.write & 0x1) << 48
    return word


def unpack_quad(word):
    return Quad(qx=word & 0x3FFF,
                qy=(word >> 14) & 0x3FFF,
                mip=(word >> 28) & 0xF,
                array=(word >> 32) & 0x7FF,
                surface=(word >> 43) & 0x7,
                planes=(word >> 46) & 0x3,
                write=(word >> 48) & 0x1)


def slice_of_tile(tx, ty):
    return (tx ^ ty) & 7


def steer(quad):
    return slice_of_tile(quad.tx, quad.ty)
