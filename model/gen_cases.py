#!/usr/bin/env python3
"""Karaj-LPE case generator"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lpe_model import (  # noqa: E402
    CTRL_DARK, CTRL_ENABLE, CTRL_SEED, FLAG_EARLY_START, FLAG_ROW_ERROR, FLAG_WINDOW_ERROR,
    OP_AHB_CHECK, OP_AHB_WRITE, OP_END, OP_EXPECT, OP_EXPECT_PREFIX, OP_IDLE, OP_MARK, OP_PAIR,
    OP_WAIT_DRAIN, OP_WAIT_STATUS, REG_AVG, REG_COEF0, REG_COEF1, REG_CTRL, REG_FRAME_COUNT,
    REG_HOST_ADDR, REG_HOST_CMD, REG_HOST_RDATA, REG_ID, REG_IRQ_STATUS, REG_THRESH, REG_WINDOW,
    DEFAULT_COEFFICIENTS, PACKAGE, WORD_ST0, LpeModel, ModelError, avg_register, coef_registers,
    frame_pairs, package_taps, stream_column, thresh_register, window_register,
)

# Filters by name and TAPS. The sharp filter keeps spikes two rows apart as separate peaks.
FILTERS = {
    "default": DEFAULT_COEFFICIENTS,
    "identity": {3: (0, 16, 0), 5: (0, 0, 16, 0, 0), 7: (0, 0, 0, 16, 0, 0, 0)},
    "sharp": {3: (2, 12, 2), 5: (1, 2, 10, 2, 1), 7: (1, 1, 1, 10, 1, 1, 1)},
    "clipping": {3: (0, 63, 0), 5: (0, 0, 63, 0, 0), 7: (0, 0, 0, 63, 0, 0, 0)},
    "skewed": {3: (11, 17, 6), 5: (3, 11, 17, 6, 1), 7: (2, 3, 11, 17, 6, 1, 1)},
}

FRAME_GAP = 1100
TRAILER_GAP = 200
STATUS_CORE_READY = 0x1
STATUS_HALTED = 0x2
STATUS_HOST_BUSY = 0x4
STATUS_HOST_REFUSED = 0x8

# IRQ_STATUS bits checked at the end of a case: every error cause and dropped
IRQ_ERRORS = 0xBE
IRQ_WINDOW_ERROR = 1 << 1
IRQ_ROW_ERROR = 1 << 2
IRQ_OVERRUN = 1 << 3
IRQ_EARLY_START = 1 << 4

# Idle cycles between the frames of the cut case. On the current RTL they take a W = 64 readout from cuts
# after about 105 beats to whole profiles, so move them if the readout timing changes.
CUT_GAPS = (136, 160)

# Rough cost of the commands that do not count their own cycles
AHB_CYCLES = 4
WAIT_STATUS_CYCLES = 40


class Case:
    """Commands of one case file, built while the model runs the same stimulus."""

    def __init__(self, name, title, seed, start, taps):
        self.name = name
        self.title = title
        self.seed = seed
        self.taps = taps

        # Move row content by one row per TAPS step from 5, so that it keeps its place in the detection rows
        self.shift = (taps - 5) // 2
        self.rng = random.Random(seed)
        self.model = LpeModel(taps)
        if start is None:
            self.model.all_ones()
        else:
            self.model.random_start(start)
        self.lines = []
        self.pair_cycles = 0
        self.idle_cycles = 0
        self.ahb_accesses = 0
        self.status_waits = 0
        self.beats = 0
        self.irq = 0
        self.full_profile_eof = None
        self.last_prefix = False

    def filter(self, name):
        return FILTERS[name][self.taps]

    def rows(self, count):
        """Frame length that keeps the last detection row where it is for TAPS = 5."""
        return count + 2 * self.shift

    def first_peak_row(self):
        return (self.taps + 1) // 2

    def last_peak_row(self, rows):
        return rows - (self.taps + 3) // 2

    def require(self, condition, purpose):
        if not condition:
            raise ModelError(f"{self.name} lost its purpose at TAPS = {self.taps}: {purpose}")

    def command(self, opcode, value=0):
        self.lines.append(f"{(opcode << 88) | value:024X}")

    # Register access

    def write(self, address, data):
        self.model.write_register(address, data)
        self.command(OP_AHB_WRITE, (address << 64) | (data & 0xFFFF_FFFF))
        self.ahb_accesses += 1

    def check(self, address, mask, value):
        self.model.delay()
        self.command(OP_AHB_CHECK, (address << 64) | (mask << 32) | (value & mask))
        self.ahb_accesses += 1

    def wait_status(self, mask, value):
        self.model.delay()
        self.command(OP_WAIT_STATUS, (mask << 32) | value)
        self.status_waits += 1

    def configure(self, ctrl=None, window=None, thresh=None, average=None, coefficients=None):
        if thresh is not None:
            self.write(REG_THRESH, thresh_register(*thresh))
        if average is not None:
            self.write(REG_AVG, avg_register(*average))
        if coefficients is not None:
            coef0, coef1 = coef_registers(coefficients)
            self.write(REG_COEF0, coef0)
            self.write(REG_COEF1, coef1)
        if window is not None:
            self.write(REG_WINDOW, window_register(*window))
        if ctrl is not None:
            self.write(REG_CTRL, ctrl)

        # Give STATUS time to drop core_ready before polling it
        self.idle(40)
        if self.model.registers[REG_CTRL] & CTRL_ENABLE:
            self.wait_status(STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY)
        else:
            self.wait_status(STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED)

    def begin(self, window, ctrl, thresh=(16, 0x40), average=(3, 3), coefficients=None):
        if coefficients is None:
            coefficients = self.filter("default")
        self.check(REG_ID, 0xFFFF_FFFF, 0x4C50_4510 + self.taps)

        # Clear interrupts left by an earlier case in the same run
        self.write(REG_IRQ_STATUS, 0xFF)
        self.configure(ctrl=ctrl, window=window, thresh=thresh, average=average, coefficients=coefficients)

    # Pixel stream

    def idle(self, cycles):
        self.model.idle(cycles)
        self.command(OP_IDLE, cycles)
        self.idle_cycles += cycles

    def gap(self):
        """Idle until the last profile has surely been sent, or briefly after trailers only."""
        busy = self.full_profile_eof is not None and self.model.cycle - self.full_profile_eof < FRAME_GAP
        self.idle(FRAME_GAP if busy else TRAILER_GAP)

    def frame(self, rows, *, prefix=False, mark=False, **options):
        return self.burst((rows, dict(options, prefix=prefix, mark=mark)))[0]

    def burst(self, *steps):
        """Run frames and gaps (int steps) with every expectation queued before the first pixel."""
        model = self.model
        stimulus = []
        profiles = []
        for step in steps:
            if isinstance(step, int):
                model.idle(step)
                stimulus.append((None, step, False))
                continue
            rows, options = step
            options = dict(options)
            prefix = options.pop("prefix", False)
            mark = options.pop("mark", False)
            self.check_gap()

            pairs = frame_pairs(rows, **options)
            beats = []
            for data, sof, eol, eof in pairs:
                beats += model.pair(data, sof, eol, eof)
            self.expect(beats, prefix)
            profiles.append(beats)
            stimulus.append((pairs, 0, mark))

        for pairs, cycles, mark in stimulus:
            if pairs is None:
                self.command(OP_IDLE, cycles)
                self.idle_cycles += cycles
                continue
            for data, sof, eol, eof in pairs:
                self.command(OP_PAIR, (int(eof) << 22) | (int(eol) << 21) | (int(sof) << 20) | data)
            self.pair_cycles += len(pairs)
            if mark:
                self.command(OP_MARK, 1)
        return profiles

    def expect(self, beats, prefix=False):
        if prefix:
            self.command(OP_EXPECT_PREFIX, beats[-1][1] & 0xFFFF)
        for last, data in beats:
            self.command(OP_EXPECT, (int(last) << 64) | data)
            if last:
                self.irq |= self.irq_bits(data)
        if len(beats) > 1:
            self.full_profile_eof = self.model.last_frame_eof
            self.last_prefix = prefix
        self.beats += len(beats)

    def frame_with_writes(self, rows, after_row, writes):
        """Run a frame with register writes after one of its rows, which must apply from the next frame only."""
        model = self.model
        self.check_gap()
        pairs = frame_pairs(rows)
        split = (after_row + 1) * (len(rows[0]) // 2)
        beats = []
        for data, sof, eol, eof in pairs[:split]:
            beats += model.pair(data, sof, eol, eof)
        for address, data in writes:
            model.write_register(address, data)
        if not model.registers[REG_CTRL] & CTRL_ENABLE:
            raise ModelError(f"{self.name}: a write inside a frame clears CTRL.enable")
        model.idle(40)
        model.delay()
        for data, sof, eol, eof in pairs[split:]:
            beats += model.pair(data, sof, eol, eof)
        self.expect(beats)

        # Pause the pixels for the writes and the transfer of the new set
        for index, (data, sof, eol, eof) in enumerate(pairs):
            if index == split:
                for address, value in writes:
                    self.command(OP_AHB_WRITE, (address << 64) | (value & 0xFFFF_FFFF))
                    self.ahb_accesses += 1
                self.command(OP_IDLE, 40)
                self.idle_cycles += 40
                self.command(OP_WAIT_STATUS, ((STATUS_CORE_READY | STATUS_HALTED) << 32) | STATUS_CORE_READY)
                self.status_waits += 1
            self.command(OP_PAIR, (int(eof) << 22) | (int(eol) << 21) | (int(sof) << 20) | data)
        self.pair_cycles += len(pairs)
        return beats

    def check_gap(self):
        """Refuse a frame with bank requests that may start while the last full profile is still sent."""
        config = self.model.config()
        legal = (config["width"] % 8 == 0 and 64 <= config["width"] <= 512
                 and config["start"] + config["width"] <= 512)
        if self.full_profile_eof is None or not legal:
            return
        gap = self.model.cycle - self.full_profile_eof
        if 32 <= gap < FRAME_GAP:
            if not self.last_prefix:
                raise ModelError(f"frame starts {gap} cycles after a full profile without EXPECT_PREFIX")

    @staticmethod
    def irq_bits(trailer):
        bits = 0
        if trailer & FLAG_WINDOW_ERROR:
            bits |= IRQ_WINDOW_ERROR
        if trailer & FLAG_ROW_ERROR:
            bits |= IRQ_ROW_ERROR
        if trailer & FLAG_EARLY_START:
            bits |= IRQ_EARLY_START
        return bits

    # Host bank access

    def halt(self):
        self.configure(ctrl=0)

    def host_read_st0(self, column):
        value, mask = self.model.st0_expectation(column)
        if mask == 0:
            raise ModelError(f"ST0 of column {column} depends on the start state")
        address = ((column % 8) << 9) | (8 * (column // 8) + WORD_ST0)
        self.write(REG_HOST_ADDR, address)
        self.write(REG_HOST_CMD, 1)
        self.idle(100)
        self.wait_status(STATUS_HOST_BUSY | STATUS_HOST_REFUSED, 0)
        self.check(REG_HOST_RDATA, mask, value)

    # End

    def finish(self, drain_timeout=50_000, overrun=False):
        self.command(OP_WAIT_DRAIN, drain_timeout)
        self.idle(100)
        self.check(REG_FRAME_COUNT, 0xFFFF, self.model.frame_count)
        irq = self.irq | (IRQ_OVERRUN if overrun else 0)
        self.check(REG_IRQ_STATUS, IRQ_ERRORS, irq)
        self.command(OP_END)

    def cycles(self):
        return (self.pair_cycles + self.idle_cycles
                + AHB_CYCLES * self.ahb_accesses + WAIT_STATUS_CYCLES * self.status_waits)

    def text(self):
        header = [
            "// Generated by model/gen_cases.py from its fixed seeds. Do not edit by hand.",
            f"// {self.name}: {self.title} (seed {self.seed}, TAPS = {self.taps})",
        ]
        return "\n".join(header + self.lines) + "\n"


# Images

def gaussian(amplitude, centre, width, row):
    return amplitude * math.exp(-((row - centre) ** 2) / (2.0 * width * width))


def pixel(value):
    return max(0, min(1023, int(round(value))))


def window_rows(count, start, width, mirror, function):
    """Rows in stream order of a window, from function(row, absolute column)."""
    return [[pixel(function(row, stream_column(position, start, width, mirror)))
             for position in range(width)] for row in range(count)]


def noisy(rng, spread):
    return rng.randint(-spread, spread)


def dark_frame(case, count, start, width, mirror, level, spread, mark=False):
    rng = case.rng
    rows = window_rows(count, start, width, mirror, lambda row, column: level(column) + noisy(rng, spread))
    return case.frame(rows, mark=mark)


def sample_rows(case, count, start, width, samples):
    """Light rows of an unmirrored window built from the background-subtracted samples wanted per column."""
    rows = []
    for row in range(count):
        values = []
        for position in range(width):
            column = start + position
            base = case.model.column_state(column)["background"] >> 4
            wanted = samples(column)
            values.append(pixel(base + wanted[row]))
        rows.append(values)
    return rows


# Cases

def case_workload(case):
    rng = case.rng
    shift = case.shift
    level = [48 + int(20 * math.sin(column / 29.0)) + (column * 7) % 5 for column in range(512)]
    case.begin(window=(0, 512, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED, thresh=(20, 0x40),
               coefficients=case.filter("sharp"))
    dark_frame(case, 8, 0, 512, False, lambda column: level[column], 2, mark=True)
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    for frame in range(3):
        def scene(row, column):
            spikes = (3 + shift, 5 + shift, 7 + shift, 9 + shift, 11 + shift)

            # Replace the line by equal quiet spikes in a few columns, so that the outer two tie
            if column % 41 == 20 + frame:
                return level[column] + sum(gaussian(220 + 9 * (column % 13), spike, 0.35, row) for spike in spikes)

            centre = 7.5 + shift + 3.6 * math.sin(2 * math.pi * column / 512 * 1.3 + 0.9 * frame) + 0.4 * math.sin(column / 7.0)
            amplitude = 420 + 260 * math.sin(column / 61.0 + frame)
            value = level[column] + noisy(rng, 3) + gaussian(amplitude, centre, 0.85, row)

            # Add a reflection in some columns and a comb of narrow spikes in others
            if column % 11 == 3:
                echo = centre + 4.5 if centre + 4.5 < 12.0 + shift else centre - 4.5
                value += gaussian(amplitude * 0.5, echo, 0.8, row)
            if column % 23 == 5 + frame:
                for index, spike in enumerate(spikes):
                    value += gaussian(150 + 45 * ((index + column) % 5), spike, 0.35, row)
            return value

        case.frame(window_rows(case.rows(16), 0, 512, False, scene), mark=True)
        case.gap()

    stats = case.model.stats
    case.require(stats["evicted"] > 0, "no peak evicts a stored one")
    case.require(stats["kept_on_tie"] > 0, "no tie keeps a stored entry")
    case.finish()


def case_window(case):
    rng = case.rng
    level = [20 + (column * 37) % 97 for column in range(512)]
    shifted = [value + (30 if 5 <= column <= 68 else 0) for column, value in enumerate(level)]
    case.begin(window=(0, 512, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 8, 0, 512, False, lambda column: level[column], 1)
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    settings = [(start, mirror) for start in range(8) for mirror in (False, True)]
    for index, (start, mirror) in enumerate(settings):

        # Move the background of columns 5 to 68 half way through
        if index == 8:
            case.configure(ctrl=CTRL_ENABLE | CTRL_DARK, window=(5, 64, True), average=(1, 2))
            dark_frame(case, 4, 5, 64, True, lambda column: shifted[column], 1)
            case.gap()
            case.configure(ctrl=CTRL_ENABLE, average=(3, 3))

        background = shifted if index >= 8 else level

        def scene(row, column):
            centre = 3 + case.shift + (column + index) % 5 + 0.3 * (column % 3)
            amplitude = 200 + (column * 7) % 300
            return background[column] + noisy(rng, 2) + gaussian(amplitude, centre, 0.8, row)

        case.configure(window=(start, 64, mirror))
        case.frame(window_rows(case.rows(12), start, 64, mirror, scene))
        case.gap()
    case.finish()


def case_overrun(case):
    rng = case.rng
    level = [35 + (column * 13) % 41 for column in range(512)]
    case.begin(window=(0, 512, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 8, 0, 512, False, lambda column: level[column], 2)
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    # Fill every list, then cut the readout with the next frame
    shift = case.shift
    rows = case.rows(12)

    def full(row, column):
        value = level[column] + noisy(rng, 2)
        value += gaussian(300 + (column * 3) % 400, 4 + shift + column % 3, 0.7, row)
        value += gaussian(250 + (column * 5) % 300, 8 + shift + column % 2, 0.7, row)
        return value

    def sparse(row, column):
        value = level[column] + noisy(rng, 2)
        if column % 5 == 0:
            value += gaussian(500, 6.5 + shift + (column % 4) * 0.5, 0.8, row)
        return value

    case.burst((window_rows(rows, 0, 512, False, full), {"prefix": True}),
               200,
               (window_rows(rows, 0, 512, False, sparse), {}))
    case.gap()

    # Hold a readout through an early start, which must not cut it, then cut it with a dark frame
    case.burst((window_rows(rows, 0, 512, False, full), {"prefix": True}),
               5,
               (window_rows(2, 0, 512, False, sparse), {}))
    case.configure(ctrl=CTRL_ENABLE | CTRL_DARK)
    dark_frame(case, 2, 0, 512, False, lambda column: level[column], 2)
    case.gap()

    # Show that the dark frame cleared the lists the cut readout left
    case.configure(ctrl=CTRL_ENABLE)
    case.frame(window_rows(rows, 0, 512, False, sparse))
    case.gap()
    case.finish(drain_timeout=100_000, overrun=True)


def case_window_error(case):
    rng = case.rng
    level = [30 + (column * 29) % 83 for column in range(512)]
    case.begin(window=(0, 512, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 8, 0, 512, False, lambda column: level[column], 2)
    case.gap()

    # Refuse three light windows and one dark window
    case.configure(ctrl=CTRL_ENABLE)
    for start, width, count in ((0, 32, 4), (0, 100, 3), (0, 520, 2)):
        case.configure(window=(start, width, False))
        case.frame([[level[column % 512] + 300 for column in range(start, start + width)] for _ in range(count)])
        case.gap()
    case.configure(ctrl=CTRL_ENABLE | CTRL_DARK, window=(456, 64, False))
    case.frame([[level[(456 + position) % 512] + 200 for position in range(64)] for _ in range(4)])
    case.gap()

    # Send rows one beat long, one beat short and one beat in all
    case.configure(ctrl=CTRL_ENABLE, window=(128, 64, False))
    for length in (68, 60, 4):
        def scene(row, column):
            return level[column] + noisy(rng, 2) + gaussian(400, 3.6 + column % 3, 0.7, row)
        rows = window_rows(10, 128, 64, False, scene)
        rows[8] = rows[8][:length] + rows[8][:max(0, length - 64)]
        case.frame(rows)
        case.gap()

    # Cover every column with a legal frame
    def small(row, column):
        return level[column] + noisy(rng, 1) + gaussian(120 + column % 50, 5 + case.shift + column % 4, 0.9, row)

    case.configure(window=(0, 512, False))
    case.frame(window_rows(case.rows(12), 0, 512, False, small))
    case.gap()
    case.command(OP_WAIT_DRAIN, 50_000)

    # Read the backgrounds the refused dark frame would have overwritten
    case.halt()
    for column in (0, 1, 2, 3, 4, 5, 6, 7, 456, 457, 510, 511):
        case.host_read_st0(column)
    case.finish()


def directed_samples(rows, shift):
    """Background-subtracted samples of the directed sort columns, by column."""
    def spikes(values):
        samples = [0] * rows
        for row, value in values.items():
            if 0 <= row + shift < rows:
                samples[row + shift] = value
        return samples

    return {
        0: spikes({4: 400, 8: 404}),
        1: spikes({4: 403, 8: 400}),
        2: spikes({3: 200, 5: 240, 7: 280, 9: 320, 11: 203}),
        3: spikes({3: 200, 5: 240, 7: 280, 9: 320, 11: 204}),
        4: spikes({3: 240, 5: 160, 7: 163, 9: 360, 11: 200, 13: 164}),
        5: spikes({6: 3}),
        6: spikes({6: 2}),
        7: spikes({8: 100}),
        8: spikes({}),
        9: spikes({7: 100, 8: 100}),
        10: spikes({5: 900, 6: 950, 7: 940}),
        11: spikes({4: 300, 5: 500, 6: 200}),
        12: spikes({1: 0, 2: 500, 16: 300}),
        13: spikes({17: 300, 19: 600}),
        14: spikes({3: 90, 5: 300, 7: 120, 9: 410, 11: 260, 13: 50, 15: 333}),
        15: spikes({3: 100, 5: 100, 7: 100, 9: 100, 11: 100}),
    }


def random_samples(rng, rows):
    samples = []
    for _ in range(rows):
        if rng.random() < 0.35:
            samples.append(rng.randint(3, 1023))
        else:
            samples.append(rng.randint(0, 5))
    return samples


def case_sort(case):
    rng = case.rng
    rows = case.rows(20)
    level = [50 + 3 * (column % 8) for column in range(64)]
    case.begin(window=(0, 64, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED,
               thresh=(2, 0x40), coefficients=case.filter("identity"))
    case.frame([[level[column] for column in range(64)] for _ in range(4)])
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    # Run directed columns, then random ones
    directed = directed_samples(rows, case.shift)
    table = {column: directed.get(column) or random_samples(rng, rows) for column in range(64)}
    case.frame(sample_rows(case, rows, 0, 64, lambda column: table[column]))
    case.gap()
    check_sort_purpose(case, rows, directed)

    # Run random columns through the identity, clipping, skewed and default filters
    for name in ("identity", "clipping", "skewed", "default"):
        if name != "identity":
            case.configure(coefficients=case.filter(name))
        table = {column: random_samples(rng, rows) for column in range(64)}
        case.frame(sample_rows(case, rows, 0, 64, lambda column: table[column]))
        case.gap()
    case.finish()


def check_sort_purpose(case, rows, directed):
    """Confirm that the directed columns still give the lists they were written for."""
    count = case.model.frame_count
    events = {}
    for frame, column, row, key, margin, outcome in case.model.insertions:
        if frame == count and column in directed:
            events.setdefault(column, []).append((row, key, margin, outcome))

    def stored_keys(column):
        return [key for _, key, _, outcome in events.get(column, ()) if outcome in ("inserted", "evicted")]

    case.require(any(key + 1 in stored_keys(column) for column in events for key in stored_keys(column)),
                 "no column stores keys that differ by 1")
    case.require(any(outcome == "kept_on_tie" for column in events for *_, outcome in events[column]),
                 "no tie keeps a stored entry")
    case.require(any(margin == 1 and key == 1 for column in events for _, key, margin, _ in events[column]),
                 "no peak one above the threshold with key 1")
    case.require(any(len(events[column]) > 4 and any(event[3] == "evicted" for event in events[column])
                     for column in events),
                 "no column with more than four peaks and an eviction")
    case.require(any(0 < len(stored_keys(column)) < 4 for column in events), "no column with empty entries")
    case.require(any(column not in events for column in directed), "no directed column without peaks")
    rows_found = {row for column in events for row, *_ in events[column]}
    case.require(case.first_peak_row() in rows_found and case.last_peak_row(rows) in rows_found,
                 "the first or last detection row has no peak")


def case_dark(case):
    rng = case.rng
    columns = range(64)
    level = [60 + (column * 17) % 70 for column in columns]
    spread = [column % 6 for column in columns]

    # Seed without CTRL.seed, as the first dark frame since reset
    case.begin(window=(0, 64, False), ctrl=CTRL_ENABLE | CTRL_DARK, thresh=(7, 0x5A),
               average=(3, 3), coefficients=case.filter("identity"))
    dark_frame(case, 6, 0, 64, False, lambda column: level[column], 0)
    sessions = [
        ((1, 2), 5, 3, lambda column: level[column] + (20 if column % 3 == 0 else 0)),
        ((0, 0), 3, 0, lambda column: level[column] + 5),
        ((7, 7), 4, 0, lambda column: level[column] - (30 if column % 4 == 1 else 0)),
        ((5, 4), 4, 0, lambda column: level[column] + 2),
    ]
    for average, count, extra, target in sessions:
        case.gap()
        case.configure(average=average)
        case.frame(window_rows(count, 0, 64, False,
                               lambda row, column: target(column) + noisy(rng, extra + spread[column])))
    case.gap()

    probe = (0, 1, 9, 18, 27, 36, 45, 63)
    case.halt()
    for column in probe:
        case.host_read_st0(column)

    # Place peaks at the threshold and one above it
    def threshold_frame():
        rows = case.rows(14)
        thresholds = {column: case.model.threshold(column) for column in columns}

        def samples(column):
            values = [0] * rows
            values[8 + case.shift] = thresholds[column] + column % 2
            if column % 5 == 0:
                values[4 + case.shift] = thresholds[column] + 40
            return values

        stats = dict(case.model.stats)
        case.frame(sample_rows(case, rows, 0, 64, samples))
        case.gap()
        margins = [event[4] for event in case.model.insertions if event[0] == case.model.frame_count]
        case.require(case.model.stats["at_threshold"] - stats["at_threshold"] >= 16, "too few peaks at the threshold")
        case.require(margins.count(1) >= 16, "too few peaks one above the threshold")

    case.configure(ctrl=CTRL_ENABLE, average=(3, 3))
    threshold_frame()

    # Seed on request with new levels
    reseeded = [40 + (column * 23) % 90 for column in columns]
    case.configure(ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED, average=(2, 2))
    dark_frame(case, 4, 0, 64, False, lambda column: reseeded[column], 2)
    case.gap()
    case.halt()
    for column in probe:
        case.host_read_st0(column)
    case.configure(ctrl=CTRL_ENABLE, thresh=(3, 0x90))
    threshold_frame()

    # Clip the threshold at 1023
    case.configure(thresh=(1023, 0xFF))
    clipped = [0] * case.rows(10)
    clipped[4 + case.shift:7 + case.shift] = [200, 900, 1000]
    case.frame(sample_rows(case, len(clipped), 0, 64, lambda column: clipped))
    case.gap()
    case.finish()


def case_early(case):
    rng = case.rng
    level = [45 + (column * 11) % 37 for column in range(512)]
    case.begin(window=(0, 64, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 6, 0, 64, False, lambda column: level[column], 2)
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    def scene(row, column):
        return level[column] + noisy(rng, 2) + gaussian(300 + column * 5, 4 + case.shift + column % 4, 0.8, row)

    # Start a frame 11 cycles after the last pair of a light frame
    case.burst((window_rows(case.rows(10), 0, 64, False, scene), {}),
               10,
               (window_rows(3, 0, 64, False, scene), {}))
    case.gap()

    # Close a frame with a pix_sof after row 7 and ignore the frame it begins
    case.frame(window_rows(10, 0, 64, False, scene), sof_after_row=7,
               ignored_rows=window_rows(3, 0, 64, False, scene))
    case.gap()

    # End a frame on pix_eof without pix_eol, then start frames 6, 31 and 32 cycles after a pix_eof
    case.burst((window_rows(9, 0, 64, False, scene), {"eof_without_eol": True}),
               5,
               (window_rows(2, 0, 64, False, scene), {}),
               30,
               (window_rows(2, 0, 64, False, scene), {}),
               31,
               (window_rows(case.rows(10), 0, 64, False, scene), {}))
    case.gap()

    # Take a dark frame 32 cycles after a dark frame and refuse the next one at 31 cycles
    def dark(row, column):
        return level[column] + noisy(rng, 2)

    case.configure(ctrl=CTRL_ENABLE | CTRL_DARK)
    case.burst((window_rows(3, 0, 64, False, dark), {}),
               31,
               (window_rows(2, 0, 64, False, dark), {}),
               30,
               (window_rows(2, 0, 64, False, dark), {}))
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    # Finish with a clean frame that has peaks in a few columns
    def sparse(row, column):
        value = level[column] + noisy(rng, 2)
        if column % 9 == 4:
            value += gaussian(350, 6.2 + case.shift, 0.8, row)
        return value

    case.frame(window_rows(case.rows(10), 0, 64, False, sparse))
    case.gap()
    case.finish()


def case_rows(case):
    rng = case.rng
    level = [55 + (column * 19) % 47 for column in range(512)]
    case.begin(window=(0, 64, True), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 4, 0, 64, True, lambda column: level[column], 2)
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    long_rows = 1024
    last_row = case.last_peak_row(long_rows)

    def scene(row, column):
        value = level[column] + noisy(rng, 2)
        for index in range(17):
            centre = 20 + 61 * index + 3 * (column % 17)
            if abs(row - centre) < 5:
                value += gaussian(100 + (column * 31 + index * 57) % 600, centre, 0.8, row)
        late = last_row - 2 + column % 3
        if column % 2 == 0 and abs(row - late) < 5:
            value += gaussian(700, late, 0.8, row)
        return value

    # Send the longest legal frame, then one row more
    case.frame(window_rows(long_rows, 0, 64, True, scene))
    case.gap()
    case.frame(window_rows(1025, 0, 64, True, scene))
    case.gap()

    stored = {row for frame, _, row, _, _, outcome in case.model.insertions
              if frame == case.model.frame_count - 1 and outcome in ("inserted", "evicted")}
    case.require(last_row in stored, f"no peak stored at row {last_row} of the 1,024-row frame")

    def sparse(row, column):
        return level[column] + noisy(rng, 2) + (gaussian(400, 5 + case.shift, 0.8, row) if column % 7 == 0 else 0)

    case.frame(window_rows(case.rows(10), 0, 64, True, sparse))
    case.gap()
    case.finish()


def case_cut(case):
    rng = case.rng
    shift = case.shift
    level = [50 + (column * 23) % 61 for column in range(512)]
    case.begin(window=(0, 64, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 4, 0, 64, False, lambda column: level[column], 2)
    case.gap()
    case.configure(ctrl=CTRL_ENABLE)

    def lines(row, column):
        value = level[column] + noisy(rng, 2)
        value += gaussian(300 + (column * 13) % 500, 4 + shift + column % 4, 0.8, row)
        value += gaussian(200 + (column * 29) % 300, 8 + shift + column % 3, 0.8, row)
        return value

    # Start each frame one cycle later after the previous one, across the end of its readout
    steps = []
    for gap in range(CUT_GAPS[0], CUT_GAPS[1]):
        steps.append((window_rows(case.rows(12), 0, 64, False, lines), {"prefix": True}))
        steps.append(gap)
    steps.append((window_rows(case.rows(12), 0, 64, False, lines), {}))
    case.burst(*steps)
    case.gap()
    case.finish(overrun=True)


def case_config(case):
    rng = case.rng
    shift = case.shift
    taps = case.taps
    level = [40 + (column * 31) % 53 for column in range(512)]
    case.begin(window=(0, 128, False), ctrl=CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    dark_frame(case, 4, 0, 128, False, lambda column: level[column], 2)
    case.gap()

    # Write every configuration register in the middle of a light frame
    case.configure(ctrl=CTRL_ENABLE, window=(0, 64, False))

    def lines(row, column):
        value = level[column] + noisy(rng, 2)
        value += gaussian(260 + (column * 11) % 400, 4 + shift + column % 5, 0.8, row)
        if column % 3 == 0:
            value += gaussian(180 + (column * 7) % 200, 9 + shift + column % 2, 0.8, row)
        return value

    coef0, coef1 = coef_registers(case.filter("skewed"))
    case.frame_with_writes(window_rows(case.rows(14), 0, 64, False, lines), 6, [
        (REG_THRESH, thresh_register(700, 0xFF)),
        (REG_AVG, avg_register(0, 0)),
        (REG_COEF0, coef0),
        (REG_COEF1, coef1),
        (REG_WINDOW, window_register(8, 64, True)),
        (REG_CTRL, CTRL_ENABLE | CTRL_DARK),
    ])
    case.gap()

    # Change the averaging shifts and end dark frames in the middle of one
    coef0, coef1 = coef_registers(case.filter("default"))
    rows = window_rows(8, 8, 64, True, lambda row, column: level[column] + 12 + 3 * row + noisy(rng, 4))
    case.frame_with_writes(rows, 2, [
        (REG_AVG, avg_register(7, 7)),
        (REG_THRESH, thresh_register(16, 0x40)),
        (REG_COEF0, coef0),
        (REG_COEF1, coef1),
        (REG_WINDOW, window_register(0, 64, False)),
        (REG_CTRL, CTRL_ENABLE),
    ])
    case.gap()

    # Show the backgrounds and noise floors that the dark frame left
    case.frame(window_rows(case.rows(14), 0, 64, False, lines))
    case.gap()
    case.halt()
    for column in (8, 9, 10, 11, 40, 63, 70, 71):
        case.host_read_st0(column)

    # Raise every noise floor to 31.0, so that each gain bit moves the threshold by at least 1
    case.configure(ctrl=CTRL_ENABLE | CTRL_DARK, average=(7, 0), coefficients=case.filter("identity"))
    case.frame(sample_rows(case, 2, 0, 64, lambda column: [40, 40]))
    case.gap()
    case.require(all(case.model.column_state(column)["noise"] == 124 for column in range(64)),
                 "a noise floor below 31.0")

    # Place a peak at the threshold and one above it in every column, with each gain and offset bit once set
    # and once clear. The gains are split over three frames to keep every threshold within the pixel range.
    for offset, gain in ((0x155, 0x5A), (0x2AA, 0x25), (0x155, 0x80)):
        case.configure(ctrl=CTRL_ENABLE, thresh=(offset, gain), average=(3, 3))
        rows = case.rows(14)
        thresholds = {column: case.model.threshold(column) for column in range(64)}

        def samples(column):
            values = [0] * rows
            high = 5 + shift if column % 8 < 4 else 9 + shift
            low = 14 + shift - high
            values[high] = thresholds[column] + 1
            values[low] = thresholds[column]
            return values

        stats = dict(case.model.stats)
        case.frame(sample_rows(case, rows, 0, 64, samples))
        case.gap()
        margins = [event[4] for event in case.model.insertions if event[0] == case.model.frame_count]
        case.require(case.model.stats["at_threshold"] - stats["at_threshold"] == 64, "a column without a peak at the threshold")
        case.require(margins.count(1) == 64, "a column without a peak one above the threshold")

    # Read every coefficient bit back as the filtered value of ST0, in each lane, once set and once clear
    pattern = [21 if k % 2 == 0 else 42 for k in range(taps)]
    for coefficients in (pattern, [63 - value for value in pattern]):
        case.configure(ctrl=CTRL_ENABLE, thresh=(1023, 0), coefficients=coefficients)
        rows = taps + 1

        def samples(column):
            values = [0] * rows
            if column < 4 * taps:
                values[rows - taps + column % taps] = 16
            return values

        case.frame(sample_rows(case, rows, 0, 64, samples))
        case.gap()
        case.halt()
        for column in range(4 * taps):
            case.require((case.model.word(column, WORD_ST0) >> 21) & 0x3FF == coefficients[column % taps],
                         f"column {column} does not read back coefficient {column % taps}")
            case.host_read_st0(column)
    case.finish()


CASES = [
    ("workload", "sustained W = 512 frames with laser lines, for throughput, drain and activity", 1001, case_workload),
    ("window", "window start 0 to 7, mirrored and not, with backgrounds kept per absolute column", 1002, case_window),
    ("overrun", "profiles cut by a light and by a dark frame, each followed by a clean profile", 1003, case_overrun),
    ("window_error", "illegal windows and rows of the wrong length, then backgrounds and lists checked", 1004, case_window_error),
    ("sort", "directed and random peak lists: near-equal keys, ties, evictions, empty entries", 1005, case_sort),
    ("dark", "background averaging, noise floor against the threshold, seeding", 1006, case_dark),
    ("early", "early starts up to the 31 and 32 cycle limit, pix_sof inside a frame, pix_eof without pix_eol", 1007, case_early),
    ("rows", "a 1,024-row frame, a 1,025-row frame and a clean frame after it", 1008, case_rows),
    ("cut", "W = 64 profiles cut by the next frame at every cycle around the end of their readout", 1010, case_cut),
    ("config", "configuration written inside frames, and every gain, offset and coefficient bit", 1009, case_config),
]


def build(name, title, seed, function, start, taps):
    case = Case(name, title, seed, start, taps)
    function(case)
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Karaj-LPE case files")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing them")
    parser.add_argument("--package", default=PACKAGE, help="RTL package that sets TAPS")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    arguments = parser.parse_args(argv)
    taps = package_taps(arguments.package)
    print(f"TAPS = {taps} from {arguments.package}")

    selected = [entry for entry in CASES if not arguments.names or entry[0] in arguments.names]
    if arguments.names and len(selected) != len(arguments.names):
        parser.error("unknown case name")
    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
    failed = 0
    total = 0
    for name, title, seed, function in selected:
        print(f"{name}: building from all-ones and random SRAM", flush=True)
        try:
            case = build(name, title, seed, function, None, taps)
            other = build(name, title, seed, function, seed * 7919, taps)
        except ModelError as error:
            print(f"{name}: FAIL, {error}")
            failed += 1
            continue
        if case.text() != other.text():
            print(f"{name}: FAIL, expected results depend on the SRAM start state")
            failed += 1
            continue

        path = os.path.join(arguments.out, f"{name}.hex")
        if arguments.check:
            same = False
            if os.path.exists(path):
                with open(path) as handle:
                    same = handle.read() == case.text()
            print(f"{name}: {'matches' if same else 'FAIL, differs from'} {path}")
            failed += not same
        else:
            with open(path, "w") as handle:
                handle.write(case.text())

        stats = case.model.stats
        cycles = case.cycles()
        total += cycles
        print(f"{name}: {len(case.lines)} commands, {stats['frames']} frames, {case.beats} beats, "
              f"{stats['peaks']} peaks ({stats['inserted']} inserted, {stats['evicted']} evicted, "
              f"{stats['kept_on_tie']} kept on a tie, {stats['rejected']} rejected), about {cycles} clk cycles")
    print(f"total: about {total} clk cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
