#!/usr/bin/env python3
"""Peccary-DVL test case generator"""

import argparse
import os
import re
import sys
import time
from collections import Counter
from dataclasses import dataclass, field, replace

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import peccary_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")

# Acoustic setting. The Doppler D is the radial velocity in mm/s, so a replica's
# Doppler centre is given in mm/s as well. A radial velocity v shifts the echo by
# 2 v CARRIER / SOUND_SPEED, which is 0.8 Hz per mm/s here.
SAMPLE_RATE = 480e3
CARRIER = 600e3
SOUND_SPEED = 1500.0
HZ_PER_MM_S = 2 * CARRIER / SOUND_SPEED / 1000

# Chirp: 32 samples, -100 kHz to +100 kHz, Tukey envelope
CHIRP_SAMPLES = 32
CHIRP_DURATION = (CHIRP_SAMPLES - 1) / SAMPLE_RATE
CHIRP_BANDWIDTH = 200e3
CHIRP_RATE = CHIRP_BANDWIDTH / CHIRP_DURATION
CHIRP_TAPER = 0.25

REPLICA_CENTRES = (-3000, -1000, 1000, 3000)
TRAIN_SHADING = (0.8, 1.0, 0.9, 0.7)

# A Doppler shift f moves a chirp's compressed peak by -f / CHIRP_RATE. In
# sixteenths of a sample per mm/s this is -16 HZ_PER_MM_S SAMPLE_RATE / CHIRP_RATE,
# and RANGE_COEF holds that slope times 65536 with the sign that undoes it.
RANGE_COEF = int(round(-16 * HZ_PER_MM_S * SAMPLE_RATE / CHIRP_RATE * 65536))

BLOCK_ENDS = [[512 + 64 * beam + 256 * block for block in range(3)] for beam in range(4)]


def doppler_scale(lag):
    """DOPPLER_SCALE for D in mm/s at lag L1 (the largest register value below lag 5)."""
    return min(65535, int(round(1000 * SOUND_SPEED * SAMPLE_RATE / (4 * CARRIER * lag))))


def chirp(time_s):
    """Transmit chirp at times in seconds from its start, zero outside."""
    inside = (time_s >= 0) & (time_s <= CHIRP_DURATION)
    position = np.clip(time_s / CHIRP_DURATION, 0.0, 1.0)
    edge = CHIRP_TAPER / 2
    envelope = np.ones_like(position)
    rising = position < edge
    falling = position > 1 - edge
    envelope[rising] = 0.5 * (1 - np.cos(np.pi * position[rising] / edge))
    envelope[falling] = 0.5 * (1 - np.cos(np.pi * (1 - position[falling]) / edge))
    centred = time_s - CHIRP_DURATION / 2
    return np.where(inside, envelope * np.exp(1j * np.pi * CHIRP_RATE * centred ** 2), 0)


def train(time_s, period, shading):
    total = np.zeros(time_s.shape, dtype=complex)
    for index, weight in enumerate(shading):
        total += weight * chirp(time_s - index * period / SAMPLE_RATE)
    return total


def replica_spectra(centres=REPLICA_CENTRES):
    """Replica words, four lists of 512 words at address bitrev9(k) for frequency k.

    Replica i is the chirp shifted by its Doppler centre f_i and delayed by
    f_i / CHIRP_RATE, so that every replica puts the compressed peak where the
    unshifted chirp would and RANGE_COEF applies whichever replica is chosen.
    It is time reversed and conjugated, so the multiply is a causal matched
    filter whose peak lies CHIRP_SAMPLES - 1 samples after the echo start."""
    times = np.arange(CHIRP_SAMPLES) / SAMPLE_RATE
    spectra = []
    for centre in centres:
        shift = centre * HZ_PER_MM_S
        replica = chirp(times - shift / CHIRP_RATE) * np.exp(2j * np.pi * shift * times)
        response = np.zeros(model.POINTS, dtype=complex)
        response[:CHIRP_SAMPLES] = np.conj(replica[::-1])
        spectra.append(np.fft.fft(response))
    scale = 0.98 * 32767 / max(np.abs(s).max() for s in spectra)
    words = []
    for spectrum in spectra:
        real = np.round(spectrum.real * scale).astype(int)
        imag = np.round(spectrum.imag * scale).astype(int)
        assert np.all(real ** 2 + imag ** 2 <= 32767 ** 2)
        stored = [0] * model.POINTS
        for k in range(model.POINTS):
            stored[model.bitrev9(k)] = ((int(real[k]) & 0xFFFF) << 16) | (int(imag[k]) & 0xFFFF)
        words.append(stored)
    return words


@dataclass
class Echo:
    """A repeat train returned from one range with one radial velocity."""
    start: float
    velocity: float
    amplitude: float
    period: int = 32
    shading: tuple = TRAIN_SHADING
    phase: float = 0.0


@dataclass
class BeamSignal:
    echoes: list = field(default_factory=list)
    water_velocity: float = 0.0
    water_level: float = 300.0
    noise_level: float = 30.0
    gain_steps: list = field(default_factory=list)
    clip_drive: float = 1.0
    square_wave: int = 0
    exact: dict = field(default_factory=dict)


def place(beam, block, index, repeat=1, period=32):
    """Echo start that puts a repeat's compressed peak at y[index] of a block."""
    return BLOCK_ENDS[beam][block] - 256 + index - (CHIRP_SAMPLES - 1) - repeat * period


def beam_samples(signal, count, rng):
    times = np.arange(count) / SAMPLE_RATE
    total = np.zeros(count, dtype=complex)

    # bottom and other discrete echoes
    for echo in signal.echoes:
        doppler = echo.velocity * HZ_PER_MM_S
        total += (echo.amplitude * np.exp(1j * (2 * np.pi * doppler * times + echo.phase))
                  * train(times - echo.start / SAMPLE_RATE, echo.period, echo.shading))

    # water-column scatter
    scatterers = 80
    starts = rng.uniform(-40, count, scatterers)
    weights = signal.water_level * (rng.normal(size=scatterers) + 1j * rng.normal(size=scatterers))
    velocities = signal.water_velocity + rng.normal(scale=150, size=scatterers)
    for start, weight, velocity in zip(starts, weights, velocities):
        window = (times * SAMPLE_RATE >= start) & (times * SAMPLE_RATE < start + 4 * 32 + CHIRP_SAMPLES)
        if not window.any():
            continue
        section = times[window]
        total[window] += (weight * np.exp(2j * np.pi * velocity * HZ_PER_MM_S * section)
                          * train(section - start / SAMPLE_RATE, 32, TRAIN_SHADING))

    # receiver noise
    total += signal.noise_level * (rng.normal(size=count) + 1j * rng.normal(size=count))

    # receiver gain steps and clipping
    for first_sample, gain in signal.gain_steps:
        total[first_sample:] *= gain
    total *= signal.clip_drive

    if signal.square_wave:
        phase = np.arange(count) % signal.square_wave
        half = signal.square_wave // 2
        quarter = signal.square_wave // 4
        real = np.where(phase < half, 32767, -32768)
        imag = np.where((phase + quarter) % signal.square_wave < half, 32767, -32768)
    else:
        real = np.clip(np.round(total.real), -32768, 32767).astype(int)
        imag = np.clip(np.round(total.imag), -32768, 32767).astype(int)
    samples = list(zip(real.tolist(), imag.tolist()))

    # samples set to exact words
    for index, value in signal.exact.items():
        samples[index] = value
    return samples


@dataclass
class Case:
    name: str
    settings: model.Settings
    beams: list
    seed: int = 1
    samples: int = 960
    stream_edits: list = field(default_factory=list)
    blocks_per_beam: tuple = (2, 2, 2, 2)


def receiver_stream(case, beam_data):
    """Receiver words in tag order, with idle periods and tag faults applied."""
    words = []
    for sample in range(max(len(data) for data in beam_data)):
        for beam in range(4):
            real, imag = beam_data[beam][sample]
            words.append((2 * beam, real & 0xFFFF))
            words.append((2 * beam + 1, imag & 0xFFFF))
    for position, action, value in sorted(case.stream_edits, reverse=True):
        if action == "insert":
            words.insert(position, value)
        elif action == "retag":
            words[position] = (value, words[position][1])
        elif action == "idle":
            words[position:position] = [None] * value
    return words


def build(case):
    rng = np.random.default_rng(case.seed)
    beam_data = [beam_samples(signal, case.samples, rng) for signal in case.beams]
    words = receiver_stream(case, beam_data)
    return words


def regs_writes(settings):
    init = settings.init_replica << 6
    writes = []
    if settings.init_replica:
        # pulse the core reset so that every beam's replica choice takes INIT_REPLICA
        writes += [(0x01, init), (0x01, init | 0x10), (0x01, init)]
    writes += [(0x05, settings.lag1), (0x06, settings.lag2), (0x07, settings.doppler_scale),
               (0x08, settings.range_coef & 0xFFFF)]
    writes += [(0x09 + i, centre & 0xFFFF) for i, centre in enumerate(settings.replica_doppler)]
    writes += [(0x0D, 16)]
    control = init | (settings.passes & 3) << 2 | int(settings.track) << 1 | 1
    writes += [(0x01, control)]
    return writes


def case_files(case, replicas):
    """Text of the five files of a case folder.

    regs.hex: register writes AADDDD in order, CTRL with RUN last, then FFFFFF.
    replicas.hex: 2048 words {re, im}, line 512 r + a for replica r at address a.
    rx.hex: one line per rx_clk period, bit 19 set for no word, bits 18:16 tag,
    bits 15:0 data, then FFFFF.
    frames.hex: frames in order of readiness, bit 8 on each frame's last byte,
    then FFF.
    sizes.hex: number of receiver lines and of frames."""
    words = build(case)
    frames, _, _ = model.run_ping(case.settings, replicas, words)

    # cut the stream after the word that makes the last wanted block due
    per_beam = [0] * 4
    last_word = 0
    kept = []
    for frame in frames:
        if per_beam[frame.beam] < case.blocks_per_beam[frame.beam]:
            per_beam[frame.beam] += 1
            kept.append(frame)
            last_word = max(last_word, frame.due_word)
    words = words[:last_word + 1]
    model.events.clear()
    frames, tag_errors, counts = model.run_ping(case.settings, replicas, words)
    assert [f.data for f in frames] == [f.data for f in kept]

    files = {}
    files["regs.hex"] = "".join(f"{a:02X}{d:04X}\n" for a, d in regs_writes(case.settings)) + "FFFFFF\n"
    files["replicas.hex"] = "".join(f"{w:08X}\n" for r in replicas for w in r)
    lines = []
    for word in words:
        lines.append("80000" if word is None else f"{word[0] << 16 | word[1]:05X}")
    files["rx.hex"] = "\n".join(lines) + "\nFFFFF\n"
    lines = []
    for frame in frames:
        for index, byte in enumerate(frame.data):
            lines.append(f"{(index == len(frame.data) - 1) << 8 | byte:03X}")
    files["frames.hex"] = "\n".join(lines) + "\nFFF\n"
    files["sizes.hex"] = f"{len(words):08X}\n{len(frames):08X}\n"
    return files, frames, words, tag_errors, counts, dict(model.events)


def settings_for(lag1=32, lag2=64, **values):
    base = model.Settings(lag1=lag1, lag2=lag2, doppler_scale=doppler_scale(lag1),
                          range_coef=RANGE_COEF, replica_doppler=REPLICA_CENTRES)
    return replace(base, **values)


def bottom(beam, block, index, velocity, amplitude, repeats=4, period=32, phase=0.0):
    shading = TRAIN_SHADING if repeats == 4 else (0.8,) + (1.0,) * (repeats - 2) + (0.8,)
    return Echo(place(beam, block, index, 1, period), velocity, amplitude, period, shading, phase)


def workload_case():
    velocities = (1400, -1300, 2600, -2400)
    anchors = ((1, 10), (0, 60), (1, 20), (0, 120))
    beams = []
    for beam in range(4):
        block, index = anchors[beam]
        beams.append(BeamSignal([bottom(beam, block, index, velocities[beam], 14000, phase=beam)],
                                water_velocity=0.8 * velocities[beam]))
    return Case("workload", settings_for(passes=3), beams, seed=11)


def tracking_case(seed):
    velocities = (-900, 1500, 40, 1990)
    beams = []
    for beam in range(4):
        beams.append(BeamSignal([bottom(beam, 0, 150, velocities[beam], 9000, repeats=8,
                                        phase=0.7 * beam)],
                                water_velocity=velocities[beam], water_level=600, noise_level=300))
    return Case("tracking", settings_for(track=True, init_replica=1), beams, seed=seed)


def lags_short_case():
    velocities = (700, -1100, 1900, -300)
    beams = [BeamSignal([bottom(beam, 0, 200, velocities[beam], 12000, repeats=6, phase=beam)],
                        water_velocity=velocities[beam]) for beam in range(4)]
    return Case("lags_short", settings_for(lag1=1, lag2=2, passes=2), beams, seed=21)


def lags_bank_case():
    velocities = (-700, 1100, -1900, 300)
    beams = [BeamSignal([bottom(beam, 0, 230, velocities[beam], 12000, repeats=6, phase=beam)],
                        water_velocity=velocities[beam]) for beam in range(4)]
    return Case("lags_bank", settings_for(lag1=3, lag2=6, passes=2), beams, seed=22)


def lags_long_case():
    # Repeats 200 samples apart, so the bottom gate's L1 partners of beams 0 and 1
    # come from the previous block.
    velocities = (900, -1000, 1200, -600)
    anchors = ((1, 100), (1, 30), (0, 220), (1, 250))
    beams = []
    for beam in range(4):
        block, index = anchors[beam]
        echo = Echo(place(beam, block, index, 1, 200), velocities[beam], 12000, 200,
                    (0.8, 1.0, 0.9), 0.5 * beam)
        beams.append(BeamSignal([echo], water_velocity=velocities[beam], water_level=150))
    return Case("lags_long", settings_for(lag1=200, lag2=255, passes=2), beams, seed=23)


def full_scale_case():
    beams = [
        BeamSignal([bottom(0, 0, 100, 1500, 30000, repeats=8)], clip_drive=4.0),
        BeamSignal([bottom(1, 0, 180, -2500, 20000, repeats=8)], water_level=4000,
                   noise_level=12000, clip_drive=8.0),
        BeamSignal([bottom(2, 1, 20, 300, 32000, repeats=8)], water_level=2000, clip_drive=16.0),
        BeamSignal(square_wave=16),
    ]
    return Case("full_scale", settings_for(passes=2), beams, seed=31)


def exponent_step_case():
    # Beams 0 and 1 drop their gain by 36 dB after the first block's oldest half,
    # which holds a near-field echo. Beams 2 and 3 run 36 dB down until the
    # second block's new half.
    beams = []
    velocities = (1200, -800, 2200, -2600)
    for beam in range(4):
        if beam < 2:
            steps = [(256 + 64 * beam, 1 / 64)]
            echoes = [Echo(64 * beam + 40, 0.5 * velocities[beam], 16000),
                      bottom(beam, 0, 40, velocities[beam], 16000, repeats=8, phase=beam)]
        else:
            steps = [(0, 1 / 64), (512 + 64 * beam, 64)]
            echoes = [bottom(beam, 0, 60, velocities[beam], 16000, phase=beam),
                      bottom(beam, 1, 40, velocities[beam], 16000, repeats=6, phase=beam)]
        beams.append(BeamSignal(echoes, water_velocity=velocities[beam], water_level=400,
                                noise_level=40, gain_steps=steps))
    return Case("exponent_step", settings_for(passes=2), beams, seed=41)


def replica_mismatch_case():
    # Each beam's first block peaks in gate 0 or 1 with L1 = 16, so it has no
    # partners, and a faster second echo follows in the next block.
    first = ((3, -900), (3, -1100), (10, -1000), (5, -800))
    second = ((3, 2800), (40, 2600), (12, -2800), (60, -1000))
    beams = []
    for beam in range(4):
        echoes = [bottom(beam, 0, first[beam][0], first[beam][1], 12000, period=16),
                  bottom(beam, 1, second[beam][0], second[beam][1], 9000, period=16, phase=1.0)]
        beams.append(BeamSignal(echoes, water_velocity=-500, water_level=100))
    return Case("replica_mismatch", settings_for(lag1=16, lag2=32, track=True, init_replica=1),
                beams, seed=51)


def tag_error_case():
    velocities = (1400, -1300, 2600, -2400)
    anchors = ((1, 10), (0, 60), (1, 20), (0, 120))
    beams = []
    for beam in range(4):
        block, index = anchors[beam]
        beams.append(BeamSignal([bottom(beam, block, index, velocities[beam], 10000)],
                                water_velocity=velocities[beam]))
    edits = [
        (1000, "retag", 3),
        (2003, "retag", 0),
        (3007, "retag", 5),
        (4002, "insert", (4, 0x1234)),
        (500, "idle", 5),
        (2500, "idle", 1),
        (6500, "retag", 6),
    ]
    return Case("tag_error", settings_for(passes=1), beams, seed=61, samples=972,
                stream_edits=edits)


# Block floating-point thresholds: (window position j, part, value, ceiling) per beam. The
# samples at j and j + 256 of the beam's first window set the first forward stage's top output
# at j to the value, and every other output of that stage must stay below the ceiling, so the
# value alone decides the second stage's shift (1, 2, 1 and 0 on beams 0 to 3).
THRESHOLD_POINTS = ((0, "imag", -16256, 16384), (37, "real", -16384, 16384),
                    (90, "imag", -8192, 8192), (141, "real", -8064, 8192))


def bfp_threshold_case():
    # Set both words to twice the value, because the first stage divides each by 4 before the sum.
    velocities = (800, -1600, 2000, -400)
    amplitudes = (12000, 12000, 6000, 6000)
    beams = []
    for beam, (position, part, value, _) in enumerate(THRESHOLD_POINTS):
        word = (2 * value, 0) if part == "real" else (0, 2 * value)
        first = 64 * beam + position
        echo = bottom(beam, 0, 70 + 40 * beam, velocities[beam], amplitudes[beam], phase=beam)
        beams.append(BeamSignal([echo], water_velocity=velocities[beam],
                                exact={first: word, first + 256: word}))
    return Case("bfp_threshold", settings_for(passes=2), beams, seed=71)


def first_stage_parts(window):
    """Real and imaginary parts of every output of the first forward stage."""
    parts = []
    for j in range(256):
        ar, ai = (model.rshift_round(v, 2) for v in window[j])
        br, bi = (model.rshift_round(v, 2) for v in window[j + 256])
        parts.append((j, "real", ar + br))
        parts.append((j, "imag", ai + bi))
        low_real, low_imag = model.twiddle_product(ar - br, ai - bi, model.COS[j], -model.SIN[j])
        parts.append((j + 256, "real", low_real))
        parts.append((j + 256, "imag", low_imag))
    return parts


def check_bfp_threshold(case):
    rng = np.random.default_rng(case.seed)
    for beam, signal in enumerate(case.beams):
        samples = beam_samples(signal, case.samples, rng)
        position, part, value, ceiling = THRESHOLD_POINTS[beam]
        window = samples[64 * beam:64 * beam + model.POINTS]
        others = 0
        for index, name, output in first_stage_parts(window):
            if (index, name) == (position, part):
                require(output == value, f"beam {beam}: first stage gives {output}, not {value}")
            else:
                others = max(others, abs(output))
        require(others < ceiling, f"beam {beam}: another first-stage output reaches {others}")


def passes_of(frames):
    return [len(frame.passes) for frame in frames]


def finals(frames):
    return [frame.passes[-1] for frame in frames]


def require(condition, text):
    if not condition:
        raise model.ModelError(text)


def check_workload(frames):
    require(all(n == 3 for n in passes_of(frames)), "workload must run three passes")
    require(any(p.usable for p in finals(frames)), "workload must use a delay line")


def check_tracking(frames):
    counts = set(passes_of(frames))
    require({1, 2, 3} <= counts, f"tracking pass counts {sorted(counts)} lack 1, 2 or 3")


def check_lags(frames):
    require(any(p.usable for p in finals(frames)), "no frame uses the delay line")


def check_exponent_step(frames):
    usable = [p for p in finals(frames) if p.usable]
    require(any(p.delay_exponent >= p.exponent + 4 for p in usable), "no exponent drop")
    require(any(p.exponent >= p.delay_exponent + 4 for p in usable), "no exponent rise")


def check_replica_mismatch(frames):
    final = finals(frames)
    require(any(p.mismatch for p in final), "no final pass with a mismatched delay line")
    require(any(p.no_partner and frame.block_number == 0
                for p, frame in zip(final, frames)), "no first block without partners")
    require(any(p.no_partner and p.mismatch for p in final), "no mismatch without partners")


def check_tag_error(frames, tag_errors):
    require(tag_errors >= 4, f"only {tag_errors} tag errors")


def cases():
    """Every case, the property that it must show, and whether its seed is searched."""
    yield workload_case, check_workload, False
    yield tracking_case, check_tracking, True
    yield lags_short_case, check_lags, False
    yield lags_bank_case, check_lags, False
    yield lags_long_case, check_lags, False
    yield full_scale_case, None, False
    yield exponent_step_case, check_exponent_step, False
    yield replica_mismatch_case, check_replica_mismatch, False
    yield tag_error_case, check_tag_error, False
    yield bfp_threshold_case, check_bfp_threshold, False


def make_case(factory, check, searched, replicas):
    """Build a case and hold it to its property, trying seeds 1 to 40 in turn where searched."""
    for seed in range(1, 41) if searched else [None]:
        case = factory(seed) if searched else factory()
        files, frames, words, tag_errors, counts, events = case_files(case, replicas)
        check_spacing(frames)
        try:
            if check is check_tag_error:
                check(frames, tag_errors)
            elif check is check_bfp_threshold:
                check(case)
            elif check:
                check(frames)
        except model.ModelError as error:
            if searched:
                continue
            raise
        return case, files, frames, words, tag_errors, counts, events
    raise model.ModelError(f"no seed gives the property: {error}")


def check_spacing(frames):
    # Due blocks must lie one beam slot apart less the tag-fault slip, so the engine is never busy.
    for earlier, later in zip(frames, frames[1:]):
        gap = (later.due_word - earlier.due_word) * 30
        require(gap >= 14400, f"blocks due only {gap} clk apart")


def describe(frame):
    parts = []
    for p in frame.passes:
        flags = "".join(letter for letter, on in (("P", p.usable), ("M", p.mismatch),
                                                  ("N", p.no_partner)) if on) or "-"
        parts.append(f"r{p.replica}->{p.choice} E={p.exponent} Ep={p.delay_exponent} {flags} "
                     f"peak={p.peak_index} D={p.doppler}")
    return f"    beam {frame.beam} block {frame.block_number}: " + " | ".join(parts)


# The check string's CRC is the standard check value of this CRC-16 (poly 0x1021, init 0xFFFF).
CHECK_STRING = b"123456789"
CHECK_STRING_CRC = 0x29B1
FRAME_CHECK_NOTES = os.path.join(CASE_ROOT, "frame_check", "notes.rst")


def sanity_checks(replicas):
    print("sanity: CRC-16 of the check string")
    crc = model.crc16(CHECK_STRING)
    print(f"  CRC of {CHECK_STRING.decode()} is 0x{crc:04X}, expected 0x{CHECK_STRING_CRC:04X}")
    require(crc == CHECK_STRING_CRC, "frame CRC is wrong")

    print("sanity: impulse through the forward transform")
    impulse = [0] * model.POINTS
    impulse[5] = 12000
    real, imag, exponent = model.forward_transform(impulse, [0] * model.POINTS)
    got = (np.array(real) + 1j * np.array(imag)) * 2.0 ** exponent
    k = np.array([model.bitrev9(p) for p in range(model.POINTS)])
    want = 12000 * np.exp(-2j * np.pi * 5 * k / model.POINTS)
    error = np.abs(got - want).max() / 12000
    print(f"  e_f = {exponent}, largest error {error:.4f} of full scale")
    require(error < 0.01, "impulse spectrum is wrong")

    print("sanity: compressed peak of a clean echo")
    for replica, centre in enumerate(REPLICA_CENTRES):
        beam = model.BeamState()
        echo = Echo(place(0, 0, 100, 0), centre, 8000, shading=(1.0,))
        rng = np.random.default_rng(0)
        window = beam_samples(BeamSignal([echo], water_level=0, noise_level=0), 512, rng)
        spectrum = model.forward_transform([s[0] for s in window], [s[1] for s in window])
        result = model.run_pass(settings_for(), beam, spectrum, replicas, replica)
        print(f"  replica {replica} ({centre:+d} mm/s): peak at y[{result.peak_index}], "
              f"expected y[100], E = {result.exponent}")
        require(result.peak_index == 100, "compressed peak is misplaced")

    print("sanity: Doppler sign")
    for velocity in (1500, -1500):
        beam = model.BeamState()
        echo = Echo(place(0, 0, 100, 1), velocity, 8000)
        rng = np.random.default_rng(0)
        window = beam_samples(BeamSignal([echo], water_level=0, noise_level=0), 512, rng)
        spectrum = model.forward_transform([s[0] for s in window], [s[1] for s in window])
        replica = 2 if velocity > 0 else 1
        result = model.run_pass(settings_for(), beam, spectrum, replicas, replica)
        print(f"  {velocity:+d} mm/s: phase {result.phase}, D = {result.doppler} mm/s, "
              f"choice {result.choice}")
        require(abs(result.doppler - velocity) < 0.05 * abs(velocity), "Doppler is wrong")


def typed_trailers():
    """Rows of the frame check notes: the check string's CRC and (case, frame, CRC) entries."""
    rows = []
    for line in open(FRAME_CHECK_NOTES):
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
    string_crc = None
    frames = []
    for row in rows:
        if len(row) < 2 or not re.fullmatch(r"0x[0-9A-Fa-f]{4}", row[-1]):
            continue
        value = int(row[-1], 16)
        named = re.search(r"``(\w+)`` frame (\d+)", row[0])
        if f"``{CHECK_STRING.decode()}``" in row[0]:
            string_crc = value
        elif named:
            frames.append((named.group(1), int(named.group(2)), value))
    return string_crc, frames


def check_typed_trailers(built, replicas):
    """Hold the model's CRC to the values typed into the frame check notes."""
    print(f"frame check against {os.path.relpath(FRAME_CHECK_NOTES, REPOSITORY)}")
    string_crc, frames = typed_trailers()
    failures = 0
    if string_crc is None or not frames:
        print("  MISMATCH the notes hold no check string CRC or no frame")
        return 1
    crc = model.crc16(CHECK_STRING)
    same = crc == string_crc == CHECK_STRING_CRC
    print(f"  check string: model 0x{crc:04X}, notes 0x{string_crc:04X} {'match' if same else 'MISMATCH'}")
    failures += not same
    factories = {factory.__name__[:-len("_case")]: (factory, check, searched)
                 for factory, check, searched in cases()}
    for name, index, value in frames:
        if name not in built:
            built[name] = make_case(*factories[name], replicas)[2]
        data = built[name][index].data
        trailer = int.from_bytes(data[model.FRAME_BYTES - 2:], "big")
        own = model.crc16(data[:model.FRAME_BYTES - 2])
        same = trailer == own == value
        print(f"  {name} frame {index}: trailer 0x{trailer:04X}, notes 0x{value:04X} "
              f"{'match' if same else 'MISMATCH'}")
        failures += not same
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write or check the test cases in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="recompute every case and compare it with the files on disk")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    arguments = parser.parse_args()

    start = time.time()
    replicas = replica_spectra()
    print(f"RANGE_COEF {RANGE_COEF}, replica centres {REPLICA_CENTRES} mm/s")
    sanity_checks(replicas)

    failures = 0
    totals = Counter()
    built = {}
    for factory, check, searched in cases():
        name = factory.__name__[:-len("_case")]
        if arguments.case and name not in arguments.case:
            continue
        print(f"case {name}")
        case, files, frames, words, tag_errors, counts, events = make_case(
            factory, check, searched, replicas)
        totals.update(events)
        built[name] = frames
        for frame in frames:
            print(describe(frame))
        print(f"  {len(words)} receiver words, {len(frames)} frames, {tag_errors} tag errors, "
              f"samples per beam {counts}")
        print("  " + ", ".join(f"{name} {count}" for name, count in sorted(events.items())))

        folder = os.path.join(CASE_ROOT, case.name)
        if arguments.check:
            differ = 0
            for name, text in files.items():
                path = os.path.join(folder, name)
                stored = open(path).read() if os.path.exists(path) else None
                if stored != text:
                    print(f"  MISMATCH {os.path.relpath(path, REPOSITORY)}")
                    differ += 1
            print("  files match" if not differ else "  files differ")
            failures += differ
        else:
            os.makedirs(folder, exist_ok=True)
            for name, text in files.items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)
            print(f"  written to {os.path.relpath(folder, REPOSITORY)}")

    if arguments.check:
        failures += check_typed_trailers(built, replicas)

    print("corner cases met in all cases:")
    for name, count in sorted(totals.items()):
        print(f"  {name}: {count}")
    print(f"done in {time.time() - start:.1f} s")
    if failures:
        print(f"FAIL: {failures} files or typed trailers differ from the model")
        sys.exit(1)


if __name__ == "__main__":
    main()
