# Ray engine model self-test

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ray_engine import (RK, RayEngine, TimingError, gain, leg_direction, pack_cluster, pattern_position,
                        rotate, tick_spacing, trace_ray)

N = 12
TURN = 65536


def cordic_gain(iterations):
    return math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(iterations))


def angle_error(measured, expected):
    return (measured - expected + TURN / 2) % TURN - TURN / 2


def join(values, width=32):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


class Loader:
    """Drive an engine with packets, a beat every three cycles."""

    def __init__(self, engine):
        self.engine = engine
        self.time = 0.0

    def packet(self, kind, index, words, run=0):
        beats = [kind | index << 8 | run << 16] + list(words)
        for i, data in enumerate(beats):
            self.time += 3
            self.engine.beat(self.time, int(i == len(beats) - 1), data)

    def tables(self, rays=(0,) * 256, pattern_tx=(0,) * 256, pattern_rx=(0,) * 256, clusters=None):
        self.packet(3, 0, rays)
        self.packet(3, 1, rays)
        self.packet(4, 0, pattern_tx)
        self.packet(4, 1, pattern_rx)
        for cluster in range(64):
            word = clusters[cluster] if clusters else 0
            self.packet(2, cluster, [word & ((1 << 128) - 1), word >> 128])

    def record(self, link, tx, rx):
        fields = list(tx) + list(rx) + [0] * 6
        self.packet(1, link, [join(fields[4 * i:4 * i + 4]) for i in range(3)])

    def register(self, reference, inverse_wavelength, delay_scale):
        self.packet(5, 0, [join(reference), join([inverse_wavelength, delay_scale])])

    def control(self, run):
        self.packet(6, 0, [], run)

    def tick(self):
        self.time += 20
        outcome = self.engine.tick(self.time)
        self.time += tick_spacing(N) + 200
        self.engine.advance(self.time)
        return outcome


def uniform_pattern(i, q):
    entry = (i & 0xFFFF) | (q & 0xFFFF) << 16
    return [join([entry] * 4)] * 256


class Arithmetic(unittest.TestCase):
    def test_vectoring_against_atan2(self):
        scale = cordic_gain(N) ** 2
        for x, y, z in ((3, 4, 0), (-3, 4, 2), (3, -4, -5), (-3, -4, 12), (4, 3, -1)):
            x, y, z = 1000000 * x, 1000000 * y, 1000000 * z
            azimuth, elevation, distance = leg_direction(x, y, z, N)
            expected_azimuth = math.atan2(y, x) / (2 * math.pi) * TURN
            expected_elevation = math.atan2(z, math.hypot(x, y)) / (2 * math.pi) * TURN
            self.assertLessEqual(abs(angle_error(azimuth, expected_azimuth)), 8)
            self.assertLessEqual(abs(elevation - expected_elevation), 8)
            length = math.sqrt(x * x + y * y + z * z)
            self.assertAlmostEqual(distance / scale / length, 1.0, delta=2e-4)

    def test_range_scaling(self):
        _, _, range_tx = leg_direction(3000000, 4000000, 0, N)
        _, _, range_rx = leg_direction(-600000, 0, 800000, N)
        path = ((range_tx + range_rx) * RK + (1 << 17)) >> 18
        self.assertAlmostEqual(path / 6000000, 1.0, delta=2e-4)

    def test_gain_saturates(self):
        self.assertEqual(gain(-32768, -32768, -32768, -32768, 0x7FFF), (0, 32767))
        self.assertEqual(gain(-32768, -32768, 0x6000, 0x6000, 0x7FFF), (0, -32767))
        self.assertEqual(gain(-32768, 0, -32768, 0, 0xFFFF), (32767, 0))
        self.assertEqual(gain(0x4000, 0, 0x4000, 0, 0x8000), (8192, 0))

    def test_rotation_quadrants(self):
        for phase, expected in ((0, (1000, 0)), (0x4000, (0, 1000)), (0x8000, (-1000, 0)),
                                (0xC000, (0, -1000)), (0x2000, (707, 707))):
            out = rotate(1000, 0, phase, N)
            self.assertLessEqual(abs(out[0] - expected[0]), 3, (phase, out))
            self.assertLessEqual(abs(out[1] - expected[1]), 3, (phase, out))
        out = rotate(32767, 32767, 0, N)
        self.assertEqual(out[0], 32767)
        self.assertLessEqual(abs(out[1] - 32767), 16)

    def test_review_geometry(self):
        tx, rx, point = (0, 0, 480000), (16000000, 0, 24000), (8016000, 1568000, 8000)
        azimuth, elevation, _ = leg_direction(*[p - r for p, r in zip(point, rx)], N)
        self.assertAlmostEqual(azimuth / TURN, 0.4691, delta=0.0002)
        self.assertEqual(pattern_position(azimuth, elevation), (16, 15))
        azimuth, elevation, _ = leg_direction(*[p - t for p, t in zip(point, tx)], N)
        self.assertEqual(pattern_position(azimuth, elevation), (15, 1))

    def test_pattern_poles_and_wrap(self):
        self.assertEqual(pattern_position(*leg_direction(0, 0, 1000000, N)[:2])[0], 31)
        self.assertEqual(pattern_position(*leg_direction(0, 0, -1000000, N)[:2])[0], 0)
        self.assertEqual(pattern_position(0, 16384), (31, 0))
        self.assertEqual(pattern_position(0, -16384), (0, 0))
        self.assertEqual(pattern_position(0, -16385), (0, 0))
        self.assertEqual(pattern_position(0, 15872), (31, 0))
        self.assertEqual(pattern_position(0, 14847), (30, 0))
        self.assertEqual(pattern_position(64511, 0), (16, 31))
        self.assertEqual(pattern_position(64512, 0), (16, 0))

    def test_zero_leg(self):
        azimuth, elevation, distance = leg_direction(0, 0, 0, N)
        self.assertEqual(distance, 0)
        self.assertEqual(azimuth, sum((8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)))


class Engine(unittest.TestCase):
    def setUp(self):
        self.engine = RayEngine(N)
        self.load = Loader(self.engine)

    def one_cluster(self, power=0x8000, pattern=(0x4000, 0)):
        """Link 0 with one live cluster and all rays on its center."""
        clusters = [0] * 64
        clusters[0] = pack_cluster([8016000 << 16, 1568000 << 16, 8000 << 16], [0, 0, 0], power)
        table = uniform_pattern(*pattern)
        self.load.tables(pattern_tx=table, pattern_rx=table, clusters=clusters)
        self.load.record(0, (0, 0, 480000), (16000000, 0, 24000))

    def delay_of_ray_zero(self, inverse_wavelength, delay_scale):
        trace = trace_ray([8016000, 1568000, 8000], 0, [0, 0, 480000], [16000000, 0, 24000],
                          0x8000, uniform_pattern(0x4000, 0), uniform_pattern(0x4000, 0),
                          (inverse_wavelength, delay_scale, 0), N)
        return trace['k'] * 1024 + trace['fraction'], trace['out']

    def run_with_reference(self, k):
        delay, out = self.delay_of_ray_zero(0, 28175472)
        reference = delay - k * 1024 - 512
        self.one_cluster()
        self.load.register([reference, 0, 0, 0], 0, 28175472)
        self.load.control(1)
        self.assertEqual(self.load.tick(), 'accepted')
        update = self.engine.finish()[-1]
        return update, out

    def test_tap_minus_one(self):
        update, out = self.run_with_reference(-1)
        early, late = out[0] - ((out[0] * 512 + 512) >> 10), (out[0] * 512 + 512) >> 10
        taps = update.taps[0][0]
        self.assertEqual(taps[0], 16 * late)
        self.assertTrue(all(v == 0 for v in taps[1:]))
        self.assertNotEqual(early, 0)

    def test_tap_sixty_three(self):
        update, out = self.run_with_reference(63)
        late = (out[0] * 512 + 512) >> 10
        taps = update.taps[0][0]
        self.assertEqual(taps[63], 16 * (out[0] - late))
        self.assertTrue(all(v == 0 for v in taps[:63]))

    def test_saturated_patterns(self):
        self.one_cluster(power=0x7FFF, pattern=(-32768, -32768))
        self.load.register([0] * 4, 0, 0)
        self.load.control(1)
        self.load.tick()
        update = self.engine.finish()[-1]
        gains = {update.rays[ray]['gain'] for ray in range(16)}
        self.assertEqual(gains, {(0, 32767)})

    def test_set_format_and_holdover(self):
        self.one_cluster()
        self.load.control(1)
        self.load.tick()
        self.load.tick()
        first, second = self.engine.finish()
        self.assertEqual(len(first.beats), 128)
        self.assertEqual([b[0] for b in first.beats[::32]], [0x00, 0x05, 0x06, 0x07])
        self.assertEqual([b[1] for b in first.beats].count(1), 4)
        self.assertTrue(all(b[1] == (i % 32 == 31) for i, b in enumerate(first.beats)))
        self.assertEqual([b[0] for b in second.beats[::32]], [0x04, 0x05, 0x06, 0x07])
        self.assertTrue(all(b[2] == 0 for b in first.beats[32:]))

    def test_run_refused_while_incomplete(self):
        self.one_cluster()
        self.load.packet(4, 1, [0] * 10 + [0])
        self.load.control(1)
        self.assertFalse(self.engine.run)
        self.assertTrue(self.engine.incomplete['pat_rx'])
        self.load.packet(4, 1, [0] * 256)
        self.load.control(1)
        self.load.tick()
        update = self.engine.finish()[-1]
        self.assertEqual(update.beats[0][0], 0x10)

    def test_discard_through_tlast(self):
        self.one_cluster()
        self.load.packet(7, 0, [1, 2])
        record = self.engine.staged_record[0]
        self.engine.beat(self.load.time + 3, 0, 0x0105)
        self.engine.beat(self.load.time + 6, 0, 0)
        self.engine.beat(self.load.time + 9, 0, 0)
        self.engine.beat(self.load.time + 12, 0, 0)
        self.load.time += 12
        self.load.record(0, (1, 2, 3), (4, 5, 6))
        self.assertEqual(self.engine.staged_record[0], record)
        self.load.record(0, (1, 2, 3), (4, 5, 6))
        self.assertNotEqual(self.engine.staged_record[0], record)

    def test_tick_spacing(self):
        self.one_cluster()
        self.load.control(1)
        base = self.load.time + 100
        self.assertEqual(self.engine.tick(base), 'accepted')
        self.assertEqual(self.engine.tick(base + tick_spacing(N) - 6), 'dropped')
        self.assertRaises(TimingError, self.engine.tick, base + tick_spacing(N))
        self.assertEqual(self.engine.tick(base + tick_spacing(N) + 6), 'accepted')
        update = self.engine.finish()[-1]
        self.assertEqual(update.beats[0][0], 0x0C)

    def test_cluster_current_and_next(self):
        self.one_cluster()
        self.load.control(1)
        base = self.load.time + 100
        self.engine.tick(base)
        moved = pack_cluster([9000000 << 16, 0, 0], [0, 0, 0], 0x8000)
        for cluster, time in ((15, base + 10), (5, base + 70), (0, base + 300)):
            self.engine.beat(time, 0, cluster << 8 | 2)
            self.engine.beat(time + 3, 0, moved & ((1 << 128) - 1))
            if cluster == 5:
                self.assertRaises(TimingError, self.engine.beat, time + 6, 1, moved >> 128)
            else:
                self.engine.beat(time + 6, 1, moved >> 128)
        self.engine.advance(base + 2000)
        update = self.engine.updates[-1]
        self.assertEqual(update.rays[240]['point'], [9000000, 0, 0])
        self.assertEqual(update.rays[0]['point'], [8016000, 1568000, 8000])
        self.assertEqual(self.engine.cs[0], moved)


if __name__ == '__main__':
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print('%d passed, %d failed' % (result.testsRun - failed, failed))
    sys.exit(1 if failed else 0)
