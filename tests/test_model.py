#!/usr/bin/env python3
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import simcoe_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


# HELPERS
def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(text, 16) for text in lines if text and not text.startswith("//")]


def carrier_streams(arrival, frames=140, amplitude=1500.0, centre=None):
    # Carrier pulse, or a tone without a centre; element e is reached at
    # time arrival(e) in samples.
    adc_a = []
    adc_b = []
    for frame in range(frames):
        t = frame / model.FRAMES_PER_GROUP
        for element in range(model.ELEMENTS):
            local = t - arrival(element)
            envelope = 1.0 if centre is None else math.exp(-((local - centre) / 2.0) ** 2)
            value = amplitude * envelope * math.cos(2 * math.pi * 3 * local + 0.3)
            word = model.field(int(math.floor(value + 0.5)), 12)
            (adc_a if element < model.BUS_ELEMENTS else adc_b).append(word)
    return adc_a, adc_b


def snapshot_for(adc_a, adc_b, m, weight=65535):
    coef = [weight] * model.ELEMENTS
    shaded = {}
    for entry in model.capture(adc_a, adc_b, 0):
        shaded[entry["group"]] = model.shade_group(entry["samples"], coef)
    return model.bank_image(shaded, m)


def beam_power(banks, slope, m, tables=model.TABLES):
    _, (re, im) = model.lane(banks, slope, m % model.SLOTS, tables)
    return re * re + im * im


def check_focus(tables):
    # A pulse that reaches element e at -s * (e - 31.5) samples must peak on
    # the beam of slope s, so the beam's delay D(e) cancels the arrival. The
    # line of sample 33 sees the array centre at 33 - 15.5 samples.
    for slope in (-26000, -9000, 0, 4000, 21000):
        adc_a, adc_b = carrier_streams(lambda element: -slope / 65536 * (element - 31.5), centre=17.5)
        banks = snapshot_for(adc_a, adc_b, 33)
        scan = list(range(-32768, 32768, 256)) + [slope]
        best = max(scan, key=lambda candidate: beam_power(banks, candidate, 33, tables))
        assert best == slope, "wave at slope %d peaks on slope %d" % (slope, best)
        mirror = beam_power(banks, -slope, 33, tables) if slope else 0
        assert beam_power(banks, slope, 33, tables) > 10 * mirror, "slope %d also focuses on %d" % (slope, -slope)


def check_tables(tables):
    cosine, sine = tables
    assert cosine[0] == 2047 and sine[0] == 0
    assert sine[128] == 2047 and cosine[128] == 0
    assert cosine[256] == -2047 and sine[384] == -2047
    for phi in range(model.TABLE_SIZE):
        assert -2048 <= cosine[phi] <= 2047 and -2048 <= sine[phi] <= 2047, "entry %d leaves 12 bits" % phi
        assert cosine[phi] == cosine[-phi % 512], "T_cos[%d] is not even" % phi
        assert sine[phi] == -sine[-phi % 512], "T_sin[%d] is not odd" % phi
        assert sine[phi] == cosine[(phi - 128) % 512], "T_sin[%d] is not T_cos a quarter turn back" % phi
        for value in (2047 * math.cos(2 * math.pi * phi / 512), 2047 * math.sin(2 * math.pi * phi / 512)):
            assert abs(abs(value) % 1 - 0.5) > 1e-6, "table entry %d is too close to a half" % phi


# TESTS
def test_tables():
    check_tables(model.TABLES)


def test_phase():
    assert model.phase(0) == 0
    assert model.phase(32768) == 256
    assert model.phase(65535) == 0
    assert model.phase(21845) == 0
    assert model.phase(21823) == 511
    assert model.phase(10923) == 256


def test_delay_edges():
    for slope, first, last in ((-32768, 2048000, -16384), (32767, -16352, 2047969)):
        delays = model.element_delays(slope)
        assert delays[0] == first and delays[63] == last
        split = [model.split_delay(delay) for delay in delays]
        clamped = [element for element, delay in enumerate(delays) if model.split_delay(delay)[0] != delay >> 16]
        assert clamped == [0, 63], clamped
        assert all(0 <= coarse <= 30 for coarse, _ in split)
    for slope in (-32000, 0, 32000):
        assert all(0 <= delay >> 16 <= 30 for delay in model.element_delays(slope))


def test_addresses_skip_next_slot():
    banks = [[0] * 256 for _ in range(8)]
    for slope in range(-32768, 32768, 97):
        for m in (0, 17, 31):
            issues, _ = model.lane(banks, slope, m)
            for element, (address, _) in enumerate(issues):
                assert address >> 5 == element >> 3
                assert address & 31 != (m + 1) % 32


def test_broadside_in_phase():
    for i_value, q_value in ((1000, -300), (4096, 4095), (-4094, -4095)):
        word = model.snapshot_word(i_value, q_value)
        banks = [[word] * 256 for _ in range(8)]
        issues, result = model.lane(banks, 0, 12)
        assert all(address & 31 == (12 - 15) % 32 and phi == 256 for address, phi in issues)
        assert result == ((64 * -2047 * i_value) >> 15, (64 * -2047 * q_value) >> 15)


def test_focus():
    check_focus(model.TABLES)


def test_corrupted_tables_fail():
    cosine, sine = model.TABLES
    negated = (cosine, [-value for value in sine])
    nudged = (cosine, [value + (phi == 300) for phi, value in enumerate(sine)])
    for check, tables, label in ((check_focus, negated, "T_sin negated"),
                                 (check_tables, nudged, "T_sin[300] off by one")):
        try:
            check(tables)
        except AssertionError as error:
            print("  %s fails as it must: %s" % (label, error))
        else:
            raise AssertionError("%s passed with %s" % (check.__name__, label))


def test_shading_range():
    assert model.shade(4096, 65535) == 4096
    assert model.shade(-4094, 65535) == -4094
    assert model.shade(-4095, 65535) == -4095
    assert model.shade(1000, 0) == 0
    assert model.shade(1, 32768) == 1
    assert model.shade(-1, 32768) == 0


def test_log_byte():
    known = {0: 0, 1: 0, 2: 8, 3: 12, 5: 18, 8: 24, 15: 31, 16: 32, 1 << 31: 248,
             (1 << 32) - 1: 255, 1 << 33: 255}
    for mag, byte in known.items():
        assert model.log_byte(mag) == byte, (mag, model.log_byte(mag), byte)
    assert model.magnitude(3, -4) == 5
    assert model.magnitude(-8, 0) == 8


def test_frame_phase_rule():
    assert model.bus_b_frame(-15) is None
    for frame in (0, 5, 131):
        for skew in range(-15, 16):
            start = frame * 32 + skew
            if start >= 0:
                assert model.bus_b_frame(start) == frame
    adc_a, adc_b = carrier_streams(lambda element: 0.01 * element, frames=12)
    reference = model.capture(adc_a, adc_b, 0)
    for skew in (-15, 15):
        skewed = model.capture(adc_a, adc_b, skew)
        assert [entry["samples"] for entry in skewed] == [entry["samples"] for entry in reference]


def test_filter_window():
    taps = [((k + 1) << 16) | model.field(-k, 12) for k in range(16)]
    history = [(100 + j, -50 + 3 * j) for j in range(16)]
    assert model.matched_filter(history, taps, 0) == (16 * 100 + (-15) * -50, 16 * -50 - (-15) * 100)
    full = model.matched_filter(history, taps, 15)
    assert model.matched_filter(history, taps, 40) == full


def test_windows():
    groups = [{"group": g, "complete": 128 * g + 127} for g in range(48)]
    lines, _ = model.line_schedule(groups, [(130, 3), (141, 3)])
    assert [(line["group"], line["window"], line["count"]) for line in lines] == [
        (32, 0, 0), (33, 0, 1), (34, 0, 2), (35, 1, 0), (36, 1, 1), (37, 1, 2)]

    lines, ignored = model.line_schedule(groups, [(130, 3), (134, 3)])
    assert [line["group"] for line in lines] == [32, 33, 34] and ignored == 1

    lines, _ = model.line_schedule(groups, [(130, 0)])
    assert lines == []

    lines, _ = model.line_schedule(groups, [(2, 2)])
    assert [line["group"] for line in lines] == [31, 32]

    late = [{"group": g, "complete": 128 * g + 142} for g in range(48)]
    try:
        model.line_schedule(late, [(132, 2)])
    except ValueError:
        pass
    else:
        raise AssertionError("trigger on a group's last element was accepted")


def test_line_timing():
    assert model.line_timing(3) == (32, 64, 2048)
    assert model.line_timing(4) == (24, 64, 1536)
    assert model.line_timing(5) == (20, 80, 1600)
    for lanes in (3, 4, 5):
        assert model.line_timing(lanes)[2] < 133e6 / 60e3


def test_lane_case_files():
    folder = CASES / "lane"
    banks_flat = read_hex(folder / "bank.hex")
    banks = [banks_flat[256 * bank:256 * (bank + 1)] for bank in range(8)]
    expect = read_hex(folder / "expect.hex")
    beams = read_hex(folder / "beams.hex")
    assert len(banks_flat) == 2048 and len(expect) == 65 * len(beams)
    for index, word in enumerate(beams):
        issues, (re, im) = model.lane(banks, model.sext(word, 16), (word >> 16) & 31)
        block = expect[65 * index:65 * (index + 1)]
        assert block[:64] == [(phi << 16) | address for address, phi in issues]
        assert block[64] == (model.field(re, 16) << 16) | model.field(im, 16)


def test_chip_case_files():
    for name in ("workload", "retrigger", "bus_skew_neg"):
        folder = CASES / name
        params = read_hex(folder / "params.hex")
        windows = [(params[2], params[3])]
        if params[7] == 2:
            windows.append((params[8], params[9]))
        lines = model.expected_lines(read_hex(folder / "adc_a.hex"), read_hex(folder / "adc_b.hex"),
                                     model.sext(params[1], 32), read_hex(folder / "coef.hex"),
                                     read_hex(folder / "taps.hex"), windows)
        assert len(lines) == params[4] and lines[0]["group"] == params[5]
        assert [byte for line in lines for byte in line["bytes"]] == read_hex(folder / "expect.hex")


# RUN
def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            print("pass %s" % name)

    for lanes in (3, 4, 5):
        rounds, round_cycles, cycles = model.line_timing(lanes)
        print("line timing N_LANES %d: %d x %d = %d cycles" % (lanes, rounds, round_cycles, cycles))
    print("%d of %d checks failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
