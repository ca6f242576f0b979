from dataclasses import dataclass, field

import numpy as np

from model.fyne_eq_model import pilot_patterns

LEVELS = np.arange(-31, 32, 2)


@dataclass
class ChannelSettings:
    seed: int
    symbols: int
    superframe: int                     # symbols per superframe
    pilot_len: int
    pilot_level: int = 21
    first_symbol: int = 0               # position in the superframe of symbol 0
    scale: float = 40.0                 # LSB per constellation unit
    rolloff: float = 0.2
    span: int = 8                       # pulse span each side, symbols
    own_echo: list = field(default_factory=list)       # (delay in samples, gain)
    twin_echo: list = field(default_factory=list)
    cross_gain: complex = 0.0           # twin signal leaking into the own polarization
    cross_delay: int = 0                # samples
    twin_cross_gain: complex = 0.0      # own signal leaking into the twin
    phase: float = 0.0                  # rad
    frequency: float = 0.0              # rad per symbol
    phase_noise: float = 0.0            # rad per square root of a symbol
    noise: float = 0.0                  # per axis, constellation units
    events: list = field(default_factory=list)


def raised_cosine(rolloff, span):
    time = np.arange(-2 * span, 2 * span + 1) / 2.0
    pulse = np.sinc(time)
    denominator = 1.0 - (2.0 * rolloff * time) ** 2
    singular = np.isclose(denominator, 0.0)
    shaped = np.where(singular, np.pi / 4.0, np.cos(np.pi * rolloff * time) / np.where(singular, 1.0, denominator))
    return pulse * shaped


def superframe_symbols(settings, rng):
    count = settings.symbols
    position = (np.arange(count) + settings.first_symbol) % settings.superframe
    data = rng.choice(LEVELS, count) + 1j * rng.choice(LEVELS, count)
    patterns = pilot_patterns(settings.pilot_len)
    pilot_values = np.array([complex(c_i, c_q) for c_i, c_q in patterns]) * settings.pilot_level
    is_pilot = position < settings.pilot_len
    data[is_pilot] = pilot_values[position[is_pilot]]
    return data, position == 0


def shape(symbols, pulse, span):
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[0::2] = symbols
    shaped = np.convolve(upsampled, pulse)
    return shaped[2 * span: 2 * span + len(upsampled)]


def delayed(signal, delay):
    result = np.zeros_like(signal)
    if delay >= 0:
        result[delay:] = signal[:len(signal) - delay]
    else:
        result[:delay] = signal[-delay:]
    return result


def add_echoes(signal, echoes):
    result = signal.copy()
    for delay, gain in echoes:
        result += gain * delayed(signal, delay)
    return result


def quantize(signal, scale):
    values_i = np.clip(np.round(signal.real * scale), -2048, 2047).astype(int)
    values_q = np.clip(np.round(signal.imag * scale), -2048, 2047).astype(int)
    return values_i, values_q


def generate(settings):
    """Own and twin sample streams, two samples per symbol, first sample of a pair on the symbol."""
    rng = np.random.default_rng(settings.seed)
    own_symbols, superframe_start = superframe_symbols(settings, rng)
    twin_symbols, _ = superframe_symbols(settings, rng)
    samples = 2 * settings.symbols

    # pulse shaping
    pulse = raised_cosine(settings.rolloff, settings.span)
    own_signal = shape(own_symbols, pulse, settings.span)
    twin_signal = shape(twin_symbols, pulse, settings.span)

    # dispersion and cross-polar leakage
    own_received = add_echoes(own_signal, settings.own_echo)
    own_received += settings.cross_gain * delayed(twin_signal, settings.cross_delay)
    twin_received = add_echoes(twin_signal, settings.twin_echo)
    twin_received += settings.twin_cross_gain * delayed(own_signal, settings.cross_delay)

    # gain and phase events
    gain = np.ones(samples)
    phase_step = np.zeros(samples)
    extra_noise = np.zeros(samples)
    for event in settings.events:
        start = 2 * event["start"]
        end = 2 * (event["start"] + event.get("length", settings.symbols))
        if event["kind"] == "gain":
            gain[start:end] *= event["factor"]
        elif event["kind"] == "phase":
            phase_step[start:end] += event["step"]
        elif event["kind"] == "noise":
            extra_noise[start:end] = np.hypot(extra_noise[start:end], event["noise"])

    # common carrier
    sample_time = np.arange(samples) / 2.0
    wander = np.cumsum(rng.normal(0.0, settings.phase_noise / np.sqrt(2.0), samples))
    carrier = np.exp(1j * (settings.phase + settings.frequency * sample_time + wander + phase_step))
    own_received *= gain * carrier
    twin_received *= carrier

    # additive noise
    own_noise = np.hypot(settings.noise, extra_noise)
    own_received += own_noise * (rng.normal(size=samples) + 1j * rng.normal(size=samples))
    twin_received += settings.noise * (rng.normal(size=samples) + 1j * rng.normal(size=samples))

    own_i, own_q = quantize(own_received, settings.scale)
    twin_i, twin_q = quantize(twin_received, settings.scale)
    sof = np.zeros(samples, dtype=int)
    sof[0::2] = superframe_start
    clipped = int(np.sum((np.abs(own_i) >= 2047) | (np.abs(own_q) >= 2047)))
    return {
        "own_symbols": own_symbols,
        "twin_symbols": twin_symbols,
        "own_i": own_i, "own_q": own_q,
        "twin_i": twin_i, "twin_q": twin_q,
        "sof": sof,
        "clipped": clipped,
    }


def least_squares_taps(settings, twin_lag=1, symbols=4000):
    """Taps that best map a fresh realization of the channel, without carrier drift, onto its symbols."""
    training = ChannelSettings(**{**settings.__dict__, "seed": settings.seed + 1000, "symbols": symbols,
                                  "frequency": 0.0, "phase_noise": 0.0, "events": [], "first_symbol": 0})
    data = generate(training)
    own = data["own_i"] + 1j * data["own_q"]
    twin = data["twin_i"] + 1j * data["twin_q"]
    rows = []
    targets = []
    for n in range(16, symbols):
        row = []
        for j in range(8):
            row += [own[2 * (n - j) + 1], own[2 * (n - j)]]
        for j in range(4):
            row += [twin[2 * (n - twin_lag - j) + 1], twin[2 * (n - twin_lag - j)]]
        rows.append(row)
        targets.append(data["own_symbols"][n] * 128 * 2.0 ** 28 / 32767)
    solution, *_ = np.linalg.lstsq(np.array(rows), np.array(targets), rcond=None)
    taps = [(int(np.round(value.real)), int(np.round(value.imag))) for value in solution]
    assert all(-32768 <= part < 32768 for tap in taps for part in tap)
    return taps
