import unittest

from model.ref.address import burst_address
from model.ref.bursts import Coalescer, check_requests, expected_metadata, form_bursts, parts_of, request_kind
from model.ref.fields import DEPTH, STENCIL, Descriptor, Quad
from model.ref.metadata import MetadataState

DESC = Descriptor(depth_base=0x800, stencil_base=0x1000, depth_meta_base=0x20, stencil_meta_base=0x30,
                  pitch_blocks=8, height_blocks=8)
TABLE = [DESC] * 8


def read(qx, qy, planes=1):
    return Quad(qx, qy, planes=planes, write=0)


def write(qx, qy, planes=3):
    return Quad(qx, qy, planes=planes, write=1)


def as_requests(entries):
    return [(entry.kind, DESC.base(entry.plane) + entry.offset, entry.payload()) for entry in entries]


class Formation(unittest.TestCase):
    def test_quads_of_one_burst_share_a_request(self):
        bursts = form_bursts([read(0, 0), read(1, 0), read(0, 1), read(1, 1)], TABLE, 1)
        self.assertEqual(len(bursts), 1)
        self.assertEqual(bursts[0].mask, 0xF)
        self.assertEqual(bursts[0].clear, 0xF)

    def test_read_write_read_keeps_order(self):
        bursts = form_bursts([read(0, 0), write(1, 0, 1), read(1, 1)], TABLE, 1)
        self.assertEqual([entry.write for entry in bursts], [0, 1, 0])
        self.assertEqual([entry.mask for entry in bursts], [0x1, 0x2, 0x8])

    def test_write_read_write_keeps_order(self):
        bursts = form_bursts([write(0, 0, 1), read(0, 0), write(1, 0, 1)], TABLE, 1)
        self.assertEqual([entry.write for entry in bursts], [1, 0, 1])
        self.assertEqual(bursts[1].clear, 0)

    def test_repeated_quad_takes_a_new_entry(self):
        bursts = form_bursts([read(2, 2), read(2, 2)], TABLE, 1)
        self.assertEqual(len(bursts), 2)

    def test_stencil_burst_is_a_tile(self):
        quads = [write(qx, qy, 2) for qy in range(4) for qx in range(4)]
        bursts = form_bursts(quads, TABLE, 1)
        self.assertEqual(len(bursts), 1)
        self.assertEqual(bursts[0].mask, 0xFFFF)
        self.assertEqual(bursts[0].kind, request_kind(STENCIL, 1))

    def test_planes(self):
        self.assertEqual([part.plane for part in parts_of(write(0, 0), DESC, 1)], [DEPTH, STENCIL])
        self.assertEqual(parts_of(Quad(0, 0, planes=0), DESC, 1), [])

    def test_older_entry_of_address_issues_first(self):
        window = Coalescer(4)
        for part in parts_of(read(0, 0), DESC, 1) + parts_of(write(0, 0, 1), DESC, 1):
            window.place(part)
        self.assertEqual([entry.write for entry in window.issuable()], [0])

    def test_clear_bits_follow_writes(self):
        state = MetadataState()
        self.assertEqual(state.apply(read(5, 5), DESC), {DEPTH: 1})
        state.apply(write(5, 5), DESC)
        self.assertEqual(state.apply(read(5, 5, 3), DESC), {DEPTH: 0, STENCIL: 0})
        self.assertEqual(state.apply(read(4, 5), DESC), {DEPTH: 1})


class Checks(unittest.TestCase):
    quads = {0: [read(0, 0), read(1, 0), write(0, 0, 1), read(0, 0)]}

    def good(self):
        return as_requests(form_bursts(self.quads[0], TABLE, 1))

    def test_good_requests_pass(self):
        self.assertEqual(check_requests(self.quads, self.good(), TABLE, 1), [])

    def test_lost_quad(self):
        requests = self.good()
        kind, address, payload = requests[0]
        requests[0] = (kind, address, payload & ~(0x2 << 16) & ~0x2)
        self.assertTrue(check_requests(self.quads, requests, TABLE, 1))

    def test_write_ahead_of_read(self):
        requests = self.good()
        requests[0], requests[1] = requests[1], requests[0]
        self.assertTrue(check_requests(self.quads, requests, TABLE, 1))

    def test_wrong_clear_bit(self):
        requests = self.good()
        kind, address, payload = requests[2]
        requests[2] = (kind, address, payload | 0x1)
        self.assertTrue(check_requests(self.quads, requests, TABLE, 1))

    def test_pair_write_back(self):
        state = MetadataState({100: 0x1234})
        state.write_half(100, 1, 0xABCD0000)
        self.assertEqual(state.element(100), (0xABCD0000 << 32) | 0x1234)
        self.assertEqual(state.half(100, 0), 0x1234)

    def test_written_metadata(self):
        memory = expected_metadata(self.quads[0], TABLE, {})
        self.assertEqual(memory, {0x20 * 8: 1})

    def test_burst_address_matches_requests(self):
        self.assertEqual(self.good()[0][1], burst_address(read(0, 0), DEPTH, DESC, 1))


if __name__ == "__main__":
    unittest.main()
