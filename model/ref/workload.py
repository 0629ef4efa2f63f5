import random

from .address import bank_of, block_index, channel_of
from .bursts import parts_of
from .fields import Descriptor, Quad, steer

READ_PLANES = 1
WRITE_PLANES = 3


class QuadInfo:
    __slots__ = ("quad", "slice", "run_key", "index", "write", "parts", "pairs")

    def __init__(self, quad, desc, hash_en):
        self.quad = quad
        self.slice = steer(quad)
        self.run_key = (quad.tx, quad.ty, quad.mip, quad.array, quad.surface, quad.planes, quad.write)
        self.index = quad.index
        self.write = quad.write
        self.parts = []
        for part in parts_of(quad, desc, hash_en):
            address = desc.base(part.plane) + part.offset
            self.parts.append((part, bank_of(address), channel_of(address)))
        block = block_index(quad, desc)
        self.pairs = [(part.plane, quad.surface, block) for part, _, _ in self.parts]


class Traffic:
    __slots__ = ("info", "port", "accepted")

    def __init__(self, info, port):
        self.info = info
        self.port = port
        self.accepted = None


class Surface:
    """One surface of width by height tiles at mip 0, with bases on 2 KB boundaries."""

    def __init__(self, width_tiles, height_tiles, hash_en=1):
        self.width = width_tiles
        self.height = height_tiles
        self.hash_en = hash_en
        blocks_x = (width_tiles + 1) // 2
        blocks_y = (height_tiles + 1) // 2
        self.desc = Descriptor(depth_base=0x100000, stencil_base=0x200000,
                               depth_meta_base=0x300000, stencil_meta_base=0x310000,
                               pitch_blocks=blocks_x, height_blocks=blocks_y,
                               array_pitch=blocks_x * blocks_y)
        self.desc_table = [self.desc] * 8
        self.cache = {}

    def info(self, qx, qy, write):
        key = (qx, qy, write)
        info = self.cache.get(key)
        if info is None:
            quad = Quad(qx, qy, 0, 0, 0, WRITE_PLANES if write else READ_PLANES, write)
            info = QuadInfo(quad, self.desc, self.hash_en)
            self.cache[key] = info
        return info

    def pairs(self):
        for ty in range(self.height):
            for tx in range(self.width):
                yield tx, ty, self.info(4 * tx, 4 * ty, 1)


def tile_visit(surface, rng, tx, ty, port):
    count = rng.randint(8, 16)
    positions = sorted(rng.sample(range(16), count))
    for write in (0, 1):
        for position in positions:
            qx = 4 * tx + (position & 3)
            qy = 4 * ty + (position >> 2)
            yield Traffic(surface.info(qx, qy, write), port)


def raster_source(surface, rng, port, ports=8):
    band = surface.height // ports
    top = port * band
    x = rng.randrange(surface.width)
    while True:
        width = rng.randint(4, 12)
        first = rng.randrange(band)
        last = rng.randint(first, band - 1)
        for ty in range(top + first, top + last + 1):
            for step in range(width):
                yield from tile_visit(surface, rng, (x + step) % surface.width, ty, port)
        x = (x + width // 2) % surface.width


def random_source(surface, rng, port):
    while True:
        tx = rng.randrange(surface.width)
        ty = rng.randrange(surface.height)
        yield from tile_visit(surface, rng, tx, ty, port)


def make_sources(kind, surface, seed, ports=8):
    sources = []
    for port in range(ports):
        rng = random.Random(seed * 1000 + port)
        if kind == "raster":
            sources.append(raster_source(surface, rng, port, ports))
        elif kind == "random":
            sources.append(random_source(surface, rng, port))
        else:
            raise ValueError(kind)
    return sources


def limited(source, count):
    for _ in range(count):
        yield next(source)
    while True:
        yield None


def spaced(traffic, gap, delay=0):
    for _ in range(delay):
        yield None
    for item in traffic:
        yield item
        for _ in range(gap - 1):
            yield None
    while True:
        yield None
