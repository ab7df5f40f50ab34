# ============================================================================
# canoas_tdl_model.py    Cycle reference model of the slice
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

COLUMNS         = 128
GROUPS          = 4
GROUP_COLUMNS   = 32
SEGMENTS        = 16
BEATS           = 8
BEAT_PIXELS     = 16
SHIFT_CYCLES    = 20
ROW_BITS        = 20
ROW_MASK        = (1 << ROW_BITS) - 1
HALF_ROW_RANGE  = 1 << (ROW_BITS - 1)
POSITION_MASK   = (1 << 32) - 1
FRACTION_BITS   = 12
SLOPE_BITS      = 19
BUFFER_ROWS     = 512
MACRO_WORDS     = 256
LEAD_IN         = 193
STALL_MARGIN    = 305
RING_BITS       = 705
RING_MASK       = (1 << RING_BITS) - 1

OUTSIDE = "outside"
MISSING = "missing"

CORE_FLAGS = ("underflow", "overrun", "framing")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# ----------------------------------------------------------------------------
# Group rows and phases
# ----------------------------------------------------------------------------

def group_position(position, slope, group):
    return (position + group * signed(slope, SLOPE_BITS)) & POSITION_MASK


def group_offset(position, slope, group):
    p = group_position(position, slope, group)
    return signed((p >> FRACTION_BITS) - (position >> FRACTION_BITS), ROW_BITS)


def group_phase(position, slope, group):
    return (group_position(position, slope, group) >> 8) & 0xF


def stage_row(position):
    return (position >> FRACTION_BITS) & ROW_MASK


def row_distance(row, last_row):
    return (row - last_row) & ROW_MASK


def shift_due(distance):
    return 1 <= distance < HALF_ROW_RANGE


# ----------------------------------------------------------------------------
# Blend and entry bit
# ----------------------------------------------------------------------------

def blend_level(a, b, phase):
    return 16 * a + (b - a) * phase


def entry_bit(level, dither, threshold):
    return int(level + dither > threshold)


def segment_bits(row_a, row_b, phase, dither, threshold):
    """Entry bits of one group for one segment, and whether it underflows.

    row_a and row_b are OUTSIDE, MISSING or the 32 pixels of the group.
    """
    if row_a is OUTSIDE and row_b is OUTSIDE:
        return [0] * len(dither), False
    if row_a is MISSING or row_b is MISSING:
        return [0] * len(dither), True
    bits = []
    for column, column_dither in enumerate(dither):
        a = 0 if row_a is OUTSIDE else row_a[column]
        b = 0 if row_b is OUTSIDE else row_b[column]
        bits.append(entry_bit(blend_level(a, b, phase), column_dither, threshold))
    return bits, False


# ----------------------------------------------------------------------------
# Skew buffer rules
# ----------------------------------------------------------------------------

def macro_slot(image_row):
    return image_row & 1, (image_row >> 1) % MACRO_WORDS


def row_present(image_row, written):
    return written > image_row and written - image_row <= BUFFER_ROWS


def stall_allows(row, next_image_row):
    return row < next_image_row + STALL_MARGIN


def next_flag(flag, set_now, clear_now):
    return int(bool(set_now) or (bool(flag) and not clear_now))


# ----------------------------------------------------------------------------
# Pixel beats
# ----------------------------------------------------------------------------

def row_to_beats(pixels):
    beats = []
    for beat in range(BEATS):
        data = 0
        for i in range(BEAT_PIXELS):
            data |= (pixels[BEAT_PIXELS * beat + i] & 0xF) << (4 * i)
        beats.append(data)
    return beats


def beats_to_row(beats):
    pixels = []
    for data in beats:
        for i in range(BEAT_PIXELS):
            pixels.append((data >> (4 * i)) & 0xF)
    return pixels


# ----------------------------------------------------------------------------
# Ring fields
# ----------------------------------------------------------------------------

STATUS_BITS = {
    "pending":   0,
    "underflow": 1,
    "overrun":   2,
    "framing":   3,
    "refused":   4,
}

ENABLE_BIT        = 5
START_ROW_LSB     = 6
IMAGE_ROWS_LSB    = 26
SLOPE_LSB         = 46
THRESHOLD_LSB     = 65
DITHER_LSB        = 193


@dataclass
class Config:
    enable:     int = 0
    start_row:  int = 0
    image_rows: int = 0
    slope:      int = 0
    thresholds: list = field(default_factory=lambda: [0] * SEGMENTS)
    dither:     list = field(default_factory=lambda: [0] * COLUMNS)


def pack_ring(config, clear=()):
    vector = 0
    for name in clear:
        if name == "pending":
            raise ValueError("pending is read only")
        vector |= 1 << STATUS_BITS[name]
    vector |= (config.enable & 1) << ENABLE_BIT
    vector |= (config.start_row & ROW_MASK) << START_ROW_LSB
    vector |= (config.image_rows & ROW_MASK) << IMAGE_ROWS_LSB
    vector |= (config.slope & ((1 << SLOPE_BITS) - 1)) << SLOPE_LSB
    for segment, threshold in enumerate(config.thresholds):
        vector |= (threshold & 0xFF) << (THRESHOLD_LSB + 8 * segment)
    for column, dither in enumerate(config.dither):
        vector |= (dither & 0xF) << (DITHER_LSB + 4 * column)
    return vector


def unpack_ring(vector):
    def bits(low, width):
        return (vector >> low) & ((1 << width) - 1)

    config = Config(
        enable=bits(ENABLE_BIT, 1),
        start_row=bits(START_ROW_LSB, ROW_BITS),
        image_rows=bits(IMAGE_ROWS_LSB, ROW_BITS),
        slope=signed(bits(SLOPE_LSB, SLOPE_BITS), SLOPE_BITS),
        thresholds=[bits(THRESHOLD_LSB + 8 * s, 8) for s in range(SEGMENTS)],
        dither=[bits(DITHER_LSB + 4 * c, 4) for c in range(COLUMNS)],
    )
    status = {name: bits(bit, 1) for name, bit in STATUS_BITS.items()}
    return config, status


def serial_bits(vector):
    return [(vector >> bit) & 1 for bit in range(RING_BITS)]


class RingRegister:
    """The 705-bit ring register at the level of single ring_clk edges."""

    def __init__(self, value=0):
        self.value = value & RING_MASK

    @property
    def out(self):
        return self.value & 1

    def clock(self, shift=0, bit=0, capture=None):
        if capture is not None:
            self.value = (self.value & ~0x1F) | (capture & 0x1F)
        elif shift:
            self.value = (self.value >> 1) | ((bit & 1) << (RING_BITS - 1))


# ----------------------------------------------------------------------------
# Cycle simulator
# ----------------------------------------------------------------------------

@dataclass
class Outputs:
    pixel_ready:   int = 0
    entry_valid:   int = 0
    entry_segment: int = 0
    entry_row:     int = 0


@dataclass
class Shift:
    start:     int
    row:       int
    image_row: int
    base:      tuple
    phase:     tuple
    overrun:   int
    rows:      list = field(default_factory=lambda: [None] * SEGMENTS)
    reads:     list = field(default_factory=lambda: [None] * SEGMENTS)
    bits:      list = field(default_factory=lambda: [None] * SEGMENTS)


@dataclass
class PixelRow:
    index:    int
    complete: int
    pixels:   list


class Simulator:
    """Slice stepped one core edge at a time.

    outputs gives the port values of the current cycle. step() takes the
    inputs of the current cycle and performs the next rising edge of clk.
    The ring side is modelled per transaction: ring_update, ring_capture
    and ring_reset act between two core edges, and the request reaches the
    core at the next edge that takes inputs.
    """

    def __init__(self, lanes=128):
        if lanes != 128:
            raise ValueError("only the 128-lane build is modelled")
        self.cycle = 0
        self.holding = 0
        self.holding_valid = False
        self.pending = 0
        self.refused = 0
        self.slope = 0
        self.start_row = 0
        self.image_rows = 0
        self.thresholds = [0] * SEGMENTS
        self.dither = [0] * COLUMNS
        self.macros = {}
        self.shift_log = []
        self.write_log = []
        self.reset_asserted = False
        self.ignored_edges = 0
        self._clear_core()

    def _clear_core(self):
        self.enable = 0
        self.sample = None
        self.last_row = 0
        self.last_start = None
        self.shifts = []
        self.written = 0
        self.beats = []
        self.buffers = deque()
        self.rows_taken = 0
        self.flags = {name: 0 for name in CORE_FLAGS}
        self.copy_state = None
        self.dose_edge = None
        self.port = Outputs()

    # ------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------

    @property
    def in_reset(self):
        return self.reset_asserted or self.ignored_edges > 0

    @property
    def next_image_row(self):
        return self.last_row + 1 - self.start_row

    @property
    def outputs(self):
        if self.in_reset:
            return Outputs()
        ready = int(bool(self.enable)
                    and self.rows_taken < self.image_rows
                    and len(self.buffers) < 2)
        return Outputs(ready, self.port.entry_valid,
                       self.port.entry_segment, self.port.entry_row)

    def step(self, stage=None, beat=None):
        """Advance one edge. stage is a position or None, beat is
        (data, last) or None."""
        edge = self.cycle + 1
        ready = self.outputs.pixel_ready
        if self.in_reset:
            if not self.reset_asserted:
                self.ignored_edges -= 1
            self.cycle = edge
            return

        sets = {name: 0 for name in CORE_FLAGS}
        port = Outputs()
        for shift in self.shifts:
            segment = edge - shift.start - 1
            if 0 <= segment < SEGMENTS:
                self._read(shift, segment)
            segment = edge - shift.start - 5
            if 0 <= segment < SEGMENTS:
                if self._compare(shift, segment):
                    sets["underflow"] = 1
            segment = edge - shift.start - 6
            if 0 <= segment < SEGMENTS:
                port = Outputs(0, 1, segment, shift.bits[segment])

        self._write(edge)
        self._sequence(edge, sets)
        if beat is not None and ready:
            self._accept(edge, beat, sets)
        clears = self._copy(edge)

        if stage is not None:
            self.sample = stage & POSITION_MASK
        for name in CORE_FLAGS:
            self.flags[name] = next_flag(self.flags[name], sets[name],
                                         name in clears)
        self.shifts = [s for s in self.shifts if edge - s.start < 6 + SEGMENTS]
        self.port = port
        self.cycle = edge

    # ------------------------------------------------------------------
    # Shift start
    # ------------------------------------------------------------------

    def _sequence(self, edge, sets):
        if not self.enable or self.sample is None:
            return
        if self.last_start is not None and edge - self.last_start < SHIFT_CYCLES:
            return
        distance = row_distance(stage_row(self.sample), self.last_row)
        if not shift_due(distance):
            return

        overrun = int(distance >= 2)
        sets["overrun"] |= overrun
        self.last_row += 1
        row = self.last_row & ROW_MASK
        base = tuple((row + group_offset(self.sample, self.slope, g)) & ROW_MASK
                     for g in range(GROUPS))
        phase = tuple(group_phase(self.sample, self.slope, g)
                      for g in range(GROUPS))
        shift = Shift(edge, row, self.next_image_row - 1, base, phase, overrun)
        self.shifts.append(shift)
        self.shift_log.append(shift)
        self.last_start = edge

    # ------------------------------------------------------------------
    # Skew buffer read and dose compare
    # ------------------------------------------------------------------

    def _fetch(self, row, group):
        image_row = (row - self.start_row) & ROW_MASK
        if image_row >= self.image_rows:
            return OUTSIDE
        if not row_present(image_row, self.written):
            return MISSING
        stored, pixels = self.macros[macro_slot(image_row)]
        if stored != image_row:
            raise AssertionError(f"macro word holds row {stored}, not {image_row}")
        low = GROUP_COLUMNS * group
        return pixels[low:low + GROUP_COLUMNS]

    def _read(self, shift, segment):
        rows = tuple((shift.base[g] - segment) & ROW_MASK for g in range(GROUPS))
        shift.rows[segment] = rows
        shift.reads[segment] = tuple(
            (self._fetch(rows[g], g), self._fetch((rows[g] + 1) & ROW_MASK, g))
            for g in range(GROUPS))

    def _compare(self, shift, segment):
        word = 0
        underflow = False
        threshold = self.thresholds[segment]
        for g in range(GROUPS):
            row_a, row_b = shift.reads[segment][g]
            low = GROUP_COLUMNS * g
            bits, missing = segment_bits(row_a, row_b, shift.phase[g],
                                         self.dither[low:low + GROUP_COLUMNS],
                                         threshold)
            underflow |= missing
            for i, bit in enumerate(bits):
                word |= bit << (low + i)

        # A missing row in any group blanks all 128 columns
        if underflow:
            word = 0
        shift.bits[segment] = word
        return underflow

    # ------------------------------------------------------------------
    # Row writes
    # ------------------------------------------------------------------

    def _write(self, edge):
        slot = edge - 1
        if any(s.start <= slot <= s.start + SEGMENTS - 1 for s in self.shifts):
            return
        for _ in range(2):
            if not self.buffers:
                return
            row = self.buffers[0]
            if row.complete + 2 > edge:
                return
            if not stall_allows(self.written, self.next_image_row):
                return
            self.macros[macro_slot(row.index)] = (row.index, row.pixels)
            self.write_log.append((edge, row.index))
            self.written += 1
            self.buffers.popleft()

    # ------------------------------------------------------------------
    # Row assembler
    # ------------------------------------------------------------------

    def _accept(self, edge, beat, sets):
        data, last = beat
        if len(self.beats) < BEATS - 1:
            if last:
                sets["framing"] = 1
                self.beats = []
            else:
                self.beats.append(data)
            return
        if not last:
            sets["framing"] = 1
        self.beats.append(data)
        self.buffers.append(PixelRow(self.rows_taken, edge,
                                     beats_to_row(self.beats)))
        self.beats = []
        self.rows_taken += 1

    # ------------------------------------------------------------------
    # Configuration copy
    # ------------------------------------------------------------------

    def _copy(self, edge):
        if self.copy_state == "request":
            config, status = unpack_ring(self.holding)
            rising = config.enable and not self.enable
            if rising:
                self.start_row = config.start_row
                self.image_rows = config.image_rows
                self.last_row = config.start_row - LEAD_IN - 1
                self.written = 0
                self.rows_taken = 0
            if rising or not config.enable:
                self.beats = []
                self.buffers.clear()
            self.enable = config.enable
            self.slope = config.slope
            self.dose_edge = max([edge + 1] + [s.start + SHIFT_CYCLES
                                               for s in self.shifts])
            self.copy_state = "dose"
            return {name for name in CORE_FLAGS if status[name]}

        if self.copy_state == "dose" and edge == self.dose_edge:
            config, _ = unpack_ring(self.holding)
            self.thresholds = list(config.thresholds)
            self.dither = list(config.dither)
            self.copy_state = "acknowledge"
        elif self.copy_state == "acknowledge":
            self.pending = 0
            self.copy_state = None
        return set()

    # ------------------------------------------------------------------
    # Ring side and resets
    # ------------------------------------------------------------------

    def ring_update(self, vector):
        if self.pending:
            self.refused = 1
            return False
        self.holding = vector & RING_MASK
        self.holding_valid = True
        if (vector >> STATUS_BITS["refused"]) & 1:
            self.refused = 0
        self.pending = 1
        self.copy_state = "request"
        return True

    def ring_capture(self):
        return (self.pending
                | self.flags["underflow"] << 1
                | self.flags["overrun"] << 2
                | self.flags["framing"] << 3
                | self.refused << 4)

    def ring_reset(self):
        self.refused = 0
        self.holding_valid = False
        self.pending = 0
        if self.copy_state == "request":
            self.copy_state = None

    def assert_core_reset(self):
        self.reset_asserted = True
        self._clear_core()

    def release_core_reset(self):
        # The two synchronizer edges after release take no input.
        self.reset_asserted = False
        self.ignored_edges = 2
        if self.pending:
            self.copy_state = "request"
        elif self.holding_valid:
            self.pending = 1
            self.copy_state = "request"
