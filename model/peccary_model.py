"""Peccary-DVL reference model"""

import math
from collections import Counter
from dataclasses import dataclass, field

POINTS = 512
BLOCK = 256
GATES = 32
FRAME_BYTES = 530

# Frame trailer CRC-16, most significant bit first, no reflection and no final XOR
CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def crc16(data):
    register = CRC_INITIAL
    for byte in data:
        register ^= byte << 8
        for _ in range(8):
            if register & 0x8000:
                register = ((register << 1) ^ CRC_POLYNOMIAL) & 0xFFFF
            else:
                register = (register << 1) & 0xFFFF
    return register


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev9(index):
    return int(format(index, "09b")[::-1], 2)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


SINE_TABLE = [round_half_away(32767 * math.sin(math.pi * m / 256)) for m in range(129)]


def twiddle_cos(k):
    return SINE_TABLE[128 - k] if k <= 128 else -SINE_TABLE[k - 128]


def twiddle_sin(k):
    return SINE_TABLE[k] if k <= 128 else SINE_TABLE[256 - k]


COS = [twiddle_cos(k) for k in range(256)]
SIN = [twiddle_sin(k) for k in range(256)]

# corner cases met, for the generator's coverage summary
events = Counter()

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


class ModelError(Exception):
    pass


def check16(values, what):
    for value in values:
        if value < -32768 or value > 32767:
            raise ModelError(f"{what}: {value} does not fit in 16 bits")


def next_shift(real, imag):
    largest = max(max(abs(v) for v in real), max(abs(v) for v in imag))
    if largest >= 16384:
        return 2
    if largest >= 8192:
        return 1
    return 0


def twiddle_product(br, bi, wr, wi):
    return (br * wr - bi * wi + (1 << 14)) >> 15, (br * wi + bi * wr + (1 << 14)) >> 15


def forward_transform(real, imag):
    """Forward DIF transform. Returns the bit-reversed spectrum and e_f."""
    real = list(real)
    imag = list(imag)
    shift = 2
    exponent = 0
    for stage in range(9):
        span = 256 >> stage
        exponent += shift
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                top = group + j
                bottom = top + span
                ar = rshift_round(real[top], shift)
                ai = rshift_round(imag[top], shift)
                br = rshift_round(real[bottom], shift)
                bi = rshift_round(imag[bottom], shift)
                k = j << stage
                real[top] = ar + br
                imag[top] = ai + bi
                real[bottom], imag[bottom] = twiddle_product(ar - br, ai - bi, COS[k], -SIN[k])
        check16(real, f"forward stage {stage}")
        check16(imag, f"forward stage {stage}")
        shift = next_shift(real, imag)
        if stage < 8:
            events[f"forward shift {shift}"] += 1
    return real, imag, exponent


def inverse_transform(real, imag):
    """Inverse DIT transform of a bit-reversed spectrum. Returns natural order and e_i."""
    real = list(real)
    imag = list(imag)
    shift = 2
    exponent = 0
    for stage in range(9):
        span = 1 << stage
        exponent += shift
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                top = group + j
                bottom = top + span
                ar = rshift_round(real[top], shift)
                ai = rshift_round(imag[top], shift)
                br = rshift_round(real[bottom], shift)
                bi = rshift_round(imag[bottom], shift)
                k = j << (8 - stage)
                pr, pi = twiddle_product(br, bi, COS[k], SIN[k])
                real[top] = ar + pr
                imag[top] = ai + pi
                real[bottom] = ar - pr
                imag[bottom] = ai - pi
        check16(real, f"inverse stage {stage}")
        check16(imag, f"inverse stage {stage}")
        shift = next_shift(real, imag)
        if stage < 8:
            events[f"inverse shift {shift}"] += 1
    return real, imag, exponent


def replica_multiply(real, imag, replica_words):
    out_real = []
    out_imag = []
    for p in range(POINTS):
        hr = signed(replica_words[p] >> 16, 16)
        hi = signed(replica_words[p], 16)
        product_real = (real[p] * hr - imag[p] * hi + (1 << 14)) >> 15
        product_imag = (real[p] * hi + imag[p] * hr + (1 << 14)) >> 15
        if sat16(product_real) != product_real or sat16(product_imag) != product_imag:
            events["replica product saturated"] += 1
        out_real.append(sat16(product_real))
        out_imag.append(sat16(product_imag))
    return out_real, out_imag


def cordic_phase(x, y):
    """Phase of (x, y) in units of pi / 32768, as a signed 16-bit value."""
    if x < 0:
        events["CORDIC x negative"] += 1
        angle = 32768 if y >= 0 else -32768
        x, y = -x, -y
    else:
        angle = 0
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += CORDIC_ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= CORDIC_ANGLES[i]
        if not (-(1 << 34) <= x < (1 << 34) and -(1 << 34) <= y < (1 << 34)):
            raise ModelError("CORDIC overflow of 35 bits")
    if not -(1 << 16) <= angle < (1 << 16):
        raise ModelError("CORDIC angle overflow of 17 bits")
    return signed(angle, 16)


@dataclass
class Settings:
    lag1: int = 16
    lag2: int = 32
    doppler_scale: int = 0x4000
    range_coef: int = 0
    replica_doppler: tuple = (0, 0, 0, 0)
    track: bool = False
    passes: int = 1
    init_replica: int = 0

    def lags(self):
        return max(self.lag1 & 0xFF, 1), max(self.lag2 & 0xFF, 1)


@dataclass
class BeamState:
    sample_count: int = 0
    block_number: int = 0
    pending_i: int = 0
    replica_choice: int = 0
    last_doppler: int = 0
    previous_valid: bool = False
    delay_real: list = field(default_factory=lambda: [0] * BLOCK)
    delay_imag: list = field(default_factory=lambda: [0] * BLOCK)
    delay_exponent: int = 0
    delay_replica: int = 0
    samples: list = field(default_factory=list)
    started: bool = False


@dataclass
class PassResult:
    replica: int
    exponent: int
    lag_exponent: int
    usable: bool
    mismatch: bool
    no_partner: bool
    peak_index: int
    peak_magnitude: int
    phase: int
    doppler: int
    bottom_range: int
    choice: int
    gates: list
    real: list
    imag: list
    delay_exponent: int


@dataclass
class Frame:
    beam: int
    block_number: int
    due_word: int
    passes: list
    data: bytes
    forward_exponent: int


def lag_sums(real, imag, exponent, lag, beam, usable):
    """Gate sums of y[n] conj(partner) for one lag, aligned to E + E_max."""
    if usable:
        e_max = max(exponent, beam.delay_exponent)
    else:
        e_max = exponent
    shift_pass = e_max - exponent
    shift_delay = e_max - beam.delay_exponent
    sums = []
    for gate in range(GATES):
        sum_real = 0
        sum_imag = 0
        for n in range(8 * gate, 8 * gate + 8):
            yr, yi = real[n], imag[n]
            if n >= lag:
                pr, pi = real[n - lag], imag[n - lag]
                shift = shift_pass
            elif usable:
                pr, pi = beam.delay_real[BLOCK + n - lag], beam.delay_imag[BLOCK + n - lag]
                shift = shift_delay
            else:
                continue
            sum_real += (yr * pr + yi * pi) >> shift
            sum_imag += (yi * pr - yr * pi) >> shift
        if not (-(1 << 35) <= sum_real < (1 << 35) and -(1 << 35) <= sum_imag < (1 << 35)):
            raise ModelError("gate sum overflow of 36 bits")
        sums.append((sum_real >> 4, sum_imag >> 4))
    return sums, exponent + e_max


def run_pass(settings, beam, spectrum, replica_words, replica):
    lag1, lag2 = settings.lags()
    fr, fi, e_f = spectrum
    mr, mi = replica_multiply(fr, fi, replica_words[replica])
    zr, zi, e_i = inverse_transform(mr, mi)
    real = zr[BLOCK:]
    imag = zi[BLOCK:]
    exponent = e_f + e_i

    # previous-block rules
    usable = beam.previous_valid and beam.delay_replica == replica
    mismatch = beam.previous_valid and beam.delay_replica != replica
    gates1, lag_exponent = lag_sums(real, imag, exponent, lag1, beam, usable)
    gates2, _ = lag_sums(real, imag, exponent, lag2, beam, usable)

    # peak search
    peak_index = 0
    peak_magnitude = 0
    for n in range(BLOCK):
        magnitude = abs(real[n]) + abs(imag[n])
        if magnitude > peak_magnitude:
            peak_index, peak_magnitude = n, magnitude
    gate = peak_index // 8

    # phase, Doppler, range and choice
    no_partner = 8 * gate + 7 < lag1 and not usable
    if no_partner:
        phase = 0
        doppler = beam.last_doppler
    else:
        phase = cordic_phase(*gates1[gate])
        doppler = sat16((phase * settings.doppler_scale) >> 15)
        if doppler != (phase * settings.doppler_scale) >> 15:
            events["Doppler saturated"] += 1
    correction = (doppler * settings.range_coef) >> 16
    bottom_range = sat16(16 * peak_index - correction)
    if bottom_range != 16 * peak_index - correction:
        events["range saturated"] += 1
    if usable and beam.delay_exponent != exponent:
        events["delay line exponent " + ("larger" if beam.delay_exponent > exponent else "smaller")] += 1
    events["no partner" if no_partner else "usable delay line" if usable else
           "mismatched delay line" if mismatch else "no delay line"] += 1
    if no_partner:
        choice = replica
    else:
        distances = [abs(doppler - centre) for centre in settings.replica_doppler]
        choice = distances.index(min(distances))

    gates = [gates1[g] + gates2[g] for g in range(GATES)]
    return PassResult(replica, exponent, lag_exponent, usable, mismatch, no_partner,
                      peak_index, peak_magnitude, phase, doppler, bottom_range, choice,
                      gates, real, imag, beam.delay_exponent)


def frame_bytes(settings, beam_index, block_number, passes):
    final = passes[-1]
    lag1, _ = settings.lags()
    flags = beam_index
    flags |= int(final.usable) << 2
    flags |= int(final.mismatch) << 3
    flags |= int(settings.track) << 4
    flags |= int(final.no_partner) << 5
    header = [0xA5, flags, block_number & 0xFF,
              len(passes) | final.replica << 2 | final.choice << 4,
              final.exponent, final.lag_exponent, final.peak_index, lag1]
    for value in (min(final.peak_magnitude, 65535), final.phase, final.doppler, final.bottom_range):
        header += [(value >> 8) & 0xFF, value & 0xFF]
    body = []
    for gate in final.gates:
        for value in gate:
            if not -(1 << 31) <= value < (1 << 31):
                raise ModelError("stored gate sum overflow of 32 bits")
            body += list((value & 0xFFFFFFFF).to_bytes(4, "big"))
    data = bytes(header + body)
    data += crc16(data).to_bytes(2, "big")
    assert len(data) == FRAME_BYTES
    return data


def process_block(settings, beam, beam_index, replica_words):
    window = beam.samples[beam.sample_count - POINTS:beam.sample_count]
    spectrum = forward_transform([s[0] for s in window], [s[1] for s in window])

    # passes
    if settings.track:
        limit = 3
    else:
        limit = max(settings.passes & 3, 1)
    passes = []
    replica = beam.replica_choice
    while True:
        result = run_pass(settings, beam, spectrum, replica_words, replica)
        passes.append(result)
        beam.replica_choice = result.choice
        beam.last_doppler = result.doppler
        if len(passes) == limit:
            events[f"{len(passes)} passes at the limit"] += 1
            break
        if settings.track and result.choice == replica:
            events[f"{len(passes)} passes, choice repeated"] += 1
            break
        replica = result.choice

    # copy to the delay line
    final = passes[-1]
    beam.delay_real = list(final.real)
    beam.delay_imag = list(final.imag)
    beam.delay_exponent = final.exponent
    beam.delay_replica = final.replica
    beam.previous_valid = True
    return passes, spectrum[2]


def run_ping(settings, replica_words, rx_words):
    """Frames of one ping in order of readiness.

    replica_words: four lists of 512 words {re, im}. rx_words: receiver words from the first
    word after the ping, each None (no word that period) or (tag, data)."""
    beams = [BeamState(replica_choice=settings.init_replica) for _ in range(4)]
    expected = 0
    resync = False
    tag_errors = 0
    frames = []
    for word_index, word in enumerate(rx_words):
        if word is None:
            continue
        tag, data = word
        data = signed(data, 16)

        # tag sequence
        if resync:
            if tag != 0:
                continue
            resync = False
        elif tag != expected:
            events["tag error on tag 0" if tag == 0 else "tag error"] += 1
            tag_errors += 1
            resync = True
            continue
        expected = (tag + 1) & 7

        # I/Q pairing
        beam_index = tag >> 1
        beam = beams[beam_index]
        if tag & 1 == 0:
            beam.pending_i = data
            continue
        beam.samples.append((beam.pending_i, data))
        beam.sample_count += 1

        # block due rule
        count = beam.sample_count
        if count >= POINTS and count % BLOCK == 64 * beam_index:
            if not beam.started:
                beam.previous_valid = False
                beam.started = True
            passes, forward_exponent = process_block(settings, beam, beam_index, replica_words)
            data_bytes = frame_bytes(settings, beam_index, beam.block_number, passes)
            frames.append(Frame(beam_index, beam.block_number, word_index, passes, data_bytes,
                                forward_exponent))
            beam.block_number = (beam.block_number + 1) & 0xFF
    return frames, tag_errors, [b.sample_count for b in beams]
