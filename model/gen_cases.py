#!/usr/bin/env python3
# Concarneau-LTM test case generator

import argparse
import hashlib
import json
import pathlib
import shutil
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ltm_model as model  # noqa: E402
from ltm_model import (ADDR_BLOCK, ADDR_CTRL, ADDR_EVENTS, ADDR_ID, ADDR_IMAGE,  # noqa: E402
                       ADDR_IRQ_ENABLE, ADDR_MARGIN, ADDR_PARAMS, ADDR_SEQ_CYCLES,
                       ADDR_SMOOTH, ADDR_STATUS, ADDR_STRENGTH, ADDR_TEMPORAL, ADDR_TONE,
                       CORE_RESET, CTRL_ENABLE, CTRL_FREEZE, CTRL_UPDATE, DISCARDED,
                       FRAME_DONE, GEOMETRY, LINE_LENGTH, OVERRUN, SHORT_LINE, UPDATE_DONE,
                       Settings)

GENERATOR = "model/gen_cases.py"
ALL_EVENTS = 0x71F
FULL = 0xFFFFFFFF


class CaseError(Exception):
    pass


# Case builder

class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.commands = []
        self.pixels = []
        self.flags = []
        self.notes = {}

    def add(self, *command):
        self.commands.append(command)

    def reset(self):
        self.add("reset")

        # Clear the initial reset's events once they have surely arrived
        self.add("cfg_idle", 60)
        self.write(ADDR_EVENTS, ALL_EVENTS)

    def write(self, address, data):
        self.add("wr", address, data)

    def read(self, address, mask=FULL):
        self.add("rd", address, None, mask)

    def program(self, settings):
        for address, data in model.settings_writes(settings):
            self.write(address, data)

    def update(self, enable=1):
        self.write(ADDR_CTRL, enable | 2)

    def idle(self, cycles):
        self.add("idle", cycles)

    def cfg_idle(self, cycles):
        self.add("cfg_idle", cycles)

    def irq(self):
        self.add("irq", None)

    def push_pixels(self, image, sof_first, eol_each):
        height, width, _ = image.shape
        self.pixels.append(image.reshape(-1, 3))
        flags = np.zeros((height, width, 2), dtype=np.uint8)
        flags[0, 0, 0] = sof_first
        flags[:, -1, 1] = eol_each
        self.flags.append(flags.reshape(-1, 2))

    def frame(self, image, hblank, vblank, gap=0):
        height, width, _ = image.shape
        self.add("frame", width, height, hblank, vblank, gap)
        self.push_pixels(image, 1, 1)

    def frame_bg(self, image, hblank, gap=0):
        height, width, _ = image.shape
        self.add("frame_bg", width, height, hblank, gap)
        self.push_pixels(image, 1, 1)

    def line(self, row, sof, eol, hblank):
        self.add("line", len(row), int(sof), int(eol), hblank)
        self.push_pixels(row[None], int(sof), int(eol))

    def wait_pix(self):
        self.add("wait_pix")

    def core_reset(self, cycles):
        self.add("core_reset", cycles)

    def cfg_reset(self, cycles):
        self.add("cfg_reset", cycles)

    def sof_after_reset(self, pixel):
        self.add("sof_after_reset")
        self.pixels.append(np.asarray(pixel, dtype=np.int64).reshape(1, 3))
        self.flags.append(np.array([[1, 0]], dtype=np.uint8))

    def figure_seq(self):
        self.add("figure_seq")

    def end(self):
        self.add("end")

    def all_pixels(self):
        if not self.pixels:
            return np.zeros((0, 3), dtype=np.int64), np.zeros((0, 2), dtype=np.uint8)
        return np.concatenate(self.pixels), np.concatenate(self.flags)


# Images

def clip(image):
    return np.clip(np.rint(image), 0, 4095).astype(np.int64)


def gray(plane):
    plane = clip(plane)
    return np.stack([plane, plane, plane], axis=-1)


def tinted(plane, rng, chroma=120):
    # Keep luma while the channels differ: 1225 red + 2404 green + 467 blue = 0
    height, width = plane.shape
    red = rng.normal(0, chroma, (height, width)) + chroma / 2
    blue = rng.normal(0, chroma, (height, width)) - chroma / 3
    green = -(1225 * red + 467 * blue) / 2404
    return np.stack([clip(plane + red), clip(plane + green), clip(plane + blue)], axis=-1)


def block_pattern(values, block_w, block_h, width, height):
    values = np.asarray(values, dtype=np.float64)
    rows = np.minimum(np.arange(height) // block_h, values.shape[0] - 1)
    cols = np.minimum(np.arange(width) // block_w, values.shape[1] - 1)
    return values[rows[:, None], cols[None, :]]


def scene(width, height, rng, shift=0, lift=0.0):
    quarter = width // 4
    x = np.arange(width) + shift
    y = np.arange(height)[:, None]
    plane = np.zeros((height, width))

    # Gradient, bands, flat blocks and noise by quarter
    plane[:, :quarter] = 150 + (3300 * 3.5 * (x[:quarter] % width) / width) % 3300
    plane[:, quarter:2 * quarter] = np.where((x[quarter:2 * quarter] // 12) % 2 == 0, 400, 2900)
    flats = [[0, 2050, 4095, 700], [3300, 120, 1500, 2600]]
    plane[:, 2 * quarter:3 * quarter] = block_pattern(flats, 16, 16, quarter, height)
    sigma = np.where(y < height // 3, 8, np.where(y < 2 * height // 3, 40, 140))
    noise = rng.normal(0, 1, (height, width - 3 * quarter))
    plane[:, 3 * quarter:] = 600 + 2400 * y / height + sigma * noise
    plane += lift

    # Random content in the bottom quarter
    image = tinted(plane, rng)
    bottom = height - height // 4
    image[bottom:] = rng.integers(0, 4096, (height - bottom, width, 3))
    return image


def random_image(width, height, rng, low=0, high=4096):
    return rng.integers(low, high, (height, width, 3)).astype(np.int64)


# Tables

def tone_table(gain_of_mean):
    return tuple(int(min(65535, max(0, round(4096 * gain_of_mean(min(i * 128, 4095))))))
                 for i in range(model.TONE_POINTS))


def shadow_lift(mean):
    return min(4.0, ((mean + 96) / 4096) ** -0.42) * (0.85 if mean > 3000 else 1.0)


def highlight_cut(mean):
    return 1.6 - 1.1 * mean / 4095


def strength_ramp(start, stop, knee):
    return tuple(int(round(start + (stop - start) * min(1.0, i / knee))) for i in range(model.STRENGTH_POINTS))


# Evaluation over timing corners

def fingerprint(context):
    digest = hashlib.sha1(np.ascontiguousarray(context.grid, dtype=np.int64).tobytes())
    digest.update(repr((context.geometry, context.margin)).encode())
    return digest.hexdigest()


def segment_signature(result):
    prints = [fingerprint(context) for context in result.contexts]
    return [(s.first, s.count, s.line, s.x, prints[s.context]) for s in result.segments]


def evaluate(case, grid_cols, corners):
    pixels, flags = case.all_pixels()
    runs = []
    for corner in corners:
        try:
            result = model.simulate(case.commands, pixels, grid_cols, corner)
        except (model.AmbiguousTiming, model.AmbiguousSpecification) as error:
            raise CaseError(f"{case.name}: {error} ({corner})") from error
        runs.append((corner, result))
    reference_corner, reference = runs[0]
    signature = segment_signature(reference)

    # Require one outcome in every corner
    for corner, result in runs[1:]:
        where = f"{case.name}: corner {corner} differs from {reference_corner}"
        if not np.array_equal(result.keep, reference.keep):
            first = int(np.flatnonzero(result.keep != reference.keep)[0])
            raise CaseError(f"{where}: kept pixels from pixel {first}")
        if segment_signature(result) != signature:
            raise CaseError(f"{where}: gain segments")
        if result.irqs != reference.irqs:
            raise CaseError(f"{where}: irq checks {result.irqs} {reference.irqs}")

    # Fill the expected read values
    commands = []
    for index, command in enumerate(case.commands):
        if command[0] in ("rd", "rd_after_reset"):
            mask = command[3]
            values = []
            for corner, result in runs:
                value, known = result.reads[index]
                if mask & ~known:
                    raise CaseError(f"{case.name}: read {index} of {command[1]:03X} under mask "
                                    f"{mask:08X}, only {known:08X} is predictable ({corner})")
                values.append(value & mask)
            if len(set(values)) != 1:
                raise CaseError(f"{case.name}: read {index} of {command[1]:03X} depends on timing: "
                                + ", ".join(f"{v:08X}" for v in sorted(set(values))))
            command = (command[0], command[1], values[0], mask)
        elif command[0] == "irq":
            command = ("irq", reference.irqs[index])
        commands.append(command)

    out = model.output_pixels(reference, pixels)
    return commands, pixels, flags, reference, out


# Files

def format_command(command):
    name = command[0]
    if name in ("wr", "wr_after_reset"):
        return f"{name} {command[1]:03x} {command[2]:08x}"
    if name in ("rd", "rd_after_reset"):
        return f"{name} {command[1]:03x} {command[2]:08x} {command[3]:08x}"
    return " ".join(str(part) for part in command)


def write_case(case, directory, commands, pixels, flags, result, out, grid_cols):
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    header = f"generated by {GENERATOR}, do not edit"

    lines = [f"# {header}", f"# {case.name}: {case.description}"]
    lines += [format_command(command) for command in commands]
    (directory / "stim.txt").write_text("\n".join(lines) + "\n")

    words = pixels[:, 0] << 24 | pixels[:, 1] << 12 | pixels[:, 2]
    (directory / "pix.hex").write_text(f"// {header}\n" + "".join(f"{w:09x}\n" for w in words))
    (directory / "keep.hex").write_text(f"// {header}\n" + "".join(f"{k}\n" for k in result.keep))

    kept = result.keep.astype(bool)
    expected = (flags[kept, 0].astype(np.int64) << 37 | flags[kept, 1].astype(np.int64) << 36
                | out[kept, 0] << 24 | out[kept, 1] << 12 | out[kept, 2])
    (directory / "expect.hex").write_text(f"// {header}\n" + "".join(f"{w:010x}\n" for w in expected))

    sequences = [{"start_ns": round(start / 1000, 3), "solve": bool(solve), "cycles": cycles}
                 for start, _, solve, cycles in result.sequences]
    summary = {
        "generated": f"by {GENERATOR}",
        "case": case.name,
        "description": case.description,
        "seed": case.seed,
        "grid_cols": grid_cols,
        "pixels": int(len(pixels)),
        "kept": int(kept.sum()),
        "changed": int((out[kept] != pixels[kept]).any(axis=1).sum()),
        "end_of_frame_sequences": sequences,
        "notes": case.notes,
        "timeline": [f"{t / 1000:.3f} ns {text}" for t, text in result.log],
    }
    (directory / "case.json").write_text(json.dumps(summary, indent=1) + "\n")


# Shared settings and steps

def small_settings(**changes):
    base = Settings(enable=1, width=64, height=32, block_w=8, block_h=8, passes=4, smooth=128,
                    temporal=160, margin=512, tone=tone_table(shadow_lift),
                    strength=strength_ramp(256, 96, 8))
    return base if not changes else Settings(**{**base.__dict__, **changes})


def settle_update(case, cycles=320):
    # STATUS may lag a copy by the derive time and its refresh period
    case.cfg_idle(cycles)


def check_state(case, ctrl=True, status_mask=FULL, events=True, seq=True):
    if ctrl:
        case.read(ADDR_CTRL)
    if status_mask:
        case.read(ADDR_STATUS, status_mask)
    if seq:
        case.read(ADDR_SEQ_CYCLES)
    if events:
        case.read(ADDR_EVENTS)


def vblank_after_solve(rows, cols, passes=8, extra=400):
    return model.sequence_window(rows, cols, passes, True)[1] + model.SHORT_SEQUENCE_CYCLES[1] + extra


def line_blank(width):
    # Keep the line period at the 128 cycles that a vertical pass may take
    return max(8, 136 - width)


def collect_and_apply(case, width, height, block_w, block_h, means, low=300, high=900, seq=True):
    case.write(ADDR_IMAGE, width | height << 16)
    case.write(ADDR_BLOCK, block_w | block_h << 16)
    case.update()
    settle_update(case)
    check_state(case)
    geometry = model.derive_geometry(width, height, block_w, block_h)
    vblank = vblank_after_solve(geometry.rows, geometry.cols)
    case.frame(gray(block_pattern(means, block_w, block_h, width, height)), line_blank(width), vblank)
    if seq:
        case.read(ADDR_SEQ_CYCLES)
    case.frame(random_image(width, height, case.rng, low, high), line_blank(width), vblank)
    check_state(case, ctrl=False, seq=seq)


# Cases

def case_workload(grid_cols):
    case = Case("workload", f"{grid_cols} x 32 grid of 8 x 8 blocks, 8 passes, three frames at "
                            "one pixel per cycle; frames 2 and 3 apply solved grids", 101)
    width, height = 8 * grid_cols, 256
    settings = Settings(enable=1, width=width, height=height, block_w=8, block_h=8, passes=8,
                        smooth=160, temporal=192, margin=512, tone=tone_table(shadow_lift),
                        strength=strength_ramp(256, 64, 10))
    vblank = vblank_after_solve(32, grid_cols)
    case.notes["vblank"] = vblank
    case.reset()
    case.read(ADDR_ID)
    case.read(ADDR_PARAMS)
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, FRAME_DONE)
    case.update()
    settle_update(case)
    check_state(case, seq=False)
    busy_read = 3000
    for number in range(3):
        image = scene(width, height, case.rng, shift=5 * number, lift=60 * number)

        # Read STATUS while the solve runs
        case.frame(image, 8, busy_read)
        case.read(ADDR_STATUS)
        case.idle(vblank - busy_read)
        case.read(ADDR_EVENTS)
        case.read(ADDR_SEQ_CYCLES)
        case.irq()
        case.figure_seq()
        case.write(ADDR_EVENTS, ALL_EVENTS)
        case.cfg_idle(2)
        case.irq()
    case.read(ADDR_STATUS)
    case.end()
    return case


def case_core_reset(grid_cols):
    case = Case("core_reset", "core reset alone in the middle of a statistics frame, a start of "
                              "frame in the first cycle after a reset, disabled until UPDATE", 202)
    settings = small_settings()
    rng = case.rng
    vblank = vblank_after_solve(4, 8)
    case.reset()
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, CORE_RESET)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    # Solve a grid and apply it once
    case.frame(tinted(block_pattern(rng.integers(200, 3800, (4, 8)), 8, 8, 64, 32), rng), 72, vblank)
    case.frame(random_image(64, 32, rng), 72, vblank)

    # Reset in the blanking after line 19, halfway through block row 2
    hblank = 200
    case.frame_bg(gray(np.full((32, 64), 3900)), hblank, gap=3)
    case.idle(19 * (64 + 21 + hblank) + 150)
    case.core_reset(20)
    case.wait_pix()
    case.cfg_idle(100)
    check_state(case, status_mask=model.STATUS_WITHOUT_GEOMETRY, seq=False)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.cfg_idle(2)
    case.irq()

    # Start of frame at the first edge after a second reset
    case.cfg_idle(70)
    case.core_reset(10)
    case.sof_after_reset([4095, 0, 4095])
    case.idle(40)
    for _ in range(3):
        case.line(random_image(64, 1, rng)[0], 0, 1, 72)
    case.idle(200)

    # Disabled until UPDATE
    case.frame(random_image(64, 32, rng), 72, 2000)
    case.cfg_idle(100)
    check_state(case, status_mask=model.STATUS_WITHOUT_GEOMETRY, seq=False)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    # Statistics from a darker scene must not hold the bright rows of the cut frame
    case.frame(tinted(block_pattern(rng.integers(100, 1500, (4, 8)), 8, 8, 64, 32), rng), 72, vblank)
    case.frame(random_image(64, 32, rng), 72, vblank)
    check_state(case)
    case.end()
    return case


def case_cfg_reset(grid_cols):
    case = Case("cfg_reset", "configuration reset alone in mid-traffic and an access in the first "
                             "cycle after it; UPDATE written during a solve and lost to a "
                             "configuration reset", 303)
    rng = case.rng
    first = small_settings(width=96, height=64, passes=8, smooth=96, temporal=128)
    second = Settings(**{**first.__dict__, "tone": tone_table(highlight_cut),
                         "strength": strength_ramp(256, 200, 16), "temporal": 256})
    vblank = vblank_after_solve(8, 12)
    case.reset()
    case.program(first)
    case.update()
    settle_update(case)
    check_state(case, seq=False)
    case.frame(tinted(block_pattern(rng.integers(100, 4000, (8, 12)), 8, 8, 96, 64), rng), 72, vblank)

    # Reset the register side while a frame applies the grid
    case.frame_bg(random_image(96, 64, rng), 72)
    case.idle(3000)
    case.write(ADDR_IRQ_ENABLE, ALL_EVENTS)
    case.write(ADDR_MARGIN, 4000)
    case.cfg_reset(10)
    case.add("rd_after_reset", ADDR_IMAGE, None, FULL)
    for address in (ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_EVENTS, ADDR_BLOCK, ADDR_SMOOTH,
                    ADDR_TEMPORAL, ADDR_MARGIN, ADDR_TONE + 4 * 7, ADDR_STRENGTH + 4 * 3):
        case.read(address)
    case.irq()
    case.cfg_reset(12)
    case.add("wr_after_reset", ADDR_IRQ_ENABLE, LINE_LENGTH)
    case.read(ADDR_IRQ_ENABLE)
    case.wait_pix()
    case.idle(vblank)
    case.read(ADDR_STATUS)

    # Write the second tables, then UPDATE during the solve and reset before the copy
    case.program(second)
    case.write(ADDR_CTRL, 1)
    case.frame(tinted(block_pattern(rng.integers(100, 4000, (8, 12)), 8, 8, 96, 64), rng), 40, 0)
    case.idle(300)
    case.update()
    case.cfg_reset(6)
    case.idle(vblank)
    case.cfg_idle(60)
    check_state(case, status_mask=model.STATUS_WITHOUT_GEOMETRY)

    # The next frame shows the grid solved with the first tables
    case.frame(random_image(96, 64, rng), 72, vblank)
    case.end()
    return case


def case_early_sof(grid_cols):
    case = Case("early_sof", "start of frame cutting a statistics frame, short vertical blanking "
                             "during the solve, frames shorter than HEIGHT until HEIGHT is changed", 404)
    rng = case.rng
    settings = small_settings(height=32, passes=6)
    vblank = vblank_after_solve(4, 8)
    case.reset()
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, OVERRUN)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    def picture(lines=32):
        return tinted(block_pattern(rng.integers(100, 4000, (4, 8)), 8, 8, 64, lines), rng)

    # Solve a first grid
    case.frame(picture(), 72, vblank)

    # A 20-line frame is cut by the next start of frame
    case.frame(picture(20), 72, 200)
    case.frame(random_image(64, 32, rng), 72, vblank)
    check_state(case, status_mask=0)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # A full frame, then a start of frame during its solve
    case.frame(picture(), 72, 20)
    case.frame(random_image(64, 32, rng), 72, vblank)
    check_state(case, status_mask=0)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(random_image(64, 32, rng), 72, vblank)

    # Frames of 24 lines alternate between cut statistics and overrun
    for _ in range(2):
        case.frame(picture(24), 72, 300)
    case.cfg_idle(80)
    case.read(ADDR_EVENTS)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Program HEIGHT while a short frame runs; the cut takes the copy
    case.frame_bg(picture(24), 72)
    case.idle(1000)
    case.write(ADDR_IMAGE, 64 | 24 << 16)
    case.update()
    case.wait_pix()
    case.idle(300)
    case.frame(random_image(64, 24, rng), 72, vblank)
    check_state(case, status_mask=FULL)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(tinted(block_pattern(rng.integers(100, 4000, (3, 8)), 8, 8, 64, 24), rng), 72, vblank)

    # Lines beyond HEIGHT and lines without a start of frame pass at unity
    case.frame(random_image(64, 30, rng), 72, 200)
    for row in random_image(64, 2, rng):
        case.line(row, 0, 1, 72)
    case.idle(vblank)
    check_state(case)
    case.end()
    return case


def case_update_solve(grid_cols):
    case = Case("update_solve", "UPDATE written during a solve waits; settings and CTRL writes "
                                "while UPDATE reads 1 are discarded; EVENTS clear and irq", 505)
    rng = case.rng
    first = small_settings(width=96, height=64, passes=8, smooth=200, temporal=96)
    second = Settings(**{**first.__dict__, "tone": tone_table(highlight_cut), "passes": 2,
                         "smooth": 64, "temporal": 256, "strength": strength_ramp(128, 256, 12)})
    vblank = vblank_after_solve(8, 12)
    case.reset()
    case.program(first)
    case.write(ADDR_IRQ_ENABLE, FRAME_DONE | DISCARDED)
    case.update()
    settle_update(case)
    check_state(case, seq=False)
    case.irq()

    def picture():
        return tinted(block_pattern(rng.integers(100, 4000, (8, 12)), 8, 8, 96, 64), rng)

    # Tables written ahead, UPDATE in the solve
    case.frame_bg(picture(), 72)
    case.idle(2000)
    for address, data in model.settings_writes(second):
        if address >= ADDR_SMOOTH:
            case.write(address, data)
    case.wait_pix()
    case.idle(300)
    case.update()
    case.write(ADDR_TONE + 4 * 9, 0x3000)
    case.write(ADDR_CTRL, 0)
    case.read(ADDR_CTRL)
    case.read(ADDR_EVENTS, DISCARDED | UPDATE_DONE)
    case.cfg_idle(2)
    case.irq()
    case.read(ADDR_TONE + 4 * 9)
    case.idle(vblank)

    # This frame applies the grid of the first tables and is solved with the second
    # Its sequence may or may not include the copy, so SEQ_CYCLES is read after the next.
    case.frame(picture(), 72, vblank)
    check_state(case, seq=False)
    case.irq()

    # Clear one bit at a time
    case.write(ADDR_EVENTS, DISCARDED)
    case.cfg_idle(2)
    case.read(ADDR_EVENTS)
    case.irq()
    case.write(ADDR_IRQ_ENABLE, UPDATE_DONE)
    case.cfg_idle(2)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.cfg_idle(2)
    case.irq()
    case.read(ADDR_EVENTS)
    case.frame(picture(), 72, vblank)
    case.read(ADDR_EVENTS)
    case.read(ADDR_SEQ_CYCLES)
    case.end()
    return case


def case_phase(grid_cols):
    case = Case("phase", "ordinary operation with updates in blanking and inside frames; run at "
                         "two cfg_clk phases with the same expected output", 606)
    rng = case.rng
    settings = small_settings(passes=3, temporal=200)
    vblank = vblank_after_solve(4, 8)
    case.reset()
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, FRAME_DONE | UPDATE_DONE)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    def picture():
        return tinted(block_pattern(rng.integers(100, 4000, (4, 8)), 8, 8, 64, 32), rng)

    case.frame(picture(), 64, vblank)

    # Update inside a frame, taken at its end before the solve
    case.frame_bg(picture(), 64)
    case.idle(1500)
    case.write(ADDR_TONE + 4 * 2, 12000)
    case.write(ADDR_TONE + 4 * 3, 11000)
    case.write(ADDR_SMOOTH, 5 | 230 << 16)
    case.update()
    case.wait_pix()
    case.idle(vblank)
    check_state(case)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Update in blanking, between frames
    case.frame(picture(), 64, vblank)
    case.write(ADDR_MARGIN, 100)
    case.write(ADDR_TEMPORAL, 40)
    case.update()
    settle_update(case)
    check_state(case)
    case.frame(picture(), 64, vblank, gap=4)
    case.frame(random_image(64, 32, rng), 64, vblank, gap=1)
    check_state(case)
    case.end()
    return case


def case_geometry(grid_cols):
    case = Case("geometry", "image and block size changed between frames: unity while "
                            "collecting, no temporal blend in the next solve; then one-pixel "
                            "lines in blocks 111 lines high and a line past the only column", 707)
    rng = case.rng
    settings = small_settings(temporal=96)
    vblank = vblank_after_solve(4, 8)
    case.reset()
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, FRAME_DONE)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    def picture(width, height, block_w, block_h):
        cols, rows = -(-width // block_w), -(-height // block_h)
        return tinted(block_pattern(rng.integers(100, 4000, (rows, cols)), block_w, block_h, width, height), rng)

    case.frame(picture(64, 32, 8, 8), 72, vblank)

    # New image and block size written during a frame, taken at its end
    case.frame_bg(picture(64, 32, 8, 8), 72)
    case.idle(1500)
    case.write(ADDR_IMAGE, 96 | 24 << 16)
    case.write(ADDR_BLOCK, 16 | 8 << 16)
    case.update()
    case.wait_pix()
    case.idle(vblank)
    check_state(case)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(96, 24, 16, 8), 40, vblank)
    case.read(ADDR_EVENTS)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(96, 24, 16, 8), 40, vblank)

    # A copy that keeps the geometry keeps the grid
    case.write(ADDR_TEMPORAL, 64)
    case.update()
    settle_update(case)
    check_state(case)
    case.frame(picture(96, 24, 16, 8), 40, vblank)
    case.frame(picture(96, 24, 16, 8), 40, vblank)

    # Block height alone changes between frames
    case.write(ADDR_BLOCK, 16 | 10 << 16)
    case.update()
    settle_update(case)
    check_state(case)
    case.frame(picture(96, 24, 16, 10), 40, vblank, gap=2)
    case.frame(picture(96, 24, 16, 10), 40, vblank, gap=7)
    case.read(ADDR_EVENTS)

    # One column of blocks 111 lines high
    # Each line has its own vertical fraction, 390 of them in 500 lines.
    # Leave SEQ_CYCLES unread, because the drain of 17 cycles for a one-pixel
    # last column is meant for two blocks that end in consecutive cycles.
    collect_and_apply(case, 1, 500, 8, 111, [[60], [3500]] * 2 + [[60]], seq=False)

    # A line longer than WIDTH walks the window past the only column
    case.line(random_image(1, 1, rng, 300, 900)[0], 1, 1, 135)
    case.line(random_image(48, 1, rng, 300, 900)[0], 0, 1, 88)
    case.end()
    return case


def case_edge_377(grid_cols):
    cols = min(grid_cols, 48)
    width = 8 * (cols - 1) + 1
    case = Case("edge_377", f"{width} x 249 with 8 x 8 blocks: {cols} x 32 grid with one-pixel "
                            "edge blocks; the second frame shows its first 16 lines", 808)
    rng = case.rng
    height = 249
    settings = small_settings(width=width, height=height, passes=3, smooth=64, temporal=128,
                              margin=256)
    vblank = vblank_after_solve(32, cols)
    case.reset()
    case.program(settings)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    # Distinct means in the last three block columns
    values = rng.integers(300, 3600, (32, cols))
    values[:, -1] = 4000
    values[:, -2] = 150
    values[:, -3] = 2500
    values[-1, :] = 3900
    image = tinted(block_pattern(values, 8, 8, width, height), rng, chroma=60)
    case.frame(image, 8, vblank)
    check_state(case, ctrl=False)
    case.frame(random_image(width, 16, rng), 8, 200)
    case.end()
    return case


def case_variance(grid_cols):
    case = Case("variance", "flat blocks at 0, 2050 and 4095 and noisy blocks of known sigma; "
                            "the strength table makes the output depend on the variance; "
                            "then sigma 8 at 3300 and 4000 in 12 x 12 blocks with a steep "
                            "first strength segment", 909)
    rng = case.rng
    strength = (256, 240, 200, 160, 128, 96, 72, 56, 40, 32, 24, 16, 8, 4, 2, 0, 0)
    settings = small_settings(width=65, height=49, passes=1, smooth=0, temporal=256, margin=1024,
                              tone=tone_table(lambda m: 3.0 - 2.4 * m / 4095), strength=strength)
    vblank = vblank_after_solve(7, 9)
    case.reset()
    case.program(settings)
    case.update()
    settle_update(case)

    # Flat blocks and noise of sigma 8 to 256 around mid-grey, one-pixel edges
    sigmas = [0, 8, 16, 32, 64, 128, 256, 0, 0]
    plane = np.zeros((49, 65))
    for row in range(7):
        for col in range(9):
            ys, xs = slice(8 * row, 8 * row + 8), slice(8 * col, 8 * col + 8)
            sigma = sigmas[(col + row) % 9]
            base = (0, 2050, 4095)[(row + col) % 3] if sigma == 0 else 1200 + 250 * row
            patch = base + sigma * rng.normal(0, 1, plane[ys, xs].shape)
            plane[ys, xs] = patch
    case.notes["sigmas"] = sigmas
    case.frame(gray(plane), 72, vblank)
    check_state(case, ctrl=False, events=False)
    case.frame(gray(plane[::-1, ::-1]), 72, vblank)

    # Larger blocks give the noise more samples
    case.frame_bg(random_image(65, 49, rng), 72)
    case.idle(1500)
    case.write(ADDR_IMAGE, 96 | 48 << 16)
    case.write(ADDR_BLOCK, 24 | 24 << 16)
    case.update()
    case.wait_pix()
    case.idle(vblank)
    large = np.zeros((48, 96))
    for row in range(2):
        for col in range(4):
            sigma = (4, 24, 60, 120, 200, 0, 10, 90)[row * 4 + col]
            ys, xs = slice(24 * row, 24 * row + 24), slice(24 * col, 24 * col + 24)
            large[ys, xs] = 2048 + 400 * (col - 2) + sigma * rng.normal(0, 1, (24, 24))
    case.frame(gray(large), 72, vblank)
    check_state(case, ctrl=False, events=False)
    case.frame(gray(large), 72, vblank)

    # Bright noise of sigma 8 in blocks of 144, 120, 132 and 110 pixels
    # Only blocks whose size is not a power of two round the mean of q, and
    # the first strength segment turns each 16 of variance into a gain step.
    fine = small_settings(width=58, height=23, block_w=12, block_h=12, passes=1, smooth=0,
                          temporal=256, margin=1024, tone=tone_table(lambda m: 0.25),
                          strength=(0,) + (256,) * (model.STRENGTH_POINTS - 1))
    vblank = vblank_after_solve(2, 5)
    case.program(fine)
    case.update()
    settle_update(case)
    bright = np.zeros((23, 58))
    for row in range(2):
        for col in range(5):
            ys, xs = slice(12 * row, 12 * row + 12), slice(12 * col, 12 * col + 12)
            base = (3300, 4000)[(row + col) % 2]
            bright[ys, xs] = base + 8 * rng.normal(0, 1, bright[ys, xs].shape)
    case.frame(gray(bright), 72, vblank)
    check_state(case, ctrl=False, events=False)
    case.frame(gray(bright), 72, vblank)
    case.end()
    return case


def case_overshoot(grid_cols):
    case = Case("overshoot", "overshooting windows: gains 4, 0.25, 0.25, 4 and 0.5, 16, 16, 0.5 "
                             "with margin 0.5, then a flat unity grid, then grids of 2 x 2, "
                             "3 x 1 and 7 x 1 blocks 23, 29 and 107 pixels wide", 1010)
    rng = case.rng
    tone = [4096] * model.TONE_POINTS
    for index, gain in ((0, 65535), (1, 65535), (7, 16384), (8, 16384), (15, 2048), (16, 2048),
                        (23, 1024), (24, 1024)):
        tone[index] = gain
    settings = Settings(enable=1, width=128, height=16, block_w=16, block_h=16, passes=1, smooth=0,
                        temporal=256, margin=2048, tone=tuple(tone), strength=(256,) * 17)
    vblank = vblank_after_solve(1, 8)
    case.reset()
    case.program(settings)
    case.update()
    settle_update(case)

    # Columns of flat blocks: 4, 0.25, 0.25, 4, 0.5, 16, 16, 0.5
    means = [[900, 2944, 2944, 900, 1920, 60, 60, 1920]]
    pattern = gray(block_pattern(means, 16, 16, 128, 16))
    case.notes["block_means"] = means[0]
    case.frame(pattern, 72, vblank)
    ramp = gray(block_pattern(means, 16, 16, 128, 16) + np.arange(128)[None, :] % 16 * 3)
    case.frame(ramp, 72, vblank)

    # Unity tables taken at the end of a frame that applies the grid
    case.frame_bg(pattern, 72)
    case.idle(1000)
    for index in range(model.TONE_POINTS):
        case.write(ADDR_TONE + 4 * index, 4096)
    case.update()
    case.wait_pix()
    case.idle(vblank)
    case.frame(random_image(128, 16, rng), 72, vblank)
    case.frame(random_image(128, 16, rng), 72, vblank)

    # Odd block sizes between gains 4 and 0.25
    # Blocks of 23, 29 and 107 pixels give fractions that power-of-two blocks
    # never reach, 629 of the 1,024 in a line of 749. Grids of two and three
    # columns hold the window at the last column for the rest of the line.
    for index, gain in enumerate(tone):
        if gain != 4096:
            case.write(ADDR_TONE + 4 * index, gain)
    collect_and_apply(case, 40, 24, 23, 23, [[900, 2944], [2944, 900]])
    collect_and_apply(case, 59, 2, 29, 8, [[900, 2944, 900]])
    collect_and_apply(case, 749, 2, 107, 8, [[900, 2944] * 3 + [900]])
    case.end()
    return case


def case_errors(grid_cols):
    case = Case("errors", "LINE_LENGTH, SHORT_LINE and GEOMETRY with irq; a disabled core "
                          "passes pixels at unity; SEQ_CYCLES after short last lines; register "
                          "fields and saturation", 1111)
    rng = case.rng
    width = 8 * grid_cols
    settings = small_settings(width=width, height=8, passes=2)
    vblank = vblank_after_solve(1, grid_cols)
    case.reset()
    case.read(ADDR_PARAMS)
    case.read(0x01C)
    case.read(0x3FC)
    case.write(0x034, 0x12345678)
    case.read(0x034)
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, SHORT_LINE | LINE_LENGTH | GEOMETRY)
    case.update()
    settle_update(case)
    check_state(case, seq=False)
    case.frame(tinted(block_pattern(rng.integers(100, 4000, (1, grid_cols)), 8, 8, width, 8), rng), 8, vblank)
    case.irq()

    # A 16-pixel line 20 cycles before the next: LINE_LENGTH, then SHORT_LINE
    image = random_image(width, 8, rng)
    for y in range(8):
        row = image[y, :16] if y == 2 else image[y]
        case.line(row, int(y == 0), 1, 4 if y == 2 else 8)
    case.idle(vblank)
    case.cfg_idle(60)
    case.read(ADDR_EVENTS)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.cfg_idle(2)
    case.irq()

    # A line longer than WIDTH still applies the grid
    image = random_image(width + 24, 8, rng)
    for y in range(8):
        row = image[y] if y == 5 else image[y, :width]
        case.line(row, int(y == 0), 1, 8)
    case.idle(vblank)
    case.cfg_idle(60)
    case.read(ADDR_EVENTS)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Block width 7, then more columns than the grid has
    case.write(ADDR_BLOCK, 7 | 8 << 16)
    case.update()
    settle_update(case)
    case.read(ADDR_EVENTS)
    case.read(ADDR_STATUS, model.STATUS_WITHOUT_GEOMETRY)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(random_image(64, 8, rng), 72, 500)
    case.write(ADDR_BLOCK, 8 | 8 << 16)
    case.write(ADDR_IMAGE, (width + 8) | 8 << 16)
    case.update()
    settle_update(case)
    case.read(ADDR_EVENTS)
    case.read(ADDR_STATUS, model.STATUS_WITHOUT_GEOMETRY)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(random_image(width + 8, 4, rng), 8, 500)

    # A valid geometry of 20 rows with ENABLE 0 stays disabled
    case.write(ADDR_IMAGE, width | 160 << 16)
    case.update(enable=0)
    settle_update(case)
    check_state(case)
    case.frame(random_image(width, 8, rng), 8, 500)

    # Solve a grid for frames of two lines
    case.write(ADDR_IMAGE, width | 2 << 16)
    case.update()
    settle_update(case)
    check_state(case)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(random_image(width, 2, rng), 8, vblank)
    case.read(ADDR_SEQ_CYCLES)
    case.cfg_idle(60)

    # End frames while the pass of their short last line runs
    # Line 0 starts the pass of line 1, which takes 70 cycles. Lines of 30
    # pixels 32 cycles apart end the frame 61 cycles after that start, so the
    # pass ends within the drain of 15 cycles. Lines of 16 pixels 20 cycles
    # apart end it after 35, so the drain waits 36 cycles for the pass.
    case.frame(random_image(30, 2, rng), 2, vblank)
    check_state(case)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.cfg_idle(60)
    case.frame(random_image(16, 2, rng), 4, vblank)
    check_state(case)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.cfg_idle(2)
    case.irq()

    # Field masks and saturation
    case.write(ADDR_SMOOTH, 0xFFFFFFFF)
    case.write(ADDR_TEMPORAL, 0x1FF)
    case.write(ADDR_STRENGTH + 4 * 16, 300)
    case.write(ADDR_IMAGE, 0xFFFFFFFF)
    case.write(ADDR_BLOCK, 0xFFFFFFFF)
    case.write(ADDR_MARGIN, 0xFFFFFFFF)
    case.write(ADDR_TONE + 4 * 32, 0xFFFFFFFF)
    case.write(ADDR_IRQ_ENABLE, 0xFFFFFFFF)
    case.write(ADDR_CTRL, 0xFFFFFFFC)
    for address in (ADDR_SMOOTH, ADDR_TEMPORAL, ADDR_STRENGTH + 4 * 16, ADDR_IMAGE, ADDR_BLOCK,
                    ADDR_MARGIN, ADDR_TONE + 4 * 32, ADDR_IRQ_ENABLE, ADDR_CTRL, ADDR_SEQ_CYCLES):
        case.read(address)
    case.end()
    return case


def case_freeze(grid_cols):
    case = Case("freeze", "FREEZE set and cleared by copies at the end of frames and between "
                          "frames; a grid held over frames of different content, a geometry "
                          "change while frozen, each reset alone while frozen and CTRL writes "
                          "discarded while UPDATE reads 1", 1212)
    rng = case.rng
    settings = small_settings()
    wide = small_settings(block_w=16)
    vblank = vblank_after_solve(4, 8)
    frozen = CTRL_ENABLE | CTRL_FREEZE
    unfrozen = CTRL_ENABLE
    case.reset()
    case.read(ADDR_ID)
    case.program(settings)
    case.write(ADDR_IRQ_ENABLE, FRAME_DONE)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    def picture(low, high, block_w=8):
        means = rng.integers(low, high, (4, 64 // block_w))
        return tinted(block_pattern(means, block_w, 8, 64, 32), rng)

    def copy_in_frame(image, ctrl, discarded):
        case.frame_bg(image, 72)
        case.idle(1500)
        case.write(ADDR_CTRL, ctrl)
        case.write(ADDR_CTRL, discarded)
        case.read(ADDR_CTRL)
        case.read(ADDR_EVENTS, DISCARDED | UPDATE_DONE)
        case.wait_pix()
        case.idle(vblank)

    # Solve the grid to hold
    case.frame(picture(100, 4000), 72, vblank)
    case.frame(picture(100, 4000), 72, vblank)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Freeze at the end of a frame
    # The second CTRL write is discarded, and would clear FREEZE if it were taken.
    copy_in_frame(picture(100, 4000), frozen | CTRL_UPDATE, unfrozen | CTRL_UPDATE)
    check_state(case)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Hold the grid over dark, bright and mixed frames
    for low, high in ((40, 400), (3000, 4095), (100, 4000)):
        case.frame(picture(low, high), 72, vblank)
        check_state(case, ctrl=False)
    case.irq()

    # Clear FREEZE at the end of a frame
    # The discarded write would set FREEZE again. The solve blends against
    # the grid held since the freeze.
    copy_in_frame(picture(3000, 4095), unfrozen | CTRL_UPDATE, frozen | CTRL_UPDATE)
    check_state(case)
    case.irq()
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(40, 400), 72, vblank)

    # Freeze between frames, then change the block width while frozen
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    check_state(case, seq=False)
    case.frame(picture(100, 4000), 72, vblank)
    case.write(ADDR_BLOCK, 16 | 8 << 16)
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    check_state(case, seq=False)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(100, 4000, 16), 72, vblank)
    check_state(case, ctrl=False)

    # Clear FREEZE at the end of a frame that passes at unity
    # The grid is invalid, so this solve skips the temporal blend.
    case.frame_bg(picture(100, 4000, 16), 72)
    case.idle(1500)
    case.update()
    case.wait_pix()
    case.idle(vblank)
    check_state(case)
    case.frame(picture(100, 4000, 16), 72, vblank)

    # Reset the register side while frozen, in mid-frame
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    case.read(ADDR_STATUS)
    case.frame_bg(picture(40, 400, 16), 72)
    case.idle(1500)
    case.cfg_reset(10)
    case.add("rd_after_reset", ADDR_CTRL, None, FULL)
    case.read(ADDR_BLOCK)
    case.cfg_reset(12)
    case.add("wr_after_reset", ADDR_CTRL, frozen)
    case.read(ADDR_CTRL)
    case.wait_pix()
    case.idle(vblank)
    case.cfg_idle(60)
    check_state(case)
    case.frame(picture(3000, 4095, 16), 72, vblank)
    check_state(case, ctrl=False)

    # Reset the core while frozen, in the blanking after line 19
    hblank = 200
    case.frame_bg(picture(100, 4000, 16), hblank)
    case.idle(19 * (64 + hblank) + 150)
    case.core_reset(20)
    case.add("rd_after_reset", ADDR_CTRL, None, FULL)
    case.wait_pix()
    case.cfg_idle(100)
    check_state(case, status_mask=model.STATUS_WITHOUT_GEOMETRY, seq=False)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Apply FREEZE again, then clear it between frames
    case.program(wide)
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    check_state(case, seq=False)
    case.frame(picture(100, 4000, 16), 72, vblank)
    check_state(case, ctrl=False)
    case.update()
    settle_update(case)
    case.frame(picture(100, 4000, 16), 72, vblank)
    case.frame(picture(100, 4000, 16), 72, vblank)
    check_state(case)
    case.end()
    return case


def case_freeze_update(grid_cols):
    case = Case("freeze_update", "UPDATE with FREEZE written while a sequence runs: in the last "
                                 "lines of a frame, so its copy step takes it and skips the solve, "
                                 "and during a solve, which ends with its swap before the copy "
                                 "freezes the next sequence", 1313)
    rng = case.rng
    settings = small_settings(width=96, height=64, passes=8)
    vblank = vblank_after_solve(8, 12)
    frozen = CTRL_ENABLE | CTRL_FREEZE
    line = 96 + 72
    case.reset()
    case.program(settings)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    def picture(low, high):
        return tinted(block_pattern(rng.integers(low, high, (8, 12)), 8, 8, 96, 64), rng)

    # Solve a grid from a dark frame
    case.frame(picture(40, 400), 72, vblank)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Request FREEZE in the last lines of a bright frame
    # The request waits for the copy step of the frame's own sequence, so the
    # bright statistics are never solved. A request inside the drain could
    # meet either side of the copy step, so this one comes a line before the
    # end, as late as the timing corners allow.
    case.frame_bg(picture(3000, 4095), 72)
    case.idle(62 * line + 96)
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    case.wait_pix()
    case.idle(vblank)
    check_state(case)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(100, 4000), 72, vblank)

    # Unfreeze between frames
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    # Request FREEZE while a bright frame's solve runs
    # The copy step has passed, so the solve and swap go ahead and the copy
    # waits for the core to be idle. The dark frame after it shows the new
    # grid and is not solved. The temporal weight written with the request
    # would change that grid if the copy landed inside the solve.
    case.frame(picture(3000, 4095), 72, 500)
    case.write(ADDR_TEMPORAL, 32)
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    case.read(ADDR_CTRL)
    case.read(ADDR_STATUS)
    case.idle(vblank)
    case.read(ADDR_EVENTS, FRAME_DONE | DISCARDED)
    case.read(ADDR_SEQ_CYCLES)
    case.frame(picture(40, 400), 72, vblank)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(100, 4000), 72, vblank)
    check_state(case)
    case.end()
    return case


def case_freeze_resets(grid_cols):
    case = Case("freeze_resets", "each reset alone while frozen, judged by the frames after it: "
                                 "the core stays frozen over a configuration reset and the next "
                                 "copy unfreezes it; an UPDATE pending over a core reset applies "
                                 "its FREEZE; a core reset alone leaves the core disabled and "
                                 "unfrozen until a copy, after which a frame is solved", 1414)
    rng = case.rng
    settings = small_settings()
    vblank = vblank_after_solve(4, 8)
    frozen = CTRL_ENABLE | CTRL_FREEZE
    hblank = 200
    case.reset()
    case.program(settings)
    case.update()
    settle_update(case)
    check_state(case, seq=False)

    def picture(low, high):
        return tinted(block_pattern(rng.integers(low, high, (4, 8)), 8, 8, 64, 32), rng)

    # Solve a grid from a dark frame and freeze it
    case.frame(picture(40, 400), 72, vblank)
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    check_state(case, seq=False)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Reset the register side in a bright frame
    # The core keeps its applied FREEZE, so the bright frame is not solved
    # and the next frame still shows the dark grid.
    case.frame_bg(picture(3000, 4095), 72)
    case.idle(1500)
    case.cfg_reset(10)
    case.add("rd_after_reset", ADDR_CTRL, None, FULL)
    case.wait_pix()
    case.idle(vblank)
    case.frame(picture(100, 4000), 72, vblank)
    case.cfg_idle(60)
    check_state(case)

    # Copy the settings again with CTRL as the reset left it
    # FREEZE reads 0, so the copy unfreezes the core and the bright frame's
    # solve changes the grid of the frame after it.
    case.program(settings)
    case.update()
    settle_update(case)
    check_state(case, seq=False)
    case.frame(picture(3000, 4095), 72, vblank)
    case.frame(picture(100, 4000), 72, vblank)
    check_state(case, ctrl=False)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Freeze again and reset the core alone, with no copy pending
    # CTRL keeps FREEZE, but the core comes back disabled and unfrozen, so the
    # next frame passes at unity instead of showing the held grid.
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    case.frame(picture(40, 400), 72, vblank)
    case.frame_bg(picture(100, 4000), hblank)
    case.idle(19 * (64 + hblank) + 150)
    case.core_reset(20)
    case.add("rd_after_reset", ADDR_CTRL, None, FULL)
    case.wait_pix()
    case.cfg_idle(100)
    check_state(case, status_mask=model.STATUS_WITHOUT_GEOMETRY, seq=False)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(100, 4000), 72, vblank)

    # A copy without FREEZE lets the next frame be solved
    case.update()
    settle_update(case)
    check_state(case, seq=False)
    case.frame(picture(40, 400), 72, vblank)
    case.frame(picture(100, 4000), 72, vblank)
    check_state(case)
    case.write(ADDR_EVENTS, ALL_EVENTS)

    # Freeze again and cut a frame by a core reset with a copy pending that keeps FREEZE
    # The request stays pending through the reset and is taken once the core
    # is out of it. The core comes back enabled and frozen with no valid
    # grid, so the frames after it pass at unity and are never solved.
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    settle_update(case)
    case.frame(picture(3000, 4095), 72, vblank)
    case.frame_bg(picture(3000, 4095), hblank)
    case.idle(10 * (64 + hblank))
    case.write(ADDR_CTRL, frozen | CTRL_UPDATE)
    case.idle(9 * (64 + hblank) + 100)
    case.core_reset(20)
    case.wait_pix()
    settle_update(case)
    check_state(case, seq=False)
    case.write(ADDR_EVENTS, ALL_EVENTS)
    case.frame(picture(40, 400), 72, vblank)
    case.frame(picture(3000, 4095), 72, vblank)
    check_state(case, ctrl=False)

    # Unfreeze between frames; the next frame is solved without a blend
    case.update()
    settle_update(case)
    case.frame(picture(40, 400), 72, vblank)
    case.frame(picture(100, 4000), 72, vblank)
    check_state(case)
    case.end()
    return case


# Merged runs
# The sign-off bench takes twelve runs, so some runs replay two or more
# cases one after the other. Each part keeps its own reset, which starts both
# domains afresh, and only the last part's end command is kept.

# Keep a part's last register access clear of the next part's reset, which
# the timing corners would otherwise move into it.
MERGE_GAP = ("cfg_idle", 2 * model.TIMING_MARGIN_CFG)


def joined(command_lists):
    commands = []
    for number, part in enumerate(command_lists):
        if number < len(command_lists) - 1:
            commands += part[:-1] + [MERGE_GAP]
        else:
            commands += part
    return commands


def merge(name, parts):
    case = Case(name, "the cases " + ", ".join(part.name for part in parts) + " in one run",
                [part.seed for part in parts])
    case.parts = [part.name for part in parts]
    for part in parts:
        if part.commands[-1] != ("end",):
            raise CaseError(f"{name}: {part.name} does not finish with end")
    case.commands = joined([part.commands for part in parts])
    for part in parts:
        case.pixels += part.pixels
        case.flags += part.flags
        case.notes[part.name] = part.notes
    return case


def case_variance_overshoot(grid_cols):
    return merge("variance_overshoot", [case_variance(grid_cols), case_overshoot(grid_cols)])


def case_freeze_all(grid_cols):
    return merge("freeze_all", [case_freeze(grid_cols), case_freeze_update(grid_cols),
                                case_freeze_resets(grid_cols)])


CASES = {
    "workload": case_workload,
    "core_reset": case_core_reset,
    "cfg_reset": case_cfg_reset,
    "early_sof": case_early_sof,
    "update_solve": case_update_solve,
    "phase": case_phase,
    "geometry": case_geometry,
    "edge_377": case_edge_377,
    "variance": case_variance,
    "overshoot": case_overshoot,
    "errors": case_errors,
    "freeze": case_freeze,
    "freeze_update": case_freeze_update,
    "freeze_resets": case_freeze_resets,
    "variance_overshoot": case_variance_overshoot,
    "freeze_all": case_freeze_all,
}


def outcome(case, grid_cols, corners):
    commands, pixels, flags, result, expected = evaluate(case, grid_cols, corners)
    kept = result.keep.astype(bool)
    return commands, result.keep, expected[kept]


def check_merge(case, merged, parts):
    # Require the merged run to expect exactly what its parts expect alone
    commands, keep, expected = merged
    part_commands = joined([part[0] for part in parts])
    if commands != part_commands:
        first = next((i for i, (a, b) in enumerate(zip(commands, part_commands)) if a != b),
                     min(len(commands), len(part_commands)))
        raise CaseError(f"{case.name}: command {first} differs from its part's")
    if not np.array_equal(keep, np.concatenate([part[1] for part in parts])):
        raise CaseError(f"{case.name}: kept pixels differ from its parts'")
    if not np.array_equal(expected, np.concatenate([part[2] for part in parts])):
        raise CaseError(f"{case.name}: expected pixels differ from its parts'")


def main():
    parser = argparse.ArgumentParser(description="Write the Concarneau-LTM test cases.")
    parser.add_argument("--out", default="tests/cases", help="case folder")
    parser.add_argument("--grid-cols", type=int, default=model.GRID_COLS)
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="cases to write")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    corners = model.timing_corners()
    total = 0
    outcomes = {}
    for name in arguments.only or CASES:
        start = time.time()
        case = CASES[name](arguments.grid_cols)
        commands, pixels, flags, result, expected = evaluate(case, arguments.grid_cols, corners)
        kept = result.keep.astype(bool)
        outcomes[name] = (commands, result.keep, expected[kept])

        # Check a merged run against its parts, evaluating any not yet written
        if hasattr(case, "parts"):
            for part in case.parts:
                if part not in outcomes:
                    outcomes[part] = outcome(CASES[part](arguments.grid_cols), arguments.grid_cols, corners)
            check_merge(case, outcomes[name], [outcomes[part] for part in case.parts])
        write_case(case, out / name, commands, pixels, flags, result, expected, arguments.grid_cols)
        size = sum(path.stat().st_size for path in (out / name).iterdir())
        total += size
        kept = int(result.keep.sum())
        changed = int((expected[result.keep.astype(bool)] != pixels[result.keep.astype(bool)]).any(axis=1).sum())
        reads = sum(1 for command in commands if command[0].startswith("rd"))
        print(f"{name:18s} {len(pixels):7d} pixels, {kept:7d} kept, {changed:7d} changed, "
              f"{reads:3d} reads, {size / 1e6:5.2f} MB, {time.time() - start:5.1f} s", flush=True)
    print(f"total {total / 1e6:.2f} MB in {out}")


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
