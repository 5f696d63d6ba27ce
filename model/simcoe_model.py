import math

# CONSTANTS
ELEMENTS = 64
BUS_ELEMENTS = 32
BEAMS = 96
TAPS = 16
SLOTS = 32
FRAMES_PER_GROUP = 4
WARM_SAMPLES = 32
CENTRE_DELAY = 1015808            # 15.5 samples, 16 fraction bits
MAX_DELAY = 30
TABLE_SIZE = 512
TABLE_AMPLITUDE = 2047
SHADING_WORD = 0
SLOPE_WORD = 64

# Triggers this close to a sample completion (adc_clk cycles of bus A) race
# the capture pipeline, so the model refuses them instead of guessing.
TRIGGER_GUARD_BEFORE = 4
TRIGGER_GUARD_AFTER = 8


# ARITHMETIC
def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def field(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# PHASE TABLES
def make_tables():
    cosine = []
    sine = []
    for phi in range(TABLE_SIZE):
        angle = 2.0 * math.pi * phi / TABLE_SIZE
        cosine.append(round_half_away(TABLE_AMPLITUDE * math.cos(angle)))
        sine.append(round_half_away(TABLE_AMPLITUDE * math.sin(angle)))
    return cosine, sine


TABLES = make_tables()


# CAPTURE
def frame_words(stream, frame):
    words = stream[frame * BUS_ELEMENTS:(frame + 1) * BUS_ELEMENTS]
    return [sext(word, 12) for word in words]


def bus_b_frame(start):
    # Bus A's element count at B's sync edge is the element that A samples
    # on that edge, so A's own sync edge has count 0.
    if start < 0:
        return None
    frame, count = divmod(start, BUS_ELEMENTS)
    return frame if count < 16 else frame + 1


def capture(adc_a, adc_b, skew):
    frames_a = len(adc_a) // BUS_ELEMENTS
    frames_b = len(adc_b) // BUS_ELEMENTS
    raw = {}
    last_cycle = {}

    def place(frame, first_element, words, end_cycle):
        group, phase = divmod(frame, FRAMES_PER_GROUP)
        store = raw.setdefault(group, [[None] * FRAMES_PER_GROUP for _ in range(ELEMENTS)])
        for offset, word in enumerate(words):
            store[first_element + offset][phase] = word
        if phase == FRAMES_PER_GROUP - 1:
            last_cycle.setdefault(group, []).append(end_cycle)

    # bus A frames
    for frame in range(frames_a):
        place(frame, 0, frame_words(adc_a, frame), frame * BUS_ELEMENTS + BUS_ELEMENTS - 1)

    # bus B frames follow bus A's frame count
    for frame in range(frames_b):
        start = frame * BUS_ELEMENTS + skew
        owner = bus_b_frame(start)
        if owner is None:
            continue
        place(owner, BUS_ELEMENTS, frame_words(adc_b, frame), start + BUS_ELEMENTS - 1)

    groups = []
    for group in sorted(raw):
        if len(last_cycle.get(group, [])) != 2:
            continue
        store = raw[group]
        defined = all(x[1] is not None and x[2] is not None and x[3] is not None for x in store)
        samples = None
        if defined:
            samples = [(-2 * x[2], x[1] - x[3]) for x in store]
        groups.append({"group": group, "complete": max(last_cycle[group]), "samples": samples})
    return groups


# SHADING AND SNAPSHOT
def shade(value, weight):
    return (value * weight + 32768) >> 16


def shade_group(samples, coef):
    shaded = []
    for element, (i_value, q_value) in enumerate(samples):
        weight = field(coef[SHADING_WORD + element], 16)
        shaded.append((shade(i_value, weight), shade(q_value, weight)))
    return shaded


def snapshot_word(i_value, q_value):
    return (field(i_value, 16) << 16) | field(q_value, 16)


def snapshot_address(element, slot):
    return ((element >> 3) << 5) | (slot % SLOTS)


def bank_image(shaded_groups, m):
    banks = [[0] * 256 for _ in range(8)]
    for age in range(SLOTS - 1, -1, -1):
        samples = shaded_groups.get(m - age)
        if samples is None:
            continue
        for element, (i_value, q_value) in enumerate(samples):
            banks[element % 8][snapshot_address(element, m - age)] = snapshot_word(i_value, q_value)
    return banks


# BEAM STEERING
def split_delay(delay):
    q = delay >> 16
    fraction = delay % 65536
    if q < 0:
        return 0, 0
    if q > MAX_DELAY:
        return MAX_DELAY, 0
    return q, fraction


def phase(fraction):
    return ((((3 * fraction) % 65536) + 64) >> 7) % TABLE_SIZE


def element_delays(slope):
    delays = []
    delay = CENTRE_DELAY - ((63 * slope) >> 1)
    for _ in range(ELEMENTS):
        delays.append(delay)
        delay += slope
    return delays


def lane(banks, slope, m, tables=TABLES):
    cosine, sine = tables
    issues = []
    acc_re = 0
    acc_im = 0
    for element, delay in enumerate(element_delays(slope)):
        coarse, fraction = split_delay(delay)
        phi = phase(fraction)
        address = snapshot_address(element, (m - coarse) % SLOTS)
        issues.append((address, phi))

        word = banks[element % 8][address]
        i_value = sext(word >> 16, 16)
        q_value = sext(word, 16)
        c = cosine[phi]
        sn = sine[phi]
        acc_re += i_value * c + q_value * sn
        acc_im += q_value * c - i_value * sn

    for acc in (acc_re, acc_im):
        if not -(1 << 31) <= acc < (1 << 31):
            raise ValueError("lane accumulator leaves 32 bits")
    return issues, (sat16(acc_re >> 15), sat16(acc_im >> 15))


# MATCHED FILTER AND ENVELOPE
def tap_value(word):
    return sext(word >> 16, 12), sext(word, 12)


def matched_filter(history, taps, count):
    # history[j] is the beam result of the line j lines before this one
    y_re = 0
    y_im = 0
    for j in range(min(TAPS - 1, count) + 1):
        r_i, r_q = tap_value(taps[TAPS - 1 - j])
        x_re, x_im = history[j]
        y_re += r_i * x_re + r_q * x_im
        y_im += r_i * x_im - r_q * x_re
    for value in (y_re, y_im):
        if not -(1 << 33) <= value < (1 << 33):
            raise ValueError("filter sum leaves 34 bits")
    return y_re, y_im


def magnitude(y_re, y_im):
    a = abs(y_re)
    b = abs(y_im)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def log_byte(mag):
    if mag == 0:
        return 0
    p = mag.bit_length() - 1
    if p >= 3:
        t = (mag >> (p - 3)) & 7
    else:
        t = (mag << (3 - p)) & 7
    return min(255, 8 * p + t)


# PING WINDOWS
def trigger_cycle(frame):
    return frame * BUS_ELEMENTS + 16


def line_schedule(groups, windows):
    triggers = sorted((trigger_cycle(frame), ranges) for frame, ranges in windows)
    for cycle, _ in triggers:
        for entry in groups:
            if entry["complete"] - TRIGGER_GUARD_BEFORE <= cycle <= entry["complete"] + TRIGGER_GUARD_AFTER:
                raise ValueError("trigger at cycle %d races the completion of group %d" % (cycle, entry["group"]))

    lines = []
    ignored = 0
    window = -1
    remaining = 0
    count = 0
    completed = 0
    for entry in groups:
        while triggers and triggers[0][0] < entry["complete"]:
            _, ranges = triggers.pop(0)
            if remaining > 0:
                ignored += 1
                continue
            window += 1
            remaining = ranges
            count = 0

        # The sample that makes the part warm may start a line itself.
        completed += 1
        if remaining > 0 and completed >= WARM_SAMPLES:
            lines.append({"group": entry["group"], "window": window, "count": count})
            count += 1
            remaining -= 1
    return lines, ignored


# CHIP
def beam_slope(coef, beam):
    return sext(coef[SLOPE_WORD + beam], 16)


def expected_lines(adc_a, adc_b, skew, coef, taps, windows, tables=TABLES):
    groups = capture(adc_a, adc_b, skew)
    schedule, _ = line_schedule(groups, windows)

    shaded = {}
    for entry in groups:
        if entry["samples"] is not None:
            shaded[entry["group"]] = shade_group(entry["samples"], coef)

    results = {}
    lines = []
    for line in schedule:
        m = line["group"]
        for age in range(MAX_DELAY + 1):
            if m - age not in shaded:
                raise ValueError("line of group %d reads group %d, which is not defined" % (m, m - age))
        banks = bank_image(shaded, m)

        beams = []
        for beam in range(BEAMS):
            _, result = lane(banks, beam_slope(coef, beam), m % SLOTS, tables)
            beams.append(result)
        results[(line["window"], line["count"])] = beams

        history = [results[(line["window"], line["count"] - j)] for j in range(min(TAPS - 1, line["count"]) + 1)]
        output = []
        for beam in range(BEAMS):
            y_re, y_im = matched_filter([entry[beam] for entry in history], taps, line["count"])
            output.append(log_byte(magnitude(y_re, y_im)))
        lines.append(dict(line, beams=beams, bytes=output))
    return lines


# THROUGHPUT
def line_timing(n_lanes):
    round_cycles = max(64, 16 * n_lanes)
    rounds = -(-BEAMS // n_lanes)
    return rounds, round_cycles, rounds * round_cycles
