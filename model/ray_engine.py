# Ray engine reference model

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
KZ = 107922
RK = 96667
INVK = 39797

ENDPOINT, CLUSTER, RAY, PATTERN, REGISTER, CONTROL = 1, 2, 3, 4, 5, 6
PACKET_BEATS = {ENDPOINT: 4, CLUSTER: 3, RAY: 257, PATTERN: 257, REGISTER: 3, CONTROL: 1}
TABLES = ('cs', 'ray0', 'ray1', 'pat_tx', 'pat_rx')

# Fixed delays of the update sequence in core cycles
TICK_REGISTER = 1
ISSUE_DELAY = 4
SWEEP_CYCLES = 128
RESET_SYNC = 2
DRAIN_DELAY = (3, 12)
CLUSTER_HOLD = 20

SET_BEATS = 128


class TimingError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def sat16(value):
    return max(-32767, min(32767, value))


def tick_spacing(iterations):
    return 3 * iterations + 1058


# Arithmetic

def vectoring(x, y, angle, iterations):
    for i in range(iterations):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        x, y, angle = signed(x, 37), signed(y, 37), angle & 0xFFFF
    return x, y, angle


def leg_direction(x, y, z, iterations):
    """Return azimuth (unsigned), elevation (signed) and R of one leg."""
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    else:
        angle = 0
    horizontal, _, azimuth = vectoring(x, y, angle, iterations)
    zk = (z * KZ + (1 << 15)) >> 16
    distance, _, elevation = vectoring(horizontal, zk, 0, iterations)
    return azimuth, signed(elevation, 16), distance


def pattern_position(azimuth, elevation):
    column = ((azimuth + 1024) >> 11) % 32
    u = elevation + 16384
    row = 0 if u < 0 else min(31, (u + 512) >> 10)
    return row, column


def pattern_entry(table, row, column):
    entry = 32 * row + column
    bits = field(table[entry >> 2], 32 * (entry & 3), 32)
    return signed(bits, 16), signed(bits >> 16, 16)


def gain(tx_i, tx_q, rx_i, rx_q, power):
    product_i = tx_i * rx_i - tx_q * rx_q
    product_q = tx_i * rx_q + tx_q * rx_i
    return (sat16((product_i * power + (1 << 29)) >> 30),
            sat16((product_q * power + (1 << 29)) >> 30))


def rotate(gain_i, gain_q, phase, iterations):
    x, y, z = 16 * gain_i, 16 * gain_q, phase
    if (phase >> 14) in (1, 2):
        x, y, z = -x, -y, phase - 0x8000
    z = signed(z, 16)
    for i in range(iterations):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x, y, z = signed(x, 22), signed(y, 22), signed(z, 16)
    return sat16((x * INVK + (1 << 19)) >> 20), sat16((y * INVK + (1 << 19)) >> 20)


def tap_weights(value, fraction):
    late = (value * fraction + 512) >> 10
    return value - late, late


def phase_and_delay(range_tx, range_rx, initial, inverse_wavelength, delay_scale, reference):
    path = (((range_tx + range_rx) * RK + (1 << 17)) >> 18) & ((1 << 35) - 1)
    turns = (path * inverse_wavelength) & 0xFFFFFFFF
    phase = (initial + ((turns + (1 << 15)) >> 16)) & 0xFFFF
    delay = ((path * delay_scale + (1 << 29)) >> 30) & ((1 << 37) - 1)
    d = signed(delay - reference, 38)
    return phase, d >> 10, d & 1023


def trace_ray(center, offset_word, tx, rx, power, pattern_tx, pattern_rx, config, iterations):
    """Follow one ray from its cluster center to its tap contributions."""
    offset = [signed(field(offset_word, 16 * axis, 16), 16) for axis in range(3)]
    initial = field(offset_word, 48, 16)
    point = [signed(center[axis] + 16 * offset[axis], 34) for axis in range(3)]
    leg_tx = [signed(point[axis] - tx[axis], 34) for axis in range(3)]
    leg_rx = [signed(point[axis] - rx[axis], 34) for axis in range(3)]

    tx_azimuth, tx_elevation, range_tx = leg_direction(*leg_tx, iterations)
    rx_azimuth, rx_elevation, range_rx = leg_direction(*leg_rx, iterations)
    inverse_wavelength, delay_scale, reference = config
    phase, k, fraction = phase_and_delay(range_tx, range_rx, initial,
                                         inverse_wavelength, delay_scale, reference)

    tx_row, tx_column = pattern_position(tx_azimuth, tx_elevation)
    rx_row, rx_column = pattern_position(rx_azimuth, rx_elevation)
    tx_i, tx_q = pattern_entry(pattern_tx, tx_row, tx_column)
    rx_i, rx_q = pattern_entry(pattern_rx, rx_row, rx_column)
    gain_i, gain_q = gain(tx_i, tx_q, rx_i, rx_q, power)
    out_i, out_q = rotate(gain_i, gain_q, phase, iterations)
    return {
        'point': point, 'tx_cell': (tx_row, tx_column), 'rx_cell': (rx_row, rx_column),
        'range_tx': range_tx, 'range_rx': range_rx, 'phase': phase, 'k': k,
        'fraction': fraction, 'gain': (gain_i, gain_q), 'out': (out_i, out_q),
    }


# Packet fields

def split_words(value, count, width=32):
    return [field(value, width * i, width) for i in range(count)]


def unpack_cluster(word):
    center = [field(word, 48 * axis, 48) for axis in range(3)]
    velocity = [signed(field(word, 144 + 32 * axis, 32), 32) for axis in range(3)]
    return center, velocity, field(word, 240, 16)


def pack_cluster(center, velocity, power):
    word = 0
    for axis in range(3):
        word |= (center[axis] & ((1 << 48) - 1)) << (48 * axis)
        word |= (velocity[axis] & 0xFFFFFFFF) << (144 + 32 * axis)
    return word | (power & 0xFFFF) << 240


def advance48(position, velocity):
    return (position + velocity) & ((1 << 48) - 1)


def integer_part(position):
    return signed(position >> 16, 32)


class Update:
    def __init__(self, tick, bank, flags, holdover, loaded, endpoints, config, done):
        self.tick = tick
        self.bank = bank
        self.flags = flags
        self.holdover = holdover
        self.loaded = loaded
        self.endpoints = endpoints
        self.config = config
        self.done = done
        self.deferred = {}
        self.closed = False
        self.aborted = False
        self.beats = None
        self.rays = None
        self.taps = None
        self.drain = None
        self.settled = None

    def cluster_read(self, cluster):
        return self.tick + ISSUE_DELAY + 16 * cluster


class Packet:
    def __init__(self, kind, index, table):
        self.kind = kind
        self.index = index
        self.table = table
        self.position = 0
        self.beats = []
        self.reset_seen = False


class RayEngine:
    def __init__(self, iterations=12):
        self.iterations = iterations
        self.cs = [0] * 64
        self.ray = [[0] * 256, [0] * 256]
        self.pattern = [[0] * 256, [0] * 256]
        self.words = dict(zip(TABLES[1:], self.ray + self.pattern))
        self.position = [[0] * 6 for _ in range(4)]
        self.velocity = [[0] * 6 for _ in range(4)]
        self.now = -1000.0
        self.ready_log = [(-1000.0, 100)]
        self.updates = []
        self.open = None
        self.decoder = 'header'
        self.core_reset(-200.0, 32)

    # Time

    def advance(self, time):
        if time < self.now - 1e-6:
            raise TimingError('model time went back from %.1f to %.1f' % (self.now, time))
        if self.open and time >= self.open.done:
            self._close()
        self.now = max(self.now, time)

    def set_ready(self, time, percent):
        self.advance(time)
        self.ready_log.append((time, percent))

    def settle(self, time):
        """Note that every live set has been seen to drain by time."""
        self.advance(time)
        for update in self.updates:
            if update.closed and not update.aborted and update.settled is None:
                update.settled = time
        if self.open:
            raise TimingError('drain finished while an update was in flight')

    def _drain_end(self, start, pessimistic):
        needed = float(SET_BEATS)
        log = self.ready_log
        for i, (begin, percent) in enumerate(log):
            stop = log[i + 1][0] if i + 1 < len(log) else float('inf')
            if stop <= start:
                continue
            begin = max(begin, start)
            if percent >= 100:
                rate = 1.0
            elif percent <= 0:
                rate = 0.0
            else:
                rate = percent / 200.0 if pessimistic else 1.0
            if rate > 0 and begin + needed / rate <= stop:
                return begin + needed / rate
            if rate > 0:
                needed -= (stop - begin) * rate
        return float('inf')

    def drain_times(self):
        """Return (start, end) intervals of every live set, in order."""
        low = high = -1.0
        for update in self.updates:
            if update.aborted:
                continue
            start = (max(update.done + DRAIN_DELAY[0], low), max(update.done + DRAIN_DELAY[1], high))
            end = (self._drain_end(start[0], False), self._drain_end(start[1], True))
            if update.settled is not None:
                end = (min(end[0], update.settled), min(end[1], update.settled))
            update.drain = start + end
            low, high = end
        return self.updates

    # Resets

    def core_reset(self, time, length):
        self.advance(time)
        if self.open:
            self.open.aborted = True
            self.open = None
        for update in self.drain_times():
            if update.aborted or update.settled is not None or update.drain[3] <= time:
                continue
            idle = all(percent == 0 for begin, percent in self._ready_between(update.drain[0], time))
            if update.drain[0] >= time or idle:
                update.aborted = True
            else:
                raise TimingError('core reset at %.1f cuts a set that is draining' % time)
        self.reset_until = time + length + RESET_SYNC
        self.sweep_done = self.reset_until + SWEEP_CYCLES + 2
        self.run = False
        self.reference = [0] * 4
        self.inverse_wavelength = 0
        self.delay_scale = 0
        self.staged_register = None
        self.staged_record = [None] * 4
        self.loaded = [False] * 4
        self.overrun = False
        self.packet_error = False
        self.incomplete = {name: True for name in TABLES}
        self.cluster_written = 0
        self.fill_bank = 0
        self.last_accept = None
        if isinstance(self.decoder, Packet):
            self.decoder.reset_seen = True

    def _ready_between(self, start, stop):
        log = self.ready_log
        for i, (begin, percent) in enumerate(log):
            end = log[i + 1][0] if i + 1 < len(log) else float('inf')
            if end > start and begin < stop:
                yield begin, percent

    def fabric_reset(self, time):
        self.advance(time)
        self.decoder = 'header'

    # Ticks

    def tick(self, time, early=0.0, late=0.0):
        """Apply a tick seen at the pin at time. early and late bound how far the real time can lie from time.

        The pin is registered, so the tick is judged TICK_REGISTER cycles later.
        """
        self.advance(time)
        time += TICK_REGISTER
        if self.open and time >= self.open.done:
            self._close()
        if time < self.sweep_done or not self.run:
            if self.run and time + late + 2 > self.sweep_done - 1 and time - early - 2 < self.sweep_done:
                raise TimingError('tick at %.1f too close to the end of the clear sweep' % time)
            return 'ignored'

        free = True
        if self.last_accept is not None:
            elapsed = time - self.last_accept
            limit = tick_spacing(self.iterations)
            if elapsed - early - 1 >= limit:
                free = True
            elif elapsed + late + 1 < limit:
                free = False
            else:
                raise TimingError('tick %.1f cycles after the last accepted tick' % elapsed)

        previous = [u for u in self.drain_times() if u.bank == self.fill_bank and not u.aborted]
        if previous and free and previous[-1].settled is None:
            end_low, end_high = previous[-1].drain[2:]
            if end_high + 2 < time - early:
                pass
            elif end_low - 2 > time + late:
                free = False
            else:
                raise TimingError('tick at %.1f meets the drain of its set' % time)

        if not free:
            self.overrun = True
            return 'dropped'

        if self.staged_register is not None:
            self.reference, self.inverse_wavelength, self.delay_scale = self.staged_register
            self.staged_register = None
        holdover = []
        for link in range(4):
            record = self.staged_record[link]
            if record is not None:
                self.position[link] = [(signed(v, 32) << 16) & ((1 << 48) - 1) for v in record[:6]]
                self.velocity[link] = [signed(v, 32) for v in record[6:]]
                self.loaded[link] = True
            else:
                self.position[link] = [advance48(p, v) for p, v in
                                       zip(self.position[link], self.velocity[link])]
            holdover.append(record is None)
        self.staged_record = [None] * 4

        endpoints = [[integer_part(p) for p in self.position[link]] for link in range(4)]
        config = [(self.inverse_wavelength, self.delay_scale, self.reference[link]) for link in range(4)]
        update = Update(time, self.fill_bank, (self.overrun, self.packet_error), holdover,
                        list(self.loaded), endpoints, config, time + tick_spacing(self.iterations))
        self.overrun = self.packet_error = False
        self.fill_bank ^= 1
        self.last_accept = time
        self.updates.append(update)
        self.open = update
        return 'accepted'

    # Decoder

    def beat(self, time, last, data):
        self.advance(time)
        if time < self.reset_until:
            raise TimingError('beat decoded at %.1f during a core reset' % time)
        if self.decoder == 'discard':
            if last:
                self.decoder = 'header'
            return
        if self.decoder == 'header':
            self._header(last, data)
            return

        packet = self.decoder
        packet.position += 1
        final = packet.position == PACKET_BEATS[packet.kind] - 1
        if last != final:
            self._error(last)
            return
        if packet.kind in (RAY, PATTERN):
            self._write_table(packet.table, packet.position - 1, data)
        packet.beats.append(data)
        if final:
            self.decoder = 'header'
            self._complete(time, packet)

    def _header(self, last, data):
        kind = data & 0xF
        index = field(data, 8, 8)
        if kind not in PACKET_BEATS:
            self._error(last)
            return
        if kind == CONTROL:
            if not last:
                self._error(last)
                return
            if data >> 16 & 1:
                if any(self.incomplete.values()):
                    self._error(last)
                else:
                    self.run = True
            else:
                self.run = False
            return
        if last:
            self._error(last)
            return
        table = None
        if kind in (RAY, PATTERN):
            if self.run:
                self._error(last)
                return
            table = TABLES[1 + (index & 1)] if kind == RAY else TABLES[3 + (index & 1)]
            self.incomplete[table] = True
        self.decoder = Packet(kind, index, table)

    def _error(self, last):
        self.packet_error = True
        self.decoder = 'header' if last else 'discard'

    def _write_table(self, table, word, data):
        # Table words wait for the last tap write of an update in flight.
        if self.open:
            self._close()
        self.words[table][word] = data

    def _complete(self, time, packet):
        beats = packet.beats
        if packet.kind == ENDPOINT:
            record = []
            for data in beats:
                record += split_words(data, 4)
            self.staged_record[packet.index & 3] = record
        elif packet.kind == CLUSTER:
            self._write_cluster(time, packet.index & 63, beats[0] | beats[1] << 128)
        elif packet.kind == REGISTER:
            reference = split_words(beats[0], 4)
            self.staged_register = (reference, field(beats[1], 0, 32), field(beats[1], 32, 32))
        elif not packet.reset_seen:
            self.incomplete[packet.table] = False

    def _write_cluster(self, time, cluster, word):
        update = self.open
        if update and update.loaded[cluster >> 4]:
            read = update.cluster_read(cluster)
            if time + CLUSTER_HOLD + 8 < read:
                self.cs[cluster] = word
            elif time > read + 24:
                update.deferred[cluster] = word
            else:
                raise TimingError('cluster %d written at %.1f near its read at %.1f'
                                  % (cluster, time, read))
        else:
            self.cs[cluster] = word
        self.cluster_written |= 1 << cluster
        if self.cluster_written == (1 << 64) - 1:
            self.incomplete['cs'] = False

    # Update

    def _close(self):
        update = self.open
        self.open = None
        taps = [[[0] * 64, [0] * 64] for _ in range(4)]
        update.rays = {}
        for link in range(4):
            if not update.loaded[link]:
                continue
            endpoints = update.endpoints[link]
            for cluster in range(16 * link, 16 * link + 16):
                center, velocity, power = unpack_cluster(self.cs[cluster])
                center = [advance48(c, v) for c, v in zip(center, velocity)]
                self.cs[cluster] = update.deferred.get(cluster, pack_cluster(center, velocity, power))
                center_int = [integer_part(c) for c in center]
                for ray in range(16 * cluster, 16 * cluster + 16):
                    table = self.ray[ray >> 9]
                    offset_word = field(table[(ray & 511) >> 1], 64 * (ray & 1), 64)
                    trace = trace_ray(center_int, offset_word, endpoints[:3], endpoints[3:],
                                      power, self.pattern[0], self.pattern[1],
                                      update.config[link], self.iterations)
                    update.rays[ray] = trace
                    for part in range(2):
                        early, late = tap_weights(trace['out'][part], trace['fraction'])
                        for tap, value in ((trace['k'], early), (trace['k'] + 1, late)):
                            if 0 <= tap <= 63:
                                taps[link][part][tap] = signed(taps[link][part][tap] + value, 24)
        update.taps = taps

        overrun, packet_error = update.flags
        update.beats = []
        for link in range(4):
            user = link | update.holdover[link] << 2 | overrun << 3 | packet_error << 4
            for j in range(32):
                data = 0
                for lane, (tap, part) in enumerate(((2 * j, 0), (2 * j, 1), (2 * j + 1, 0), (2 * j + 1, 1))):
                    data |= (taps[link][part][tap] & 0xFFFFFFFF) << (32 * lane)
                update.beats.append((user, int(j == 31), data))
        update.closed = True

    def finish(self):
        if self.open:
            self._close()
        return [u for u in self.updates if not u.aborted]
