#!/usr/bin/env python3
# Bossage-FDE reference model

import argparse
import math
import sys

import numpy as np

N = 64
H = 32
UPDATE_BLOCKS = 4

ID_VALUE = 0x46440040


class RangeFault(AssertionError):
    pass


# Rounding and saturation

def rhe(v, s):
    """v / 2^s rounded to nearest, ties to even (ints or int64 arrays, s scalar or array)."""
    if np.isscalar(s) and np.isscalar(v):
        v = int(v)
        s = int(s)
        if s == 0:
            return v
        q = v >> s
        r = v - (q << s)
        h = 1 << (s - 1)
        if r > h or (r == h and (q & 1)):
            q += 1
        return q
    v = np.asarray(v, dtype=np.int64)
    s = np.broadcast_to(np.asarray(s, dtype=np.int64), v.shape)
    q = v >> s
    r = v - (q << s)
    h = (np.int64(1) << s) >> 1
    up = (r > h) | ((r == h) & ((q & 1) == 1))
    return np.where(s == 0, v, q + up.astype(np.int64))


def sat(v, lo, hi):
    if np.isscalar(v):
        return min(max(int(v), lo), hi)
    return np.clip(np.asarray(v, dtype=np.int64), lo, hi)


def sat14(v):
    return sat(v, -8192, 8191)


def sat15s(v):
    return sat(v, -16383, 16383)


def sat16(v):
    return sat(v, -32768, 32767)


def sat24(v):
    return sat(v, -8388608, 8388607)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV6 = np.array([bitrev(p, 6) for p in range(N)])


def check16(a, where):
    a = np.asarray(a)
    if a.size and (a.min() < -32768 or a.max() > 32767):
        raise RangeFault("value outside 16 bits at %s: min %d max %d" % (where, a.min(), a.max()))


# Twiddles

def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def twiddle(exponent, size):
    """Q2.12 integers of W_size^exponent = exp(-2 pi j exponent / size)."""
    theta = -2.0 * math.pi * exponent / size
    wr = round_away(4096.0 * math.cos(theta))
    wi = round_away(4096.0 * math.sin(theta))
    # Rounding each part lifts 16 of the 64 magnitudes above 4096 by up to 0.46 LSB, so allow
    # half an LSB. The 16-bit checks on every transform value are the real overflow guard.
    if 4 * (wr * wr + wi * wi) > 8193 * 8193:
        raise RangeFault("twiddle W%d^%d has magnitude above 1" % (size, exponent))
    return wr, wi


def twiddle_exponent(stage, p):
    """Twiddle T_stage(p) as (exponent, size)."""
    p5, p4, p3 = (p >> 5) & 1, (p >> 4) & 1, (p >> 3) & 1
    p2, p1, p0 = (p >> 2) & 1, (p >> 1) & 1, p & 1
    if stage == 1:
        return p5 & p4, 4
    if stage == 2:
        return p3 * (p5 + 2 * p4), 8
    if stage == 3:
        return (p & 7) * bitrev(p >> 3, 3), 64
    if stage == 4:
        return p2 & p1, 4
    if stage == 5:
        return p0 * (p2 + 2 * p1), 8
    raise ValueError("no twiddle after stage %d" % stage)


def twiddle_table(stage):
    """Array (64, 2) of (wr, wi) for positions p = 0..63 after the given stage (1..5)."""
    return np.array([twiddle(*twiddle_exponent(stage, p)) for p in range(N)], dtype=np.int64)


TWIDDLES = {stage: twiddle_table(stage) for stage in range(1, 6)}


# Complex arithmetic on (..., 2) arrays

def cmul(d, w, shift=12):
    d = np.asarray(d, dtype=np.int64)
    w = np.asarray(w, dtype=np.int64)
    dr, di = d[..., 0], d[..., 1]
    wr, wi = w[..., 0], w[..., 1]
    re = rhe(dr * wr - di * wi, shift)
    im = rhe(dr * wi + di * wr, shift)
    return np.stack([re, im], axis=-1)


def conj(w):
    w = np.array(w, dtype=np.int64)
    w[..., 1] = -w[..., 1]
    return w


def butterfly(a, span, where):
    a = a.copy()
    top = np.array([p for p in range(N) if not p & span])
    upper = a[top]
    lower = a[top + span]
    a[top] = rhe(upper + lower, 1)
    a[top + span] = rhe(upper - lower, 1)
    check16(a, where)
    return a


# Transforms

def fft64(u):
    """Forward transform, DIF radix-2^3 stage by stage. Returns the bit-reversed stream (64, 2)."""
    a = np.asarray(u, dtype=np.int64).reshape(N, 2)
    check16(a, "forward input")
    for stage in range(1, 7):
        a = butterfly(a, N >> stage, "forward butterfly %d" % stage)
        if stage <= 5:
            a = cmul(a, TWIDDLES[stage])
            check16(a, "forward twiddle %d" % stage)
    return a


def ifft_valid(y):
    """Inverse transform of a bit-reversed stream. Returns the valid half z[32..63] as (32, 2)."""
    a = np.asarray(y, dtype=np.int64).reshape(N, 2)
    check16(a, "inverse input")
    for stage, span in zip((5, 4, 3, 2, 1), (1, 2, 4, 8, 16)):
        a = butterfly(a, span, "inverse butterfly span %d" % span)
        a = cmul(a, conj(TWIDDLES[stage]))
        check16(a, "inverse twiddle %d" % stage)
    z = rhe(a[:H] - a[H:], 1)
    check16(z, "inverse output")
    return z


def tap_multiply(x, taps):
    """Multiply the bit-reversed stream x (64, 2) by taps indexed by bin (64, 2)."""
    x = np.asarray(x, dtype=np.int64).reshape(N, 2)
    t = np.asarray(taps, dtype=np.int64).reshape(N, 2)[BITREV6]
    return sat15s(cmul(x, t))


def output_stage(z, shift):
    return sat16(np.asarray(z, dtype=np.int64) * (1 << shift))


# Saturation status events

OUT_CLIP = (32767, -32768)
TAP_CLIP = (16383, -16383)


def output_event(output, valid):
    """True when a sent output part sits at a clip level, clipped or not."""
    output = np.asarray(output, dtype=np.int64).reshape(-1, 2)[np.asarray(valid, dtype=bool)]
    return bool(np.isin(output, OUT_CLIP).any())


def tap_event(product):
    """True when a tap product part sits at +-16383, clipped or not."""
    return bool(np.isin(np.asarray(product, dtype=np.int64), TAP_CLIP).any())


def input_value(i, q):
    return (sign_extend(i, 12) << 3, sign_extend(q, 12) << 3)


def power_update(x, power_old, floor):
    """Smoothed power per stream position. Returns (power, leading one m)."""
    x = np.asarray(x, dtype=np.int64)
    pw = (x[:, 0] * x[:, 0] + x[:, 1] * x[:, 1]) >> 14
    power = np.maximum(floor, power_old + ((pw - power_old) >> 3))
    if power.max() > 65535:
        raise RangeFault("power above 16 bits")
    m = np.array([int(p).bit_length() - 1 if p > 1 else 0 for p in power], dtype=np.int64)
    return power, m


def gradient_product(x, e):
    """conj(X) * E per stream position, scaled by 2^-8."""
    x = np.asarray(x, dtype=np.int64)
    e = np.asarray(e, dtype=np.int64)
    gr = rhe(x[:, 0] * e[:, 0] + x[:, 1] * e[:, 1], 8)
    gi = rhe(x[:, 0] * e[:, 1] - x[:, 1] * e[:, 0], 8)
    return np.stack([gr, gi], axis=-1)


def tap_update(source, gradient, m, step):
    """New taps from source taps, gradient sums and leading-one indices (all per bin)."""
    shift = step + np.asarray(m, dtype=np.int64)
    delta = rhe(gradient, shift[:, None])
    return sat14(np.asarray(source, dtype=np.int64) + delta)


# Memory word formats

def tap_word(taps, w):
    """64-bit tap RAM word w of a bank (taps indexed by bin)."""
    low = bitrev(w, 5)
    word = 0
    for half, k in enumerate((low, low + 32)):
        tr, ti = (int(v) & 0x3FFF for v in taps[k])
        word |= ((ti << 14) | tr) << (32 * half)
    return word


def gradient_word(gradient, power):
    gr, gi = (int(v) & 0xFFFFFF for v in gradient)
    return (gr << 40) | (gi << 16) | (int(power) & 0xFFFF)


def pack_tap(tap):
    return ((int(tap[1]) & 0xFFFF) << 16) | (int(tap[0]) & 0xFFFF)


def pack_pair(value):
    return ((int(value[1]) & 0xFFFF) << 16) | (int(value[0]) & 0xFFFF)


# Registers

REG_ID = 0x000
REG_CTRL = 0x004
REG_SHIFT = 0x008
REG_STEP = 0x00C
REG_COUNT = 0x010
REG_DELAY = 0x014
REG_FLOOR = 0x018
REG_STATUS = 0x01C
REG_IRQ_STATUS = 0x020
REG_IRQ_ENABLE = 0x024
REG_COMMIT = 0x028
REG_TAP = 0x100
REG_GRAD_I = 0x200
REG_GRAD_Q = 0x300
REG_POWER = 0x400
REG_TRAIN = 0x800

CONFIG_FIELDS = {
    REG_CTRL: ("adapt_enable", 0x1, 0),
    REG_SHIFT: ("shift", 0xF, 7),
    REG_STEP: ("step", 0xF, 4),
    REG_COUNT: ("count", 0xFF, 7),
    REG_DELAY: ("delay", 0xFF, 16),
    REG_FLOOR: ("floor", 0xFFFF, 64),
}

UNITY = np.tile(np.array([4096, 0], dtype=np.int64), (N, 1))


class ModelError(Exception):
    pass


class Fde:
    """Block-level model of fde: configuration, training RAM, compute state and the stream."""

    def __init__(self):
        self.config = {name: reset for name, _, reset in CONFIG_FIELDS.values()}
        self.irq_enable = 0
        self.irq_status = 0
        self.train_ram = [None] * 256
        self.reset_compute()

    # Compute reset and initialization pass
    def reset_compute(self):
        self.active = UNITY.copy()
        self.source = UNITY.copy()
        self.load = UNITY.copy()
        self.load_written = np.zeros(N, dtype=bool)
        self.load_clean = True
        self.gradient = np.zeros((N, 2), dtype=np.int64)
        self.power = np.full(N, self.config["floor"], dtype=np.int64)
        self.locked = False
        self.in_flight = False
        self.irq_status |= 4

    def busy(self):
        if self.in_flight:
            raise ModelError("an update is still in flight after the stream, so BUSY has no fixed value")
        return bool(self.config["adapt_enable"])

    # APB accesses
    def write(self, address, data):
        if address in CONFIG_FIELDS:
            name, mask, _ = CONFIG_FIELDS[address]
            self.config[name] = data & mask
            return 0, False
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~data & 7
            return 0, False
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & 7
            return 0, False
        if address == REG_COMMIT:
            if self.busy():
                return 0, True
            if self.locked:
                raise ModelError("commit while locked is not modelled")

            # A bank that an update wrote keeps its stale words, so only a full load is modelled then
            if not self.load_written.all() and not self.load_clean:
                raise ModelError("commit of a partly written load bank over stale contents")

            # Before the first block the commit is active at once, and until an update runs the
            # load bank that follows it is the one that was active
            previous = self.active
            self.source = self.load.copy()
            self.active = self.load.copy()
            self.load = previous.copy() if self.load_clean else None
            self.load_written[:] = False
            return 0, False
        if REG_TAP <= address < REG_TAP + 4 * N and address % 4 == 0:
            if self.busy():
                return 0, True
            if self.load is None:
                self.load = np.zeros((N, 2), dtype=np.int64)
            k = (address - REG_TAP) // 4
            self.load[k] = (sign_extend(data, 14), sign_extend(data >> 16, 14))
            self.load_written[k] = True
            return 0, False
        if REG_TRAIN <= address < REG_TRAIN + 4 * 256 and address % 4 == 0:
            self.train_ram[(address - REG_TRAIN) // 4] = (sign_extend(data, 16), sign_extend(data >> 16, 16))
            return 0, False
        return 0, True

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE, False
        if address in CONFIG_FIELDS:
            return self.config[CONFIG_FIELDS[address][0]], False
        if address == REG_STATUS:
            return 1 | (int(self.locked) << 1) | (int(self.busy()) << 2), False
        if address == REG_IRQ_STATUS:
            return self.irq_status, False
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, False
        if REG_TAP <= address < REG_TAP + 4 * N and address % 4 == 0:
            if self.in_flight:
                raise ModelError("tap read while an update is in flight is not modelled")
            return pack_tap(self.active[(address - REG_TAP) // 4]), False
        for base, column in ((REG_GRAD_I, 0), (REG_GRAD_Q, 1), (REG_POWER, None)):
            if base <= address < base + 4 * N and address % 4 == 0:
                if self.busy():
                    return 0, True
                k = (address - base) // 4
                if column is None:
                    return int(self.power[k]), False
                return int(self.gradient[k, column]) & 0xFFFFFFFF, False
        if REG_TRAIN <= address < REG_TRAIN + 4 * 256 and address % 4 == 0:
            value = self.train_ram[(address - REG_TRAIN) // 4]
            if value is None:
                raise ModelError("read of an unwritten training word")
            return pack_pair(value), False
        return 0, True

    # Stream
    def run(self, slots):
        """Process slots from lock on. Each slot is (valid, train, i, q) with 12-bit I and Q."""
        if len(slots) % H or not slots or not slots[0][0]:
            raise ModelError("a stream is whole blocks and starts with a valid slot")
        config = dict(self.config)
        count = config["count"] + 1
        delay = config["delay"]
        self.locked = True
        blocks = len(slots) // H

        # Place samples and mark windows
        values = np.zeros((len(slots), 2), dtype=np.int64)
        window = np.full(len(slots), -1)
        index = np.zeros(len(slots), dtype=np.int64)
        armed = False
        current = -1
        windows = 0
        for s, (valid, train, i, q) in enumerate(slots):
            if valid:
                values[s] = input_value(i, q)
            if valid and train:
                if current >= 0:
                    index[s] = index[s - 1] + 1
                elif armed:
                    current = windows
                    windows += 1
                if current >= 0:
                    window[s] = current
            else:
                armed = True
                current = -1

        # Find training blocks
        training = np.zeros(blocks + 1, dtype=bool)
        if config["adapt_enable"]:
            for b in range(blocks):
                w = window[H * b:H * b + H]
                training[b] = w[0] >= 0 and (w == w[0]).all() and index[H * b] >= delay
        # A count ends with an update at its first block at position count - 1 or later, or at
        # the window's last training block
        schedule = {}
        position = 0
        for b in range(blocks):
            if not training[b]:
                position = 0
                continue
            update = position >= count - 1 or not training[b + 1]
            schedule[b] = (position == 0, update)
            position = 0 if update else position + 1

        # Run blocks
        result = {
            "outputs": [], "updates": [], "training_blocks": sorted(schedule),
            "error_power": {}, "spectra": [], "tap_sets": [], "block_taps": [],
            "saturation": {"tap_product": 0, "output": 0, "error": 0, "gradient": 0, "tap": 0},
            "windows": windows, "blocks": blocks, "valid": [s[0] for s in slots],
            "train_addresses": set(), "events": [],
        }
        saturation = result["saturation"]
        result["tap_sets"].append(self.active.copy())
        active_set = 0
        pending = {}
        previous = np.zeros((H, 2), dtype=np.int64)
        for b in range(blocks):
            if b in pending:
                self.active = result["tap_sets"][pending[b]]
                active_set = pending.pop(b)
                self.irq_status |= 1
            result["block_taps"].append(active_set)

            current_block = values[H * b:H * b + H]
            spectrum = fft64(np.concatenate([previous, current_block]))
            previous = current_block
            result["spectra"].append(spectrum)
            raw = cmul(spectrum, self.active[BITREV6])
            product = sat15s(raw)
            saturation["tap_product"] += int((raw != product).sum())
            z = ifft_valid(product)
            shifted = z * (1 << config["shift"])
            output = sat16(shifted)
            saturation["output"] += int((shifted != output).sum())
            for q in range(H):
                if slots[H * b + q][0]:
                    result["outputs"].append((int(output[q, 0]), int(output[q, 1])))
            valid = [slots[H * b + q][0] for q in range(H)]
            result["events"].append((output_event(output, valid), tap_event(product)))

            if b not in schedule:
                continue
            first, update = schedule[b]

            # Form the error against the training words
            wanted = np.zeros((H, 2), dtype=np.int64)
            for q in range(H):
                address = (int(index[H * b + q]) - delay) % 256
                word = self.train_ram[address]
                if word is None:
                    raise ModelError("training block %d reads unwritten training word %d" % (b, address))
                wanted[q] = word
                result["train_addresses"].add(address)
            difference = wanted - output
            error = sat15s(difference)
            saturation["error"] += int((difference != error).sum())
            result["error_power"][b] = int((error * error).sum())

            # Accumulate gradient and power per bin
            error_spectrum = fft64(np.concatenate([np.zeros((H, 2), dtype=np.int64), error]))
            power_stream, m_stream = power_update(spectrum, self.power[BITREV6], config["floor"])
            g_stream = gradient_product(spectrum, error_spectrum)
            base = np.zeros((N, 2), dtype=np.int64) if first else self.gradient[BITREV6]
            total = base + g_stream
            g_stream = sat24(total)
            saturation["gradient"] += int((total != g_stream).sum())
            self.power[BITREV6] = power_stream
            self.gradient[BITREV6] = g_stream

            # Write new taps
            if update:
                m = np.zeros(N, dtype=np.int64)
                m[BITREV6] = m_stream
                delta = rhe(self.gradient, (config["step"] + m)[:, None])
                total = self.source + delta
                taps = sat14(total)
                saturation["tap"] += int((total != taps).sum())
                self.source = taps
                self.load = None
                self.load_clean = False
                result["tap_sets"].append(taps)
                pending[b + UPDATE_BLOCKS] = len(result["tap_sets"]) - 1
                result["updates"].append((b, b + UPDATE_BLOCKS))

        # The block after the stream holds the last samples and zeros, and sends nothing
        taps = result["tap_sets"][pending[blocks]] if blocks in pending else self.active
        spectrum = fft64(np.concatenate([previous, np.zeros((H, 2), dtype=np.int64)]))
        result["events"].append((False, tap_event(sat15s(cmul(spectrum, taps[BITREV6])))))

        # Updates that become active only after the stream leave their timing to the bench
        self.in_flight = bool(pending)
        result["outputs"] = np.array(result["outputs"], dtype=np.int64).reshape(-1, 2)
        return result


def block_output(spectrum, taps, shift):
    return output_stage(ifft_valid(tap_multiply(spectrum, taps)), shift)


# Self-test

def self_test(seed=1, blocks=2000, verbose=True):
    rng = np.random.default_rng(seed)
    failures = []

    def report(name, ok, detail=""):
        if verbose:
            print("%-44s %s %s" % (name, "pass" if ok else "FAIL", detail))
        if not ok:
            failures.append(name)

    # Check rounding ties
    ties = [((1, 1), 0), ((3, 1), 2), ((-1, 1), 0), ((-3, 1), -2), ((5, 1), 2), ((-5, 1), -2),
            ((5, 2), 1), ((6, 2), 2), ((10, 2), 2), ((14, 2), 4), ((-6, 2), -2), ((-10, 2), -2),
            ((-7, 2), -2), ((2048, 12), 0), ((6144, 12), 2), ((7, 0), 7), ((-7, 0), -7)]
    ok = all(rhe(v, s) == want for (v, s), want in ties)
    values = np.arange(-5000, 5000, dtype=np.int64)
    for s in range(1, 14):
        exact = np.array([rhe(int(v), s) for v in values[::37]])
        ok &= bool((rhe(values[::37], s) == exact).all())
        y = values + (1 << (s - 1))
        hardware = y >> s
        hardware = np.where((y & ((1 << s) - 1)) == 0, hardware & ~1, hardware)
        ok &= bool((hardware == rhe(values, s)).all())
        ok &= bool((np.abs(rhe(values, s) - values / 2.0 ** s) <= 0.5).all())
    report("rhe ties to even, scalar, array, hardware form", ok)

    # Check twiddle integers
    ok = TWIDDLES[1][48].tolist() == [0, -4096] and TWIDDLES[2][40].tolist() == [2896, -2896]
    ok &= TWIDDLES[2][56].tolist() == [-2896, -2896] and TWIDDLES[1][0].tolist() == [4096, 0]
    magnitude = max(int((t * t).sum(axis=1).max()) for t in TWIDDLES.values())
    ok &= 4 * magnitude <= 8193 * 8193
    report("twiddle integers and magnitude", ok, "(largest |w| %.3f)" % math.sqrt(magnitude))

    # Compare the forward transform with a floating-point DFT
    worst = 0.0
    squares = 0.0
    worst_trip = 0
    worst_inverse = 0.0
    for trial in range(blocks):
        kind = trial % 4
        if kind == 0:
            parts = rng.integers(-2048, 2048, size=(N, 2))
        elif kind == 1:
            parts = rng.choice([-2048, 2047], size=(N, 2))
        elif kind == 2:
            phase = [(2047, 0), (2047, 2047), (0, 2047), (-2048, 2047), (-2048, 0), (-2048, -2048), (0, -2048), (2047, -2048)]
            parts = np.array([phase[(n + trial) % 8] for n in range(N)])
        else:
            parts = rng.integers(-300, 300, size=(N, 2))
        u = parts.astype(np.int64) << 3
        x = fft64(u)
        reference = np.fft.fft(u[:, 0] + 1j * u[:, 1]) / N
        reference = reference[BITREV6]
        worst = max(worst, np.abs(x[:, 0] - reference.real).max(), np.abs(x[:, 1] - reference.imag).max())
        squares += float(((x[:, 0] - reference.real) ** 2 + (x[:, 1] - reference.imag) ** 2).sum())

        z = ifft_valid(x)
        worst_trip = max(worst_trip, int(np.abs(z - rhe(u[H:], 6)).max()))

        y = rng.integers(-16383, 16384, size=(N, 2))
        z = ifft_valid(y)
        spectrum = np.zeros(N, dtype=complex)
        spectrum[BITREV6] = y[:, 0] + 1j * y[:, 1]
        reference = np.fft.ifft(spectrum)[H:]
        worst_inverse = max(worst_inverse, np.abs(z[:, 0] - reference.real).max(), np.abs(z[:, 1] - reference.imag).max())
    rms = math.sqrt(squares / (2 * N * blocks))
    report("fft64 against numpy FFT / 64", worst <= 4.0 and rms <= 1.0, "(largest error %.2f LSB, rms %.2f)" % (worst, rms))
    report("ifft_valid against numpy IFFT", worst_inverse <= 4.0, "(largest error %.2f LSB)" % worst_inverse)
    report("ifft_valid(fft64(u)) = u / 64", worst_trip <= 2, "(largest error %d LSB)" % worst_trip)

    # Check that a delay in the taps delays the output
    lag = 5
    taps = np.array([twiddle(lag * k, N) for k in range(N)], dtype=np.int64)
    samples = rng.integers(-1500, 1500, size=(96, 2))
    u = samples[32:] << 3
    o = block_output(fft64(u), taps, 7)
    worst_delay = int(np.abs(o - 16 * samples[64 - lag:96 - lag]).max())
    report("delay taps give a delayed output", worst_delay <= 3 * 128, "(largest error %d)" % worst_delay)

    # Check that full-scale inputs stay within 16 bits
    ok = True
    try:
        fft64(np.full((N, 2), -16384))
        fft64(np.array([[16376, -16384]] * N))
    except RangeFault:
        ok = False
    report("full-scale inputs stay within 16 bits", ok)

    # Check that an overflow is caught
    caught = 0
    for trial in range(20):
        try:
            fft64(rng.choice([-32768, 32767], size=(N, 2)))
        except RangeFault:
            caught += 1
    report("16-bit overflow is detected", caught > 0, "(%d of 20 blocks at the top of 16 bits)" % caught)

    # Check the memory word layouts
    taps = np.arange(2 * N, dtype=np.int64).reshape(N, 2) - 64
    word = tap_word(taps, 1)
    ok = word & 0x3FFF == int(taps[16, 0]) & 0x3FFF and (word >> 46) & 0x3FFF == int(taps[48, 1]) & 0x3FFF
    ok &= (word >> 28) & 0xF == 0 and word >> 60 == 0
    ok &= gradient_word((-1, 5), 300) == (0xFFFFFF << 40) | (5 << 16) | 300
    report("tap and gradient word layouts", ok)

    if verbose:
        print("SELF-TEST %s" % ("PASS" if not failures else "FAIL"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Bossage-FDE reference model")
    parser.add_argument("--self-test", action="store_true", help="check the arithmetic against numpy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=2000)
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test(options.seed, options.blocks) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
