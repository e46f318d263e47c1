#!/usr/bin/env python3
"""Karaj-LPE reference model"""

import argparse
import os
import random
import re
import sys

COLUMNS = 512
BANKS = 8
WORDS_PER_COLUMN = 8
MAX_ROWS = 1024
EARLY_START_CYCLES = 32

WORD_LB0 = 0
WORD_LB1 = 1
WORD_ST0 = 2
WORD_ST1 = 3
WORD_REC0 = 4

REG_ID = 0x00
REG_CTRL = 0x04
REG_WINDOW = 0x08
REG_THRESH = 0x0C
REG_AVG = 0x10
REG_COEF0 = 0x14
REG_COEF1 = 0x18
REG_STATUS = 0x1C
REG_IRQ_STATUS = 0x20
REG_IRQ_ENABLE = 0x24
REG_FRAME_COUNT = 0x28
REG_HOST_ADDR = 0x30
REG_HOST_WDATA = 0x34
REG_HOST_CMD = 0x38
REG_HOST_RDATA = 0x3C

CTRL_ENABLE = 1 << 0
CTRL_DARK = 1 << 1
CTRL_SEED = 1 << 2

FLAG_OVERRUN = 1 << 16
FLAG_WINDOW_ERROR = 1 << 17
FLAG_ROW_ERROR = 1 << 18
FLAG_EARLY_START = 1 << 19
FLAG_DARK = 1 << 20
FLAG_LANE_ERROR = 1 << 21

PACKAGE = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                      "..", "rtl", "common", "lpe_pkg.sv"))

DEFAULT_COEFFICIENTS = {
    3: (4, 8, 4),
    5: (1, 4, 6, 4, 1),
    7: (1, 2, 3, 4, 3, 2, 1),
}

# Read and write masks of the configuration registers
CONFIG_MASKS = {
    REG_CTRL: 0x0000_0007,
    REG_WINDOW: 0x83FF_03FF,
    REG_THRESH: 0x00FF_03FF,
    REG_AVG: 0x0000_0077,
    REG_COEF0: 0x3F3F_3F3F,
    REG_COEF1: 0x003F_3F3F,
}


class ModelError(Exception):
    """A case depends on undefined SRAM data or on a point that the interface leaves open."""


def package_taps(path=PACKAGE):
    """TAPS as set in the RTL package, or SystemExit when it cannot be read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"cannot read TAPS from {path}: {error.strerror}") from error
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    found = re.findall(r"\blocalparam\s+(?:int\s+(?:unsigned\s+)?)?TAPS\s*=\s*([^;]*);", text)
    if len(found) != 1:
        raise SystemExit(f"cannot read TAPS from {path}: {len(found)} localparam TAPS lines found, expected one")
    if not re.fullmatch(r"\s*\d+\s*", found[0]):
        raise SystemExit(f"cannot read TAPS from {path}: value {found[0].strip()!r} is not a decimal number")
    taps = int(found[0])
    if taps not in DEFAULT_COEFFICIENTS:
        raise SystemExit(f"cannot use TAPS = {taps} from {path}: the model knows 3, 5 and 7")
    return taps


def window_register(start, width, mirror=False):
    return (start & 0x3FF) | ((width & 0x3FF) << 16) | (int(mirror) << 31)


def thresh_register(offset, gain):
    return (offset & 0x3FF) | ((gain & 0xFF) << 16)


def avg_register(bg_shift, noise_shift):
    return (bg_shift & 7) | ((noise_shift & 7) << 4)


def coef_registers(coefficients):
    padded = list(coefficients) + [0] * (7 - len(coefficients))
    coef0 = sum((padded[k] & 0x3F) << (8 * k) for k in range(4))
    coef1 = sum((padded[4 + k] & 0x3F) << (8 * k) for k in range(3))
    return coef0, coef1


def stream_column(position, start, width, mirror):
    if mirror:
        return start + width - 1 - position
    return start + position


def record_word(row, sum0, sum1):
    return ((row & 0x3FF) << 22) | ((max(1, sum0 >> 2) & 0x7FF) << 11) | ((sum1 >> 2) & 0x7FF)


def trailer_word(count, flags, rows):
    return (count & 0xFFFF) | flags | ((rows & 0x7FF) << 32)


def decode_record(word):
    moment = word & 0x7FF
    if moment & 0x400:
        moment -= 0x800
    return {"row": (word >> 22) & 0x3FF, "sum": (word >> 11) & 0x7FF, "moment": moment}


def decode_trailer(data):
    names = [("overrun", FLAG_OVERRUN), ("window_error", FLAG_WINDOW_ERROR),
             ("row_error", FLAG_ROW_ERROR), ("early_start", FLAG_EARLY_START),
             ("dark", FLAG_DARK), ("lane_error", FLAG_LANE_ERROR)]
    return {
        "count": data & 0xFFFF,
        "flags": [name for name, bit in names if data & bit],
        "rows": (data >> 32) & 0x7FF,
        "reserved": data & 0xFFFF_F800_FFC0_0000,
    }


class Frame:
    """Shadow configuration and progress of one started frame."""

    def __init__(self, count, serial, config, early):
        self.count = count
        self.serial = serial
        self.early = early
        self.dark = bool(config["ctrl"] & CTRL_DARK)
        self.start = config["start"]
        self.width = config["width"]
        self.mirror = config["mirror"]
        self.coefficients = config["coefficients"]
        self.gain = config["gain"]
        self.offset = config["offset"]
        self.bg_shift = config["bg_shift"]
        self.noise_shift = config["noise_shift"]
        self.window_error = not (self.width % 8 == 0 and 64 <= self.width <= 512
                                 and self.start + self.width <= COLUMNS)
        self.banked = not self.window_error and not early
        self.seed = False
        self.row = 0
        self.pair_index = 0
        self.rows_received = 0
        self.row_error = False
        self.stopped = not self.banked

    def column(self, position):
        return stream_column(position, self.start, self.width, self.mirror)


class LpeModel:
    """Bank contents per absolute column, configuration registers and frame stream of one core."""

    def __init__(self, taps):
        if taps not in DEFAULT_COEFFICIENTS:
            raise ValueError(f"TAPS must be 3, 5 or 7, not {taps}")
        self.taps = taps
        self.first_peak_row = taps + 1
        self.banks = [[0] * (COLUMNS // BANKS * WORDS_PER_COLUMN) for _ in range(BANKS)]
        self.serial = 0
        self.cycle = 0
        self.stats = {"frames": 0, "peaks": 0, "inserted": 0, "evicted": 0,
                      "kept_on_tie": 0, "rejected": 0, "at_threshold": 0}
        self.insertions = []
        self.reset_registers()
        self.reset_core()
        self.all_ones()

    # SRAM start states

    def random_start(self, seed):
        generator = random.Random(seed)
        for bank in self.banks:
            for address in range(len(bank)):
                bank[address] = generator.getrandbits(32)
        self._forget_columns()

    def all_ones(self):
        for bank in self.banks:
            for address in range(len(bank)):
                bank[address] = 0xFFFF_FFFF
        self._forget_columns()

    def _forget_columns(self):
        self.line_tags = [[None] * 6 for _ in range(COLUMNS)]
        self.tracker_tags = [None] * COLUMNS
        self.background_known = [False] * COLUMNS
        self.list_serial = [None] * COLUMNS
        self.record_serial = [[None] * 4 for _ in range(COLUMNS)]

    # Resets

    def reset_registers(self):
        coef0, coef1 = coef_registers(DEFAULT_COEFFICIENTS[self.taps])
        self.registers = {
            REG_CTRL: 0,
            REG_WINDOW: 0x0200_0000,
            REG_THRESH: 0x0040_0010,
            REG_AVG: 0x33,
            REG_COEF0: coef0,
            REG_COEF1: coef1,
            REG_IRQ_ENABLE: 0,
            REG_HOST_ADDR: 0,
            REG_HOST_WDATA: 0,
        }
        self.host_rdata = 0

    def reset_core(self):
        self.frame_count = 0
        self.dark_seen = False
        self.open = None
        self.last_frame_eof = None
        self.last_any_eof = None
        self.delay_after = None

    # Registers

    def write_register(self, address, data):
        data &= 0xFFFF_FFFF
        if address in CONFIG_MASKS:
            self.registers[address] = data & self._config_mask(address)
        elif address == REG_IRQ_ENABLE:
            self.registers[address] = data & 0xFF
        elif address == REG_HOST_ADDR:
            self.registers[address] = data & 0xFFF
        elif address == REG_HOST_WDATA:
            self.registers[address] = data
        elif address == REG_HOST_CMD:
            self._host_command(data)
        self.delay()

    def _config_mask(self, address):
        mask = CONFIG_MASKS[address]
        if address == REG_COEF0:
            mask &= (1 << (8 * min(4, self.taps))) - 1
        elif address == REG_COEF1:
            mask &= (1 << (8 * max(0, self.taps - 4))) - 1
        return mask

    def read_register(self, address):
        if address == REG_ID:
            return 0x4C50_4510 + self.taps
        if address == REG_FRAME_COUNT:
            return self.frame_count
        if address == REG_HOST_RDATA:
            return self.host_rdata
        if address == REG_HOST_CMD:
            return 0
        if address in self.registers:
            return self.registers[address]
        raise ModelError(f"register 0x{address:02X} depends on core timing")

    def _host_command(self, data):
        if not data & 1:
            return
        if self.registers[REG_CTRL] & CTRL_ENABLE:
            raise ModelError("host command while CTRL.enable is set is refused")
        bank = (self.registers[REG_HOST_ADDR] >> 9) & 7
        address = self.registers[REG_HOST_ADDR] & 0x1FF
        if data & 2:
            self.banks[bank][address] = self.registers[REG_HOST_WDATA]
            column = 8 * (address >> 3) + bank
            self._forget_column(column)
        else:
            self.host_rdata = self.banks[bank][address]

    def _forget_column(self, column):
        self.line_tags[column] = [None] * 6
        self.tracker_tags[column] = None
        self.background_known[column] = False
        self.list_serial[column] = None
        self.record_serial[column] = [None] * 4

    def config(self):
        window = self.registers[REG_WINDOW]
        thresh = self.registers[REG_THRESH]
        average = self.registers[REG_AVG]
        coef0 = self.registers[REG_COEF0]
        coef1 = self.registers[REG_COEF1]
        fields = [(coef0 >> (8 * k)) & 0x3F for k in range(4)]
        fields += [(coef1 >> (8 * k)) & 0x3F for k in range(3)]
        return {
            "ctrl": self.registers[REG_CTRL],
            "start": window & 0x3FF,
            "width": (window >> 16) & 0x3FF,
            "mirror": bool(window >> 31),
            "offset": thresh & 0x3FF,
            "gain": (thresh >> 16) & 0xFF,
            "bg_shift": average & 7,
            "noise_shift": (average >> 4) & 7,
            "coefficients": tuple(fields[:self.taps]),
        }

    # Bank words

    def word(self, column, index):
        return self.banks[column % BANKS][WORDS_PER_COLUMN * (column // BANKS) + index]

    def set_word(self, column, index, value):
        self.banks[column % BANKS][WORDS_PER_COLUMN * (column // BANKS) + index] = value & 0xFFFF_FFFF

    def column_state(self, column):
        st0 = self.word(column, WORD_ST0)
        return {
            "background": st0 & 0x3FFF,
            "noise": (st0 >> 14) & 0x7F,
            "previous": (st0 >> 21) & 0x3FF,
            "rising": st0 >> 31,
            "known": self.background_known[column],
        }

    def threshold(self, column, gain=None, offset=None):
        config = self.config()
        gain = config["gain"] if gain is None else gain
        offset = config["offset"] if offset is None else offset
        noise = self.column_state(column)["noise"]
        return min(1023, ((noise * gain) >> 6) + offset)

    def st0_expectation(self, column):
        """Value and mask of the ST0 bits whose contents do not depend on the SRAM start state."""
        mask = 0
        if self.background_known[column]:
            mask |= 0x001F_FFFF
        tag = self.tracker_tags[column]
        if tag is not None:
            if tag[2]:
                mask |= 0x7FE0_0000
            if tag[3]:
                mask |= 0x8000_0000
        return self.word(column, WORD_ST0) & mask, mask

    # Pixel stream

    def idle(self, cycles):
        self.cycle += cycles

    def delay(self):
        """Mark an unknown number of cycles here (an AHB access or a status poll)."""
        self.delay_after = self.cycle

    def pair(self, data, sof=False, eol=False, eof=False):
        """Take one pixel pair and return the result beats of a frame that ends with it."""
        pixels = (data & 0x3FF, (data >> 10) & 0x3FF)
        beats = []
        if sof and self.open is not None:
            beats = self._close(self.open, error_pair=True)
        elif sof:
            self._start_frame()
        if self.open is not None:
            beats += self._frame_pair(self.open, pixels, eol, eof)
        if eof:
            self.last_any_eof = self.cycle
        self.cycle += 1
        return beats

    def _early(self):
        decisions = set()
        for eof_cycle in (self.last_frame_eof, self.last_any_eof):
            if eof_cycle is None:
                decisions.add(False)
                continue
            gap = self.cycle - eof_cycle
            uncertain = self.delay_after is not None and self.delay_after > eof_cycle
            if uncertain and gap < EARLY_START_CYCLES:
                raise ModelError(f"pix_sof {gap}+ cycles after pix_eof, across an AHB access")
            decisions.add(gap < EARLY_START_CYCLES)
        if len(decisions) > 1:
            raise ModelError("early start depends on whether an ignored frame's pix_eof counts")
        return decisions.pop()

    def _start_frame(self):
        config = self.config()
        if not config["ctrl"] & CTRL_ENABLE:
            raise ModelError("pix_sof while CTRL.enable is clear")
        early = self._early()
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.serial += 1
        frame = Frame(self.frame_count, self.serial, config, early)
        if frame.early and frame.window_error:
            raise ModelError("early start with an illegal window: the flags are not specified")
        if frame.dark and not frame.banked and not self.dark_seen:
            raise ModelError("a refused dark frame before the first seeding frame: seeding is not specified")
        if frame.dark and frame.banked:
            frame.seed = bool(config["ctrl"] & CTRL_SEED) or not self.dark_seen
            self.dark_seen = True
        self.open = frame
        self.stats["frames"] += 1

    def _frame_pair(self, frame, pixels, eol, eof):
        pairs_per_row = frame.width // 2
        index = frame.pair_index
        if not frame.row_error:
            error = False
            if frame.row >= MAX_ROWS and index == 0:
                error = True
            elif eol and index != pairs_per_row - 1:
                error = True
            elif not eol and index >= pairs_per_row - 1:
                error = True
            elif eof and not eol:
                error = True
            if error:
                if not frame.banked:
                    raise ModelError("row error in a refused frame: the flags are not specified")
                self._row_error(frame, index)
        if not frame.stopped:
            for half in range(2):
                position = 2 * index + half
                self._pixel(frame, frame.column(position), pixels[half])
        if eol:
            frame.rows_received = min(MAX_ROWS, frame.rows_received + 1)
            frame.row += 1
            frame.pair_index = 0
        else:
            frame.pair_index += 1
        if eof:
            return self._close(frame, error_pair=False)
        return []

    def _row_error(self, frame, index):
        frame.row_error = True
        frame.stopped = True
        if not frame.dark or index == 0:
            return

        # Forget the dark frame's background in the beat of the error pair
        first = 4 * (index // 2)
        for position in range(first, min(first + 4, frame.width)):
            self.background_known[frame.column(position)] = False

    def _close(self, frame, error_pair):
        if error_pair:
            if not frame.banked:
                raise ModelError("pix_sof inside a refused frame: the flags are not specified")
            if not frame.row_error:
                self._row_error(frame, frame.pair_index)
        else:
            self.last_frame_eof = self.cycle
        self.open = None
        flags = 0
        if frame.window_error:
            flags |= FLAG_WINDOW_ERROR
        if frame.early:
            flags |= FLAG_EARLY_START
        if frame.row_error:
            flags |= FLAG_ROW_ERROR
        if frame.dark:
            flags |= FLAG_DARK
        beats = []
        if frame.banked and not frame.dark and not frame.row_error:
            beats = self._readout(frame)
        beats.append((True, trailer_word(frame.count, flags, frame.rows_received)))
        return beats

    # Lane steps

    def _pixel(self, frame, column, x):
        st0 = self.word(column, WORD_ST0)
        background = st0 & 0x3FFF
        noise = (st0 >> 14) & 0x7F
        previous = (st0 >> 21) & 0x3FF
        rising = st0 >> 31
        st1 = self.word(column, WORD_ST1)
        keys = [(st1 >> (8 * slot)) & 0xFF for slot in range(4)]
        row = frame.row
        known = self.background_known[column]

        # Restart the tracker and list in row 0
        if row == 0:
            previous = 0
            rising = 0
            keys = [0, 0, 0, 0]
            previous_clean = True
            rising_clean = True
            self.list_serial[column] = frame.serial
        else:
            tag = self.tracker_tags[column]
            if tag is not None and tag[0] == frame.serial and tag[1] == row - 1:
                previous_clean = tag[2]
                rising_clean = tag[3]
            else:
                previous_clean = False
                rising_clean = False

        if not frame.dark and not known:
            raise ModelError(f"light frame {frame.count} reads the undefined background of column {column}")

        # Subtract background
        sample = max(0, x - (background >> 4))

        # Gather rows r-6 to r
        line = [0] * 6
        for slot in range(6):
            word = self.word(column, WORD_LB0 + slot // 3)
            line[slot] = (word >> (10 * (slot % 3))) & 0x3FF
        history = {row: (sample, known)}
        for back in range(1, 7):
            old_row = row - back
            slot = old_row % 6
            tag = self.line_tags[column][slot]
            clean = old_row >= 0 and tag == (frame.serial, old_row, True)
            history[old_row] = (line[slot], clean)

        # Apply the filter
        taps = self.taps
        total = 0
        filtered_clean = True
        for k in range(taps):
            value, clean = history[row - taps + 1 + k]
            total += frame.coefficients[k] * value
            filtered_clean = filtered_clean and clean
        filtered = min(1023, total >> 4)

        # Detect and insert
        if not frame.dark and row >= self.first_peak_row:
            threshold = min(1023, ((noise * frame.gain) >> 6) + frame.offset)
            if rising and previous >= filtered and previous == threshold:
                self.stats["at_threshold"] += 1
            if rising and previous >= filtered and previous > threshold:
                if not (previous_clean and rising_clean and filtered_clean):
                    raise ModelError(f"peak in column {column} row {row} uses tracker data of an earlier frame")
                peak_row = row - (taps - 1) // 2 - 1
                sum0 = 0
                sum1 = 0
                for k in range(-2, 3):
                    value, clean = history[peak_row + k]
                    if not clean:
                        raise ModelError(f"record of column {column} row {peak_row} uses a line-buffer row of an earlier frame")
                    sum0 += value
                    sum1 += k * value
                key = max(1, previous >> 2)
                outcome = self._insert(frame, column, keys, key, record_word(peak_row, sum0, sum1))
                self.insertions.append((frame.count, column, peak_row, key, previous - threshold, outcome))

        # Write the line buffer
        slot = row % 6
        index = WORD_LB0 + slot // 3
        shift = 10 * (slot % 3)
        word = self.word(column, index) & ~(0x3FF << shift) & 0x3FFF_FFFF
        self.set_word(column, index, word | (sample << shift))
        self.line_tags[column][slot] = (frame.serial, row, known)

        # Average the background in dark frames
        if frame.dark:
            if frame.seed and row == 0:
                background = x << 4
                noise = 0
                self.background_known[column] = True
            else:
                difference = (x << 4) - background
                deviation = min(31, abs(x - (background >> 4)))
                background += difference >> frame.bg_shift
                noise += ((deviation << 2) - noise) >> frame.noise_shift
            assert 0 <= background <= 0x3FFF and 0 <= noise <= 0x7F

        # Write back ST0 and ST1
        rising = int(filtered > previous)
        self.tracker_tags[column] = (frame.serial, row, filtered_clean, filtered_clean and previous_clean)
        self.set_word(column, WORD_ST0, background | (noise << 14) | (filtered << 21) | (rising << 31))
        self.set_word(column, WORD_ST1, sum(key << (8 * slot) for slot, key in enumerate(keys)))

    def _insert(self, frame, column, keys, key, record):
        self.stats["peaks"] += 1
        weakest = min(range(4), key=lambda slot: (keys[slot], slot))
        if key > keys[weakest]:
            outcome = "evicted" if keys[weakest] else "inserted"
            keys[weakest] = key
            self.set_word(column, WORD_REC0 + weakest, record)
            self.record_serial[column][weakest] = frame.serial
        elif key == keys[weakest]:
            outcome = "kept_on_tie"
        else:
            outcome = "rejected"
        self.stats[outcome] += 1
        return outcome

    # Readout

    def _readout(self, frame):
        beats = []
        for position in range(frame.width):
            column = frame.column(position)
            if self.list_serial[column] != frame.serial:
                raise ModelError(f"readout of column {column} finds a list of an earlier frame")
            st1 = self.word(column, WORD_ST1)
            keys = [(st1 >> (8 * slot)) & 0xFF for slot in range(4)]
            order = sorted(range(4), key=lambda slot: (-keys[slot], slot))
            records = []
            for slot in order:
                if keys[slot] == 0:
                    records.append(0)
                    continue
                if self.record_serial[column][slot] != frame.serial:
                    raise ModelError(f"readout of column {column} finds a record of an earlier frame")
                records.append(self.word(column, WORD_REC0 + slot))
            beats.append((False, records[0] | (records[1] << 32)))
            beats.append((False, records[2] | (records[3] << 32)))
            self.set_word(column, WORD_ST1, 0)
        return beats

    # Whole frames

    def frame(self, rows, *, eof_without_eol=False, sof_after_row=None, ignored_rows=()):
        """Run one frame given as rows of pixels in stream order and return its beats."""
        beats = []
        for data, sof, eol, eof in frame_pairs(rows, eof_without_eol=eof_without_eol,
                                              sof_after_row=sof_after_row, ignored_rows=ignored_rows):
            beats += self.pair(data, sof, eol, eof)
        return beats


def frame_pairs(rows, *, eof_without_eol=False, sof_after_row=None, ignored_rows=()):
    """Pairs (data, sof, eol, eof) of a frame, and of an ignored frame started inside it."""
    pairs = []

    def add(row_list, closing):
        for row_index, row in enumerate(row_list):
            if len(row) % 2:
                raise ValueError("a row must hold whole pixel pairs")
            for index in range(0, len(row), 2):
                data = (row[index] & 0x3FF) | ((row[index + 1] & 0x3FF) << 10)
                sof = row_index == 0 and index == 0
                last = index == len(row) - 2
                eof = closing and last and row_index == len(row_list) - 1
                eol = last and not (eof and eof_without_eol)
                pairs.append((data, sof, eol, eof))

    if sof_after_row is None:
        add(rows, True)
    else:
        add(rows[:sof_after_row + 1], False)
        add(ignored_rows, True)
    return pairs


# Case files

OP_AHB_WRITE = 0x01
OP_AHB_CHECK = 0x02
OP_WAIT_STATUS = 0x03
OP_PAIR = 0x10
OP_IDLE = 0x11
OP_EXPECT = 0x20
OP_EXPECT_PREFIX = 0x21
OP_WAIT_DRAIN = 0x30
OP_MARK = 0x31
OP_END = 0xFF


def read_case(path):
    commands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 24:
                raise ValueError(f"{path}:{number}: expected 24 hex digits, got {text!r}")
            commands.append(int(text, 16))
    return commands


def replay(path, model):
    """Play a case's writes and pixels through the model and compare its EXPECT lines."""
    expected = []
    produced = []
    failures = 0
    for command in read_case(path):
        opcode = command >> 88
        if opcode == OP_AHB_WRITE:
            model.write_register((command >> 64) & 0xFFF, command & 0xFFFF_FFFF)
        elif opcode == OP_AHB_CHECK:
            address = (command >> 64) & 0xFFF
            mask = (command >> 32) & 0xFFFF_FFFF
            value = command & 0xFFFF_FFFF
            if address in (REG_STATUS, REG_IRQ_STATUS):
                model.delay()
                continue
            actual = model.read_register(address) & mask
            if actual != value:
                print(f"AHB_CHECK 0x{address:02X}: model 0x{actual:08X}, case 0x{value:08X}")
                failures += 1
            model.delay()
        elif opcode == OP_WAIT_STATUS:
            model.delay()
        elif opcode == OP_PAIR:
            flags = (command >> 20) & 7
            produced += model.pair(command & 0xFFFFF, sof=bool(flags & 1), eol=bool(flags & 2), eof=bool(flags & 4))
        elif opcode == OP_IDLE:
            model.idle(command & 0xFFFF_FFFF)
        elif opcode == OP_EXPECT:
            expected.append((bool((command >> 64) & 1), command & 0xFFFF_FFFF_FFFF_FFFF))
        elif opcode == OP_WAIT_DRAIN:
            model.delay()
        elif opcode == OP_END:
            break
    if len(produced) != len(expected):
        print(f"beats: model {len(produced)}, case {len(expected)}")
        failures += 1
    for index, (mine, theirs) in enumerate(zip(produced, expected)):
        if mine != theirs:
            print(f"beat {index}: model {int(mine[0])} {mine[1]:016X}, case {int(theirs[0])} {theirs[1]:016X}")
            failures += 1
            if failures > 10:
                break
    return failures


def describe_beat(last, data):
    if last:
        fields = decode_trailer(data)
        flags = ",".join(fields["flags"]) or "none"
        return f"trailer count={fields['count']} rows={fields['rows']} flags={flags}"
    parts = []
    for word in (data & 0xFFFF_FFFF, data >> 32):
        if word == 0:
            parts.append("empty")
        else:
            fields = decode_record(word)
            parts.append(f"row={fields['row']} sum={fields['sum']} moment={fields['moment']}")
    return " | ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Karaj-LPE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    replay_parser = commands.add_parser("replay", help="play case files through the model and compare their EXPECT lines")
    replay_parser.add_argument("cases", nargs="+")
    replay_parser.add_argument("--taps", type=int, help="filter length (default: TAPS of the RTL package)")
    replay_parser.add_argument("--package", default=PACKAGE, help="RTL package that sets TAPS")
    decode_parser = commands.add_parser("decode", help="print the fields of a result beat")
    decode_parser.add_argument("data", help="res_data in hex")
    decode_parser.add_argument("--last", action="store_true", help="the beat is a trailer")
    arguments = parser.parse_args(argv)

    if arguments.command == "decode":
        print(describe_beat(arguments.last, int(arguments.data, 16)))
        return 0

    taps = arguments.taps if arguments.taps is not None else package_taps(arguments.package)
    print(f"TAPS = {taps}")
    failed = 0
    for path in arguments.cases:
        for start in ("all ones", "random"):
            model = LpeModel(taps)
            if start == "random":
                model.random_start(0x5EED)
            try:
                failures = replay(path, model)
            except (ModelError, OSError, ValueError) as error:
                print(f"{path} ({start} start): {type(error).__name__}: {error}")
                failures = 1
            print(f"{path} ({start} start): {'ok' if failures == 0 else 'FAIL'}")
            failed += failures != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
