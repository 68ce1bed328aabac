#!/usr/bin/env python3
# Ray engine case generator

import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ray_engine import (CLUSTER, CONTROL, ENDPOINT, PATTERN, RAY, REGISTER, RESET_SYNC, RayEngine,
                        TimingError, advance48, integer_part, pack_cluster, signed, tick_spacing,
                        trace_ray)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FABRIC = 2.5 / 0.9042
DECODE = 7.0
FIFO_DEPTH = 9
METRE = 16000
UPDATE = 1152
DELAY_SCALE = round(2 ** 40 / 39024)

# Keep every trial inside the bench's watchdog of 200,000 core cycles
RUN_TRIALS = 36


def cordic_iterations():
    with open(os.path.join(ROOT, 'rtl', 're_pkg.sv')) as source:
        match = re.search(r'CORDIC_ITERATIONS\s*=\s*(\d+)', source.read())
    return int(match.group(1))


ITERATIONS = cordic_iterations()


# Packets

def header(kind, index=0, run=0):
    return kind | (index & 0xFF) << 8 | run << 16


def join_words(values, width=32):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def framed(kind, index, words):
    beats = [(0, header(kind, index))] + [(0, w) for w in words]
    beats[-1] = (1, beats[-1][1])
    return beats


def record_packet(link, record):
    fields = record[0] + record[1] + record[2] + record[3]
    return framed(ENDPOINT, link, [join_words(fields[4 * i:4 * i + 4]) for i in range(3)])


def cluster_packet(cluster, word):
    return framed(CLUSTER, cluster, [word & ((1 << 128) - 1), word >> 128])


def table_packet(kind, index, words):
    return framed(kind, index, words)


def register_packet(reference, inverse_wavelength, delay_scale):
    return framed(REGISTER, 0, [join_words(reference), join_words([inverse_wavelength, delay_scale, 0, 0])])


def control_packet(run):
    return [(1, header(CONTROL, 0, run))]


# Scenes

def to_units(metres):
    return int(round(metres * METRE))


def distance(a, b):
    return math.sqrt(sum((x - y) ** 2 for x, y in zip(a, b)))


def los_reference(record, taps_before):
    """Link reference that puts the line of sight taps_before taps after tap 0."""
    los = distance(record[0], record[1])
    return max(0, int(round(los * DELAY_SCALE / 2 ** 30)) - taps_before * 1024)


def lobe_pattern(boresight_azimuth, boresight_elevation, sharpness, floor, scale, twist):
    ba, be = 2 * math.pi * boresight_azimuth, 2 * math.pi * boresight_elevation
    bore = (math.cos(be) * math.cos(ba), math.cos(be) * math.sin(ba), math.sin(be))
    words = [0] * 256
    for row in range(32):
        for column in range(32):
            azimuth, elevation = 2 * math.pi * column / 32, 2 * math.pi * (-0.25 + row / 64)
            d = (math.cos(elevation) * math.cos(azimuth), math.cos(elevation) * math.sin(azimuth),
                 math.sin(elevation))
            cosine = sum(p * q for p, q in zip(d, bore))
            amplitude = scale * (floor + (1 - floor) * ((1 + cosine) / 2) ** sharpness)
            angle = 2 * math.pi * twist * (1 - cosine)
            i = max(-32767, min(32767, int(round(amplitude * math.cos(angle) * 32767))))
            q = max(-32767, min(32767, int(round(amplitude * math.sin(angle) * 32767))))
            entry = 32 * row + column
            words[entry >> 2] |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * (entry & 3))
    return words


def grid_pattern(function):
    words = [0] * 256
    for row in range(32):
        for column in range(32):
            i, q = function(row, column)
            entry = 32 * row + column
            words[entry >> 2] |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * (entry & 3))
    return words


def ray_word(offset, phase):
    return join_words([offset[0], offset[1], offset[2], phase], 16)


def set_ray(tables, ray, word):
    table = tables[ray >> 9]
    lane = ray & 1
    mask = ((1 << 64) - 1) << (64 * lane)
    table[(ray & 511) >> 1] = (table[(ray & 511) >> 1] & ~mask) | word << (64 * lane)


class Scene:
    def __init__(self, rng):
        self.rng = rng
        self.rays = [[0] * 256, [0] * 256]
        self.patterns = [[0] * 256, [0] * 256]
        self.clusters = [([0, 0, 0], [0, 0, 0], 0)] * 64
        self.records = [None] * 4
        self.reference = [0] * 4
        self.inverse_wavelength = int(round(2 ** 32 / to_units(0.030)))
        self.delay_scale = DELAY_SCALE

    # Fill functions

    def random_rays(self, spread=25.0, height=4.0, links=range(4)):
        for link in links:
            for ray in range(256 * link, 256 * link + 256):
                offset = [self.rng.randint(-int(spread * 1000), int(spread * 1000)) for _ in range(2)]
                offset.append(self.rng.randint(-int(height * 1000), int(height * 1000)))
                set_ray(self.rays, ray, ray_word(offset, self.rng.getrandbits(16)))

    def place_clusters(self, link, anchor, box, excess=(15.0, 60.0), speed=0.06, power=(0x1800, 0x7000)):
        tx, rx = self.records[link][0], self.records[link][1]
        los = distance(tx, rx) / METRE
        for cluster in range(16 * link, 16 * link + 16):
            while True:
                point = [anchor[a] + self.rng.uniform(-box[a], box[a]) for a in range(3)]
                units = [to_units(p) for p in point]
                extra = (distance(units, tx) + distance(units, rx)) / METRE - los
                if excess[0] <= extra <= excess[1]:
                    break
            velocity = [int(self.rng.uniform(-speed, speed) * METRE * 65536) for _ in range(3)]
            velocity[2] //= 8
            center = [(u << 16) + self.rng.getrandbits(16) for u in units]
            self.clusters[cluster] = (center, velocity, self.rng.randint(*power))

    def set_record(self, link, tx, rx, tx_speed=(0, 0, 0), rx_speed=(0, 0, 0)):
        self.records[link] = ([to_units(v) for v in tx], [to_units(v) for v in rx],
                              [int(v * METRE * 65536) for v in tx_speed],
                              [int(v * METRE * 65536) for v in rx_speed])

    def moved_record(self, link, updates):
        tx, rx, tx_speed, rx_speed = self.records[link]
        return ([p + (updates * v >> 16) for p, v in zip(tx, tx_speed)],
                [p + (updates * v >> 16) for p, v in zip(rx, rx_speed)], tx_speed, rx_speed)

    # Packets

    def cluster_word(self, cluster):
        return pack_cluster(*self.clusters[cluster])

    def table_packets(self):
        return (table_packet(RAY, 0, self.rays[0]) + table_packet(RAY, 1, self.rays[1])
                + table_packet(PATTERN, 0, self.patterns[0]) + table_packet(PATTERN, 1, self.patterns[1]))

    def cluster_packets(self, clusters=range(64)):
        beats = []
        for cluster in clusters:
            beats += cluster_packet(cluster, self.cluster_word(cluster))
        return beats

    def register(self):
        return register_packet(self.reference, self.inverse_wavelength, self.delay_scale)

    def record_packets(self, links=range(4)):
        beats = []
        for link in links:
            if self.records[link] is not None:
                beats += record_packet(link, self.records[link])
        return beats

    # Exact delays of the first update after a load, for choosing references

    def delays(self, link, updates=1):
        tx, rx = self.records[link][0], self.records[link][1]
        config = (self.inverse_wavelength, self.delay_scale, 0)
        result = {}
        for cluster in range(16 * link, 16 * link + 16):
            center, velocity, power = self.clusters[cluster]
            for _ in range(updates):
                center = [advance48(c, v) for c, v in zip(center, velocity)]
            center = [integer_part(c) for c in center]
            for ray in range(16 * cluster, 16 * cluster + 16):
                word = (self.rays[ray >> 9][(ray & 511) >> 1] >> (64 * (ray & 1))) & ((1 << 64) - 1)
                trace = trace_ray(center, word, tx, rx, power, self.patterns[0], self.patterns[1],
                                  config, ITERATIONS)
                result[ray] = trace['k'] * 1024 + trace['fraction']
        return result


def standard_scene(rng):
    scene = Scene(rng)
    scene.random_rays()
    scene.patterns[0] = lobe_pattern(0.05, -0.08, 1.5, 0.12, 0.95, 0.15)
    scene.patterns[1] = lobe_pattern(0.55, 0.02, 1.0, 0.2, 0.9, -0.1)

    # Air to ground
    scene.set_record(0, (-2000.0, 300.0, 3000.0), (1500.0, -400.0, 12.0), (0.52, 0.05, -0.01))
    scene.set_record(1, (600.0, 2100.0, 2200.0), (-1000.0, 1200.0, 25.0), (-0.35, -0.38, 0.0))
    scene.place_clusters(0, (1600.0, -400.0, 15.0), (300.0, 300.0, 15.0))
    scene.place_clusters(1, (-1100.0, 1200.0, 15.0), (300.0, 300.0, 15.0))

    # High-speed rail
    scene.set_record(2, (0.0, 150.0, 30.0), (-400.0, 0.0, 4.0), (0, 0, 0), (0.625, 0, 0))
    scene.set_record(3, (1200.0, -120.0, 35.0), (900.0, 0.0, 4.0), (0, 0, 0), (-0.625, 0, 0))
    scene.place_clusters(2, (-200.0, 60.0, 10.0), (300.0, 200.0, 10.0))
    scene.place_clusters(3, (1050.0, -40.0, 10.0), (300.0, 200.0, 10.0))

    scene.reference = [los_reference(scene.records[link], 12) for link in range(4)]
    return scene


# Bench script with time tracking

class Entry:
    __slots__ = ('accept', 'decode', 'last', 'data', 'sensitive')

    def __init__(self, accept, decode, last, data, sensitive):
        self.accept, self.decode, self.last, self.data, self.sensitive = accept, decode, last, data, sensitive


class Bench:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = RayEngine(ITERATIONS)
        self.lines = ['# Generated by model/gen_cases.py from seed %d, N = %d' % (seed, ITERATIONS)]
        self.time = 0.0
        self.early = 0.0
        self.late = 0.0
        self.queue = []
        self.recent = []
        self.fabric_free = -10.0
        self.fabric_hold = 0.0
        self.outcomes = []

    def emit(self, text):
        self.lines.append(text)

    def note(self, text):
        self.lines.append('# ' + text)

    def _fuzz(self, amount):
        self.early += amount
        self.late += amount

    # Input beats

    def send(self, beats, sensitive=True, words_after=None):
        for i, (last, data) in enumerate(beats):
            accept = max(self.time + FABRIC / 2, self.fabric_free + FABRIC, self.fabric_hold)
            decode = accept + DECODE
            if words_after is not None and i > 0:
                if i >= FIFO_DEPTH:
                    accept = max(accept, words_after + (i - FIFO_DEPTH) * FABRIC)
                decode = max(accept + DECODE, words_after + i)
            self.fabric_free = accept
            marked = sensitive and (i == 0 or last == 1)
            self.queue.append(Entry(accept, decode, last, data, marked))
            self.emit('beat %d %032x' % (last, data))

    def _feed(self, until):
        while self.queue and self.queue[0].decode <= until:
            entry = self.queue.pop(0)
            self.model.beat(entry.decode, entry.last, entry.data)
            self.recent = (self.recent + [entry])[-24:]

    def _event(self, time, window=(14.0, 6.0)):
        """Feed beats decoded before time; no sensitive beat may lie near it."""
        for entry in self.recent + self.queue:
            if entry.sensitive and time - window[0] < entry.decode < time + window[1]:
                raise TimingError('%s: packet decoded at %.1f too close to an event at %.1f'
                                  % (self.name, entry.decode, time))
        self._feed(time)

    # Commands

    def wait(self, cycles):
        cycles = int(math.ceil(cycles))
        if cycles <= 0:
            return
        self.emit('wait %d' % cycles)
        self.time += cycles
        self._feed(self.time)

    def wait_until(self, time):
        self.wait(time - self.time)

    def sync(self, cycles=24):
        self.emit('sync %d' % cycles)
        self.time = max(self.time, self.fabric_free + 1.0) + cycles
        self._fuzz(3.0)
        self._feed(self.time)

    def tick(self, expect=None):
        time = self.time + 1
        self._event(time)
        outcome = self.model.tick(time, self.early, self.late)
        if expect is not None and outcome != expect:
            raise TimingError('%s: tick at %.1f %s, meant to be %s' % (self.name, time, outcome, expect))
        self.emit('tick')
        self.time += 1
        self.outcomes.append(outcome)
        if outcome == 'accepted':
            self.lines.append(self.model.updates[-1])
            self.early = self.late = 0.0
            self.last_tick = time
        return outcome

    def tick_at(self, time, expect=None):
        if self.queue:
            self.sync()
        if self.time + 1 > time:
            raise TimingError('%s: tick wanted at %.1f but the bench is at %.1f' % (self.name, time, self.time))
        self.wait_until(time - 1)
        return self.tick(expect)

    def ready(self, percent, seed=1):
        self.emit('ready %d %d' % (percent, seed))
        self._feed(self.time)
        self.model.set_ready(self.time, percent)

    def flush(self):
        self.emit('flush')
        cut = self.time + FABRIC / 2
        kept = []
        for entry in self.queue:
            if entry.accept <= cut - 2:
                kept.append(entry)
            elif entry.sensitive and entry.accept < cut + 2:
                raise TimingError('%s: flush meets a packet boundary' % self.name)
        self.queue = kept
        self.fabric_free = kept[-1].accept if kept else min(self.fabric_free, cut)
        self.time = cut + 1

    def _reset_start(self, offset_ps):
        return self.time + FABRIC / 2 + offset_ps / 904.2

    def core_reset(self, offset_ps, cycles=32):
        self.emit('core_reset %d %d' % (cycles, offset_ps))
        start = self._reset_start(offset_ps)
        self._event(start, (20.0, 20.0))
        self.model.core_reset(start, cycles)

        # Beats wait in the FIFO or at the input until the core side leaves reset.
        resume = start + cycles + RESET_SYNC + 2
        waiting = [e for e in self.queue if e.accept >= start + 4]
        if waiting:
            shift = max(0.0, resume + 3 * FABRIC - waiting[0].accept)
            for entry in waiting:
                entry.accept += shift
                entry.decode += shift
        for i, entry in enumerate(self.queue):
            entry.decode = max(entry.decode, resume + i)
        if self.queue:
            self.fabric_free = max(self.fabric_free, self.queue[-1].accept)
        self.fabric_hold = resume + 3 * FABRIC
        self.time = start + cycles + 1
        self._fuzz(3.0)

    def _drop_fifo(self, until):
        self._event(until, (10.0, 10.0))
        self.queue = []

    def fabric_reset(self, offset_ps, cycles=8):
        self.emit('fabric_reset %d %d' % (cycles, offset_ps))
        start = self._reset_start(offset_ps)
        self._drop_fifo(start + 8)
        self.model.fabric_reset(start + 8)
        self.time = start + cycles * FABRIC + 1
        self.fabric_hold = self.time + 7 * FABRIC
        self._fuzz(6.0)

    def both_reset(self, offset_ps, cycles=32):
        self.emit('both_reset %d %d' % (cycles, offset_ps))
        start = self._reset_start(offset_ps)
        self._drop_fifo(start)
        self.model.core_reset(start, cycles)
        self.model.fabric_reset(start + 1)
        self.time = start + max(cycles, max(8, cycles // 2) * FABRIC) + 1
        self.fabric_hold = self.time + 7 * FABRIC
        self._fuzz(6.0)

    def drain(self):
        self.model.advance(self.time)
        live = [u for u in self.model.drain_times() if not u.aborted and u.settled is None]
        if live:
            end_low = max(u.drain[2] for u in live)
            end_high = max(u.drain[3] for u in live)
            if end_high == float('inf'):
                raise TimingError('%s: drain would never finish' % self.name)
        else:
            end_low = end_high = self.time
        limit = int(end_high - self.time) + 400
        self.emit('drain %d' % max(limit, 100))
        if end_low > self.time:
            self.late += end_high - end_low
            self.time = end_low
            self._feed(self.time)
        self.model.settle(self.time)

    def figure(self, name):
        self.emit('figure %s' % name)

    def end(self):
        self._feed(float('inf'))
        self.emit('end')
        self.model.finish()

    def write(self):
        path = os.path.join(OUT_DIR, self.name + '.case')
        sets = 0
        with open(path, 'w') as out:
            for line in self.lines:
                if isinstance(line, str):
                    out.write(line + '\n')
                elif not line.aborted:
                    sets += 1
                    for user, last, data in line.beats:
                        out.write('expect %02x %d %032x\n' % (user, last, data))
        return sets

    # Common sequences

    def load(self, scene, links=range(4), run=True):
        self.send(scene.table_packets(), sensitive=False)
        self.send(scene.cluster_packets(), sensitive=False)
        self.send(scene.register())
        self.send(scene.record_packets(links))
        if run:
            self.send(control_packet(1))
        self.sync()

    def run(self, value):
        self.send(control_packet(value))
        self.sync()


# Cases

def case_workload():
    bench = Bench('workload', 101)
    scene = standard_scene(bench.rng)
    bench.ready(100, 1)
    bench.wait(200)

    bench.note('load tables, clusters, register and records')
    bench.load(scene)

    bench.note('six updates with fresh records')
    start = bench.time + 10
    for update in range(6):
        bench.tick_at(start + update * UPDATE, 'accepted')
        if update < 5:
            for link in range(4):
                bench.send(record_packet(link, scene.moved_record(link, update + 1)))
            bench.sync()
    bench.drain()
    bench.figure('update_cycles')
    bench.end()
    return bench


def case_backpressure():
    bench = Bench('backpressure', 202)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene)

    bench.note('random back-pressure')
    bench.ready(60, 9173)
    start = bench.time + 10
    for update in range(4):
        bench.tick_at(start + update * UPDATE, 'accepted')
        if update == 1:
            bench.send(record_packet(2, scene.moved_record(2, 2)))
    bench.drain()

    bench.note('long stall drops one tick')
    bench.ready(0, 1)
    start = bench.time + 10
    bench.tick_at(start, 'accepted')
    bench.tick_at(start + UPDATE, 'accepted')
    bench.tick_at(start + 2 * UPDATE, 'dropped')
    bench.wait(500)
    bench.ready(100, 1)
    bench.tick_at(start + 3 * UPDATE, 'accepted')
    bench.drain()
    bench.end()
    return bench


def case_config_running():
    bench = Bench('config_running', 303)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene)
    start = bench.time + 10
    bench.tick_at(start, 'accepted')

    bench.note('register and records staged while running')
    bench.wait(100)
    scene.inverse_wavelength = (1 << 32) - int(round(2 ** 32 / to_units(0.0857)))
    scene.reference = [r + 3 * 1024 for r in scene.reference]
    bench.send(scene.register())
    for link in (0, 2):
        bench.send(record_packet(link, scene.moved_record(link, 3)))
    bench.sync()
    bench.tick_at(start + UPDATE, 'accepted')

    bench.note('clusters 63 and 40 before their reads, 0 and 20 after')
    tick = bench.last_tick
    center, velocity, power = scene.clusters[63]
    scene.clusters[63] = ([c + (12 * METRE << 16) for c in center[:2]] + [center[2]], velocity, 0x7FFF)
    bench.send(cluster_packet(63, scene.cluster_word(63)))
    bench.wait_until(tick + 250)
    center, velocity, power = scene.clusters[0]
    scene.clusters[0] = (center, [v * 8 for v in velocity], 0x7FFF)
    bench.send(cluster_packet(0, scene.cluster_word(0)))
    bench.wait_until(tick + 420)
    for cluster in (20, 40):
        center, velocity, power = scene.clusters[cluster]
        scene.clusters[cluster] = ([c + (9 * METRE << 16) for c in center], velocity, power // 2)
        bench.send(cluster_packet(cluster, scene.cluster_word(cluster)))
    bench.tick_at(start + 2 * UPDATE, 'accepted')

    bench.note('pattern with run set is dropped, the record behind it is on time')
    scene.patterns[0] = lobe_pattern(0.3, 0.0, 2.0, 0.05, 0.9, 0.3)
    bench.send(table_packet(PATTERN, 0, scene.patterns[0]), sensitive=False)
    bench.send(record_packet(2, scene.moved_record(2, 9)))
    bench.tick_at(start + 3 * UPDATE, 'accepted')
    bench.tick_at(start + 4 * UPDATE, 'accepted')
    bench.drain()
    bench.end()
    return bench


def case_tick_sweep():
    bench = Bench('tick_sweep', 404)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene)
    bench.tick_at(bench.time + 10, 'accepted')

    bench.note('link 1 reference and link 3 endpoint change at the second tick')
    bench.wait(100)
    scene.reference[1] += 7 * 1024 + 300
    bench.send(scene.register())
    bench.send(record_packet(3, scene.moved_record(3, 40)))
    bench.tick_at(bench.last_tick + 1110, 'accepted')

    threshold = 3 * ITERATIONS + 1058
    for spacing in (1020, 1040, 1060, 1080, threshold - 2):
        bench.note('spacing %d' % spacing)
        bench.tick_at(bench.last_tick + spacing, 'dropped')
        bench.tick_at(bench.time + spacing, 'accepted')
    bench.note('spacing %d, just above the least that is accepted' % (threshold + 2))
    bench.tick_at(bench.last_tick + threshold + 2, 'accepted')
    bench.note('spacing 1100')
    bench.tick_at(bench.last_tick + 1100, 'accepted')
    bench.tick_at(bench.last_tick + 1100, 'accepted')
    bench.drain()
    bench.end()
    return bench


def target_packets(scene, target):
    if target == 'clusters':
        return scene.cluster_packets()
    if target.startswith('ray'):
        return table_packet(RAY, int(target[-1]), scene.rays[int(target[-1])])
    index = int(target == 'pat_rx')
    return table_packet(PATTERN, index, scene.patterns[index])


def case_core_reset():
    bench = Bench('core_reset', 505)
    scene = standard_scene(bench.rng)
    bench.wait(200)

    targets = ('ray0', 'ray1', 'pat_tx', 'pat_rx', 'clusters')
    offsets = list(range(0, 2500, 100))
    for group, target in enumerate(targets):
        bench.note('five core resets while %s streams' % target)
        if group:
            bench.run(0)
            scene.random_rays(links=[group - 1])
            scene.reference[group - 1] += 2048

        # Stream the target first so that the rest of the reload follows the last reset.
        # Send the target in pieces, each cut by a reset a few beats before its end, so that
        # the stall after a reset cannot move the next reset out of the target.
        stream = target_packets(scene, target)
        for other in targets:
            if other != target:
                stream += target_packets(scene, other)
        places = (20, 50, 80, 110, 140) if target == 'clusters' else (20, 60, 100, 140, 180)
        sent = 0
        for i, place in enumerate(places):
            piece = stream[sent:place + 12]
            sent = place + 12
            bench.send(piece, sensitive=False)
            bench.wait((len(piece) - 4) * FABRIC)
            bench.core_reset(offsets[5 * group + i])
            if group == 0 and i == 1:
                bench.note('tick right after the reset is ignored')
                bench.tick('ignored')
            bench.sync()
        bench.send(stream[sent:], sensitive=False)
        bench.send(scene.register())
        bench.send(scene.record_packets())

        bench.note('reload %s, run and check one set' % target)
        bench.send(target_packets(scene, target), sensitive=False)
        bench.run(1)
        bench.tick_at(bench.time + 10, 'accepted')
        bench.drain()

    bench.note('core reset while a set is held by back-pressure')
    bench.ready(0, 1)
    bench.tick_at(bench.time + 10, 'accepted')
    bench.wait(tick_spacing(ITERATIONS) + 150)
    bench.core_reset(1250)
    bench.ready(100, 1)
    bench.load(scene)
    bench.tick_at(bench.time + 10, 'accepted')
    bench.drain()
    bench.end()
    return bench


def case_fabric_reset():
    bench = Bench('fabric_reset', 606)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene, run=False)

    for step, offset in enumerate(range(0, 2500, 500)):
        bench.note('fabric reset at word 100 of a pattern, offset %d ps' % offset)
        scene.patterns[0] = lobe_pattern(0.05 + 0.1 * step, -0.08, 1.5, 0.12, 0.95, 0.15 + 0.05 * step)
        bench.send(table_packet(PATTERN, 0, scene.patterns[0]), sensitive=False)
        bench.wait_until(bench.queue[101].accept)
        bench.flush()
        bench.fabric_reset(offset)
        bench.run(1)
        assert not bench.model.run

        bench.note('fabric reset at word 2 of a register packet')
        scene.reference = [r + 1024 for r in scene.reference]
        bench.send(scene.register(), sensitive=False)
        bench.wait_until(bench.queue[1].accept + 1)
        bench.flush()
        bench.fabric_reset(offset)
        bench.run(1)
        assert not bench.model.run

        bench.note('reload, run and check the set')
        bench.load(scene)
        bench.tick_at(bench.time + 10, 'accepted')
        bench.drain()
        bench.run(0)
    bench.end()
    return bench


def case_both_resets():
    bench = Bench('both_resets', 707)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene)
    bench.tick_at(bench.time + 10, 'accepted')
    bench.drain()

    for offset, place in ((0, 'update'), (800, 'stream'), (1600, 'update'), (2400, 'stream')):
        if place == 'update':
            bench.note('both resets mid-update, offset %d ps' % offset)
            bench.tick_at(bench.time + 10, 'accepted')
            bench.wait(500)
        else:
            bench.note('both resets mid-stream, offset %d ps' % offset)
            bench.run(0)
            scene.random_rays(links=[offset // 800])
            bench.send(scene.table_packets(), sensitive=False)
            bench.wait(1500)
        bench.flush()
        bench.both_reset(offset)
        scene.reference = [r + 512 for r in scene.reference]
        bench.load(scene)
        bench.tick_at(bench.time + 10, 'accepted')
        bench.drain()
    bench.end()
    return bench


def edge_reference(delays, wanted):
    """Link reference that puts rays on every tap in wanted."""
    for d in sorted(delays.values()):
        for k in wanted:
            reference = d - k * 1024 - 512
            hits = {(value - reference) >> 10 for value in delays.values()}
            if 0 <= reference < 1 << 32 and set(wanted) <= hits:
                return reference
    raise ValueError('no reference reaches taps %s' % (wanted,))


def saturation_scene(rng):
    scene = Scene(rng)
    scene.random_rays(spread=15.0, height=3.0)
    scene.patterns[0] = grid_pattern(lambda row, column: (-32768, -32768))
    scene.patterns[1] = grid_pattern(
        lambda row, column: (-32768, -32768) if column < 8 or column >= 24 else (0x6000, 0x6000))
    for link in range(4):
        lane = 400.0 * link
        scene.set_record(link, (0.0, lane, 30.0), (500.0, lane, 2.0))
        if link < 2:
            scene.place_clusters(link, (600.0, lane, 5.0), (30.0, 20.0, 3.0), (0.0, 400.0), 0.0,
                                 (0x7FFF, 0x7FFF))
        else:
            scene.place_clusters(link, (300.0, lane, 5.0), (120.0, 20.0, 3.0), (0.0, 400.0), 0.0,
                                 (0x7FFF, 0x7FFF))
    delays = [scene.delays(link) for link in range(4)]
    scene.reference[0] = edge_reference(delays[0], (-1, 0))
    scene.reference[1] = edge_reference(delays[1], (62, 63, 64))
    scene.reference[2] = min(delays[2].values()) - 4 * 1024
    scene.reference[3] = 0xFFFFFFFF
    return scene


def review_scene(rng, base):
    scene = Scene(rng)
    scene.rays = [list(t) for t in base.rays]
    scene.clusters = list(base.clusters)
    scene.records = list(base.records)
    scene.patterns[0] = lobe_pattern(0.05, -0.08, 1.5, 0.12, 0.95, 0.15)
    scene.patterns[1] = grid_pattern(lambda row, column: (0x5A82, 0x5A82) if (row, column) == (16, 15) else (0, 0))
    scene.records[0] = ([0, 0, 480000], [16000000, 0, 24000], [0, 0, 0], [0, 0, 0])
    scene.clusters[0] = ([8016000 << 16, 1568000 << 16, 8000 << 16], [0, 0, 0], 0x6000)
    for ray in range(16):
        set_ray(scene.rays, ray, ray_word((0, 0, 0), rng.getrandbits(16)))
    scene.reference = list(base.reference)
    scene.reference[0] = scene.delays(0)[0] - 20 * 1024
    return scene


def extremes_scene(rng):
    scene = standard_scene(rng)
    scene.patterns[0] = grid_pattern(lambda r, c: (1000 * (r - 16) + 37 * c + 300, -800 * (c - 16) + 29 * r))
    scene.patterns[1] = grid_pattern(lambda r, c: (900 * (c - 16) - 41 * r + 100, 1100 * (r - 16) + 23 * c))
    scene.inverse_wavelength = (1 << 32) - int(round(2 ** 32 / to_units(0.030)))

    # Poles and zero legs on link 0
    tx, rx = [1000.0, 1000.0, 30.0], [1300.0, 900.0, 2.0]
    scene.set_record(0, tx, rx)
    tx_units, rx_units = scene.records[0][0], scene.records[0][1]
    spots = [(tx_units, 200.0), (tx_units, -25.0), (rx_units, 150.0), (rx_units, -40.0),
             (tx_units, 0.0), (rx_units, 0.0)]
    for cluster, (base, height) in enumerate(spots):
        center = [base[0] << 16, base[1] << 16, (base[2] + to_units(height)) << 16]
        scene.clusters[cluster] = (center, [0, 0, 0], 0x8000)
        for ray in range(16 * cluster, 16 * cluster + 16):
            lift = 0 if height == 0.0 else rng.randint(0, 9000) * (1 if height > 0 else -1)
            set_ray(scene.rays, ray, ray_word((0, 0, lift), rng.getrandbits(16)))
    scene.reference[0] = los_reference(scene.records[0], 30)

    # Maximum coordinates on link 1
    top, bottom = 0x7FFFFFFF, -0x80000000
    scene.records[1] = ([top, top, top], [bottom, bottom, bottom],
                        [0x7FFFFFFF, -0x80000000, 0], [-0x80000000, 0x7FFFFFFF, 0x7FFFFFFF])
    for cluster in range(16, 32):
        pick = cluster % 4
        if pick == 0:
            center = [(top << 16) | 0xFFFF, (top << 16) | 0xFFFF, (bottom << 16) & ((1 << 48) - 1)]
            velocity = [0x7FFFFFFF, 0x10000, -0x80000000]
        elif pick == 1:
            center = [(bottom << 16) & ((1 << 48) - 1)] * 3
            velocity = [-0x80000000, -0x80000000, -1]
        else:
            center = [rng.getrandbits(48) for _ in range(3)]
            velocity = [signed(rng.getrandbits(32), 32) for _ in range(3)]
        scene.clusters[cluster] = (center, velocity, 0xFFFF)
        for ray in range(16 * cluster, 16 * cluster + 16):
            offset = [rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(3)]
            set_ray(scene.rays, ray, ray_word(offset, rng.getrandbits(16)))
    delays = scene.delays(1)
    scene.reference[1] = max(0, min(0xFFFFFFFF, sorted(delays.values())[128] - 32 * 1024))

    # Tap edges on links 2 and 3
    delays = [scene.delays(link) for link in (2, 3)]
    scene.reference[2] = edge_reference(delays[0], (-1, 0))
    scene.reference[3] = edge_reference(delays[1], (62, 63, 64))
    return scene


def tap_hits(update, link):
    return {update.rays[ray]['k'] for ray in range(256 * link, 256 * link + 256)}


def case_extremes():
    bench = Bench('extremes', 808)
    bench.wait(200)

    bench.note('saturated patterns, tap edges and large negative k')
    saturation = saturation_scene(bench.rng)
    bench.load(saturation)
    bench.tick_at(bench.time + 10, 'accepted')
    first = bench.model.updates[-1]
    bench.drain()

    bench.note('one-point RX pattern with the review geometry')
    bench.run(0)
    review = review_scene(bench.rng, standard_scene(bench.rng))
    bench.load(review)
    bench.tick_at(bench.time + 10, 'accepted')
    second = bench.model.updates[-1]
    bench.drain()

    bench.note('poles, zero legs, maximum coordinates and tap edges')
    bench.run(0)
    extremes = extremes_scene(bench.rng)
    bench.load(extremes)
    bench.tick_at(bench.time + 10, 'accepted')
    third = bench.model.updates[-1]
    bench.tick_at(bench.last_tick + UPDATE, 'accepted')
    bench.drain()
    bench.end()

    # Check that the scenes reach what they are meant to
    gains = {first.rays[r]['gain'] for r in range(1024)}
    assert (0, 32767) in gains and (0, -32767) in gains, gains
    assert {-1, 0} <= tap_hits(first, 0) and {62, 63, 64} <= tap_hits(first, 1)
    assert max(tap_hits(first, 3)) < -1000000
    ray = second.rays[0]
    assert ray['rx_cell'] == (16, 15) and ray['tx_cell'] == (15, 1), ray
    assert any(v for part in second.taps[0] for v in part)
    cells = [third.rays[16 * c]['tx_cell'][0] for c in (0, 1)] + [third.rays[16 * c]['rx_cell'][0] for c in (2, 3)]
    assert cells == [31, 0, 31, 0], cells
    assert third.rays[64]['range_tx'] == 0 and third.rays[80]['range_rx'] == 0
    assert {-1, 0} <= tap_hits(third, 2) and {62, 63, 64} <= tap_hits(third, 3)
    return bench


def case_partial_links():
    bench = Bench('partial_links', 909)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene, links=range(3))
    start = bench.time + 10
    bench.tick_at(start, 'accepted')
    bench.send(record_packet(1, scene.moved_record(1, 2)))
    bench.tick_at(start + UPDATE, 'accepted')
    bench.tick_at(start + 2 * UPDATE, 'accepted')
    bench.drain()
    bench.end()
    return bench


def case_run_control():
    bench = Bench('run_control', 1010)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene, run=False)
    bench.run(1)
    start = bench.time + 10
    bench.tick_at(start, 'accepted')
    bench.tick_at(start + UPDATE, 'accepted')

    bench.note('clear run mid-update, pattern waits for the last tap write')
    tick = bench.last_tick
    bench.wait_until(tick + 300)
    scene.patterns[1] = lobe_pattern(0.8, 0.1, 3.0, 0.05, 0.99, 0.4)
    bench.send(control_packet(0))
    bench.send(table_packet(PATTERN, 1, scene.patterns[1]), sensitive=False,
               words_after=tick + tick_spacing(ITERATIONS) + 2)
    bench.wait_until(tick + 1300)
    bench.note('tick with run clear is ignored')
    bench.tick('ignored')
    bench.sync()
    bench.run(1)
    bench.tick_at(bench.time + 10, 'accepted')
    bench.drain()
    bench.end()
    return bench


def case_packet_errors():
    bench = Bench('packet_errors', 1111)
    scene = standard_scene(bench.rng)
    bench.wait(200)
    bench.load(scene, run=False)

    bench.note('unknown types')
    bench.send([(1, header(7, 3))])
    bench.send([(0, header(0)), (0, 0x1234), (1, 0x5678)])

    bench.note('record with an early tlast is discarded')
    bench.send(record_packet(0, scene.moved_record(0, 1)))
    bad = record_packet(0, scene.moved_record(0, 50))
    bench.send(bad[:2] + [(1, bad[2][1])])

    bench.note('register without tlast swallows the record behind it')
    bench.send(record_packet(1, scene.moved_record(1, 1)))
    bad = register_packet([0] * 4, 1, 2)
    bench.send(bad[:2] + [(0, bad[2][1])])
    bench.send(record_packet(1, scene.moved_record(1, 60)))

    bench.note('cut RX pattern refuses run')
    cut = table_packet(PATTERN, 1, [0x11111111] * 256)
    bench.send(cut[:50] + [(1, cut[50][1])], sensitive=False)
    bench.run(1)
    assert not bench.model.run

    bench.note('reload and check the set')
    bench.send(table_packet(PATTERN, 1, scene.patterns[1]), sensitive=False)
    bench.send(record_packet(2, scene.moved_record(2, 1)))
    bench.run(1)
    bench.tick_at(bench.time + 10, 'accepted')
    bench.tick_at(bench.last_tick + UPDATE, 'accepted')
    bench.drain()
    bench.end()
    return bench


def case_unloaded_link():
    bench = Bench('unloaded_link', 1212)
    scene = standard_scene(bench.rng)
    scene.records[3] = scene.records[2]
    scene.place_clusters(3, (-200.0, 60.0, 10.0), (300.0, 200.0, 10.0))
    scene.reference[3] = los_reference(scene.records[3], 12)
    bench.wait(200)

    bench.note('load all four links and run one set')
    bench.load(scene)
    bench.tick_at(bench.time + 10, 'accepted')
    first = bench.model.updates[-1]
    bench.drain()

    # Links 2 and 3 share one geometry, so rays of link 3 that ran on its old
    # endpoints with any center of link 2 would land inside the 64 taps.
    bench.note('core reset, reload and give records to links 0 to 2 only')
    bench.core_reset(1250)
    bench.load(scene, links=range(3))
    bench.tick_at(bench.time + 10, 'accepted')
    second = bench.model.updates[-1]

    bench.note('link 3 takes a record, its clusters advance once')
    bench.send(record_packet(3, scene.moved_record(3, 1)))
    bench.tick_at(bench.last_tick + UPDATE, 'accepted')
    third = bench.model.updates[-1]
    bench.drain()
    bench.end()

    # Check that link 3 reaches the taps whenever it is loaded
    assert any(v for part in first.taps[3] for v in part)
    assert second.holdover == [False, False, False, True], second.holdover
    assert not any(v for part in second.taps[3] for v in part)
    assert any(v for part in third.taps[3] for v in part)
    return bench


def case_run_after_clusters():
    bench = Bench('run_after_clusters', 1313)
    scene = standard_scene(bench.rng)
    bench.wait(200)

    # The control header reaches the decoder 2 or 3 core cycles after the last
    # word of cluster 63, depending on the phase of its fabric edge. Step the
    # pause by 7 cycles, no whole number of fabric periods, so that the trials
    # see both.
    for trial in range(RUN_TRIALS):
        bench.note('trial %d, reload with the clusters last and run on the next beat' % trial)
        bench.wait(40 + 7 * trial)
        offset = 300 * trial % 2500
        if trial % 2 == 0:
            bench.both_reset(offset)
        else:
            bench.core_reset(offset)

        # Reload every table, clusters last, then run with no gap
        scene.reference = [r + 256 for r in scene.reference]
        bench.send(scene.table_packets(), sensitive=False)
        bench.send(scene.register())
        bench.send(scene.record_packets())
        bench.send(scene.cluster_packets(), sensitive=False)
        bench.send(control_packet(1))

        # Tick about 200 cycles after the control beat
        bench.sync()
        bench.tick_at(bench.time + 176, 'accepted')
        bench.drain()
    bench.end()
    return bench


CASES = (case_workload, case_backpressure, case_config_running, case_tick_sweep, case_core_reset,
         case_fabric_reset, case_both_resets, case_extremes, case_partial_links, case_run_control,
         case_packet_errors, case_unloaded_link, case_run_after_clusters)


OUT_DIR = os.path.join(ROOT, 'tests', 'cases')


def main():
    global OUT_DIR
    if len(sys.argv) == 3 and sys.argv[1] == '--out':
        OUT_DIR = sys.argv[2]
    os.makedirs(OUT_DIR, exist_ok=True)
    print('N = %d' % ITERATIONS)
    total = 0
    for make in CASES:
        bench = make()
        sets = bench.write()
        counts = {name: bench.outcomes.count(name) for name in ('accepted', 'dropped', 'ignored')}
        print('%-15s %6d cycles, %d sets, ticks %d accepted %d dropped %d ignored'
              % (bench.name, bench.time, sets, counts['accepted'], counts['dropped'], counts['ignored']))
        total += bench.time
    print('total %d cycles' % total)


if __name__ == '__main__':
    main()
