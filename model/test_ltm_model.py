# Concarneau-LTM model checks

import numpy as np
import pytest

import ltm_model as model


def flat_grid(gain, rows=4, cols=6):
    return np.full((rows, cols), gain, dtype=np.int64)


# Interpolation weights

def test_weights_sum_to_1024_for_every_fraction():
    weights = model.catmull_rom_weights(np.arange(1024))
    total = weights[0] + weights[1] + weights[2] + weights[3]
    assert np.all(total == 1024)
    assert min(w.min() for w in weights) == -76
    assert max(w.max() for w in weights) == 1024
    assert [int(w[0]) for w in weights] == [0, 1024, 0, 0]


@pytest.mark.parametrize("gain", [0, 1, 2048, 4096, 40000, 65535])
def test_flat_grid_returns_its_own_gain(gain):
    weights = model.catmull_rom_weights(np.arange(1024))
    assert np.all((sum(w * gain for w in weights) + 512) >> 10 == gain)

    # Blocks of 13 x 11 reach many fractions in both passes
    geometry = model.derive_geometry(97, 61, 13, 11)
    grid = flat_grid(gain, geometry.rows, geometry.cols)
    # A wide margin keeps the clamp from hiding a weight error
    gains = model.gain_plane(grid, geometry, 1024, range(geometry.height), geometry.width)
    assert np.all(gains == gain)


def test_flat_unity_grid_passes_pixels_unchanged():
    rng = np.random.default_rng(7)
    geometry = model.derive_geometry(100, 40, 16, 8)
    gains = model.gain_plane(flat_grid(4096, geometry.rows, geometry.cols), geometry, 300,
                             range(geometry.height), geometry.width)
    pixels = rng.integers(0, 4096, (geometry.height, geometry.width, 3))
    assert np.array_equal(model.apply_gain(pixels, gains), pixels)


# Statistics

BLOCK_COUNTS = [1, 2, 8, 8 * 1, 7 * 8, 64, 1 * 128, 13 * 77, 127 * 128, 128 * 128]


@pytest.mark.parametrize("count", BLOCK_COUNTS)
def test_flat_blocks_give_exact_mean_and_zero_variance(count):
    values = np.arange(4096, dtype=np.int64)
    q = values >> 2
    mean, var = model.block_statistics(count * values, count * q * q, count * (values & 3),
                                       np.full(values.shape, count))
    assert np.array_equal(mean, values)
    assert np.all(var == 0)


@pytest.mark.parametrize("size", [(65, 49, 8, 8), (377, 249, 8, 8), (130, 97, 16, 32), (129, 129, 128, 128)])
@pytest.mark.parametrize("value", [0, 2050, 4095])
def test_flat_frames_with_one_pixel_edges(size, value):
    width, height, block_w, block_h = size
    geometry = model.derive_geometry(width, height, block_w, block_h)
    plane = np.full((height, width), value)
    mean, var = model.frame_statistics(plane, geometry)
    assert mean.shape == (geometry.rows, geometry.cols)
    assert np.all(mean == value)
    assert np.all(var == 0)


def test_variance_clamps_at_zero():
    # one pixel a step up in q: m2 rounds down and the squared mean up
    luma = np.array([2926] * 998 + [2927, 2929])
    q = luma >> 2
    mean, var = model.block_statistics(luma.sum(), (q * q).sum(), (luma & 3).sum(), 1000)
    assert mean == 2926
    assert var == 0


@pytest.mark.parametrize("sigma", [2, 8, 32, 128])
def test_noisy_blocks_match_the_sample_and_analytic_variance(sigma):
    rng = np.random.default_rng(sigma)
    geometry = model.derive_geometry(128, 128, 64, 64)
    centres = np.array([[700, 1800], [2600, 3300]])
    plane = np.kron(centres, np.ones((64, 64))) + rng.normal(0, sigma, (128, 128))
    plane = np.clip(np.rint(plane), 0, 4095).astype(np.int64)
    mean, var = model.frame_statistics(plane, geometry)
    for row in range(2):
        for col in range(2):
            block = plane[64 * row:64 * row + 64, 64 * col:64 * col + 64]
            q = block >> 2
            sample = 16 * q.var()
            # m1 and m2 each round once
            rounding = 2
            assert abs(int(var[row, col]) - sample) <= rounding
            assert mean[row, col] == int(np.floor(block.mean() + 0.5))
            if sigma >= 8:
                analytic = 16 * ((sigma / 4) ** 2 + 1 / 12)
                assert abs(int(var[row, col]) - analytic) <= rounding + 0.1 * analytic


# Clamp

def overshoot_gains(columns, margin, block_w=16):
    geometry = model.derive_geometry(block_w * len(columns), 16, block_w, 16)
    grid = np.array([columns], dtype=np.int64)
    entries = model.vertical_entries(grid, geometry, 8, margin)
    xs = np.arange(geometry.width)
    unclamped = model.horizontal_gains((entries[0], np.full_like(entries[1], -10 ** 6),
                                        np.full_like(entries[2], 10 ** 6)), geometry, xs)
    return geometry, unclamped, model.horizontal_gains(entries, geometry, xs)


def test_undershoot_clamps_to_zero_without_wrap():
    geometry, unclamped, gains = overshoot_gains([16384, 1024, 1024, 16384], 2048)
    middle = slice(geometry.block_w + 6, 3 * geometry.block_w - 6)
    assert unclamped[middle].min() < 0
    assert np.all(gains >= 0) and np.all(gains <= 65535)
    assert np.all(gains[unclamped < 0] == 0)
    assert np.all(gains[middle] <= 1024 + 2048)
    pixels = np.full((geometry.width, 3), 4000)
    assert np.all(model.apply_gain(pixels, gains)[unclamped < 0] == 0)


def test_overshoot_saturates_at_the_largest_gain():
    geometry, unclamped, gains = overshoot_gains([2048, 65535, 65535, 2048], 2048)
    assert unclamped.max() > 65535
    assert gains.max() == 65535
    assert np.all(gains[unclamped > 65535] == 65535)
    pixels = np.full((geometry.width, 3), 100)
    assert model.apply_gain(pixels, gains).max() == (100 * 65535 + 2048) >> 12
    assert model.apply_gain(pixels * 40, gains).max() == 4095


def test_margin_bounds_saturate():
    geometry = model.derive_geometry(32, 16, 8, 8)
    grid = np.array([[1024, 65000, 30000, 4096], [1024, 65000, 30000, 4096]])
    _, lo, hi = model.vertical_entries(grid, geometry, 3, 2048)
    assert list(lo) == [0, 62952, 27952, 2048]
    assert list(hi) == [3072, 65535, 32048, 6144]


# Solver

@pytest.mark.parametrize("passes, smooth, temporal", [(1, 0, 256), (8, 256, 128), (3, 77, 0)])
def test_unity_tone_table_gives_unity_gains(passes, smooth, temporal):
    rng = np.random.default_rng(passes)
    settings = model.Settings(passes=passes, smooth=smooth, temporal=temporal,
                              strength=tuple(int(v) for v in rng.integers(0, 257, 17)))
    mean = rng.integers(0, 4096, (32, 48))
    var = rng.integers(0, 65536, (32, 48))
    assert np.all(model.solve_grid(mean, var, settings) == 4096)
    assert np.all(model.solve_grid(mean, var, settings, flat_grid(4096, 32, 48)) == 4096)


def test_target_and_pull_follow_the_tables():
    rising = tuple(4096 + 512 * i for i in range(33))
    falling = tuple(8192 - 128 * i for i in range(33))
    strength = (256,) + (0,) * 16
    mean = np.array([0, 64, 4095, 4095])
    var = np.array([0, 0, 2048, 4096])
    assert list(model.target_gains(mean, var, rising, strength)) == [4096, 4352, 12286, 4096]
    assert list(model.target_gains(np.array([100, 1]), np.array([0, 0]), falling, strength)) == [8092, 8191]


def test_smoothing_replicates_edges():
    grid = np.zeros((3, 3), dtype=np.int64)
    grid[0, 0] = 4096
    once = model.smoothing_pass(grid, 256)
    assert once[0, 0] == (4096 * 2 + 2) >> 2
    assert once[0, 1] == (4096 + 2) >> 2
    assert once[1, 1] == 0


# Derived geometry

@pytest.mark.parametrize("size, expected", [
    ((377, 249, 8, 8), (True, 48, 32, 1, 1, 8192, 4096, 8192, 4096)),
    ((1920, 1080, 64, 64), (True, 30, 17, 64, 56, 1024, 512, 1024, 512)),
    ((100, 100, 24, 40), (True, 5, 3, 4, 20, 2731, 1365, 1638, 819)),
    ((4096, 4096, 128, 128), (True, 32, 32, 128, 128, 512, 256, 512, 256)),
    ((456, 16, 8, 8), (False, 57, 2, 0, 8, 8192, 4096, 8192, 4096)),
    ((64, 264, 8, 8), (False, 8, 33, 8, 0, 8192, 4096, 8192, 4096)),
    ((64, 64, 7, 8), (False, 10, 8, 1, 8, 9362, 4681, 8192, 4096)),
    ((4097, 8, 129, 8), (False, 32, 1, 98, 8, 508, 254, 8192, 4096)),
])
def test_derived_geometry(size, expected):
    geometry = model.derive_geometry(*size)
    fields = (geometry.valid, geometry.cols, geometry.rows, geometry.last_w, geometry.last_h,
              geometry.hstep, geometry.hstart, geometry.vstep, geometry.vstart)
    if not expected[0]:
        fields, expected = fields[:3] + fields[5:], expected[:3] + expected[5:]
    assert fields == expected


def test_reciprocals():
    geometry = model.derive_geometry(100, 100, 24, 40)
    assert geometry.recip == ((round(2 ** 40 / 960), round(2 ** 40 / 160)),
                              (round(2 ** 40 / 480), round(2 ** 40 / 80)))
    assert model.reciprocal(1) == 1 << 40
    assert model.reciprocal(3) == 366503875925


def test_grid_cols_limit_follows_the_parameter():
    assert model.derive_geometry(392, 16, 8, 8, grid_cols=49).valid
    assert not model.derive_geometry(384, 16, 8, 8, grid_cols=40).valid
    assert model.derive_geometry(448, 16, 8, 8).valid
    assert not model.derive_geometry(449, 16, 8, 8).valid


# Sequence timing

def test_solver_and_sequence_lengths_at_full_size():
    full = model.derive_geometry(384, 256, 8, 8, grid_cols=48)
    assert model.solver_cycles(32, 48, 8) == 18883
    assert model.sequence_length(full, False, True, 8, full) == 18966
    full = model.derive_geometry(448, 256, 8, 8)
    assert model.solver_cycles(32, 56, 8) == 22019
    assert model.sequence_length(full, True, True, 8, full) <= 22465


def test_sequence_length_by_steps():
    geometry = model.derive_geometry(64, 32, 8, 8)
    solve = model.solver_cycles(4, 8, 4)
    assert solve == 331
    assert model.sequence_length(geometry, False, True, 4, geometry) == 15 + 2 + solve + 2 + 23 + 1
    assert model.sequence_length(geometry, True, True, 4, geometry) == 15 + 2 + 352 + solve + 2 + 23 + 1
    assert model.sequence_length(geometry, False, False, 4, geometry) == 15 + 2 + 23 + 1
    assert model.sequence_length(geometry, True, False, 4, None) == 15 + 2 + 352 + 1
    narrow = model.derive_geometry(65, 32, 8, 8)
    assert model.sequence_length(narrow, False, False, 4, None) == 17 + 2 + 1


def test_drain_waits_for_a_running_pass():
    geometry = model.derive_geometry(448, 2, 8, 8)
    assert model.drain_length(geometry) == 15
    leads = (1, 35, 54, 55, 56, 61, 900)
    assert [model.drain_length(geometry, lead) for lead in leads] == [70, 36, 17, 16, 15, 15, 15]
    assert model.sequence_length(geometry, False, False, 2, geometry, 35) == 36 + 2 + 71 + 1
    narrow = model.derive_geometry(65, 2, 8, 8)
    assert [model.drain_length(narrow, lead) for lead in (None, 7, 6, 5)] == [17, 17, 18, 19]


def test_seq_cycles_after_a_short_last_line():
    settings = model.Settings(enable=1, width=64, height=2, block_w=8, block_h=8)
    commands = [("reset",), ("cfg_idle", 60)]
    commands += [("wr", address, data) for address, data in model.settings_writes(settings)]
    commands += [("wr", model.ADDR_CTRL, 3), ("cfg_idle", 300), ("frame", 64, 2, 120, 3000, 0),
                 ("frame", 2, 2, 2, 3000, 0), ("rd", model.ADDR_SEQ_CYCLES, None, 0),
                 ("rd", model.ADDR_EVENTS, None, 0), ("end",)]
    pixels = np.full((64 * 2 + 2 * 2, 3), 1000, dtype=np.int64)
    result = model.simulate(commands, pixels)

    # The pass of line 1 starts with line 0 and runs 22 cycles, 5 of them
    # before the frame ends, so the drain takes 18 cycles
    assert result.reads[len(commands) - 3] == (18 + 2 + 8 + 15 + 1, 0xFFFFFFFF)
    assert result.reads[len(commands) - 2][0] & (model.SHORT_LINE | model.LINE_LENGTH) == \
        model.SHORT_LINE | model.LINE_LENGTH


def test_seq_cycles_is_read_after_a_frame():
    geometry = model.derive_geometry(16, 8, 8, 8)
    settings = model.Settings(enable=1, width=16, height=8, block_w=8, block_h=8)
    commands = [("reset",), ("cfg_idle", 60), ("rd", model.ADDR_SEQ_CYCLES, None, 0)]
    commands += [("wr", address, data) for address, data in model.settings_writes(settings)]
    commands += [("wr", model.ADDR_CTRL, 3), ("cfg_idle", 300), ("frame", 16, 8, 120, 6000, 0),
                 ("rd", model.ADDR_SEQ_CYCLES, None, 0), ("end",)]
    pixels = np.zeros((16 * 8, 3), dtype=np.int64)
    result = model.simulate(commands, pixels)
    assert result.reads[2] == (0, 0xFFFE0000)
    cycles = model.sequence_length(geometry, False, True, 1, geometry)
    assert result.reads[len(commands) - 2] == (cycles, 0xFFFFFFFF)


# Frame level

def test_disabled_core_passes_pixels_and_drops_before_start_of_frame():
    rng = np.random.default_rng(3)
    image = rng.integers(0, 4096, (4, 16, 3))
    commands = [("reset",), ("line", 16, 0, 1, 20), ("frame", 16, 4, 20, 100, 0), ("end",)]
    pixels = np.concatenate([image[0], image.reshape(-1, 3)])
    result = model.simulate(commands, pixels)
    assert list(result.keep[:16]) == [0] * 16
    assert np.all(result.keep[16:] == 1)
    assert np.array_equal(model.output_pixels(result, pixels), pixels)


# Freeze

FREEZE_SETTINGS = model.Settings(enable=1, width=16, height=8, block_w=8, block_h=8, passes=2,
                                 smooth=128, temporal=128,
                                 tone=tuple(4096 + 1024 * (i % 3) for i in range(33)))


class Script:
    def __init__(self):
        self.commands = [("reset",), ("cfg_idle", 60)]
        self.pixels = []
        self.rng = np.random.default_rng(11)

    def add(self, *command):
        self.commands.append(command)
        return len(self.commands) - 1

    def read(self, address):
        return self.add("rd", address, None, 0)

    def frame(self, vblank=6000):
        self.pixels.append(self.rng.integers(0, 4096, (16 * 8, 3)))
        self.add("frame", 16, 8, 120, vblank, 0)

    def run(self):
        self.add("end")
        pixels = np.concatenate(self.pixels)
        return model.simulate(self.commands, pixels), pixels


def frozen_script():
    script = Script()
    for address, data in model.settings_writes(FREEZE_SETTINGS):
        script.add("wr", address, data)
    script.add("wr", model.ADDR_CTRL, 3)
    script.add("cfg_idle", 300)
    script.frame()
    script.add("wr", model.ADDR_EVENTS, 0x71F)
    script.add("wr", model.ADDR_CTRL, 7)
    script.add("cfg_idle", 300)
    return script


def test_ctrl_reads_back_freeze_and_id_has_revision_2():
    script = Script()
    script.add("wr", model.ADDR_CTRL, 0xFFFFFFFC)
    ctrl = script.read(model.ADDR_CTRL)
    ident = script.read(model.ADDR_ID)
    script.frame()
    result, _ = script.run()
    assert result.reads[ctrl][0] == model.CTRL_FREEZE
    assert result.reads[ident][0] == 0x4C544D02


def test_frozen_sequences_keep_the_grid():
    script = frozen_script()
    status = script.read(model.ADDR_STATUS)
    for _ in range(3):
        script.frame()
    seq = script.read(model.ADDR_SEQ_CYCLES)
    events = script.read(model.ADDR_EVENTS)
    after = script.read(model.ADDR_STATUS)
    result, _ = script.run()
    geometry = model.derive_geometry(16, 8, 8, 8)
    assert result.reads[status][0] == (model.STATUS_ENABLED | model.STATUS_GRID_VALID
                                       | model.STATUS_FROZEN | 2 << 8 | 1 << 16)
    assert result.reads[after][0] == result.reads[status][0]
    assert result.reads[seq][0] == model.sequence_length(geometry, False, False, 2, geometry)
    assert result.reads[seq][0] == 15 + 2 + 2 + 15 + 1
    assert result.reads[events][0] & model.FRAME_DONE == 0
    assert [solve for _, _, solve, _ in result.sequences] == [True, False, False, False]
    grids = [context.grid for context in result.contexts]
    assert len(grids) == 3
    assert all(np.array_equal(grid, grids[0]) for grid in grids)


def test_copy_at_the_copy_step_applies_to_the_same_sequence():
    script = frozen_script()
    script.frame()

    # Clear FREEZE inside a frame, so the copy step takes it
    script.pixels.append(script.rng.integers(0, 4096, (16 * 8, 3)))
    script.add("frame_bg", 16, 8, 120, 0)
    script.add("idle", 400)
    script.add("wr", model.ADDR_CTRL, 3)
    script.add("wr", model.ADDR_CTRL, 7)
    ctrl = script.read(model.ADDR_CTRL)
    script.add("wait_pix")
    script.add("idle", 6000)
    status = script.read(model.ADDR_STATUS)
    events = script.read(model.ADDR_EVENTS)
    script.frame()
    result, pixels = script.run()
    assert result.reads[ctrl][0] == 3
    assert result.reads[status][0] & model.STATUS_FROZEN == 0
    assert result.reads[events][0] & (model.FRAME_DONE | model.DISCARDED) == \
        model.FRAME_DONE | model.DISCARDED
    assert [solve for _, _, solve, _ in result.sequences] == [True, False, True, True]

    # The unfrozen solve blends against the grid kept since the first frame
    kept = result.contexts[0].grid
    last = result.contexts[-1].grid
    geometry = model.derive_geometry(16, 8, 8, 8)
    start = 16 * 8 * 2
    plane = model.luma(*pixels[start:start + 16 * 8].reshape(8, 16, 3).transpose(2, 0, 1))
    mean, var = model.frame_statistics(plane, geometry)
    assert np.array_equal(last, model.solve_grid(mean, var, FREEZE_SETTINGS, kept))
    assert not np.array_equal(last, model.solve_grid(mean, var, FREEZE_SETTINGS))


def test_geometry_change_while_frozen_drops_the_grid():
    script = frozen_script()
    script.add("wr", model.ADDR_BLOCK, 16 | 8 << 16)
    script.add("wr", model.ADDR_CTRL, 7)
    script.add("cfg_idle", 300)
    status = script.read(model.ADDR_STATUS)
    script.frame()
    seq = script.read(model.ADDR_SEQ_CYCLES)
    script.add("wr", model.ADDR_CTRL, 3)
    script.add("cfg_idle", 300)
    script.frame()
    script.frame()
    result, _ = script.run()
    assert result.reads[status][0] == (model.STATUS_ENABLED | model.STATUS_FROZEN | 1 << 8 | 1 << 16)
    assert result.reads[seq][0] == 15 + 2 + 1
    assert [solve for _, _, solve, _ in result.sequences] == [True, False, True, True]
    assert [context.geometry.block_w for context in result.contexts] == [16]
    swaps = [text for _, text in result.log if text.startswith("swap")]
    assert swaps == ["swap, blend 0", "swap, blend 0", "swap, blend 1"]


def test_resets_and_the_applied_freeze():
    script = frozen_script()
    script.add("cfg_reset", 10)
    ctrl = script.add("rd_after_reset", model.ADDR_CTRL, None, 0)
    script.add("cfg_idle", 60)
    cfg_status = script.read(model.ADDR_STATUS)
    script.frame()
    script.add("wr", model.ADDR_CTRL, 5)
    script.add("core_reset", 20)
    script.add("cfg_idle", 100)
    core_ctrl = script.read(model.ADDR_CTRL)
    core_status = script.read(model.ADDR_STATUS)
    result, _ = script.run()
    assert result.reads[ctrl][0] == 0
    assert result.reads[cfg_status][0] & model.STATUS_FROZEN
    assert [solve for _, _, solve, _ in result.sequences] == [True, False]
    assert result.reads[core_ctrl][0] == model.CTRL_ENABLE | model.CTRL_FREEZE
    assert result.reads[core_status][0] == 0


# Runs that replay several cases

def test_a_later_reset_starts_both_domains_afresh():
    script = frozen_script()
    script.frame()
    script.add("cfg_idle", 60)
    script.add("reset")
    script.add("cfg_idle", 60)
    ctrl = script.read(model.ADDR_CTRL)
    block = script.read(model.ADDR_BLOCK)
    status = script.read(model.ADDR_STATUS)
    events = script.read(model.ADDR_EVENTS)
    script.frame()
    result, pixels = script.run()
    assert result.reads[ctrl][0] == 0
    assert result.reads[block][0] == 64 | 64 << 16
    assert result.reads[status][0] == 0
    assert result.reads[events][0] & ~model.CORE_RESET == 0

    # The frame after the reset meets a disabled core
    last = slice(len(pixels) - 16 * 8, len(pixels))
    assert result.keep[last].all()
    assert np.array_equal(model.output_pixels(result, pixels)[last], pixels[last])


def test_a_reset_with_a_report_in_flight_is_refused():
    script = Script()
    script.frame()
    script.add("wr", model.ADDR_CTRL, 3)
    script.add("reset")
    with pytest.raises(model.AmbiguousTiming):
        script.run()
