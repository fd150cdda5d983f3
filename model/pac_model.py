"""Reference model of the masthead_pac lanes and calibration engine."""

import math
from dataclasses import dataclass, field

import numpy as np

ELEMENTS = 8
TONES = 4
CAPTURE_SAMPLES = 512
LANE_LATENCY = 6


def sat10(value):
    return np.clip(value, -512, 511)


def round_half_up(value):
    return int(math.floor(value + 0.5))


def wrap_degrees(angle):
    return (angle + 180.0) % 360.0 - 180.0


# tone table

TONE_COS = [round_half_up(127 * math.cos(2 * math.pi * k / 16)) for k in range(16)]
TONE_SIN = [round_half_up(127 * math.sin(2 * math.pi * k / 16)) for k in range(16)]


def tone_index(tone, index):
    return ((tone * index) & 0xFFFF) >> 12


# lane rotator

def lane_rotate(i, q, c, s):
    i_out = sat10((i * c - q * s + 64) // 128)
    q_out = sat10((i * s + q * c + 64) // 128)
    return i_out, q_out


# probe

def prbs_symbols(seed, count):
    state = seed & 0x7FFF
    if state == 0:
        state = 1
    a = np.empty(count, dtype=np.int64)
    b = np.empty(count, dtype=np.int64)
    for j in range(count):
        bits = []
        for _ in range(2):
            new_bit = ((state >> 14) ^ (state >> 13)) & 1
            state = ((state << 1) | new_bit) & 0x7FFF
            bits.append(new_bit)
        a[j] = -1 if bits[0] else 1
        b[j] = -1 if bits[1] else 1
    return a, b


def probe_samples(seed, tone, count):
    a, b = prbs_symbols(seed, count)
    index = np.array([tone_index(tone, j) for j in range(count)])
    c = np.array([TONE_COS[k] for k in index], dtype=np.int64)
    s = np.array([TONE_SIN[k] for k in index], dtype=np.int64)
    return 2 * (a * c - b * s), 2 * (a * s + b * c)


# channel

@dataclass
class Channel:
    loop_delay: int
    tx_delay: list
    rx_delay: list
    tx_gain: list
    rx_gain: list
    tx_phase: list
    rx_phase: list
    lo_offset: list

    def delay(self, t, r):
        return self.tx_delay[t] + self.rx_delay[r] + self.loop_delay

    def lo_step(self, t, r, codes):
        return ((codes[t] + self.lo_offset[t]) - (codes[r] + self.lo_offset[r])) & 7

    def coefficient(self, t, r, step):
        gain = self.tx_gain[t] * self.rx_gain[r]
        angle = math.radians(self.tx_phase[t] + self.rx_phase[r] + 45.0 * step)
        return (round_half_up(256 * gain * math.cos(angle)),
                round_half_up(256 * gain * math.sin(angle)))

    def table(self):
        return [[[self.coefficient(t, r, m) for m in range(8)]
                 for r in range(ELEMENTS)] for t in range(ELEMENTS)]


def channel_rotate(i, q, c, s):
    i_out = sat10((i * c - q * s + 128) // 256)
    q_out = sat10((i * s + q * c + 128) // 256)
    return i_out, q_out


# run settings

@dataclass
class RunSettings:
    seed: int = 1
    tones: tuple = (0x0000, 0x1000, 0x2000, 0x3000)
    offset: int = 16
    base: int = 0
    threshold: int = 64
    iterations: int = 4
    slope: int = 0


@dataclass
class Config:
    rx_delay: list = field(default_factory=lambda: [0] * ELEMENTS)
    tx_delay: list = field(default_factory=lambda: [0] * ELEMENTS)
    code: list = field(default_factory=lambda: [0] * ELEMENTS)
    rx_pair: list = field(default_factory=lambda: [(127, 0)] * ELEMENTS)
    tx_pair: list = field(default_factory=lambda: [(127, 0)] * ELEMENTS)

    def copy(self):
        return Config(list(self.rx_delay), list(self.tx_delay), list(self.code),
                      list(self.rx_pair), list(self.tx_pair))


# capture

def capture_round(settings, channel, codes, transmitter, tone):
    """Samples captured by every receiver in one round: I, Q, valid."""
    offset = settings.offset
    probe_length = offset + CAPTURE_SAMPLES
    probe_i, probe_q = probe_samples(settings.seed, tone, probe_length)
    captures = []
    for r in range(ELEMENTS):
        c, s = channel.coefficient(transmitter, r, channel.lo_step(transmitter, r, codes))
        delay = channel.delay(transmitter, r)
        n = np.arange(CAPTURE_SAMPLES)
        j = n + offset - delay
        valid = (j >= 0).astype(np.int64)
        jj = np.clip(j, 0, probe_length - 1)
        i_rx, q_rx = channel_rotate(probe_i[jj], probe_q[jj], c, s)
        captures.append((i_rx * valid, q_rx * valid, valid))
    return captures


def capture_words(capture):
    i, q, valid = capture
    words = []
    for w in range(CAPTURE_SAMPLES // 2):
        word = 0
        for half in range(2):
            n = 2 * w + half
            sample = (int(i[n]) & 0x3FF) | ((int(q[n]) & 0x3FF) << 10)
            sample |= int(valid[n]) << 20
            sample |= int(i[n] in (-512, 511)) << 21
            sample |= int(q[n] in (-512, 511)) << 22
            sample |= int(n == 0) << 23
            word |= sample << (24 * half)
        words.append(word)
    return words


# correlator and peak search

def correlate(settings, capture, tone, lag_lanes):
    i, q, valid = capture
    offset = settings.offset
    n = np.arange(CAPTURE_SAMPLES)
    index = np.array([tone_index(tone, k + offset) for k in range(CAPTURE_SAMPLES)])
    c = np.array([TONE_COS[k] for k in index], dtype=np.int64)
    s = np.array([TONE_SIN[k] for k in index], dtype=np.int64)
    x_re = (i * c + q * s) // 128
    x_im = (q * c - i * s) // 128
    length = CAPTURE_SAMPLES + offset + 1
    a, b = prbs_symbols(settings.seed, length)
    sums = []
    for lag in range(lag_lanes):
        j = n + offset - settings.base - lag
        inside = j >= 0
        jj = np.clip(j, 0, length - 1)
        qa = np.where(inside, a[jj], 0)
        qb = np.where(inside, b[jj], 0)
        re = int(np.sum(valid * (x_re * qa + x_im * qb)))
        im = int(np.sum(valid * (x_im * qa - x_re * qb)))
        sums.append((re, im))
    return sums


def peak_search(sums):
    lag_lanes = len(sums)
    magnitude = []
    for re, im in sums:
        big = max(abs(re), abs(im))
        small = min(abs(re), abs(im))
        magnitude.append(big + small // 2)
    peak = magnitude.index(max(magnitude))
    others = sum(magnitude) - magnitude[peak]
    if magnitude[peak] == 0:
        quality = 0
    elif others == 0:
        quality = 4095
    else:
        quality = min(4095, (16 * magnitude[peak] * (lag_lanes - 1)) // others)
    re, im = sums[peak]
    assert -(1 << 23) <= re < (1 << 23) and -(1 << 23) <= im < (1 << 23)
    return peak, quality, re, im


def result_word(peak, quality, re, im):
    return ((re & 0xFFFFFF) << 40) | ((im & 0xFFFFFF) << 16) | (peak << 12) | quality


# solver

def unit(value):
    size = abs(value)
    return value / size if size > 0 else None


def solve(settings, results, codes, previous, lag_lanes):
    """Ideal solution from the result memory, in floating point."""
    used = np.zeros((TONES, ELEMENTS, ELEMENTS), dtype=bool)
    phasor = np.zeros((TONES, ELEMENTS, ELEMENTS), dtype=complex)
    loop = np.zeros((TONES, ELEMENTS, ELEMENTS), dtype=np.int64)
    for k in range(TONES):
        for t in range(ELEMENTS):
            for r in range(ELEMENTS):
                peak, quality, re, im = results[64 * k + 8 * t + r]
                loop[k, t, r] = settings.base + peak
                if t == r or quality == 0 or quality < settings.threshold:
                    continue
                used[k, t, r] = True
                compensation = (settings.tones[k] * (settings.base + peak)) % 65536
                theta = math.atan2(im, re) + 2 * math.pi * compensation / 65536
                phasor[k, t, r] = complex(math.cos(theta), math.sin(theta))

    iterations = settings.iterations if settings.iterations else 8
    tx_phasor = [[None] * ELEMENTS for _ in range(TONES)]
    rx_phasor = [[None] * ELEMENTS for _ in range(TONES)]
    for k in range(TONES):
        b = [1 + 0j] * ELEMENTS
        a = [None] * ELEMENTS
        for _ in range(iterations):
            for t in range(ELEMENTS):
                terms = [phasor[k, t, r] * np.conj(b[r]) for r in range(ELEMENTS)
                         if used[k, t, r] and b[r] is not None]
                a[t] = unit(sum(terms)) if terms else None
            for r in range(ELEMENTS):
                terms = [phasor[k, t, r] * np.conj(a[t]) for t in range(ELEMENTS)
                         if used[k, t, r] and a[t] is not None]
                b[r] = unit(sum(terms)) if terms else None
        tx_phasor[k] = a
        rx_phasor[k] = b

    active = [bool(used[:, e, :].any() or used[:, :, e].any()) for e in range(ELEMENTS)]

    def referred(phasors, e):
        total = 0j
        for k in range(TONES):
            if phasors[k][e] is not None and phasors[k][0] is not None:
                total += phasors[k][e] * np.conj(phasors[k][0])
        return math.degrees(math.atan2(total.imag, total.real)) if total != 0 else None

    tx_angle = [referred(tx_phasor, e) for e in range(ELEMENTS)]
    rx_angle = [referred(rx_phasor, e) for e in range(ELEMENTS)]

    # delays from the loop delays of used links, element 0's part is 0 where it has a used link
    rx_part = [0 if used[:, :, 0].any() else None] + [None] * (ELEMENTS - 1)
    tx_part = [0 if used[:, 0, :].any() else None] + [None] * (ELEMENTS - 1)
    for e in range(1, ELEMENTS):
        rx_terms = [loop[k, t, e] - loop[k, t, 0] for k in range(TONES) for t in range(ELEMENTS)
                    if used[k, t, e] and used[k, t, 0]]
        tx_terms = [loop[k, e, r] - loop[k, 0, r] for k in range(TONES) for r in range(ELEMENTS)
                    if used[k, e, r] and used[k, 0, r]]
        rx_part[e] = round_half_up(sum(rx_terms) / len(rx_terms)) if rx_terms else None
        tx_part[e] = round_half_up(sum(tx_terms) / len(tx_terms)) if tx_terms else None
        for terms in (rx_terms, tx_terms):
            if terms:
                mean = sum(terms) / len(terms)
                assert abs(mean - math.floor(mean) - 0.5) > 0.1, "delay mean near a rounding boundary"

    # the phase slope correction needs fractional delays, which this channel never has
    assert settings.slope == 0

    # a part without a link pair keeps its delay and is left out of the maximum
    rx_valid = [rx_part[e] for e in range(ELEMENTS) if active[e] and rx_part[e] is not None]
    tx_valid = [tx_part[e] for e in range(ELEMENTS) if active[e] and tx_part[e] is not None]
    rx_top = max(rx_valid, default=0)
    tx_top = max(tx_valid, default=0)

    # a side whose angle has no term keeps its pair, and the receive side its code too
    solution = previous.copy()
    margins = []
    for e in range(ELEMENTS):
        if not active[e]:
            continue
        delta = 0
        if e and rx_angle[e] is not None:
            delta = round_half_up(rx_angle[e] / 45.0)
            margins.append(0.5 - abs(rx_angle[e] / 45.0 - delta))
        solution.code[e] = (codes[e] + delta) & 7
        if rx_angle[e] is not None:
            rho = math.radians(rx_angle[e] - 45.0 * delta)
            solution.rx_pair[e] = (round_half_up(127 * math.cos(rho)), round_half_up(-127 * math.sin(rho)))
        if tx_angle[e] is not None:
            tau = math.radians(tx_angle[e] + 45.0 * delta)
            solution.tx_pair[e] = (round_half_up(127 * math.cos(tau)), round_half_up(-127 * math.sin(tau)))
        if rx_part[e] is not None:
            solution.rx_delay[e] = min(15, max(0, rx_top - rx_part[e]))
        if tx_part[e] is not None:
            solution.tx_delay[e] = min(15, max(0, tx_top - tx_part[e]))
    excluded = [not active[e] for e in range(ELEMENTS)]
    return solution, excluded, used, min(margins, default=0.5) * 45.0, rx_angle, tx_angle


# calibration run

@dataclass
class RunResult:
    results: list
    words: list
    edge_peak: bool
    clip: bool
    excluded_mask: int
    excluded_links: int
    excluded_link_tones: int
    solution: Config
    excluded: list
    margin_degrees: float
    rx_angle: list
    tx_angle: list
    first_capture: list
    last_capture: list


def calibrate(settings, channel, config, lag_lanes):
    codes = list(config.code)
    results = [None] * 256
    clip = False
    first_capture = last_capture = None
    for round_index in range(ELEMENTS * TONES):
        k = round_index // ELEMENTS
        t = round_index % ELEMENTS
        captures = capture_round(settings, channel, codes, t, settings.tones[k])
        words = [capture_words(cap) for cap in captures]
        if round_index == 0:
            first_capture = words
        last_capture = words
        for r in range(ELEMENTS):
            i, q, _ = captures[r]
            clip |= bool(np.any(np.isin(i, (-512, 511))) or np.any(np.isin(q, (-512, 511))))
            sums = correlate(settings, captures[r], settings.tones[k], lag_lanes)
            results[64 * k + 8 * t + r] = peak_search(sums)
    edge_peak = any(res[0] in (0, lag_lanes - 1) for res in results)
    solution, excluded, used, margin, rx_angle, tx_angle = solve(settings, results, codes, config, lag_lanes)
    excluded_mask = 0
    link_tones = 0
    for t in range(ELEMENTS):
        for r in range(ELEMENTS):
            if t == r:
                continue
            left_out = [not used[k, t, r] for k in range(TONES)]
            if any(left_out):
                excluded_mask |= 1 << (8 * t + r)
            link_tones += sum(left_out)
    return RunResult(results=results, words=[result_word(*res) for res in results],
                     edge_peak=edge_peak, clip=clip, excluded_mask=excluded_mask,
                     excluded_links=bin(excluded_mask).count("1"), excluded_link_tones=link_tones,
                     solution=solution, excluded=excluded, margin_degrees=margin,
                     rx_angle=rx_angle, tx_angle=tx_angle,
                     first_capture=first_capture, last_capture=last_capture)


# alignment of the calibrated array

def residual_phases(channel, config):
    """Phase of each element's receive and transmit path with the configuration in force."""
    rx = []
    tx = []
    for e in range(ELEMENTS):
        lo = 45.0 * (config.code[e] + channel.lo_offset[e])
        c, s = config.rx_pair[e]
        rx.append(wrap_degrees(channel.rx_phase[e] - lo + math.degrees(math.atan2(s, c))))
        c, s = config.tx_pair[e]
        tx.append(wrap_degrees(channel.tx_phase[e] + lo + math.degrees(math.atan2(s, c))))
    return rx, tx
