#!/usr/bin/env python3
"""Karaj-LPE reference model checks"""

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lpe_model import (  # noqa: E402
    CTRL_DARK, CTRL_ENABLE, CTRL_SEED, FLAG_DARK, FLAG_EARLY_START, FLAG_ROW_ERROR, FLAG_WINDOW_ERROR,
    DEFAULT_COEFFICIENTS, PACKAGE, REG_AVG, REG_COEF0, REG_COEF1, REG_CTRL, REG_THRESH, REG_WINDOW,
    LpeModel, ModelError, avg_register, coef_registers, decode_record, package_taps, record_word,
    thresh_register, window_register,
)

TAPS_CHECKED = (5, 7)
GAP = 1100
ROWS = 18


def for_each_taps(check):
    """Run a check once per filter length, naming the length on failure."""
    def run():
        for taps in TAPS_CHECKED:
            try:
                check(taps)
            except AssertionError as error:
                raise AssertionError(f"TAPS = {taps}: {error}") from error
    run.__name__ = check.__name__
    return run


def identity(taps):
    return tuple(16 if k == (taps - 1) // 2 else 0 for k in range(taps))


def first_peak_row(taps):
    return (taps + 1) // 2


def last_peak_row(taps, rows):
    return rows - (taps + 3) // 2


def seeded_model(taps, start=None, window=(0, 64, False), coefficients=None, offset=2, level=40):
    """A model whose window columns were seeded with level, a number or a function of the column."""
    model = LpeModel(taps)
    if start is not None:
        model.random_start(start)
    coef0, coef1 = coef_registers(coefficients or identity(taps))
    model.write_register(REG_COEF0, coef0)
    model.write_register(REG_COEF1, coef1)
    model.write_register(REG_THRESH, thresh_register(offset, 0x40))
    model.write_register(REG_WINDOW, window_register(*window))
    model.write_register(REG_CTRL, CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    levels = [level(window[0] + position) if callable(level) else level for position in range(window[1])]
    model.frame([levels for _ in range(4)])
    model.idle(GAP)
    model.write_register(REG_CTRL, CTRL_ENABLE)
    return model


def light_rows(model, samples, count=ROWS):
    """Rows of an unmirrored window at S = 0 whose background-subtracted samples are samples[column]."""
    width = (model.registers[REG_WINDOW] >> 16) & 0x3FF
    rows = []
    for row in range(count):
        values = []
        for column in range(width):
            base = model.column_state(column)["background"] >> 4
            values.append(base + samples.get(column, [0] * count)[row])
        rows.append(values)
    return rows


def spikes(values, count=ROWS):
    samples = [0] * count
    for row, value in values.items():
        samples[row] = value
    return samples


def column_records(beats, position):
    first = beats[2 * position][1]
    second = beats[2 * position + 1][1]
    return [first & 0xFFFF_FFFF, first >> 32, second & 0xFFFF_FFFF, second >> 32]


@for_each_taps
def test_hand_worked_peak_identity_filter(taps):
    model = seeded_model(taps)
    beats = model.frame(light_rows(model, {0: spikes({3: 20, 4: 60, 5: 100, 6: 80})}))

    # Peak at row 5: S0 = 260, S1 = -2*20 - 60 + 80 = -20
    assert column_records(beats, 0) == [0x0142_0FFB, 0, 0, 0]
    assert decode_record(0x0142_0FFB) == {"row": 5, "sum": 65, "moment": -5}


@for_each_taps
def test_hand_worked_peak_default_filter(taps):
    model = seeded_model(taps, coefficients=DEFAULT_COEFFICIENTS[taps])
    beats = model.frame(light_rows(model, {7: spikes({6: 160})}))

    # F is 10 40 60 40 10 (TAPS = 5) or 10 20 30 40 30 20 10 (TAPS = 7) around row 6, so S0 = 160
    assert column_records(beats, 7) == [record_word(6, 160, 0), 0, 0, 0]
    assert record_word(6, 160, 0) == 0x0181_4000


@for_each_taps
def test_tie_keeps_stored_entry(taps):
    model = seeded_model(taps)
    beats = model.frame(light_rows(model, {2: spikes({4: 100, 6: 101, 8: 102, 10: 103, 12: 100})}))

    # Every key is 25, so the row 12 peak loses and slots sort in order
    assert [decode_record(word)["row"] for word in column_records(beats, 2)] == [4, 6, 8, 10]
    assert model.stats["kept_on_tie"] == 1


@for_each_taps
def test_larger_key_evicts_lowest_weakest_slot(taps):
    model = seeded_model(taps)
    beats = model.frame(light_rows(model, {4: spikes({4: 240, 6: 160, 8: 163, 10: 360, 12: 200})}))
    assert [decode_record(word)["row"] for word in column_records(beats, 4)] == [10, 4, 12, 8]


@for_each_taps
def test_near_equal_keys_sort(taps):
    model = seeded_model(taps)
    beats = model.frame(light_rows(model, {0: spikes({4: 400, 8: 404})}))
    assert [decode_record(word)["row"] for word in column_records(beats, 0)[:2]] == [8, 4]


@for_each_taps
def test_key_at_least_one(taps):
    model = seeded_model(taps, offset=2)
    beats = model.frame(light_rows(model, {5: spikes({6: 3}), 6: spikes({6: 2})}))

    # F' = 3 gives key 0 before the clamp, F' = 2 is not above the threshold
    assert column_records(beats, 5) == [record_word(6, 3, 0), 0, 0, 0]
    assert decode_record(column_records(beats, 5)[0])["sum"] == 1
    assert column_records(beats, 6) == [0, 0, 0, 0]


@for_each_taps
def test_empty_entries_sent_as_zero(taps):
    model = seeded_model(taps)
    beats = model.frame(light_rows(model, {1: spikes({8: 100})}))
    assert len(beats) == 2 * 64 + 1
    assert column_records(beats, 1)[1:] == [0, 0, 0]
    assert all(data == 0 for index, (_, data) in enumerate(beats[:-1]) if index != 2)


@for_each_taps
def test_mirrored_column_order(taps):
    model = seeded_model(taps, window=(0, 512, False), level=lambda column: 40 + (column * 7) % 50)
    model.write_register(REG_WINDOW, window_register(3, 64, True))
    rows = [[model.column_state(3 + 63 - position)["background"] >> 4 for position in range(64)]
            for _ in range(12)]
    rows[5][63] += 300
    beats = model.frame(rows)

    # Stream position 63 of a mirrored window at S = 3 is column 3, with its own background
    assert column_records(beats, 63)[0] == record_word(5, 300, 0)
    assert all(data == 0 for _, data in beats[:126])


@for_each_taps
def test_first_row_gate(taps):
    model = seeded_model(taps)
    first = first_peak_row(taps)
    last = last_peak_row(taps, ROWS)
    beats = model.frame(light_rows(model, {0: spikes({first - 1: 500, last: 300}),
                                           1: spikes({last + 1: 300}),
                                           2: spikes({first: 300})}))

    # Rows before the first detection row and after the last one are never reported
    assert [decode_record(word)["row"] for word in column_records(beats, 0) if word] == [last]
    assert column_records(beats, 1) == [0, 0, 0, 0]
    assert [decode_record(word)["row"] for word in column_records(beats, 2) if word] == [first]


@for_each_taps
def test_seeding_independent_of_start_state(taps):
    results = []
    for start in (None, 1, 2):
        model = seeded_model(taps, start=start, coefficients=DEFAULT_COEFFICIENTS[taps])
        samples = {column: spikes({(column % 8) + 4: 50 + 7 * column}) for column in range(64)}
        beats = model.frame(light_rows(model, samples))
        results.append((beats, [model.column_state(column)["background"] for column in range(64)]))
    assert results[0] == results[1] == results[2]
    assert any(data for _, data in results[0][0][:-1])


@for_each_taps
def test_dark_averaging_and_rounding(taps):
    model = LpeModel(taps)
    model.random_start(7)
    model.write_register(REG_WINDOW, window_register(0, 64))
    model.write_register(REG_AVG, avg_register(6, 3))
    model.write_register(REG_CTRL, CTRL_ENABLE | CTRL_DARK)

    # The first dark frame since reset seeds without CTRL.seed
    model.frame([[100] * 64])
    state = model.column_state(0)
    assert (state["background"], state["noise"]) == (1600, 0)

    # diff = -160 and -160 >>> 6 = -3; dev = 10 and (40 - 0) >>> 3 = 5
    model.idle(GAP)
    model.frame([[90] * 64])
    state = model.column_state(0)
    assert (state["background"], state["noise"]) == (1597, 5)


@for_each_taps
def test_seed_on_request(taps):
    model = seeded_model(taps, level=40)
    model.write_register(REG_CTRL, CTRL_ENABLE | CTRL_DARK)
    model.frame([[70] * 64 for _ in range(2)])
    assert model.column_state(0)["background"] != 70 << 4
    model.idle(GAP)
    model.write_register(REG_CTRL, CTRL_ENABLE | CTRL_DARK | CTRL_SEED)
    model.frame([[70] * 64])
    assert model.column_state(0)["background"] == 70 << 4


@for_each_taps
def test_trailers(taps):
    model = seeded_model(taps)
    model.write_register(REG_WINDOW, window_register(0, 100))
    model.idle(GAP)
    beats = model.frame([[50] * 100 for _ in range(3)])
    assert beats == [(True, 2 | FLAG_WINDOW_ERROR | (3 << 32))]

    # Count rows after a row error too
    model.write_register(REG_WINDOW, window_register(0, 64))
    model.idle(GAP)
    rows = [[50] * 64 for _ in range(5)]
    rows[2] = rows[2][:60]
    beats = model.frame(rows)
    assert beats == [(True, 3 | FLAG_ROW_ERROR | (5 << 32))]

    model.write_register(REG_CTRL, CTRL_ENABLE | CTRL_DARK)
    model.idle(GAP)
    assert model.frame([[50] * 64]) == [(True, 4 | FLAG_DARK | (1 << 32))]

    # Flag a refused dark frame as dark
    model.write_register(REG_WINDOW, window_register(480, 64))
    model.idle(GAP)
    assert model.frame([[50] * 64] * 2) == [(True, 5 | FLAG_WINDOW_ERROR | FLAG_DARK | (2 << 32))]


@for_each_taps
def test_early_start_limit(taps):
    model = seeded_model(taps)
    model.frame([[50] * 64 for _ in range(2)])
    model.idle(GAP)

    # Refuse a pix_sof 31 cycles after the last pix_eof and take one 32 cycles after
    model.frame([[50] * 64 for _ in range(2)])
    model.idle(30)
    assert model.frame([[50] * 64]) == [(True, 4 | FLAG_EARLY_START | (1 << 32))]
    model.idle(31)
    beats = model.frame([[50] * 64])
    assert len(beats) == 2 * 64 + 1 and beats[-1] == (True, 5 | (1 << 32))

    # Refuse to decide across an AHB access of unknown length
    model.idle(GAP)
    model.frame([[50] * 64])
    model.write_register(REG_THRESH, thresh_register(3, 0x40))
    model.idle(20)
    try:
        model.frame([[50] * 64])
    except ModelError:
        return
    raise AssertionError("a pix_sof 21 cycles after pix_eof across an AHB access must be undecided")


@for_each_taps
def test_stale_line_buffer_raises(taps):
    model = seeded_model(taps)

    # Open the detection gate one row too early, so the tracker holds a row of the seeding frame
    model.first_peak_row = taps - 1
    row = taps - 2 - (taps - 1) // 2
    try:
        model.frame(light_rows(model, {0: spikes({row: 300})}))
    except ModelError:
        return
    raise AssertionError("a peak from line-buffer rows of an earlier frame must raise")


@for_each_taps
def test_unseeded_background_raises(taps):
    model = LpeModel(taps)
    model.write_register(REG_WINDOW, window_register(0, 64))
    model.write_register(REG_CTRL, CTRL_ENABLE)
    try:
        model.frame([[50] * 64])
    except ModelError:
        return
    raise AssertionError("a light frame before any seeding must raise")


def test_package_taps():
    assert package_taps(PACKAGE) in DEFAULT_COEFFICIENTS
    texts = {
        "package p;\n  // FIR length\n  localparam int TAPS = 7;\nendpackage\n": 7,
        "package p;\n  localparam int TAPS=3; // odd\nendpackage\n": 3,
        "package p;\n  localparam int TAPS = 9;\nendpackage\n": None,
        "package p;\n  localparam int TAPS = WIDTH - 2;\nendpackage\n": None,
        "package p;\n  // localparam int TAPS = 5;\nendpackage\n": None,
        "package p;\n  localparam int TAPS = 5;\n  localparam int TAPS = 7;\nendpackage\n": None,
    }
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "lpe_pkg.sv")
        for text, taps in texts.items():
            with open(path, "w") as handle:
                handle.write(text)
            try:
                found = package_taps(path)
            except SystemExit:
                found = None
            assert found == taps, f"{text!r} gives {found}, not {taps}"
        try:
            package_taps(os.path.join(folder, "missing.sv"))
        except SystemExit:
            return
    raise AssertionError("a missing package must stop the caller")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}", flush=True)
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
