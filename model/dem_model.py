# CONSTANTS

SECTORS = 64
BINS = 32
BANKS = 4
ADDRESSES = 512
SECTORS_PER_BANK = 16

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20)
RANGE_SCALE = 39797
FILL_RECIPROCAL = {2: 32768, 3: 21845, 4: 16384, 5: 13107,
                   6: 10923, 7: 9362, 8: 8192, 9: 7282}
KEY_RECIPROCAL = tuple(-(-(1 << 31) // (2 * b + 1)) for b in range(BINS))
MAX_FILL_SPAN = 9

LABEL_UNKNOWN = 0
LABEL_OBSERVED = 1
LABEL_FILLED = 2
LABEL_OCCLUDED = 3

MAP_LATENCY = 27
QUEUE_DELAY = 15
STATUS_DELAY = 2
CLEAR_CYCLES = 512
MIN_RESET_CYCLES = 4

IDENTITY_ROTATION = (0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000)

REG_ROTATION = 0x00
REG_TRANSLATION = 0x09
REG_HEIGHT = 0x0C
REG_TILT = 0x0D
REG_THRESHOLD = 0x0E
REGISTER_COUNT = 15

BIT_START = 48
BIT_END = 49
BIT_CONFIG = 50
BIT_RANGE_VALID = 51


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# BEAT ENCODING

def point_beat(x, y, z, start=False, end=False, range_valid=True):
    word = (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32
    word |= int(start) << BIT_START | int(end) << BIT_END
    word |= int(range_valid) << BIT_RANGE_VALID
    return word


def config_beat(index, value, framing=0, spare=0):
    """Spare fills bits 39:32 and 51, which the block does not read."""
    word = (value & 0xFFFFFFFF) | (spare & 0xFF) << 32 | (index & 0xFF) << 40
    word |= (framing & 3) << BIT_START | 1 << BIT_CONFIG
    word |= (spare >> 8 & 1) << BIT_RANGE_VALID
    return word


# CONFIGURATION REGISTERS

def default_registers():
    registers = list(IDENTITY_ROTATION) + [0, 0, 0]
    registers += [0, 0, 1]
    return registers


def decode_config(index, value, framing):
    """Return the stored field of a configuration word, or None when rejected."""
    if framing:
        return None
    if index > REG_THRESHOLD:
        return None
    value &= 0xFFFFFFFF
    if index < REG_HEIGHT:
        field = to_signed(value, 16)
        if (value >> 16) != (0xFFFF if field < 0 else 0):
            return None
        return field
    if index == REG_HEIGHT:
        field = to_signed(value, 12)
        if (value >> 12) != (0xFFFFF if field < 0 else 0):
            return None
        return field
    if index == REG_TILT:
        if value >> 12:
            return None
        return value
    if value >> 8 or value == 0:
        return None
    return value


# PROJECTION

def rotate(point, rotation, translation):
    x, y, z = point
    result = []
    for row in range(3):
        r0, r1, r2 = rotation[3 * row:3 * row + 3]
        product = r0 * x + r1 * y + r2 * z
        result.append(((product + 8192) >> 14) + translation[row])
    return tuple(result)


def cordic(x, y):
    xc = x << 4
    yc = y << 4
    zc = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if yc >= 0:
            xc, yc, zc = xc + (yc >> i), yc - (xc >> i), zc + angle
        else:
            xc, yc, zc = xc - (yc >> i), yc + (xc >> i), zc - angle
        assert -(1 << 19) <= xc < (1 << 19) and -(1 << 19) <= yc < (1 << 19)
    return xc, zc


def project(point, rotation, translation):
    """Sector, bin and height of a camera-frame point, or None when dropped."""
    x, y, z = rotate(point, rotation, translation)
    height = z >> 2
    if height < -2048 or height > 2047:
        return None
    if x <= 0 or x >= 8192 or y >= 8192 or y <= -8192:
        return None
    xc, zc = cordic(x, y)
    sector = min(max((zc + 16384) >> 9, 0), SECTORS - 1)
    ground_range = (xc * RANGE_SCALE) >> 20
    if ground_range >= 8192:
        return None
    return sector, ground_range >> 8, height


def cell_address(sector, bin_index):
    return sector // SECTORS_PER_BANK, 32 * (sector % SECTORS_PER_BANK) + bin_index


# ACCUMULATION

EMPTY_WORD = (0, 0, 0)


def merge(word, height):
    high, low, count = word
    if count == 0:
        return (height, height, 1)
    return (max(high, height), min(low, height), min(count + 1, 255))


# SWEEP

def slope_key(difference, bin_index):
    magnitude = (abs(difference) * KEY_RECIPROCAL[bin_index]) >> 19
    return -magnitude if difference < 0 else magnitude


def fill_height(start_height, end_height, start_bin, end_bin, bin_index):
    step = (end_height - start_height) * FILL_RECIPROCAL[end_bin - start_bin]
    return (start_height * 65536 + 32768 + (bin_index - start_bin) * step) >> 16


def steep_gap(heights, a, c, tilt_limit):
    """Observed cell c closes a gap of 2 to 9 bins after a and fails the tilt test."""
    return 2 <= c - a <= MAX_FILL_SPAN and abs(heights[c] - heights[a]) > tilt_limit * (c - a)


def label_sector(words, sensor_height, tilt_limit, threshold):
    """Cells (height, label, step) of one sector from its 32 words, bin 0 first."""
    observed = [word[2] >= threshold for word in words]
    heights = [word[0] for word in words]
    cells = []
    for k in range(BINS):
        high, low, _ = words[k]
        before = [i for i in range(k) if observed[i]]
        if observed[k]:
            spread = high - low > tilt_limit
            gap = bool(before) and steep_gap(heights, before[-1], k, tilt_limit)
            cells.append((high, LABEL_OBSERVED, int(spread or gap)))
            continue

        after = [i for i in range(k + 1, BINS) if observed[i]]
        if before and after:
            a, c = before[-1], after[0]
            span_ok = c - a <= MAX_FILL_SPAN
            if span_ok and abs(heights[c] - heights[a]) <= tilt_limit * (c - a):
                fill = fill_height(heights[a], heights[c], a, c, k)
                cells.append((fill, LABEL_FILLED, 0))
                continue

        if before:
            steepest = before[0]
            best = slope_key(heights[steepest] - sensor_height, steepest)
            for i in before[1:]:
                key = slope_key(heights[i] - sensor_height, i)
                if key > best:
                    steepest, best = i, key
            others = [heights[i] for i in before if i != steepest]
            reference = min(others) if others else 0
            sight = (heights[steepest] - sensor_height) * (2 * k + 1)
            if sight > (reference - sensor_height) * (2 * steepest + 1):
                cells.append((reference, LABEL_OCCLUDED, 0))
                continue

        cells.append((0, LABEL_UNKNOWN, 0))
    return cells


def encode_cell(cell):
    height, label, step = cell
    return (height & 0xFFF) | label << 12 | step << 14


def sweep(grid, sensor_height, tilt_limit, threshold):
    """The 512 east beats of a map without the framing and sequence bits."""
    labelled = []
    for sector in range(SECTORS):
        words = [grid.get(cell_address(sector, b), EMPTY_WORD) for b in range(BINS)]
        labelled.append(label_sector(words, sensor_height, tilt_limit, threshold))
    beats = []
    for address in range(ADDRESSES):
        beat = 0
        for bank in range(BANKS):
            sector = SECTORS_PER_BANK * bank + address // BINS
            beat |= encode_cell(labelled[sector][address % BINS]) << (15 * bank)
        beats.append(beat)
    return beats


def frame_beats(beats, sequence):
    result = []
    for address, beat in enumerate(beats):
        beat |= int(address == 0) << 60 | int(address == ADDRESSES - 1) << 61
        result.append(beat | (sequence & 3) << 62)
    return result


# PORT BEHAVIOUR

class AmbiguousStart(Exception):
    pass


class Frame:
    def __init__(self, buffer, start, registers):
        self.buffer = buffer
        self.start = start
        self.rotation = tuple(registers[REG_ROTATION:REG_ROTATION + 9])
        self.translation = tuple(registers[REG_TRANSLATION:REG_TRANSLATION + 3])
        self.sensor_height = registers[REG_HEIGHT]
        self.tilt_limit = registers[REG_TILT]
        self.threshold = registers[REG_THRESHOLD]
        self.grid = {}
        self.beats = 0

    def land(self, point):
        cell = project(point, self.rotation, self.translation)
        if cell is None:
            return
        sector, bin_index, height = cell
        address = cell_address(sector, bin_index)
        self.grid[address] = merge(self.grid.get(address, EMPTY_WORD), height)


class MapRecord:
    def __init__(self, frame, close, sequence, first_beat):
        self.start = frame.start
        self.close = close
        self.frame_beats = frame.beats
        self.first_beat = first_beat
        self.grid = frame.grid
        self.sweep_values = (frame.sensor_height, frame.tilt_limit, frame.threshold)
        cells = sweep(frame.grid, *self.sweep_values)
        self.beats = frame_beats(cells, sequence)


class PortModel:
    """Cycle model of the ports: maps in order with their close cycle, status flags.

    A map starts MAP_LATENCY cycles after its frame's end, or QUEUE_DELAY
    cycles after the previous map's last beat if that is later. Release
    times are kept as windows of one cycle, so AmbiguousStart is not raised
    for any sequence of beats.

    overruns and config_errors hold the cycles in which a flag is set. A
    set flag stays high up to and including the next cycle with
    stat_frame_done high, and a reset clears it.
    """

    def __init__(self):
        self.cycle = 0
        self.reset_length = 0
        self.powered = False
        self.maps = []
        self.overruns = []
        self.config_errors = []
        self.frame_done = []
        self.resets = []
        self._clear_state()

    def _clear_state(self):
        self.shadow = default_registers()
        self.frame = None
        self.release = [None, None]
        self.last_map_end = None
        self.sequence = 0

    # window functions
    def _map_window(self, close):
        first = close + MAP_LATENCY
        if self.last_map_end is not None:
            first = max(first, self.last_map_end[1] + QUEUE_DELAY)
        return first, first

    def buffer_state(self, cycle, buffer):
        """'free', 'busy' or 'ambiguous' for a frame start in the given cycle."""
        if self.frame is not None and self.frame.buffer == buffer:
            return 'busy'
        window = self.release[buffer]
        if window is None:
            return 'busy'
        if window[1] <= cycle:
            return 'free'
        if window[0] > cycle:
            return 'busy'
        return 'ambiguous'

    def start_outcome(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        if self.reset_length:
            return 'drop'
        states = [self.buffer_state(cycle, b) for b in range(2)]
        if 'free' in states:
            return 'accept'
        if 'ambiguous' in states:
            return 'ambiguous'
        return 'drop'

    # events
    def _close(self, cycle):
        frame = self.frame
        first, last = self._map_window(cycle)
        record = MapRecord(frame, cycle, self.sequence, (first, last))
        self.maps.append(record)
        self.sequence += 1
        self.last_map_end = (first + ADDRESSES - 1, last + ADDRESSES - 1)
        self.release[frame.buffer] = self.last_map_end
        self.frame_done.append(self.last_map_end[1])
        self.frame = None

    def _reset(self, cycle):
        self.overruns = [c for c in self.overruns if c <= cycle]
        self.config_errors = [c for c in self.config_errors if c <= cycle]
        self.frame_done = [c for c in self.frame_done if c <= cycle]
        self.resets.append(cycle)
        self._clear_state()

    def _config(self, cycle, data):
        index = data >> 40 & 0xFF
        value = data & 0xFFFFFFFF
        framing = data >> BIT_START & 3
        field = decode_config(index, value, framing)
        if field is None:
            self.config_errors.append(cycle + STATUS_DELAY)
        else:
            self.shadow[index] = field

    def _point(self, cycle, data):
        start = data >> BIT_START & 1
        end = data >> BIT_END & 1
        if start:
            if self.frame is not None:
                self._close(cycle)
            outcome = self.start_outcome(cycle)
            if outcome == 'ambiguous':
                raise AmbiguousStart('frame start in cycle %d' % cycle)
            if outcome == 'drop':
                self.overruns.append(cycle + STATUS_DELAY)
            else:
                buffer = min(b for b in range(2) if self.buffer_state(cycle, b) == 'free')
                self.release[buffer] = None
                self.frame = Frame(buffer, cycle, self.shadow)
        if self.frame is None:
            return
        self.frame.beats += 1
        if data >> BIT_RANGE_VALID & 1:
            self.frame.land((to_signed(data, 16), to_signed(data >> 16, 16),
                             to_signed(data >> 32, 16)))
        if end:
            self._close(cycle)

    def step(self, reset_n, valid, data):
        cycle = self.cycle
        if not reset_n:
            self.powered = True
            self.reset_length += 1
            self._reset(cycle)
        else:
            if not self.powered:
                raise ValueError('the first cycle must hold reset')
            if self.reset_length:
                if self.reset_length < MIN_RESET_CYCLES:
                    raise ValueError('reset of %d cycles before cycle %d'
                                     % (self.reset_length, cycle))
                self.reset_length = 0
                done = cycle + CLEAR_CYCLES
                self.release = [(done, done), (done, done)]
            if valid:
                if data >> BIT_CONFIG & 1:
                    if self.frame is not None:
                        self.frame.beats += 1
                    self._config(cycle, data)
                else:
                    self._point(cycle, data)
        self.cycle += 1

    def status_levels(self, sets):
        """Cycles in which a status flag with the given set cycles is high."""
        sets = set(sets)
        done = set(self.frame_done)
        resets = set(self.resets)
        high = set()
        level = False
        for cycle in range(self.cycle + 1):
            if cycle - 1 in resets:
                level = False
            else:
                level = cycle in sets or (level and cycle - 1 not in done)
            if level:
                high.add(cycle)
        return high

    def busy_until(self):
        """Cycle after which every map and status pulse has left the ports."""
        last = 0
        for window in self.release:
            if window is not None:
                last = max(last, window[1] + 1)
        if self.maps:
            last = max(last, self.maps[-1].first_beat[1] + ADDRESSES)
        for events in (self.overruns, self.config_errors):
            if events:
                last = max(last, events[-1] + 1)
        return last
