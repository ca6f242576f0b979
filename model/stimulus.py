import numpy as np

from model.fyne_eq_model import CTRL, EQ_CFG, LOCK_CFG, LOCK_LEVEL, LOOP_CFG, SF_CFG, TAP_WINDOW, Sample, pack_tap

LEAD_CYCLES = 8
TAIL_CYCLES = 64


# REGISTER WRITES

def eq_cfg(enable=1, adapt=1, carrier=1, fll=1, reacq=1, mu_shift=10):
    return enable | adapt << 1 | carrier << 2 | fll << 3 | reacq << 4 | mu_shift << 8


def loop_cfg(kp_shift=6, ki_shift=12, fll_shift=8):
    return kp_shift | ki_shift << 8 | fll_shift << 16


def lock_cfg(threshold=0x20, window=6):
    return threshold | window << 8


def lock_level(lock=0x38, unlock=0x20):
    return lock | unlock << 16


def config_writes(lanes, cold_taps, registers):
    """Cold-start taps through the window, shadow registers, commit last."""
    writes = []
    for k, (tap_i, tap_q) in enumerate(cold_taps):
        lane = k % lanes
        word = 16 + k // lanes
        writes.append((TAP_WINDOW + 0x400 * lane + 4 * word, pack_tap(tap_i, tap_q)))
    for offset in (EQ_CFG, LOOP_CFG, SF_CFG, LOCK_CFG, LOCK_LEVEL):
        writes.append((offset, registers[offset]))
    writes.append((CTRL, 1))
    return writes


def registers(eq, loop, pilot_len, lock, level):
    return {EQ_CFG: eq, LOOP_CFG: loop, SF_CFG: pilot_len, LOCK_CFG: lock, LOCK_LEVEL: level}


# SAMPLE TIMING

def regular_times(samples, spacing):
    return LEAD_CYCLES + spacing * np.arange(samples)


def jittered_times(samples, lanes, rng, slack=1.15, burst_chance=0.04, burst_length=(3, 6)):
    """Random gaps and short bursts, average pair spacing above the specification's minimum."""
    taps_per_lane = 24 // lanes
    sample_spacing = slack * taps_per_lane / 2.0
    grid = LEAD_CYCLES + sample_spacing * np.arange(samples)
    early = rng.uniform(0.0, 0.45 * taps_per_lane, samples)
    k = 0
    while k < samples:
        if rng.random() < burst_chance:
            length = rng.integers(burst_length[0], burst_length[1] + 1)
            early[k:k + length] = np.linspace(0.9 * taps_per_lane, 0.0, len(early[k:k + length]))
            k += length
        k += 1
    times = np.floor(grid - early).astype(int)
    for k in range(1, samples):
        times[k] = max(times[k], times[k - 1] + 1)
    return times


def compress(times, start, count):
    """Present samples start .. start + count - 1 in consecutive cycles."""
    result = times.copy()
    for n in range(1, count):
        result[start + n] = result[start] + n
    for k in range(start + count, len(result)):
        result[k] = max(result[k], result[k - 1] + 1)
    return result


# CYCLE STREAM

def cycle_stream(channel, own_times, twin_times, first_sample=0, garbage_rng=None):
    """Per cycle (own Sample or None, twin Sample or None) and the 52-bit stimulus words."""
    last = max(own_times.max(), twin_times.max() if len(twin_times) else 0)
    cycles = last + TAIL_CYCLES
    own = [None] * cycles
    twin = [None] * cycles
    for n, time in enumerate(own_times):
        k = first_sample + n
        own[time] = Sample(int(channel["sof"][k]), int(channel["own_i"][k]), int(channel["own_q"][k]), k)
    for n, time in enumerate(twin_times):
        if time < 0:
            continue
        k = first_sample + n
        twin[time] = Sample(int(channel["sof"][k]), int(channel["twin_i"][k]), int(channel["twin_q"][k]), k)

    words = []
    for t in range(cycles):
        words.append(stream_bits(own[t], garbage_rng) << 26 | stream_bits(twin[t], garbage_rng))
    return list(zip(own, twin)), words


def stream_bits(sample, garbage_rng):
    if sample is None:
        if garbage_rng is None:
            return 0
        # flags low except a stray sof, data random
        return int(garbage_rng.integers(0, 2)) << 24 | int(garbage_rng.integers(0, 1 << 24))
    return 1 << 25 | sample.sof << 24 | (sample.i & 0xFFF) << 12 | (sample.q & 0xFFF)


def stim_lines(words, idle_limit=0xFFF, repeat_limit=0xFFFF):
    """Words of a cycle stream as (word, idle cycles after it, further repeats of both)."""
    groups = []
    for word in words:
        if word == 0 and groups and groups[-1][1] < idle_limit:
            groups[-1][1] += 1
        else:
            groups.append([word, 0])
    lines = []
    for word, idle in groups:
        if lines and lines[-1][:2] == [word, idle] and lines[-1][2] < repeat_limit:
            lines[-1][2] += 1
        else:
            lines.append([word, idle, 0])
    return lines


def expand_lines(lines):
    words = []
    for word, idle, repeats in lines:
        words += ([word] + [0] * idle) * (repeats + 1)
    return words


# SYMBOL ERRORS

def symbol_errors(model, channel, centre_tap):
    """Per output symbol: None if its reference is unknown, else whether the decision differs."""
    delay = centre_tap // 2
    first_tag = {slot.index: slot.own.first.tag for slot in model.slots}
    results = []
    for record in model.symbols:
        tag = first_tag.get(record.slot - delay)
        if tag is None or tag % 2 or centre_tap % 2 == 0:
            results.append(None)
            continue
        sent = channel["own_symbols"][tag // 2]
        level_i = 2 * record.decision[0] - 31
        level_q = 2 * record.decision[1] - 31
        results.append(level_i != sent.real or level_q != sent.imag)
    return results


def error_rates(errors, block=500):
    rates = []
    for start in range(0, len(errors), block):
        known = [error for error in errors[start:start + block] if error is not None]
        rates.append((start, len(known), sum(known)))
    return rates
