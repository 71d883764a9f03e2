# Concarneau-LTM reference model

import heapq
from dataclasses import dataclass, field

import numpy as np

GRID_COLS = 56
GRID_ROWS = 32
LATENCY = 8
CLK_PS = 889
CFG_PS = 5000
ID_VALUE = 0x4C544D02

# register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_EVENTS = 0x00C
ADDR_IRQ_ENABLE = 0x010
ADDR_SEQ_CYCLES = 0x014
ADDR_PARAMS = 0x018
ADDR_IMAGE = 0x020
ADDR_BLOCK = 0x024
ADDR_SMOOTH = 0x028
ADDR_TEMPORAL = 0x02C
ADDR_MARGIN = 0x030
ADDR_TONE = 0x100
ADDR_STRENGTH = 0x200
TONE_POINTS = 33
STRENGTH_POINTS = 17

# EVENTS bits
FRAME_DONE = 1 << 0
OVERRUN = 1 << 1
SHORT_LINE = 1 << 2
LINE_LENGTH = 1 << 3
GEOMETRY = 1 << 4
UPDATE_DONE = 1 << 8
DISCARDED = 1 << 9
CORE_RESET = 1 << 10
EVENT_BITS = 0x71F

# CTRL fields
CTRL_ENABLE = 1 << 0
CTRL_UPDATE = 1 << 1
CTRL_FREEZE = 1 << 2

# STATUS fields
STATUS_ENABLED = 1 << 0
STATUS_GRID_VALID = 1 << 1
STATUS_BUSY = 1 << 2
STATUS_FROZEN = 1 << 3
STATUS_FLAGS = 0xF
STATUS_COLS_ROWS = 0x003F3F00
STATUS_WITHOUT_GEOMETRY = 0xFFFFFFFF & ~STATUS_COLS_ROWS
SEQ_CYCLES_FIELD = 0x1FFFF


# Rounding and luma

def rounded_quotient(numerator, divisor):
    return (2 * numerator + divisor) // (2 * divisor)


def luma(r, g, b):
    return (1225 * r + 2404 * g + 467 * b + 2048) >> 12


def reciprocal(count):
    return rounded_quotient(1 << 40, count)


# Derived geometry

@dataclass(frozen=True)
class Geometry:
    valid: bool
    width: int
    height: int
    block_w: int
    block_h: int
    cols: int
    rows: int
    last_w: int
    last_h: int
    hstep: int
    hstart: int
    vstep: int
    vstart: int
    recip: tuple


def derive_geometry(width, height, block_w, block_h, grid_cols=GRID_COLS):
    in_range = (1 <= width <= 4096 and 1 <= height <= 4096
                and 8 <= block_w <= 128 and 8 <= block_h <= 128)
    if block_w == 0 or block_h == 0 or width == 0 or height == 0:
        return Geometry(False, width, height, block_w, block_h,
                        0, 0, 0, 0, 0, 0, 0, 0, ())
    cols = -(-width // block_w)
    rows = -(-height // block_h)
    last_w = width - (cols - 1) * block_w
    last_h = height - (rows - 1) * block_h
    recip = tuple(tuple(reciprocal(h * w) for w in (block_w, last_w))
                  for h in (block_h, last_h))
    valid = in_range and cols <= grid_cols and rows <= GRID_ROWS
    return Geometry(valid, width, height, block_w, block_h, cols, rows,
                    last_w, last_h,
                    rounded_quotient(65536, block_w), rounded_quotient(32768, block_w),
                    rounded_quotient(65536, block_h), rounded_quotient(32768, block_h),
                    recip)


def block_counts(geometry):
    widths = np.full(geometry.cols, geometry.block_w, dtype=np.int64)
    heights = np.full(geometry.rows, geometry.block_h, dtype=np.int64)
    widths[-1] = geometry.last_w
    heights[-1] = geometry.last_h
    return heights[:, None] * widths[None, :]


# Block statistics

def block_sums(luma_plane, geometry):
    plane = np.asarray(luma_plane, dtype=np.int64)[:, :geometry.width]
    height, width = plane.shape
    row_of = np.arange(height) // geometry.block_h
    col_of = np.arange(width) // geometry.block_w
    index = (row_of[:, None] * geometry.cols + col_of[None, :]).ravel()
    cells = geometry.rows * geometry.cols
    flat = plane.ravel()
    q = flat >> 2

    # Sum in float64, exact below 2^53
    def total(values):
        sums = np.bincount(index, weights=values.astype(np.float64), minlength=cells)
        return np.rint(sums).astype(np.int64).reshape(geometry.rows, geometry.cols)

    return total(flat), total(q * q), total(flat & 3)


def block_statistics(s, q2, l2, count):
    s = np.asarray(s, dtype=np.int64)
    q2 = np.asarray(q2, dtype=np.int64)
    l2 = np.asarray(l2, dtype=np.int64)
    recip = np.vectorize(reciprocal, otypes=[np.int64])(np.asarray(count, dtype=np.int64))
    sq = (s - l2) >> 2
    mean = (s * recip + (1 << 39)) >> 40
    m1 = (sq * recip + (1 << 23)) >> 24
    m2 = (q2 * recip + (1 << 35)) >> 36
    var = np.clip(m2 - ((m1 * m1 + (1 << 27)) >> 28), 0, 65535)
    return mean, var


def frame_statistics(luma_plane, geometry):
    s, q2, l2 = block_sums(luma_plane, geometry)
    return block_statistics(s, q2, l2, block_counts(geometry))


# Solver

def target_gains(mean, var, tone, strength):
    tone = np.asarray(tone, dtype=np.int64)
    strength = np.asarray(strength, dtype=np.int64)
    mean = np.asarray(mean, dtype=np.int64)
    var = np.asarray(var, dtype=np.int64)
    seg = mean >> 7
    frac = mean & 127
    target = tone[seg] + (((tone[seg + 1] - tone[seg]) * frac + 64) >> 7)
    sseg = var >> 12
    sfrac = var & 4095
    pull = strength[sseg] + (((strength[sseg + 1] - strength[sseg]) * sfrac + 2048) >> 12)
    return 4096 + (((target - 4096) * pull + 128) >> 8)


def smoothing_pass(grid, smooth):
    padded = np.pad(grid, 1, mode="edge")
    average = (padded[:-2, 1:-1] + padded[2:, 1:-1]
               + padded[1:-1, :-2] + padded[1:-1, 2:] + 2) >> 2
    return grid + (((average - grid) * smooth + 128) >> 8)


def temporal_blend(grid, previous, temporal):
    return previous + (((grid - previous) * temporal + 128) >> 8)


def solve_grid(mean, var, settings, previous=None):
    grid = target_gains(mean, var, settings.tone, settings.strength)
    for _ in range(settings.passes):
        grid = smoothing_pass(grid, settings.smooth)
    if previous is not None:
        grid = temporal_blend(grid, previous, settings.temporal)
    return grid


# Interpolation

def catmull_rom_weights(t):
    t = np.asarray(t, dtype=np.int64)
    t2 = t * t
    t3 = t2 * t
    w0 = (-t3 + 2048 * t2 - 1048576 * t + (1 << 20)) >> 21
    w2 = (-3 * t3 + 4096 * t2 + 1048576 * t + (1 << 20)) >> 21
    w3 = (t3 - 1024 * t2 + (1 << 20)) >> 21
    w1 = 1024 - w0 - w2 - w3
    return w0, w1, w2, w3


def split_position(start, step, index):
    position = start - 32768 + np.asarray(index, dtype=np.int64) * step
    p10 = (position + 32) >> 6
    return p10 >> 10, p10 & 1023


def vertical_entries(grid, geometry, line, margin):
    grid = np.asarray(grid, dtype=np.int64)[:geometry.rows, :geometry.cols]
    last = geometry.rows - 1
    iy, ty = split_position(geometry.vstart, geometry.vstep, line)
    iy = int(iy)
    weights = catmull_rom_weights(int(ty))
    total = sum(int(w) * grid[min(max(iy - 1 + j, 0), last)] for j, w in enumerate(weights))
    v = (total + 512) >> 10
    upper = grid[min(max(iy, 0), last)]
    lower = grid[min(max(iy + 1, 0), last)]
    lo = np.maximum(0, np.minimum(upper, lower) - margin)
    hi = np.minimum(65535, np.maximum(upper, lower) + margin)
    return v, lo, hi


def horizontal_gains(entries, geometry, xs):
    v, lo, hi = entries
    last = geometry.cols - 1
    ix, tx = split_position(geometry.hstart, geometry.hstep, xs)
    weights = catmull_rom_weights(tx)
    total = sum(w * v[np.clip(ix - 1 + j, 0, last)] for j, w in enumerate(weights))
    h = (total + 512) >> 10
    near = np.clip(ix, 0, last)
    far = np.clip(ix + 1, 0, last)
    low = np.minimum(lo[near], lo[far])
    high = np.maximum(hi[near], hi[far])
    return np.minimum(np.maximum(h, low), high)


def apply_gain(channels, gain):
    channels = np.asarray(channels, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    return np.minimum(4095, (channels * gain[..., None] + 2048) >> 12)


def gain_plane(grid, geometry, margin, lines, width):
    xs = np.arange(width)
    return np.stack([horizontal_gains(vertical_entries(grid, geometry, k, margin), geometry, xs)
                     for k in lines])


# Settings and registers

@dataclass(frozen=True)
class Settings:
    enable: int = 0
    width: int = 1920
    height: int = 1080
    block_w: int = 64
    block_h: int = 64
    passes: int = 1
    smooth: int = 128
    temporal: int = 256
    margin: int = 0
    tone: tuple = (4096,) * TONE_POINTS
    strength: tuple = (256,) * STRENGTH_POINTS
    freeze: int = 0

    def geometry_key(self):
        return (self.enable, self.width, self.height, self.block_w, self.block_h)


CLEARED_SETTINGS = Settings(0, 0, 0, 0, 0, 1, 0, 0, 0, (0,) * TONE_POINTS, (0,) * STRENGTH_POINTS)


def settings_writes(settings):
    writes = [
        (ADDR_IMAGE, settings.width | settings.height << 16),
        (ADDR_BLOCK, settings.block_w | settings.block_h << 16),
        (ADDR_SMOOTH, (settings.passes - 1) | settings.smooth << 16),
        (ADDR_TEMPORAL, settings.temporal),
        (ADDR_MARGIN, settings.margin),
    ]
    writes += [(ADDR_TONE + 4 * i, value) for i, value in enumerate(settings.tone)]
    writes += [(ADDR_STRENGTH + 4 * i, value) for i, value in enumerate(settings.strength)]
    return writes


def is_settings_address(address):
    return (ADDR_IMAGE <= address <= ADDR_MARGIN
            or ADDR_TONE <= address < ADDR_TONE + 4 * TONE_POINTS
            or ADDR_STRENGTH <= address < ADDR_STRENGTH + 4 * STRENGTH_POINTS)


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.freeze = 0
        self.update = False
        self.update_serial = getattr(self, "update_serial", 0)
        self.irq_enable = 0
        self.image = 1920 | 1080 << 16
        self.block = 64 | 64 << 16
        self.smooth = 0 | 128 << 16
        self.temporal = 256
        self.margin = 0
        self.tone = [4096] * TONE_POINTS
        self.strength = [256] * STRENGTH_POINTS

    def store(self, address, data):
        if address == ADDR_IMAGE:
            self.image = data & 0x1FFF1FFF
        elif address == ADDR_BLOCK:
            self.block = data & 0x00FF00FF
        elif address == ADDR_SMOOTH:
            self.smooth = (data & 7) | min((data >> 16) & 0x1FF, 256) << 16
        elif address == ADDR_TEMPORAL:
            self.temporal = min(data & 0x1FF, 256)
        elif address == ADDR_MARGIN:
            self.margin = data & 0xFFFF
        elif ADDR_TONE <= address < ADDR_TONE + 4 * TONE_POINTS:
            self.tone[(address - ADDR_TONE) // 4] = data & 0xFFFF
        elif ADDR_STRENGTH <= address < ADDR_STRENGTH + 4 * STRENGTH_POINTS:
            self.strength[(address - ADDR_STRENGTH) // 4] = min(data & 0x1FF, 256)

    def load(self, address):
        if address == ADDR_IMAGE:
            return self.image
        if address == ADDR_BLOCK:
            return self.block
        if address == ADDR_SMOOTH:
            return self.smooth
        if address == ADDR_TEMPORAL:
            return self.temporal
        if address == ADDR_MARGIN:
            return self.margin
        if ADDR_TONE <= address < ADDR_TONE + 4 * TONE_POINTS:
            return self.tone[(address - ADDR_TONE) // 4]
        if ADDR_STRENGTH <= address < ADDR_STRENGTH + 4 * STRENGTH_POINTS:
            return self.strength[(address - ADDR_STRENGTH) // 4]
        return 0

    def snapshot(self):
        return Settings(self.enable, self.image & 0x1FFF, self.image >> 16,
                        self.block & 0xFF, self.block >> 16,
                        (self.smooth & 7) + 1, self.smooth >> 16,
                        self.temporal, self.margin,
                        tuple(self.tone), tuple(self.strength), self.freeze)


# Sequence timing

def solver_cycles(rows, cols, passes):
    words = 8 * -(-cols // 8)
    return words * (4 * rows + passes * (rows + 1)) + 6 * passes + 19


# Exact length of an end-of-frame sequence, as SEQ_CYCLES reports it
# The sequencer spends one cycle seeing the solver's done and one closing
# cycle in every sequence.
SEQUENCE_DRAIN = 15
SEQUENCE_DRAIN_NARROW = 17
SEQUENCE_PASS_END = 15
SEQUENCE_COPY = 2
SEQUENCE_DERIVE = 352
SEQUENCE_DONE_SEEN = 1
SEQUENCE_SWAP = 1
SEQUENCE_LINE0 = 15
SEQUENCE_CLOSE = 1


def drain_length(frame_geometry, pass_lead=None):
    narrow = frame_geometry.last_w == 1 and frame_geometry.cols > 1
    cycles = SEQUENCE_DRAIN_NARROW if narrow else SEQUENCE_DRAIN

    # Wait out a pass still running at the end of the frame
    # pass_lead counts the cycles from the first pixel that started the
    # frame's last pass to the frame's last pixel. The pass runs from the
    # cycle after that first pixel for cols + 14 cycles, and the drain ends
    # in the first cycle after it.
    if pass_lead is not None:
        cycles = max(cycles, frame_geometry.cols + SEQUENCE_PASS_END - pass_lead)
    return cycles


def sequence_length(frame_geometry, copied, solve, passes, line0_geometry, pass_lead=None):
    cycles = drain_length(frame_geometry, pass_lead) + SEQUENCE_COPY
    if copied:
        cycles += SEQUENCE_DERIVE
    if solve:
        cycles += (solver_cycles(line0_geometry.rows, line0_geometry.cols, passes)
                   + SEQUENCE_DONE_SEEN + SEQUENCE_SWAP)
    if line0_geometry is not None:
        cycles += line0_geometry.cols + SEQUENCE_LINE0
    return cycles + SEQUENCE_CLOSE


def sequence_window(rows, cols, passes, solve):
    # Keep every event 25% away from the solver's duration. The drain, the
    # derive step and the line-0 pass keep wide bounds.
    overhead = DRAIN_CYCLES[1] + DERIVE_CYCLES + PASS_LONGEST
    if not solve:
        return 1, 5 * overhead // 4
    cycles = solver_cycles(rows, cols, passes)
    return 3 * cycles // 4, 5 * (cycles + overhead) // 4


SHORT_SEQUENCE_CYCLES = (8, 1000)
DRAIN_CYCLES = (1, 200)
DERIVE_CYCLES = 600
PASS_LONGEST = 128
UPDATE_CROSSING_CYCLES = 4
HANDSHAKE_DROP_CYCLES = 3
STATUS_LAG_CFG = 45
REPORT_LATENCY_CFG = (2, 40)
TIMING_MARGIN_CFG = 20


def pass_shortest(cols):
    return 3 * cols // 4


class AmbiguousTiming(Exception):
    pass


class AmbiguousSpecification(Exception):
    pass


# Timing corners

@dataclass(frozen=True)
class Corner:
    cfg_phase_ps: int = 1300
    testbench_slow: bool = False
    register_shift_ps: int = 0
    report_slow: bool = True
    core_slow: bool = False
    defer_update_after_solve: bool = False

    def report_latency_ps(self):
        return (REPORT_LATENCY_CFG[1] if self.report_slow else REPORT_LATENCY_CFG[0]) * CFG_PS


def timing_corners(phases=(1300, 3700)):
    margin = TIMING_MARGIN_CFG * CFG_PS
    corners = []
    for phase in phases:
        for testbench_slow in (False, True):
            for shift in (-margin, margin):
                for core_slow in (False, True):
                    for defer in (False, True):
                        corners.append(Corner(phase, testbench_slow, shift, shift < 0, core_slow, defer))
    return corners


# Testbench timeline

class Clocks:
    def __init__(self, cfg_phase_ps):
        self.phase = cfg_phase_ps
        self.rise_offset = CLK_PS - CLK_PS // 2

    def clk_fall_after(self, t):
        return (t // CLK_PS + 1) * CLK_PS

    def clk_rise_after(self, t):
        k = (t - self.rise_offset) // CLK_PS + 1
        return self.rise_offset + max(k, 0) * CLK_PS

    def cfg_fall_after(self, t):
        base = self.phase + CFG_PS // 2
        k = (t - base) // CFG_PS + 1
        return base + max(k, 0) * CFG_PS

    def cfg_rise_after(self, t):
        k = (t - self.phase) // CFG_PS + 1
        return self.phase + max(k, 0) * CFG_PS


@dataclass
class PixelRun:
    times: np.ndarray
    first: int
    count: int
    sof: bool
    eol: bool


def build_timeline(commands, corner):
    clocks = Clocks(corner.cfg_phase_ps)
    shift = corner.register_shift_ps
    extra_clk = CLK_PS if corner.testbench_slow else 0
    extra_cfg = CFG_PS if corner.testbench_slow else 0
    items = []
    now = 0
    background_end = 0
    pixel_index = 0
    previous = None
    last_core_release = None
    last_cfg_release = None

    def line_runs(start_fall, width, height, hblank, gap, first_sof, first_index):
        runs = []
        offsets = np.arange(width, dtype=np.int64)
        if gap > 0:
            offsets = offsets + offsets // gap
        period = int(offsets[-1]) + 1 + hblank
        for y in range(height):
            falls = start_fall + (y * period + offsets) * CLK_PS
            runs.append(PixelRun(falls + clocks.rise_offset, first_index + y * width, width,
                                 first_sof and y == 0, True))
        end_fall = start_fall + (height * period - 1) * CLK_PS
        return runs, end_fall

    for index, command in enumerate(commands):
        name = command[0]
        if name == "reset":
            fall = clocks.cfg_fall_after(now + extra_cfg)
            cfg_release = fall + 20 * CFG_PS
            core_release = clocks.clk_fall_after(cfg_release)
            items.append(("reset", fall, core_release, cfg_release + shift))
            last_core_release = core_release
            last_cfg_release = cfg_release
            now = cfg_release + 10 * CFG_PS
        elif name in ("wr", "rd", "figure_seq", "wr_after_reset", "rd_after_reset"):
            write = name.startswith("wr")
            address = 0 if name == "figure_seq" else command[1]
            data = command[2] if write else 0
            if name.endswith("after_reset") and previous == "cfg_reset":
                effect = last_cfg_release
                for _ in range(5):
                    effect = clocks.cfg_rise_after(effect)
                now = effect + CFG_PS // 2 + CFG_PS
            else:
                raise_at = clocks.cfg_fall_after(now + extra_cfg)
                effect = raise_at + CFG_PS // 2
                now = raise_at + 2 * CFG_PS
            items.append(("reg", effect + shift, index, write, address, data))
        elif name == "idle":
            now = clocks.clk_fall_after(now + extra_clk) + (command[1] - 1) * CLK_PS
        elif name == "cfg_idle":
            now = clocks.cfg_fall_after(now + extra_cfg) + (command[1] - 1) * CFG_PS
        elif name in ("frame", "frame_bg", "line"):
            if name == "line":
                width, sof, eol, hblank = command[1:5]
                height, vblank, gap = 1, 0, 0
            elif name == "frame":
                width, height, hblank, vblank, gap = command[1:6]
                sof, eol = 1, 1
            else:
                width, height, hblank, gap = command[1:5]
                vblank, sof, eol = 0, 1, 1
            start = clocks.clk_fall_after(now + extra_clk)
            runs, end_fall = line_runs(start, width, height, hblank, gap, bool(sof), pixel_index)
            if not eol:
                runs[-1].eol = False
            pixel_index += width * height
            items.extend(("run", run.times[0], run) for run in runs)
            end = end_fall + vblank * CLK_PS
            if name == "frame_bg":
                background_end = end
            else:
                now = end
        elif name == "wait_pix":
            now = max(now, background_end)
        elif name == "core_reset":
            fall = clocks.clk_fall_after(now + extra_clk)
            release = fall + command[1] * CLK_PS
            items.append(("core_reset", fall, release))
            last_core_release = release
            now = release
        elif name == "cfg_reset":
            fall = clocks.cfg_fall_after(now + extra_cfg)
            release = fall + command[1] * CFG_PS
            items.append(("cfg_reset", fall + shift, release + shift))
            last_cfg_release = release
            now = release
        elif name == "sof_after_reset":
            if previous != "core_reset":
                raise ValueError("sof_after_reset must follow core_reset")
            run = PixelRun(np.array([clocks.clk_rise_after(last_core_release)]), pixel_index, 1, True, False)
            pixel_index += 1
            items.append(("run", run.times[0], run))
        elif name == "irq":
            items.append(("irq", now + shift, index))
        elif name == "end":
            now = max(now, background_end)
        else:
            raise ValueError(f"unknown command {name}")
        previous = name
    return items, pixel_index, now


# Frame-level simulator

@dataclass
class FrameContext:
    grid: np.ndarray
    geometry: Geometry
    margin: int


@dataclass
class Segment:
    first: int
    count: int
    context: int
    line: int
    x: int


@dataclass
class Result:
    keep: np.ndarray
    segments: list
    contexts: list
    reads: dict
    irqs: dict
    log: list
    end_ps: int
    sequences: list = field(default_factory=list)


PRIORITY = {"reset": 0, "core_reset": 0, "cfg_reset": 0, "core": 1, "run": 2, "reg": 3, "irq": 3}


class Simulator:
    def __init__(self, grid_cols=GRID_COLS, corner=Corner()):
        self.grid_cols = grid_cols
        self.corner = corner
        self.clocks = Clocks(corner.cfg_phase_ps)
        self.queue = []
        self.order = 0

        # configuration domain
        self.registers = RegisterFile()
        self.events = 0
        self.unknown_events = 0
        self.reports = []
        self.irq_history = [(0, 0, 0)]
        self.status_history = []
        self.cfg_reset_windows = []
        self.port_ready = 0
        self.initial_release = 0

        # core domain
        self.in_reset = True
        self.ready_time = None
        self.waiting_for_sof = True
        self.applied = CLEARED_SETTINGS
        self.geometry = None
        self.enabled = False
        self.grid_valid = False
        self.front = None
        self.request = False
        self.request_deferred = False
        self.copied_serial = 0
        self.sequence = None
        self.sequence_id = 0
        self.seq_cycles = None
        self.frame = None
        self.last_pixel_time = -10 ** 15

        # results
        self.reads = {}
        self.irqs = {}
        self.log = []
        self.segments = []
        self.contexts = []
        self.sequences = []

    # Queue

    def schedule(self, time, kind, handler, *args):
        heapq.heappush(self.queue, (time, PRIORITY[kind], self.order, handler, args))
        self.order += 1

    def note(self, time, text):
        self.log.append((int(time), text))

    # Configuration domain

    def report(self, time, bits, extra_delay=0):
        visible = time + extra_delay + self.corner.report_latency_ps()
        self.reports.append((visible, bits))

    def cfg_advance(self, time):
        due = sorted((r for r in self.reports if r[0] <= time), key=lambda r: r[0])
        self.reports = [r for r in self.reports if r[0] > time]
        for visible, bits in due:
            for start, end in self.cfg_reset_windows:
                if start - TIMING_MARGIN_CFG * CFG_PS <= visible <= end + TIMING_MARGIN_CFG * CFG_PS:
                    raise AmbiguousTiming(f"core report at {visible} ps meets a configuration reset")
            if bits == "update_done":
                self.registers.update = False
                self.set_events(visible, UPDATE_DONE)
            else:
                self.set_events(visible, bits)

    def set_events(self, time, bits):
        self.events |= bits
        self.unknown_events &= ~bits
        self.irq_history.append((time, self.events, self.registers.irq_enable))

    def irq_level(self, time):
        level = 0
        for when, events, enable in self.irq_history:
            if when <= time - CFG_PS:
                level = int(bool(events & enable))
        return level

    def cfg_reset(self, fall, release):
        self.cfg_advance(fall)
        self.note(fall, "configuration reset")
        self.cfg_reset_windows.append((fall, release + 5 * CFG_PS))
        for visible, _ in self.reports:
            if visible <= release + (5 + TIMING_MARGIN_CFG) * CFG_PS:
                raise AmbiguousTiming("core report in flight across a configuration reset")
        self.registers.reset()
        self.events = 0
        self.unknown_events = 0
        self.irq_history.append((fall, 0, 0))
        self.port_ready = self.nth_cfg_rise(release, 5)
        self.schedule(fall + HANDSHAKE_DROP_CYCLES * CLK_PS, "core", self.withdraw_request)

    def nth_cfg_rise(self, time, n):
        for _ in range(n):
            time = self.clocks.cfg_rise_after(time)
        return time

    def register_access(self, time, index, write, address, data):
        self.cfg_advance(time)
        if time < self.port_ready:
            raise AmbiguousTiming(f"register access at {time} ps before the port is ready")
        address &= 0xFFC
        registers = self.registers
        if write:
            if address == ADDR_CTRL or is_settings_address(address):
                if registers.update:
                    self.note(time, f"write {address:03X} discarded")
                    self.set_events(time, DISCARDED)
                elif address == ADDR_CTRL:
                    registers.enable = data & CTRL_ENABLE
                    registers.freeze = int(bool(data & CTRL_FREEZE))
                    if data & CTRL_UPDATE:
                        registers.update = True
                        registers.update_serial += 1
                        self.note(time, "UPDATE written")
                        self.schedule(time + UPDATE_CROSSING_CYCLES * CLK_PS, "core", self.request_seen,
                                      registers.update_serial)
                else:
                    registers.store(address, data)
            elif address == ADDR_EVENTS:
                self.events &= ~(data & EVENT_BITS)
                if time >= self.initial_release + REPORT_LATENCY_CFG[1] * CFG_PS:
                    self.unknown_events &= ~(data & EVENT_BITS)
                self.irq_history.append((time, self.events, registers.irq_enable))
            elif address == ADDR_IRQ_ENABLE:
                registers.irq_enable = data & EVENT_BITS
                self.irq_history.append((time, self.events, registers.irq_enable))
            return
        known = 0xFFFFFFFF
        if address == ADDR_ID:
            value = ID_VALUE
        elif address == ADDR_CTRL:
            value = (registers.enable | (CTRL_UPDATE if registers.update else 0)
                     | (CTRL_FREEZE if registers.freeze else 0))
        elif address == ADDR_STATUS:
            value, known, _, _ = self.status_at(time)
        elif address == ADDR_EVENTS:
            value = self.events
            known = ~self.unknown_events & 0xFFFFFFFF
        elif address == ADDR_IRQ_ENABLE:
            value = registers.irq_enable
        elif address == ADDR_SEQ_CYCLES:
            _, _, value, known = self.status_at(time)
        elif address == ADDR_PARAMS:
            value = self.grid_cols | GRID_ROWS << 8 | LATENCY << 16
        else:
            value = registers.load(address)
        self.reads[index] = (value, known)

    def irq_check(self, time, index):
        self.cfg_advance(time)
        self.irqs[index] = self.irq_level(time)

    # STATUS

    def status_word(self):
        value = ((STATUS_ENABLED if self.enabled else 0) | (STATUS_GRID_VALID if self.grid_valid else 0)
                 | (STATUS_BUSY if self.sequence is not None else 0)
                 | (STATUS_FROZEN if self.applied.freeze else 0))
        known = STATUS_WITHOUT_GEOMETRY
        if self.geometry is not None and self.geometry.valid:
            value |= self.geometry.cols << 8 | self.geometry.rows << 16
            known = 0xFFFFFFFF
        return value, known

    def seq_cycles_word(self):
        # No reset value is given, so it is known only after a sequence
        if self.seq_cycles is None:
            return 0, 0xFFFFFFFF & ~SEQ_CYCLES_FIELD
        return self.seq_cycles & SEQ_CYCLES_FIELD, 0xFFFFFFFF

    def status_changed(self, start, end=None):
        self.status_history.append((start, start if end is None else end)
                                   + self.status_word() + self.seq_cycles_word())

    def status_at(self, time):
        for start, end, *_ in self.status_history:
            if start - TIMING_MARGIN_CFG * CFG_PS <= time <= end + STATUS_LAG_CFG * CFG_PS:
                raise AmbiguousTiming(f"STATUS read at {time} ps while the core state changes")
        for start, end in self.cfg_reset_windows:
            if start <= time <= end + STATUS_LAG_CFG * CFG_PS:
                raise AmbiguousTiming(f"STATUS read at {time} ps too soon after a configuration reset")
        words = (0, STATUS_WITHOUT_GEOMETRY, 0, 0xFFFFFFFF & ~SEQ_CYCLES_FIELD)
        for start, end, *snapshot in self.status_history:
            if end <= time:
                words = tuple(snapshot)
        return words

    # Core reset

    def initial_reset(self, fall, core_release, cfg_release):
        self.cfg_advance(fall)
        self.note(fall, "reset")

        # Start the registers afresh when a case follows another in one run
        # A core report still in flight is lost with both domains, so a case
        # must not end with one.
        if self.reports:
            raise AmbiguousTiming(f"core report in flight across the reset at {fall} ps")
        self.registers.reset()
        self.events = 0
        self.irq_history.append((fall, 0, 0))
        self.unknown_events = CORE_RESET
        self.initial_release = cfg_release
        self.cfg_reset_windows.append((fall, cfg_release + 5 * CFG_PS))
        self.port_ready = self.nth_cfg_rise(cfg_release, 5)
        self.core_reset(fall, core_release, initial=True)

    def core_reset(self, fall, release, initial=False):
        first_edge = self.clocks.clk_rise_after(fall)
        if self.last_pixel_time > first_edge - (LATENCY + 4) * CLK_PS:
            raise AmbiguousTiming(f"core reset at {fall} ps meets pixels in flight")
        if not initial:
            self.note(fall, "core reset")
            self.report(fall, CORE_RESET)
        self.in_reset = True
        self.waiting_for_sof = True
        self.sequence = None
        self.sequence_id += 1
        self.seq_cycles = None
        self.applied = CLEARED_SETTINGS
        self.geometry = None
        self.enabled = False
        self.grid_valid = False
        self.front = None
        self.request = False
        self.request_deferred = False
        self.frame = None
        self.status_changed(fall)
        self.ready_time = self.clocks.clk_rise_after(release) + 2 * CLK_PS
        self.schedule(self.ready_time, "core", self.core_ready)

    def core_ready(self, time):
        if time != self.ready_time:
            return
        self.in_reset = False
        if self.registers.update and self.registers.update_serial > self.copied_serial:
            self.request = True
            self.start_idle_copy(time)

    # Settings copy

    def request_seen(self, time, serial):
        if not self.registers.update or serial <= self.copied_serial:
            return
        self.request = True
        self.start_idle_copy(time)

    def withdraw_request(self, time):
        if self.request and not self.registers.update:
            self.note(time, "update request withdrawn")
            self.request = False
            self.request_deferred = False

    def idle(self):
        return (not self.in_reset and self.sequence is None
                and not (self.frame is not None and self.frame["kind"] == "stats" and not self.frame["ended"]))

    def start_idle_copy(self, time):
        if self.request and self.idle() and not self.request_deferred:
            self.start_short_sequence(time)

    def take_copy(self, time):
        new = self.registers.snapshot()
        old = self.applied
        self.applied = new
        self.copied_serial = self.registers.update_serial
        self.request = False
        self.request_deferred = False
        self.geometry = derive_geometry(new.width, new.height, new.block_w, new.block_h, self.grid_cols)
        self.enabled = bool(new.enable) and self.geometry.valid
        geometry_change = new.geometry_key() != old.geometry_key()
        if geometry_change or not self.enabled:
            self.grid_valid = False
            self.front = None
        derive_delay = DERIVE_CYCLES * CLK_PS if self.corner.core_slow else 0
        self.report(time, "update_done")
        if not self.geometry.valid:
            self.report(time, GEOMETRY, derive_delay)
        self.status_changed(time, time + DERIVE_CYCLES * CLK_PS)
        self.note(time, f"copy: enabled {int(self.enabled)} geometry "
                        f"{self.geometry.cols}x{self.geometry.rows} change {int(geometry_change)}"
                        f"{' frozen' if new.freeze else ''}")
        return geometry_change

    # Sequences

    def start_short_sequence(self, time):
        self.sequence_id += 1
        self.sequence = {"kind": "short", "id": self.sequence_id, "start": time}
        if self.request:
            self.take_copy(time)
        self.status_changed(time)
        cycles = SHORT_SEQUENCE_CYCLES[1] if self.corner.core_slow else SHORT_SEQUENCE_CYCLES[0]
        self.schedule(time + cycles * CLK_PS, "core", self.end_sequence, self.sequence_id)
        self.note(time, "short sequence")

    def start_frame_sequence(self, time, statistics, pass_lead=None):
        self.sequence_id += 1
        self.sequence = {"kind": "frame", "id": self.sequence_id, "start": time, "statistics": statistics,
                         "geometry": self.geometry, "pass_lead": pass_lead}
        self.status_changed(time)
        drain = DRAIN_CYCLES[1] if self.corner.core_slow else DRAIN_CYCLES[0]
        self.schedule(time + drain * CLK_PS, "core", self.copy_point, self.sequence_id)
        self.note(time, "end of frame")
        if pass_lead is not None and self.geometry.cols + SEQUENCE_PASS_END - pass_lead > 1:
            self.note(time, f"pass still running, started {pass_lead} cycles before the end")

    def copy_point(self, time, sequence_id):
        if self.sequence is None or self.sequence["id"] != sequence_id:
            return
        sequence = self.sequence
        geometry_change = False
        copied = self.request
        if copied:
            geometry_change = self.take_copy(time)
        statistics = sequence["statistics"]
        solve = (statistics is not None and not geometry_change and self.enabled
                 and not self.applied.freeze)
        if statistics is not None and self.applied.freeze:
            self.note(time, "frozen, solve skipped")
        geometry = self.geometry
        if solve:
            mean, var = statistics
            previous = self.front if self.grid_valid else None
            sequence["grid"] = solve_grid(mean, var, self.applied, previous)
            sequence["blend"] = previous is not None
        if geometry is not None and geometry.valid:
            rows, cols = geometry.rows, geometry.cols
        else:
            rows, cols = GRID_ROWS, self.grid_cols
        shortest, longest = sequence_window(rows, cols, self.applied.passes, solve)
        cycles = longest if self.corner.core_slow else shortest
        end = max(sequence["start"] + cycles * CLK_PS, time + CLK_PS)
        sequence["solve"] = solve
        line0_geometry = geometry if solve or self.grid_valid else None
        sequence["cycles"] = sequence_length(sequence["geometry"], copied, solve, self.applied.passes,
                                             line0_geometry, sequence["pass_lead"])
        self.schedule(end, "core", self.end_sequence, sequence_id)

    def end_sequence(self, time, sequence_id):
        if self.sequence is None or self.sequence["id"] != sequence_id:
            return
        sequence = self.sequence
        self.sequence = None
        if sequence.get("solve"):
            self.front = sequence["grid"]
            self.grid_valid = True
            self.report(time, FRAME_DONE)
            self.note(time, f"swap, blend {int(sequence['blend'])}")
        if sequence["kind"] == "frame":
            self.seq_cycles = sequence["cycles"]
            self.sequences.append((sequence["start"], time, sequence.get("solve", False), self.seq_cycles))
        self.status_changed(time)
        if self.request and sequence["kind"] == "frame" and self.corner.defer_update_after_solve:
            self.request_deferred = True
        self.start_idle_copy(time)

    # Pixels

    def pixel_run(self, time, run):
        if run.times[0] < (self.last_pixel_time if self.last_pixel_time > 0 else 0):
            raise AmbiguousTiming("pixel runs overlap")
        self.last_pixel_time = int(run.times[-1])
        accepted = not self.in_reset and not (self.waiting_for_sof and not run.sof)
        if self.waiting_for_sof and run.sof and self.ready_time is not None and time < self.ready_time:
            accepted = False
        if self.in_reset or not accepted:
            self.keep[run.first:run.first + run.count] = 0
            return
        if run.sof:
            self.start_of_frame(time)
        frame = self.frame
        if frame is None:
            return
        if frame["x"] == 0:
            self.start_of_line(time, frame)
        in_frame = frame["y"] < frame["height"]
        if frame["kind"] == "stats" and in_frame:
            if frame["applies"] and not frame["short_line"]:
                self.segments.append(Segment(run.first, run.count, frame["context"], frame["y"], frame["x"]))
            frame["lines"].append((frame["y"], frame["x"], run.first, run.count))
        frame["x"] += run.count
        self.schedule(int(run.times[-1]), "run", self.run_end, run)

    def start_of_frame(self, time):
        self.waiting_for_sof = False
        frame = self.frame
        cut = frame is not None and frame["kind"] == "stats" and not frame["ended"]
        if not self.enabled:
            if self.sequence is not None:
                raise AmbiguousSpecification("start of frame while disabled and a sequence runs")
            kind = "disabled"
        elif self.sequence is not None or cut:
            kind = "overrun"
        else:
            kind = "stats"
        height = self.applied.height
        self.frame = {"kind": kind, "y": 0, "x": 0, "height": height, "ended": False,
                      "applies": kind == "stats" and self.grid_valid, "short_line": False,
                      "length_error": False, "lines": [], "line_start": None, "pass_start": None,
                      "context": None, "geometry": self.geometry}
        if self.frame["applies"]:
            self.contexts.append(FrameContext(self.front, self.geometry, self.applied.margin))
            self.frame["context"] = len(self.contexts) - 1
        self.note(time, f"start of frame: {kind}{' applying the grid' if self.frame['applies'] else ''}"
                        f"{' (cuts a statistics frame)' if cut else ''}")
        if kind == "overrun":
            self.report(time, OVERRUN)
        if cut:
            self.start_short_sequence(time)

    def start_of_line(self, time, frame):
        if frame["kind"] == "stats" and frame["applies"] and not frame["short_line"]:
            y = frame["y"]
            if 1 <= y < frame["height"]:
                cols = frame["geometry"].cols
                cycles = PASS_LONGEST if self.corner.core_slow else pass_shortest(cols)
                if time - frame["line_start"] < cycles * CLK_PS:
                    frame["short_line"] = True
                    self.report(time, SHORT_LINE)
                    self.note(time, f"short line at line {y}")

            # Start the pass of the next line
            if not frame["short_line"] and y < frame["height"] - 1:
                frame["pass_start"] = time
        frame["line_start"] = time

    def run_end(self, time, run):
        frame = self.frame
        if frame is None or not run.eol:
            return
        if frame["kind"] == "stats" and frame["y"] < frame["height"] and frame["x"] != frame["geometry"].width:
            if not frame["length_error"]:
                self.note(time, f"line length {frame['x']} at line {frame['y']}")
            frame["length_error"] = True
            self.report(time, LINE_LENGTH)
        frame["y"] += 1
        frame["x"] = 0
        if frame["y"] == frame["height"] and not frame["ended"]:
            frame["ended"] = True
            if frame["kind"] == "stats":
                statistics = None if frame["length_error"] else self.collect_statistics(frame)
                pass_lead = None
                if frame["pass_start"] is not None:
                    pass_lead = (time - frame["pass_start"]) // CLK_PS
                self.start_frame_sequence(time, statistics, pass_lead)

    def collect_statistics(self, frame):
        geometry = frame["geometry"]
        plane = np.zeros((geometry.height, geometry.width), dtype=np.int64)
        for y, x, first, count in frame["lines"]:
            width = min(count, geometry.width - x)
            if width > 0:
                plane[y, x:x + width] = self.luma_values[first:first + width]
        return frame_statistics(plane, geometry)

    # Run

    def run(self, items, pixels):
        pixels = np.asarray(pixels, dtype=np.int64).reshape(-1, 3)
        self.luma_values = luma(pixels[:, 0], pixels[:, 1], pixels[:, 2])
        self.keep = np.ones(len(pixels), dtype=np.uint8)
        for item in items:
            kind = item[0]
            if kind == "reset":
                self.schedule(item[1], "reset", self.initial_reset, item[2], item[3])
            elif kind == "core_reset":
                self.schedule(item[1], "core_reset", self.core_reset, item[2])
            elif kind == "cfg_reset":
                self.schedule(item[1], "cfg_reset", self.cfg_reset, item[2])
            elif kind == "run":
                self.schedule(int(item[1]), "run", self.pixel_run, item[2])
            elif kind == "reg":
                self.schedule(item[1], "reg", self.register_access, *item[2:])
            elif kind == "irq":
                self.schedule(item[1], "irq", self.irq_check, item[2])
        end = 0
        while self.queue:
            time, _, _, handler, args = heapq.heappop(self.queue)
            handler(time, *args)
            end = time
        return Result(self.keep, self.segments, self.contexts, self.reads, self.irqs,
                      self.log, end, self.sequences)


def simulate(commands, pixels, grid_cols=GRID_COLS, corner=Corner()):
    items, pixel_count, _ = build_timeline(commands, corner)
    if pixel_count != len(pixels):
        raise ValueError(f"commands use {pixel_count} pixels, {len(pixels)} given")
    return Simulator(grid_cols, corner).run(items, pixels)


def output_pixels(result, pixels):
    pixels = np.asarray(pixels, dtype=np.int64).reshape(-1, 3)
    out = pixels.copy()
    entries = {}
    for segment in result.segments:
        context = result.contexts[segment.context]
        key = (segment.context, segment.line)
        if key not in entries:
            entries[key] = vertical_entries(context.grid, context.geometry, segment.line, context.margin)
        xs = np.arange(segment.x, segment.x + segment.count)
        gain = horizontal_gains(entries[key], context.geometry, xs)
        span = slice(segment.first, segment.first + segment.count)
        out[span] = apply_gain(pixels[span], gain)
    return out
