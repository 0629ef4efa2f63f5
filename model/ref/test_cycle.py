import unittest

from model.ref.bursts import check_requests
from model.ref.cycle import Setup, Simulator, meta_index
from model.ref.study import read_miss_round_trip, uncontended_latency
from model.ref.workload import Surface, limited, make_sources


class Latency(unittest.TestCase):
    def test_uncontended(self):
        spans = uncontended_latency()
        self.assertEqual(spans[1], (13, 13))
        self.assertEqual(spans[2], (13, 13))
        self.assertEqual(spans[3], (13, 14))

    def test_read_miss(self):
        self.assertEqual(read_miss_round_trip(40), 60)
        self.assertEqual(read_miss_round_trip(12), 32)


class Traffic(unittest.TestCase):
    def run_checked(self, workload, setup):
        surface = Surface(32, 16)
        sources = [limited(source, 300) for source in make_sources(workload, surface, 7)]
        sim = Simulator(setup, sources, surface.desc_table, trace=True)
        sim.run(0, 400)
        self.assertTrue(sim.drain())
        requests = [(request.kind, request.address, request.payload) for _, request in sim.sent]
        self.assertEqual(check_requests(dict(sim.taken), requests, surface.desc_table, 1), [])
        self.assertEqual(sum(len(quads) for quads in sim.taken.values()), 2400)

    def test_raster_cold(self):
        self.run_checked("raster", Setup())

    def test_random_small_window(self):
        self.run_checked("random", Setup(window_runs=2, coalesce_entries=8))

    def test_single_quad_window(self):
        self.run_checked("raster", Setup(window_runs=4, run_quads=1, run_grant=False))


class Region(unittest.TestCase):
    def test_study_region_fits_the_caches(self):
        surface = Surface(64, 32)
        words = set()
        for _, _, info in surface.pairs():
            for plane, surface_index, block in info.pairs:
                words.add((info.slice, plane, meta_index(surface_index, block), block))
        slots = {(slice_index, plane, index) for slice_index, plane, index, _ in words}
        self.assertEqual(len(slots), len(words))
        self.assertEqual(len(words), 2 * 1024)


if __name__ == "__main__":
    unittest.main()
