import unittest

from model.ref.address import (bank_of, block_index, burst_address, burst_bit, burst_offset, channel_of,
                               element_tiles, hash_offset, meta_bit, meta_element, meta_write_address,
                               pair_of, rows_before_mip)
from model.ref.fields import DEPTH, STENCIL, Descriptor, Quad, pack_quad, steer, unpack_quad

# HAND-COMPUTED EXAMPLES
FIRST = Descriptor(depth_base=0x1000, stencil_base=0x2000, depth_meta_base=0x40, stencil_meta_base=0x80,
                   pitch_blocks=10, height_blocks=8, array_pitch=0)
SECOND = Descriptor(pitch_blocks=20, height_blocks=13, array_pitch=1000)


class QuadWord(unittest.TestCase):
    def test_pack(self):
        quad = Quad(qx=5, qy=9, mip=2, array=3, surface=1, planes=3, write=1)
        self.assertEqual(pack_quad(quad), 0x1C80320024005)
        self.assertEqual(unpack_quad(0x1C80320024005), quad)

    def test_reserved_bits_ignored(self):
        self.assertEqual(unpack_quad((0x5A5A << 60) | 0x1C80320024005), unpack_quad(0x1C80320024005))

    def test_quad_desc(self):
        self.assertEqual(Descriptor(pitch_blocks=10, height_blocks=8, array_pitch=3).quad_desc(), 3153930)

    def test_steering(self):
        self.assertEqual(steer(Quad(qx=5, qy=9)), 3)
        self.assertEqual(steer(Quad(qx=40, qy=17)), 6)
        self.assertEqual(steer(Quad(qx=4 * 9, qy=4 * 9)), 0)


class FirstExample(unittest.TestCase):
    quad = Quad(qx=5, qy=9)

    def test_block(self):
        self.assertEqual((self.quad.tx, self.quad.ty, self.quad.block_x, self.quad.block_y), (1, 2, 0, 1))
        self.assertEqual(block_index(self.quad, FIRST), 10)

    def test_depth(self):
        self.assertEqual(burst_offset(self.quad, DEPTH, FIRST), 164)
        self.assertEqual(hash_offset(164, 1), 161)
        address = burst_address(self.quad, DEPTH, FIRST, 1)
        self.assertEqual(address, 0x10A1)
        self.assertEqual((channel_of(address), bank_of(address)), (1, 0))
        self.assertEqual(burst_bit(self.quad, DEPTH), 3)

    def test_depth_unhashed(self):
        address = burst_address(self.quad, DEPTH, FIRST, 0)
        self.assertEqual(address, 0x10A4)
        self.assertEqual((channel_of(address), bank_of(address)), (0, 1))

    def test_stencil(self):
        self.assertEqual(burst_offset(self.quad, STENCIL, FIRST), 41)
        address = burst_address(self.quad, STENCIL, FIRST, 1)
        self.assertEqual(address, 0x2028)
        self.assertEqual((channel_of(address), bank_of(address)), (0, 2))
        self.assertEqual(burst_bit(self.quad, STENCIL), 5)

    def test_metadata(self):
        self.assertEqual(meta_element(self.quad, DEPTH, FIRST), 522)
        self.assertEqual(meta_element(self.quad, STENCIL, FIRST), 1034)
        self.assertEqual(pair_of(self.quad), 1)
        self.assertEqual(meta_bit(self.quad), 53)
        self.assertEqual(meta_write_address(self.quad, DEPTH, FIRST), 1045)


class SecondExample(unittest.TestCase):
    quad = Quad(qx=40, qy=17, mip=2, array=3)

    def test_block(self):
        self.assertEqual(rows_before_mip(13, 2), 20)
        self.assertEqual(block_index(self.quad, SECOND), 3445)

    def test_offsets(self):
        self.assertEqual(burst_offset(self.quad, DEPTH, SECOND), 55120)
        self.assertEqual(hash_offset(55120, 1), 55135)
        self.assertEqual(burst_offset(self.quad, STENCIL, SECOND), 13780)
        self.assertEqual(hash_offset(13780, 1), 13783)

    def test_metadata(self):
        self.assertEqual(pair_of(self.quad), 0)
        self.assertEqual(meta_bit(self.quad), 4)

    def test_block_wraps(self):
        quad = Quad(qx=0, qy=0, array=255)
        self.assertEqual(block_index(quad, Descriptor(pitch_blocks=20, height_blocks=13, array_pitch=2000)), 247856)


class Rules(unittest.TestCase):
    def test_hash_is_one_to_one(self):
        for high in (0, 0x3E0, 0x7C00, 0x12345 << 5):
            seen = {hash_offset(high | low, 1) for low in range(32)}
            self.assertEqual(len(seen), 32)

    def test_pair_shares_slice(self):
        for tx in range(16):
            for ty in range(16):
                self.assertEqual(steer(Quad(4 * tx, 4 * ty)), steer(Quad(4 * (tx ^ 1), 4 * (ty ^ 1))))

    def test_element_layout(self):
        for field, (tx, ty) in element_tiles(3, 5).items():
            quad = Quad(4 * tx + 2, 4 * ty + 1)
            self.assertEqual(meta_bit(quad), 16 * field + 6)
            self.assertEqual(block_index(quad, FIRST), block_index(Quad(4 * 6, 4 * 10), FIRST))

    def test_depth_burst_holds_two_by_two_quads(self):
        offsets = {burst_offset(Quad(qx, qy), DEPTH, FIRST) for qx in range(4) for qy in range(4)}
        self.assertEqual(len(offsets), 4)
        bits = {burst_bit(Quad(qx, qy), DEPTH) for qx in range(2) for qy in range(2)}
        self.assertEqual(bits, {0, 1, 2, 3})


if __name__ == "__main__":
    unittest.main()
