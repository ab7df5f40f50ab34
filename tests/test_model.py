# ============================================================================
# test_model.py    Directed tests of the reference model
# ============================================================================

import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import canoas_tdl_model as reference  # noqa: E402

CASES = ROOT / "tests" / "cases"
ALL_ONES = (1 << 128) - 1

PENDING   = 0
UNDERFLOW = 1
OVERRUN   = 2
FRAMING   = 3
REFUSED   = 4


# ----------------------------------------------------------------------------
# Model under test
# ----------------------------------------------------------------------------

# Each wrong copy in tests/cases replaces one function of the model, and
# every test that names it must then fail on an assertion.
@pytest.fixture
def tdl(request, monkeypatch):
    name = getattr(request, "param", "reference")
    if name != "reference":
        spec = importlib.util.spec_from_file_location(name, CASES / f"{name}.py")
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        monkeypatch.setattr(reference, case.REPLACES, getattr(case, case.REPLACES))
    return reference


def against(*wrong):
    wrong_copies = [
        pytest.param(name, marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                                   reason="wrong copy of the model"))
        for name in wrong
    ]
    return pytest.mark.parametrize("tdl", ["reference", *wrong_copies], indirect=True)


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def flag(sim, bit):
    return (sim.ring_capture() >> bit) & 1


def configure(tdl, sim, config, clear=()):
    assert sim.ring_update(tdl.pack_ring(config, clear))
    while flag(sim, PENDING):
        sim.step()


class Bench:
    """Feeds rows as fast as pixel_ready allows and one stage sample a cycle.

    Cycle 0 is the first cycle after the configuration is acknowledged.
    """

    def __init__(self, tdl, config, rows=(), stage=None, beats=None):
        self.sim = tdl.Simulator()
        configure(tdl, self.sim, config)
        self.origin = self.sim.cycle
        if beats is None:
            beats = [(data, int(j == 7)) for row in rows
                     for j, data in enumerate(tdl.row_to_beats(row))]
        self.beats = beats
        self.next_beat = 0
        self.stage = stage
        self.entries = {}
        self.flags = {}

    @property
    def now(self):
        return self.sim.cycle - self.origin

    @property
    def starts(self):
        return [shift.start - self.origin for shift in self.sim.shift_log]

    def run_to(self, cycle):
        while self.now < cycle:
            self.step()

    def step(self, stage=None):
        now = self.now
        out = self.sim.outputs
        self.entries[now] = out
        self.flags[now] = self.sim.ring_capture()
        beat = self.beats[self.next_beat] if self.next_beat < len(self.beats) else None
        if stage is None and self.stage is not None:
            stage = self.stage(now)
        self.sim.step(stage=stage, beat=beat)
        if beat is not None and out.pixel_ready:
            self.next_beat += 1


def stepping_stage(first_row, fraction=0, cycles_a_row=20, from_cycle=0):
    def position(n):
        return ((first_row + (n - from_cycle) // cycles_a_row) << 12) | fraction
    return position


def rows_from(shift_log, group, segment):
    return {shift.rows[segment][group] for shift in shift_log}


# ----------------------------------------------------------------------------
# Arithmetic of the specification
# ----------------------------------------------------------------------------

def test_sizes():
    assert reference.RING_BITS == 5 + 1 + 20 + 20 + 19 + 16 * 8 + 128 * 4 == 705
    assert reference.BUFFER_ROWS - (207 + 193 + 1) == 111
    assert reference.LEAD_IN == 192 + 1
    assert reference.STALL_MARGIN == 512 - 207
    assert reference.SHIFT_CYCLES == 16 + 4


def test_group_rows_and_phases():
    position = (100 << 12) | 0x800
    assert reference.stage_row(position) == 100
    assert reference.group_phase(position, 0, 0) == 8
    assert reference.group_offset(position, 40960, 1) == 10
    assert reference.group_offset(position, 40960, 3) == 30
    assert reference.group_phase(position, 40960, 3) == 8

    # -0.25 rows a group from row 0 phase 1: group 1 lies at -0.1875 rows.
    assert reference.group_offset(0x100, -1024, 1) == -1
    assert reference.group_phase(0x100, -1024, 1) == 13

    # 3 x 0x3FFFF = 191 rows and 4093/4096, so a fraction of 3 carries.
    assert reference.group_offset(0x002, 0x3FFFF, 3) == 191
    assert reference.group_phase(0x002, 0x3FFFF, 3) == 15
    assert reference.group_offset(0x003, 0x3FFFF, 3) == 192
    assert reference.group_phase(0x003, 0x3FFFF, 3) == 0
    assert reference.group_offset(0x003, 0x3FFFF, 1) == 64
    assert reference.group_offset(0x003, 0x3FFFF, 2) == 128

    assert reference.group_offset(5 << 12, -262144, 3) == -192
    assert reference.group_offset(5 << 12, 0x40000, 3) == -192


@against("wrong_blend_level")
def test_blend_arithmetic(tdl):
    assert tdl.blend_level(15, 0, 4) == 180
    assert tdl.blend_level(0, 15, 15) == 225
    assert tdl.blend_level(15, 15, 9) == 240
    assert tdl.blend_level(7, 3, 0) == 112
    assert tdl.entry_bit(180, 0, 120) == 1
    assert tdl.entry_bit(120, 0, 120) == 0
    assert tdl.entry_bit(240, 15, 254) == 1
    assert tdl.entry_bit(240, 15, 255) == 0


@against("wrong_blend_level")
def test_segment_blanking(tdl):
    bits, underflow = tdl.segment_bits([15] * 32, tdl.OUTSIDE, 4, [0] * 32, 120)
    assert bits == [1] * 32 and not underflow

    bits, underflow = tdl.segment_bits(tdl.OUTSIDE, tdl.OUTSIDE, 4, [12] * 32, 10)
    assert bits == [0] * 32 and not underflow

    bits, underflow = tdl.segment_bits([15] * 32, tdl.MISSING, 4, [0] * 32, 0)
    assert bits == [0] * 32 and underflow

    # A straddling segment is blended against zero, so dither alone exposes it.
    bits, underflow = tdl.segment_bits(tdl.OUTSIDE, [0] * 32, 4, [12] * 32, 10)
    assert bits == [1] * 32 and not underflow


@against("wrong_stall_rule")
def test_presence_arithmetic(tdl):
    assert tdl.row_present(9, 10)
    assert not tdl.row_present(10, 10)
    assert tdl.row_present(88, 600)
    assert not tdl.row_present(87, 600)
    assert tdl.stall_allows(111, -193)
    assert not tdl.stall_allows(112, -193)
    assert tdl.macro_slot(0) == (0, 0)
    assert tdl.macro_slot(513) == (1, 0)
    assert tdl.macro_slot(511) == (1, 255)


# ----------------------------------------------------------------------------
# Ring fields
# ----------------------------------------------------------------------------

def test_ring_field_positions():
    pack = reference.pack_ring
    Config = reference.Config
    assert pack(Config(enable=1)) == 1 << 5
    assert pack(Config(start_row=1)) == 1 << 6
    assert pack(Config(start_row=0xFFFFF)) == 0xFFFFF << 6
    assert pack(Config(image_rows=1)) == 1 << 26
    assert pack(Config(image_rows=0xFFFFF)) == 0xFFFFF << 26
    assert pack(Config(slope=1)) == 1 << 46
    assert pack(Config(slope=-1)) == 0x7FFFF << 46
    assert pack(Config(slope=-262144)) == 1 << 64

    thresholds = [0] * 16
    thresholds[15] = 0x80
    assert pack(Config(thresholds=thresholds)) == 1 << 192
    thresholds = [0] * 16
    thresholds[0] = 1
    assert pack(Config(thresholds=thresholds)) == 1 << 65

    dither = [0] * 128
    dither[0] = 1
    assert pack(Config(dither=dither)) == 1 << 193
    dither = [0] * 128
    dither[127] = 8
    assert pack(Config(dither=dither)) == 1 << 704

    assert pack(Config(), clear=("underflow",)) == 0b00010
    assert pack(Config(), clear=("overrun",)) == 0b00100
    assert pack(Config(), clear=("framing",)) == 0b01000
    assert pack(Config(), clear=("refused",)) == 0b10000
    with pytest.raises(ValueError):
        pack(Config(), clear=("pending",))


def test_ring_round_trip():
    config = reference.Config(
        enable=1,
        start_row=0xABCDE,
        image_rows=0x12345,
        slope=-12345,
        thresholds=[(17 * s + 3) & 0xFF for s in range(16)],
        dither=[(5 * c + 1) & 0xF for c in range(128)],
    )
    vector = reference.pack_ring(config, clear=("overrun", "refused"))
    assert vector >> 705 == 0
    back, status = reference.unpack_ring(vector)
    assert back == config
    assert status == {"pending": 0, "underflow": 0, "overrun": 1,
                      "framing": 0, "refused": 1}


def test_ring_serial_order():
    ring = reference.RingRegister()
    vector = reference.pack_ring(reference.Config(enable=1, start_row=3, slope=-1))
    for bit in reference.serial_bits(vector):
        ring.clock(shift=1, bit=bit)
    assert ring.value == vector
    assert ring.out == 0
    for _ in range(5):
        ring.clock(shift=1, bit=1)
    assert ring.out == 1
    assert ring.value >> 700 == 0b11111

    before = ring.value
    ring.clock(shift=1, bit=0, capture=0b10101)
    assert ring.value & 0x1F == 0b10101
    assert ring.value >> 5 == before >> 5


# ----------------------------------------------------------------------------
# Blanking at the image edge
# ----------------------------------------------------------------------------

# The stage steps one row each 20 cycles from row 806 = L, so the shift for
# row B starts at edge 20 (B - 806) + 2 and its segment s is on the port in
# cycle 20 (B - 806) + 8 + s.
def edge_bench(tdl, image_rows, threshold, dither):
    config = tdl.Config(enable=1, start_row=1000, image_rows=image_rows,
                        thresholds=[threshold] * 16, dither=[dither] * 128)
    rows = [[0] * 128, [0] * 128, [0] * 128, [15] * 128]
    return Bench(tdl, config, rows, stepping_stage(806, fraction=0x400))


@against("wrong_blend_level")
def test_blanking_last_row(tdl):
    bench = edge_bench(tdl, image_rows=4, threshold=120, dither=0)
    bench.run_to(4100)
    assert bench.entries[3948].entry_segment == 0
    assert bench.entries[3948].entry_row == ALL_ONES
    assert bench.entries[4095].entry_segment == 7
    assert bench.entries[4095].entry_row == ALL_ONES
    assert bench.entries[3968].entry_valid == 1
    assert bench.entries[3968].entry_row == 0
    assert bench.sim.ring_capture() & 0b00110 == 0


def test_blanking_outside_dither():
    bench = edge_bench(reference, image_rows=4, threshold=10, dither=12)
    bench.run_to(4000)
    assert bench.entries[3868].entry_row == ALL_ONES
    assert bench.entries[3948].entry_row == ALL_ONES
    assert bench.entries[3968].entry_row == 0
    assert bench.entries[3989].entry_segment == 1
    assert bench.entries[3989].entry_row == 0
    assert bench.sim.ring_capture() & 0b00110 == 0


def test_blanking_missing_row():
    bench = edge_bench(reference, image_rows=8, threshold=120, dither=0)
    bench.run_to(3960)
    assert (bench.flags[3946] >> UNDERFLOW) & 1 == 0
    assert (bench.flags[3947] >> UNDERFLOW) & 1 == 1
    assert bench.entries[3948].entry_valid == 1
    assert bench.entries[3948].entry_row == 0


# With the last of 150 image rows held back and 32 rows between groups, the
# shift for row 1052 is the first in which group 3 reads image row 149, and
# the shift for row 1084 the first in which group 2 does, with group 3 then
# past the image. Every row that is present exposes all its columns.
def test_blanking_missing_row_one_group():
    config = reference.Config(enable=1, start_row=1000, image_rows=150, slope=32 << 12,
                              thresholds=[20] * 16)
    bench = Bench(reference, config, [[9] * 128] * 149, stepping_stage(806))
    bench.run_to(5580)
    log = {shift.row: shift for shift in bench.sim.shift_log}

    for row, group in ((1052, 3), (1084, 2)):
        segment_0 = 20 * (row - 806) + 8
        reads = log[row].reads[0]
        assert reads[group][1] is reference.MISSING
        assert sum(read[1] is reference.MISSING for read in reads) == 1
        assert bench.entries[segment_0 - 20].entry_row == (1 << 32 * (group + 1)) - 1
        assert bench.entries[segment_0].entry_valid == 1
        assert bench.entries[segment_0].entry_row == 0

    assert all(read[0] == [9] * 32 for read in log[1052].reads[0][:3])
    assert log[1084].reads[0][3] == (reference.OUTSIDE, reference.OUTSIDE)
    assert (bench.flags[4907] >> UNDERFLOW) & 1 == 0
    assert (bench.flags[4928] >> UNDERFLOW) & 1 == 1


# ----------------------------------------------------------------------------
# Start of an exposure
# ----------------------------------------------------------------------------

LEAD_IN_SLOPES = [
    pytest.param(40960, (0, 10, 20, 30), id="plus10"),
    pytest.param(0x3FFFF, (0, 64, 128, 192), id="largest_positive"),
    pytest.param(-262144, (0, -64, -128, -192), id="largest_negative"),
]


# A fraction of 3 makes every group phase 0 at each of these slopes.
@pytest.mark.parametrize("slope, offsets", LEAD_IN_SLOPES)
def test_lead_in(slope, offsets):
    config = reference.Config(enable=1, start_row=1000, image_rows=4, slope=slope,
                              thresholds=[100] * 16)
    rows = [[5 + k] * 128 for k in range(4)]
    bench = Bench(reference, config, rows, stepping_stage(800, fraction=3))
    bench.run_to(20 * (1210 - 800) + 20)
    log = bench.sim.shift_log

    assert log[0].row == 807
    assert log[0].base == tuple(807 + offset for offset in offsets)
    assert log[-1].row == 1210
    assert all(shift.phase == (0, 0, 0, 0) for shift in log)
    assert bench.sim.ring_capture() & 0b00110 == 0

    for group in range(4):
        for segment in range(16):
            read = rows_from(log, group, segment)
            for stage_row in range(1000, 1004):
                assert stage_row in read, (group, segment, stage_row)
                assert stage_row - 1 in read, (group, segment, stage_row)

    if slope == -262144:
        assert 1003 not in rows_from(log[:-1], 3, 15)


def test_first_shift_row_zero():
    config = reference.Config(enable=1, start_row=1000, image_rows=4, slope=0x3FFFF)
    bench = Bench(reference, config, [[9] * 128] * 4, stepping_stage(800, fraction=3))
    bench.run_to(200)
    first = bench.sim.shift_log[0]
    assert first.rows[0][3] == 999
    assert first.reads[0][3][0] is reference.OUTSIDE
    assert first.reads[0][3][1] == [9] * 32


# ----------------------------------------------------------------------------
# Delayed and catch-up shifts
# ----------------------------------------------------------------------------

def parked_bench(tdl=reference, image_rows=0):
    config = tdl.Config(enable=1, start_row=293, image_rows=image_rows)
    bench = Bench(tdl, config)
    assert bench.sim.last_row == 99
    return bench


def test_catch_up():
    bench = parked_bench(image_rows=16)
    bench.run_to(30)
    bench.step(stage=(101 << 12) | 0x800)
    bench.run_to(90)
    first, second = bench.sim.shift_log

    assert bench.starts == [32, 52]
    assert (first.row, first.overrun) == (100, 1)
    assert (second.row, second.overrun) == (101, 0)
    assert first.phase == second.phase == (8, 8, 8, 8)
    assert [rows[0] for rows in first.rows] == list(range(100, 84, -1))
    assert [rows[0] for rows in second.rows] == list(range(101, 85, -1))

    valid = [n for n in range(90) if bench.entries[n].entry_valid]
    assert valid == list(range(38, 54)) + list(range(58, 74))
    assert [bench.entries[n].entry_segment for n in range(38, 54)] == list(range(16))
    idle = [bench.entries[n] for n in range(90) if n not in valid]
    assert all(out.entry_row == 0 and out.entry_segment == 0 for out in idle)
    assert (bench.sim.ring_capture() >> OVERRUN) & 1 == 1


@pytest.mark.parametrize("late_cycle, phase", [(14, 8), (20, 8), (21, 2)])
def test_queued_shift_phase(late_cycle, phase):
    bench = parked_bench()
    samples = {0: 101 << 12, 7: (101 << 12) | 0x200, late_cycle: (101 << 12) | 0x800}
    for n in range(60):
        bench.step(stage=samples.get(n))
    first, second = bench.sim.shift_log
    assert bench.starts == [2, 22]
    assert (first.row, first.phase[0]) == (100, 0)
    assert (second.row, second.phase[0]) == (101, phase)


def test_stage_moving_back():
    bench = parked_bench()
    samples = {0: 100 << 12, 30: 90 << 12, 60: (100 << 12) | 0x800, 90: 101 << 12}
    for n in range(120):
        bench.step(stage=samples.get(n))
    assert bench.starts == [2, 92]
    assert [shift.row for shift in bench.sim.shift_log] == [100, 101]
    assert bench.sim.ring_capture() == 0


# ----------------------------------------------------------------------------
# Stall rule
# ----------------------------------------------------------------------------

@against("wrong_stall_rule")
def test_stall_window(tdl):
    config = tdl.Config(enable=1, start_row=1000, image_rows=1000, slope=-262144)
    rows = [[k % 16] * 128 for k in range(1000)]
    bench = Bench(tdl, config, rows, stage=lambda n: 800 << 12)
    sim = bench.sim

    # Parked at exposure start, K = -193, so rows 0 to 111 are written.
    bench.run_to(1200)
    assert sim.written == 112
    assert sim.rows_taken == 114
    assert sim.outputs.pixel_ready == 0
    assert sim.shift_log == []

    bench.stage = stepping_stage(807, from_cycle=1200)
    bench.run_to(1200 + 20 * 449 + 20)
    last = sim.shift_log[-1]
    assert len(sim.shift_log) == 450
    assert (last.row, last.image_row) == (1256, 256)

    assert last.rows[15][3] == 1000 + 256 - 207
    assert last.reads[15][3][0] == [(256 - 207) % 16] * 32
    assert (sim.ring_capture() >> UNDERFLOW) & 1 == 0

    # Next shift K = 257: rows 50 to 561 held, 111 beyond K + 193.
    assert sim.written == 562
    assert sim.written - 512 == 257 - 207
    assert sim.written - 1 - (257 + 193) == 111


# ----------------------------------------------------------------------------
# Updates and flags
# ----------------------------------------------------------------------------

def test_update_clearing_enable():
    sim = reference.Simulator()
    configure(reference, sim, reference.Config(enable=1, start_row=1000, image_rows=4))
    assert sim.ring_update(reference.pack_ring(reference.Config(enable=0)))
    sim.step()
    sim.step()
    assert flag(sim, PENDING) == 1
    sim.step()
    assert flag(sim, PENDING) == 0
    assert sim.shift_log == []
    assert sim.enable == 0

    second = reference.Config(enable=1, start_row=2000, image_rows=4)
    assert sim.ring_update(reference.pack_ring(second))
    assert flag(sim, REFUSED) == 0
    assert not sim.ring_update(reference.pack_ring(second))
    assert flag(sim, REFUSED) == 1


@against("wrong_flag_clear")
def test_flag_set_during_clear(tdl):
    bench = parked_bench(tdl)
    config = tdl.Config(enable=1, start_row=293)
    for n in range(60):
        if n == 21:
            assert bench.sim.ring_update(tdl.pack_ring(config, clear=("overrun",)))
        if n == 50:
            assert bench.sim.ring_update(tdl.pack_ring(config, clear=("overrun",)))
        bench.step(stage=(102 << 12) if n == 0 else None)

    assert bench.starts == [2, 22, 42]
    assert [shift.overrun for shift in bench.sim.shift_log] == [1, 1, 0]
    assert (bench.flags[22] >> OVERRUN) & 1 == 1
    assert (bench.flags[42] >> PENDING) & 1 == 1
    assert (bench.flags[43] >> PENDING) & 1 == 0
    assert (bench.flags[51] >> OVERRUN) & 1 == 0


def test_update_during_shift():
    old = reference.Config(enable=1, start_row=1000, image_rows=64,
                           thresholds=[255] * 16)
    new = reference.Config(enable=1, start_row=1000, image_rows=64, slope=40960,
                           thresholds=[0] * 16)
    bench = Bench(reference, old, [[8] * 128] * 64, stepping_stage(806))
    bench.run_to(4285)
    assert bench.sim.ring_update(reference.pack_ring(new))
    bench.run_to(4330)

    by_row = {shift.row: shift for shift in bench.sim.shift_log}
    assert by_row[1020].start - bench.origin == 4282
    assert by_row[1021].start - bench.origin == 4302
    assert by_row[1020].base == (1020,) * 4
    assert by_row[1021].base == (1021, 1031, 1041, 1051)
    assert all(bench.entries[n].entry_row == 0 for n in range(4288, 4304))
    assert all(bench.entries[n].entry_row == ALL_ONES for n in range(4308, 4324))
    assert (bench.flags[4302] >> PENDING) & 1 == 1
    assert (bench.flags[4303] >> PENDING) & 1 == 0


# ----------------------------------------------------------------------------
# Shift schedule
# ----------------------------------------------------------------------------

def schedule_bench(stage):
    config = reference.Config(enable=1, start_row=194, image_rows=0)
    return Bench(reference, config, stage=stage)


def test_schedule_20_cycles():
    bench = schedule_bench(lambda n: n * 4096 // 20)
    bench.run_to(20 * 250 + 10)
    log = bench.sim.shift_log
    assert bench.starts == [20 * k + 2 for k in range(1, 251)]
    assert not any(s.overrun for s in log)
    assert (bench.sim.ring_capture() >> OVERRUN) & 1 == 0


# Row k is seen from cycle 19.9 k on, and shifts run every 20 cycles from
# edge 22, so shift k starts at edge 20 k + 2. The sample of cycle 20 k shows
# row floor(200 k / 199), which first reaches k + 1 at k = 199.
def test_schedule_19_9_cycles():
    bench = schedule_bench(lambda n: n * 40960 // 199)
    bench.run_to(3990)
    log = bench.sim.shift_log
    assert bench.starts == [20 * k + 2 for k in range(1, 200)]
    assert not any(s.overrun for s in log[:198])
    assert log[198].overrun == 1
    assert (bench.flags[3981] >> OVERRUN) & 1 == 0
    assert (bench.flags[3982] >> OVERRUN) & 1 == 1


# ----------------------------------------------------------------------------
# Row assembler
# ----------------------------------------------------------------------------

def test_framing_missing_last():
    beats = [(j, 0) for j in range(8)]
    bench = Bench(reference, reference.Config(enable=1, start_row=1000, image_rows=8),
                  beats=beats)
    bench.run_to(12)
    assert bench.sim.rows_taken == 1
    assert (bench.sim.ring_capture() >> FRAMING) & 1 == 1


def test_framing_early_last():
    pixels = list(range(16)) * 8
    beats = [(0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 1)]
    beats += [(data, int(j == 7)) for j, data in enumerate(reference.row_to_beats(pixels))]
    bench = Bench(reference, reference.Config(enable=1, start_row=1000, image_rows=8),
                  beats=beats)
    bench.run_to(20)
    assert bench.sim.rows_taken == 1
    assert bench.sim.written == 1
    assert bench.sim.macros[(0, 0)] == (0, pixels)
    assert (bench.sim.ring_capture() >> FRAMING) & 1 == 1


def test_framing_clean_rows():
    rows = [[(c + k) % 16 for c in range(128)] for k in range(3)]
    bench = Bench(reference, reference.Config(enable=1, start_row=1000, image_rows=8), rows)
    bench.run_to(40)
    assert bench.sim.written == 3
    assert [bench.sim.macros[reference.macro_slot(k)] for k in range(3)] == \
        [(k, rows[k]) for k in range(3)]
    assert bench.sim.ring_capture() == 0


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("sample_cycle, first_start", [(1, None), (2, 4)])
def test_core_reset_release(sample_cycle, first_start):
    sim = reference.Simulator()
    configure(reference, sim, reference.Config(enable=1, start_row=293, image_rows=4))
    assert sim.outputs.pixel_ready == 1
    sim.assert_core_reset()
    assert sim.outputs.pixel_ready == 0
    for _ in range(4):
        sim.step(stage=100 << 12)

    sim.release_core_reset()
    release = sim.cycle
    for n in range(40):
        sim.step(stage=(100 << 12) if n == sample_cycle else None)
    starts = [shift.start - release for shift in sim.shift_log]
    assert starts == ([] if first_start is None else [first_start])
    assert sim.enable == 1
    assert flag(sim, PENDING) == 0


def test_reload_refuses_update():
    sim = reference.Simulator()
    held = reference.Config(enable=1, start_row=293, image_rows=4, slope=40960)
    configure(reference, sim, held)
    sim.assert_core_reset()
    for _ in range(4):
        sim.step()
    sim.release_core_reset()
    assert flag(sim, PENDING) == 1

    other = reference.Config(enable=1, start_row=500, image_rows=4)
    assert not sim.ring_update(reference.pack_ring(other))
    assert flag(sim, REFUSED) == 1
    while flag(sim, PENDING):
        sim.step()
    assert (sim.enable, sim.start_row, sim.slope) == (1, 293, 40960)
    assert reference.unpack_ring(sim.holding)[0] == held
