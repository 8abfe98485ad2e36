"""Bit-exact reference model of Mwanza-CPR at the block level.

The model follows the symbol stream in order. It does not count cycles: the
output of every valid symbol is produced once its block has ended, in input
order, and register writes take effect at the point of the stream where they
are made.
"""

import math

LANES = 4
TILES = 16
BLOCK_LEN = 64

# REGISTER ADDRESSES
ID = 0x000
CTRL = 0x004
STATUS = 0x008
SLICE = 0x00C
WINDOW = 0x010
FILTER = 0x014
TILE_EN = 0x018
LANE_EN = 0x01C
EST = 0x020
DECISION = 0x024
COUNT = 0x028
GRID = 0x040
ROT = 0x080

LOCKED = {SLICE, WINDOW, FILTER, TILE_EN, LANE_EN, EST}
LOCKED.update(GRID + 4 * t for t in range(TILES))
LOCKED.update(ROT + 4 * lane for lane in range(LANES))


# ARITHMETIC

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sat8(value):
    return max(-128, min(127, value))


def round_sat(total):
    return sat8((total + 32) >> 6)


def unpack(word):
    return [signed8(word >> shift) for shift in (0, 8, 16, 24)]


def pack(components):
    word = 0
    for index, value in enumerate(components):
        word |= (value & 0xFF) << (8 * index)
    return word


def phase_rotate(symbol, cos, sin):
    xi, xq, yi, yq = symbol
    return [
        round_sat(xi * cos - xq * sin),
        round_sat(xi * sin + xq * cos),
        round_sat(yi * cos - yq * sin),
        round_sat(yi * sin + yq * cos),
    ]


def jones_rotate(symbol, a, b):
    xi, xq, yi, yq = symbol
    return [
        round_sat(xi * a - yi * b),
        round_sat(xq * a - yq * b),
        round_sat(xi * b + yi * a),
        round_sat(xq * b + yq * a),
    ]


def decide(value, level, qam16):
    if not qam16:
        return level if value >= 0 else -level
    if value >= 2 * level:
        return 3 * level
    if value >= 0:
        return level
    if value >= -2 * level:
        return -level
    return -3 * level


def distance(symbol, level, qam16):
    total = 0
    for value in symbol:
        error = value - decide(value, level, qam16)
        assert -256 <= error <= 255
        total += error * error
    return total >> 6


def quarter_table():
    return [math.floor(64 * math.sin(2 * math.pi * p / 256) + 0.5) for p in range(65)]


QUARTER = quarter_table()


def sine_cosine(estimate):
    angle = ((estimate + 8) >> 4) % 256
    quadrant = angle >> 6
    position = angle & 63
    rising = QUARTER[position]
    falling = QUARTER[64 - position]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def tracking_set(k):
    return {(k + offset) % TILES for offset in (-1, 0, 1, 2)}


# STATE

class Tile:
    def __init__(self):
        self.sums = [0] * LANES
        self.fill = 0
        self.metrics = []

    def restart(self):
        self.sums = [0] * LANES
        self.fill = 0
        self.metrics = []


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: every core register and all state return to reset values."""
        self.run = 0
        self.track = 0
        self.hold = 0
        self.broken_flag = 0
        self.jump_flag = 0
        self.level = 0
        self.qam16 = 0
        self.window_code = 0
        self.shift = 0
        self.tile_en = 0
        self.lane_en = 0
        self.grid = [(0, 0, 0)] * TILES
        self.rot = [(0, 0)] * LANES
        self.acc = 0
        self.jones = (64, 0)
        self.decision = 0
        self.whole_count = 0
        self.broken_count = 0
        self.pending_k = 0
        self.previous_set = set()
        self.tiles = [Tile() for _ in range(TILES)]
        self.latched = (0, 64, 0)
        self.block = None
        self.block_set = set()
        self.block_scored = False
        self.block_hold = False
        self.outputs = []
        self.decisions = []

    # REGISTERS

    @property
    def estimate(self):
        return (self.acc >> 4) & 0xFFF

    def write(self, address, data):
        """A successful register write; the caller applies the busy rule."""
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.run = data & 1
            self.track = (data >> 1) & 1
            self.hold = (data >> 2) & 1
            if not self.run:
                self.previous_set = set()
        elif address == STATUS:
            if data & 2:
                self.broken_flag = 0
            if data & 4:
                self.jump_flag = 0
        elif address == SLICE:
            self.level = data & 0xFF
            self.qam16 = (data >> 8) & 1
        elif address == WINDOW:
            self.window_code = data & 0xF
        elif address == FILTER:
            self.shift = data & 0x7
        elif address == TILE_EN:
            self.tile_en = data & 0xFFFF
        elif address == LANE_EN:
            self.lane_en = data & ((1 << LANES) - 1)
        elif address == EST:
            self.acc = (data & 0xFFF) << 4
            self.pending_k = (data >> 6) & 0xF
        elif GRID <= address < GRID + 4 * TILES:
            tile = (address - GRID) // 4
            self.grid[tile] = (data & 0xFFF, signed8(data >> 16), signed8(data >> 24))
        elif ROT <= address < ROT + 4 * LANES:
            lane = (address - ROT) // 4
            self.rot[lane] = (signed8(data), signed8(data >> 8))
        else:
            raise ValueError(f"no writable register at 0x{address:03x}")

    def read(self, address):
        if address == ID:
            return 0x43505200 | LANES
        if address == CTRL:
            return self.run | (self.track << 1) | (self.hold << 2)
        if address == STATUS:
            return self.broken_flag << 1 | self.jump_flag << 2
        if address == SLICE:
            return self.level | (self.qam16 << 8)
        if address == WINDOW:
            return self.window_code
        if address == FILTER:
            return self.shift
        if address == TILE_EN:
            return self.tile_en
        if address == LANE_EN:
            return self.lane_en
        if address == EST:
            return self.estimate
        if address == DECISION:
            return self.decision
        if address == COUNT:
            return (self.whole_count & 0xFFFF) | ((self.broken_count & 0xFFFF) << 16)
        if GRID <= address < GRID + 4 * TILES:
            angle, cos, sin = self.grid[(address - GRID) // 4]
            return angle | ((cos & 0xFF) << 16) | ((sin & 0xFF) << 24)
        if ROT <= address < ROT + 4 * LANES:
            a, b = self.rot[(address - ROT) // 4]
            return (a & 0xFF) | ((b & 0xFF) << 8)
        raise ValueError(f"no register at 0x{address:03x}")

    # SYMBOL STREAM

    def symbol(self, data, start=False):
        """One valid symbol on the input."""
        if start:
            if self.block is not None:
                self._end_block(whole=False)
            self._start_block()
        if self.block is not None:
            self.block.append(data)
            if len(self.block) == BLOCK_LEN:
                self._end_block(whole=True)
        else:
            self._emit([data])

    def gap(self, cycles=1):
        """Cycles with in_valid low."""
        if cycles > 0 and self.block is not None:
            self._end_block(whole=False)

    def _start_block(self):
        self.block = []
        self.block_scored = bool(self.run)
        self.block_hold = self.block_scored and bool(self.hold)
        if not self.block_scored:
            chosen = set()
        elif self.track:
            chosen = {t for t in tracking_set(self.pending_k) if self.tile_en >> t & 1}
        else:
            chosen = {t for t in range(TILES) if self.tile_en >> t & 1}
        for tile in chosen - self.previous_set:
            self.tiles[tile].restart()
        self.previous_set = chosen
        self.block_set = chosen

    def _end_block(self, whole):
        symbols = self.block
        self.block = None
        if whole:
            self.whole_count += 1
            if not self.block_hold:
                self.pending_k = (self.estimate >> 6) & 0xF
            if self.block_scored:
                self._score(symbols, self.block_hold)
        else:
            self.broken_count += 1
            self.broken_flag = 1
        self.latched = (self.estimate, self.jones[0], self.jones[1])
        self._emit(symbols)

    def _score(self, symbols, held=False):
        window = self.window_code + 1
        lanes = [lane for lane in range(LANES) if self.lane_en >> lane & 1]
        results = []
        for tile in sorted(self.block_set):
            state = self.tiles[tile]
            angle, cos, sin = self.grid[tile]
            rotated = [phase_rotate(unpack(word), cos, sin) for word in symbols]
            metrics = []
            for lane in range(LANES):
                a, b = self.rot[lane]
                metric = 0
                if lane in lanes:
                    for value in rotated:
                        metric = min(65535, metric + distance(jones_rotate(value, a, b), self.level, self.qam16))
                metrics.append(metric)
            state.metrics.append(metrics)
            if state.fill < window:
                state.sums = [s + m for s, m in zip(state.sums, metrics)]
                state.fill += 1
            else:
                old = state.metrics[-1 - window]
                state.sums = [s - o + m for s, o, m in zip(state.sums, old, metrics)]
            del state.metrics[:-window]
            if state.fill == window and lanes:
                best = min(lanes, key=lambda lane: (state.sums[lane], lane))
                results.append((state.sums[best], tile, best))
        if not results:
            self.decisions.append(None)
            return
        total, tile, lane = min(results)
        angle = self.grid[tile][0]
        error = ((angle - self.estimate + 512) % 1024) - 512
        self.decision = (1 << 31) | (tile << 24) | (lane << 20) | total
        if not -128 <= error <= 127:
            self.jump_flag = 1
        if not held:
            self.acc = (self.acc + ((error * 16) >> self.shift)) % 65536
            self.jones = self.rot[lane]
        self.decisions.append((tile, lane, total, self.estimate))

    def _emit(self, symbols):
        estimate, a, b = self.latched
        cos, sin = sine_cosine(estimate)
        for word in symbols:
            rotated = jones_rotate(phase_rotate(unpack(word), cos, sin), a, b)
            self.outputs.append((estimate, pack(rotated)))
