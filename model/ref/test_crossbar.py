import unittest

from model.ref.crossbar import (META_READ, META_WRITE, CreditCounter, DEPTH_READ, STENCIL_WRITE,
                                pack_fabric_request, pack_fill_tag, pack_slice_request, route_fill,
                                route_request, unpack_fabric_request)
from model.ref.fields import DEPTH, STENCIL, Descriptor

DESC = Descriptor(depth_base=0x1000, stencil_base=0x2000, depth_meta_base=0x40, stencil_meta_base=0x80,
                  pitch_blocks=10, height_blocks=8)
TABLE = [Descriptor()] * 2 + [DESC] * 6


class Routing(unittest.TestCase):
    def test_burst_gets_base(self):
        word = pack_slice_request(DEPTH_READ, 2, 161, (0x8 << 16) | 0x8)
        channel, fabric = route_request(3, word, TABLE)
        self.assertEqual(channel, 1)
        self.assertEqual(unpack_fabric_request(fabric), (DEPTH_READ, 3, 0x10A1, 0x00080008))

    def test_stencil_write(self):
        word = pack_slice_request(STENCIL_WRITE, 2, 40, 0x20 << 16)
        channel, fabric = route_request(3, word, TABLE)
        self.assertEqual((channel, unpack_fabric_request(fabric)[2]), (0, 0x2028))

    def test_metadata_read_tag(self):
        word = pack_slice_request(META_READ, 2, 10, (STENCIL << 4) | (2 << 2) | (1 << 1) | 1)
        channel, fabric = route_request(6, word, TABLE)
        kind, slice_index, address, payload = unpack_fabric_request(fabric)
        self.assertEqual(address, 0x80 * 8 + 10)
        self.assertEqual(channel, address & 3)
        self.assertEqual(payload, pack_fill_tag(6, STENCIL, 2, 1, 1))
        self.assertEqual(payload, 219)

    def test_metadata_write(self):
        word = pack_slice_request(META_WRITE, 2, (10 << 1) | 1, 0xBEEF0001)
        _, fabric = route_request(3, word, TABLE, plane=DEPTH)
        self.assertEqual(unpack_fabric_request(fabric), (META_WRITE, 3, 1045, 0xBEEF0001))
        with self.assertRaises(ValueError):
            route_request(3, word, TABLE)

    def test_fabric_word_layout(self):
        self.assertEqual(pack_fabric_request(5, 7, 1, 0), (5 << 69) | (7 << 66) | (1 << 32))

    def test_fill(self):
        self.assertEqual(route_fill(0x1111222233334444, 219), (6, 13, 0x11112222))
        self.assertEqual(route_fill(0x1111222233334444, 218), (6, 13, 0x33334444))


class Credits(unittest.TestCase):
    def test_counter(self):
        counter = CreditCounter()
        for _ in range(8):
            counter.send()
        self.assertFalse(counter.can_send())
        with self.assertRaises(RuntimeError):
            counter.send()
        counter.give()
        self.assertTrue(counter.can_send())

    def test_overflow(self):
        counter = CreditCounter()
        counter.give()
        self.assertTrue(counter.overflow)
        self.assertEqual(counter.credits, 8)


if __name__ == "__main__":
    unittest.main()
