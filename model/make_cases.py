import argparse
import math
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model.channel import ChannelSettings, generate, least_squares_taps
from model.fyne_eq_model import (EQ_CFG, LOCK_CFG, LOCK_LEVEL, LOCKED, LOOP_CFG, PILOT_WINDOW, REACQUIRE, SF_CFG,
                                 TAP_WINDOW, FyneEq, Sample, cosine_sine, lane_adder, phase_error, rotate, slice_symbol,
                                 wrap)
from model import carrier_cases, stimulus

ROOT = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / "tests" / "cases"
CURSOR_TAP = 1
CURSOR_VALUE = 26214                    # 1.6, for 40 LSB per constellation unit
TWIN_DELAY = 1                          # cycles from an own sample to its twin sample
TWIN_LAG = 0                            # pairs by which the cross line trails the main line

# status registers that final.hex gives
STATUS = 0x020
FREQ = 0x028
DROPS = 0x02C
TWIN = 0x030
LOCKS = 0x034
SYMBOLS = 0x038

ECHOES = [(3, 0.015 + 0.010j), (6, -0.010 + 0.006j), (2, 0.008j)]
TWIN_ECHOES = [(2, 0.010 - 0.010j)]


@dataclass
class Case:
    name: str
    channel: ChannelSettings
    registers: dict
    cold_taps: list
    description: str
    first_sample: int = 0
    timing: str = "regular"
    overflow: tuple = None              # (first sample, sample count) presented back to back
    twin_gap: tuple = None              # (first sample, sample count) not presented
    twin_skew: bool = False             # twin samples 0 to 2 cycles after their own samples, at random
    garbage: bool = False
    stream: object = None               # builds its own cycle stream in place of the channel's


def cursor_taps():
    taps = [(0, 0)] * 24
    taps[CURSOR_TAP] = (CURSOR_VALUE, 0)
    return taps


def channel(seed, symbols, superframe, pilot_len, **changes):
    settings = dict(seed=seed, symbols=symbols, superframe=superframe, pilot_len=pilot_len, noise=0.12,
                    own_echo=ECHOES, twin_echo=TWIN_ECHOES, cross_gain=0.02 + 0.01j, cross_delay=2,
                    twin_cross_gain=0.015, phase=0.01, frequency=1.5e-4, phase_noise=5e-5)
    settings.update(changes)
    return ChannelSettings(**settings)


def registers(pilot_len, mu_shift=5, kp_shift=1, ki_shift=8, fll_shift=12, threshold=64, window=6, lock=56, unlock=32):
    return stimulus.registers(stimulus.eq_cfg(mu_shift=mu_shift),
                              stimulus.loop_cfg(kp_shift=kp_shift, ki_shift=ki_shift, fll_shift=fll_shift),
                              pilot_len, stimulus.lock_cfg(threshold, window), stimulus.lock_level(lock, unlock))


# CASES

def workload_case():
    settings = channel(seed=11, symbols=2400, superframe=400, pilot_len=64, first_symbol=392)
    return Case("workload", settings, registers(64), cursor_taps(),
                "Full rate from a cold start on a single cursor tap: adaptation, carrier loop, FLL and "
                "reacquisition enabled, six superframes.")


def jitter_case():
    settings = channel(seed=21, symbols=1000, superframe=250, pilot_len=32, first_symbol=240, frequency=5e-5)
    return Case("jitter", settings, registers(32), least_squares_taps(settings, TWIN_LAG),
                "Jittered and bursty sample timing, an overflow burst and a twin stream that stops and "
                "restarts, from least-squares cold-start taps.",
                timing="jittered", overflow=(600, 24), twin_gap=(1100, 240), twin_skew=True, garbage=True)


def reacq_case():
    settings = channel(seed=31, symbols=900, superframe=300, pilot_len=32, first_symbol=296, frequency=5e-5,
                       events=[{"kind": "noise", "start": 300, "length": 160, "noise": 0.8}])
    return Case("reacq", settings, registers(32), least_squares_taps(settings, TWIN_LAG),
                "Lock from least-squares cold-start taps, then a noise burst that loses lock, a restore of "
                "the snapshot and a relock.")


def midframe_case():
    settings = channel(seed=41, symbols=800, superframe=160, pilot_len=32, first_symbol=100, frequency=5e-5)
    return Case("midframe", settings, registers(32), least_squares_taps(settings, TWIN_LAG),
                "The stream starts in the middle of a superframe on the second sample of a pair, so pairs "
                "are misaligned until the next sof realigns pairing and pilots.",
                first_sample=1)


def stress_taps(seed):
    """Most tap halves within 300 of a limit, the rest anywhere."""
    rng = np.random.default_rng(seed)
    taps = []
    for _ in range(24):
        halves = []
        for _ in range(2):
            if rng.random() < 0.7:
                limit = int(rng.choice([-32768, 32767]))
                value = limit - int(rng.integers(-300, 300))
            else:
                value = int(rng.integers(-20000, 20000))
            halves.append(max(-32768, min(32767, value)))
        taps.append(tuple(halves))
    return taps


def stress_case():
    settings = channel(seed=55, symbols=2000, superframe=600, pilot_len=64, scale=60.0, frequency=2e-3, noise=0.5)
    shadow = registers(300, mu_shift=0, kp_shift=2, ki_shift=4, fll_shift=15)
    shadow[EQ_CFG] = stimulus.eq_cfg(mu_shift=0)
    return Case("stress", settings, shadow, stress_taps(5),
                "Cold-start taps near both limits and the largest step: tap halves, filter output and symbols "
                "saturate both ways and the carrier loop turns through every phase. The FLL runs on pilots "
                "that saturate at the negative corner, where the de-rotated pilot reaches 16384.")


def fll_case():
    settings = channel(seed=61, symbols=2000, superframe=600, pilot_len=256, first_symbol=0, frequency=0.01)
    shadow = registers(300, fll_shift=0)
    shadow[EQ_CFG] = stimulus.eq_cfg(adapt=0, mu_shift=5)
    return Case("fll", settings, shadow, cursor_taps(),
                "The FLL at FLL_SHIFT 0 against an offset of 0.01 rad per symbol, with PILOT_LEN above its clamp "
                "and superframes of 600 slots. The stream starts on a sof, so the cold restore slot is pilot 0 "
                "and the first estimate is discarded. F then saturates both ways.")


# The loop case steers every sample from the model's own phase, so each symbol lands where the phase
# error is largest: first negative until the integrator has saturated at -2**31, then positive until
# the loop output saturates at 2**23 - 1.
LOOP_TAP = 32767
LOOP_HOLD = 8
LOOP_PE = 120000


def loop_phase_error(sample, theta):
    y_i, y_q = lane_adder([(2 * sample[0] * LOOP_TAP, 2 * sample[1] * LOOP_TAP)])
    cosine, sine = cosine_sine(theta)
    z = rotate(y_i, y_q, cosine, sine)
    _, _, level_i, level_q, _, _ = slice_symbol(*z)
    return phase_error(z[0], z[1], level_i, level_q)


def loop_sample(theta, sign):
    """A sample whose symbol sits in a corner bin, off its level towards the wanted sign."""
    target = complex(9000, 3900) if sign < 0 else complex(3900, 9000)
    angle = 2 * math.pi * ((theta >> 14) + 0.5) / 1024
    estimate = target * 2 ** 17 / 32767 * complex(math.cos(angle), -math.sin(angle)) * 2048 / (2 * LOOP_TAP)
    best = None
    for step_i in range(-3, 4):
        for step_q in range(-3, 4):
            sample = (max(-2048, min(2047, round(estimate.real) + step_i)),
                      max(-2048, min(2047, round(estimate.imag) + step_q)))
            error = loop_phase_error(sample, theta)
            if best is None or sign * error > sign * best[0]:
                best = (error, sample)
    return best[1]


def loop_stream(case, lanes, writes):
    spacing = 12 // lanes
    model = FyneEq(lanes, writes)
    pairs = []
    cycles = []
    notes = []
    sign = -1
    held = 0
    sample = (0, 0)
    steering = True
    cycle = 0
    while steering or cycle < stimulus.LEAD_CYCLES + 2 * spacing * len(pairs) + stimulus.TAIL_CYCLES:
        offset = cycle - stimulus.LEAD_CYCLES
        if steering and offset >= 0 and offset % (2 * spacing) == 0:
            # theta of the slot that takes this pair, from the slots already run
            index = len(pairs)
            if index > 0:
                if len(model.slots) == index:
                    theta = model.nco.theta
                else:
                    assert len(model.slots) == index - 1
                    theta = (model.nco.theta + model.fll.frequency - model.nco.previous_output) & 0xFFFFFF
                integrator = model.loop_filter.integrator
                output = model.loop_filter.output
                if sign < 0 and integrator == -(1 << 31):
                    held += 1
                    if held == 1:
                        notes.append(f"slot {len(model.slots) - 1}: integrator saturated at -2**31")
                    if held > LOOP_HOLD:
                        sign = 1
                        held = 0
                        notes.append(f"slot {index}: samples turn the phase error positive")
                elif sign > 0 and output == (1 << 23) - 1:
                    held += 1
                    if held == 1:
                        notes.append(f"slot {len(model.slots) - 1}: loop output saturated at 2**23 - 1")
                    if held > 2 * LOOP_HOLD:
                        steering = False
                if steering and sign * loop_phase_error(sample, theta) < LOOP_PE:
                    sample = loop_sample(theta, sign)
            if steering:
                pairs.append(sample)
        own = None
        if offset >= 0 and offset % spacing == 0 and offset // spacing < 2 * len(pairs):
            tag = offset // spacing
            own = Sample(0, *pairs[tag // 2], tag)
        cycles.append((own, None))
        model.cycle(own, None)
        cycle += 1
    words = [stimulus.stream_bits(own, None) << 26 for own, _ in cycles]
    return cycles, words, notes


def loop_case():
    taps = [(0, 0)] * 24
    taps[0] = taps[1] = (LOOP_TAP, 0)
    # UNLOCK 0 counts no window as a miss, so the carrier search never holds the detector
    shadow = registers(64, kp_shift=15, ki_shift=0, unlock=0)
    shadow[EQ_CFG] = stimulus.eq_cfg(adapt=0, fll=0, reacq=0, mu_shift=5)
    return Case("loop", None, shadow, taps,
                "The carrier loop alone with KI_SHIFT 0 on samples steered from the model's phase: the "
                "integrator saturates at -2**31 and then climbs until the loop output saturates at 2**23 - 1. "
                "UNLOCK is 0, so that the carrier search does not start.",
                stream=loop_stream)


# CARRIER CASES
# A single cursor and uniform data, as the model's carrier checks run them: the loop holding a clean
# carrier at the reset gains under noise, the FLL settling on the offset with the loop on, the carrier
# search acquiring a static phase, and reacquisition with a frequency offset and the FLL off.

def carrier_stream(settings):
    def build_stream(case, lanes, writes):
        data, cycles, words = carrier_cases.stream(settings, lanes)
        return cycles, words, [f"{settings.symbols} symbols, carrier phase {settings.phase_deg} degrees, offset "
                               f"{settings.frequency:g} rad per symbol, noise {settings.noise} per axis in symbol units"]
    return build_stream


def carrier_hold_case():
    settings = carrier_cases.CarrierSettings(seed=3, symbols=6000, noise=39)
    shadow = carrier_cases.carrier_registers(stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=0, reacq=0, mu_shift=5))
    return Case("carrier_hold", None, shadow, carrier_cases.cursor_taps(),
                "The carrier loop at its reset gains on a clean carrier with noise of 39 per axis: the rounded "
                "shifts keep the integrator near 0 and every decision but those of the noise right.",
                stream=carrier_stream(settings))


def fll_carrier_case():
    settings = carrier_cases.CarrierSettings(seed=5, symbols=8000, noise=2.8, frequency=2e-4, superframe=400,
                                             pilot_len=64)
    shadow = carrier_cases.carrier_registers(stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=1, reacq=0, mu_shift=5),
                                             kp_shift=4, ki_shift=10, fll_shift=12)
    return Case("fll_carrier", None, shadow, carrier_cases.cursor_taps(),
                "The FLL with the carrier loop on, against an offset of 2e-4 rad per symbol (F = -534 cancels it), "
                "with pilots on the outer corners: the correction sum lets F settle on the offset.",
                stream=carrier_stream(settings))


def acquire_case():
    settings, shadow = carrier_cases.acquire_setup(40, 10000)
    return Case("acquire", None, shadow, carrier_cases.cursor_taps(),
                "A static carrier phase of 40 degrees at the integration notes' A1 gains, far outside the range of "
                "the decision-directed detector: the carrier search steps the phase until a window passes, and "
                "the loop then locks.",
                stream=carrier_stream(settings))


def reacq_offset_case():
    settings, shadow = carrier_cases.reacq_setup(1, 10000, (6000, 8000))
    return Case("reacq_offset", None, shadow, carrier_cases.cursor_taps(),
                "A frequency offset of 1e-4 rad per symbol with the FLL off and reacquisition on, and two bursts "
                "of 64 random pairs: restores and search steps take back the integrator of the last window that "
                "ended LOCKED, which holds the offset.",
                stream=carrier_stream(settings))


def acquire_adapt_case():
    settings, shadow = carrier_cases.adapting_setup(20, 6000)
    return Case("acquire_adapt", None, shadow, carrier_cases.cursor_taps(),
                "A static carrier phase of 20 degrees with the equalizer adapting: the search restores the taps, "
                "holds adaptation while it steps, and the loop locks once a window passes.",
                stream=carrier_stream(settings))


def burst_case():
    settings, shadow = carrier_cases.burst_setup(1500, 6000, burst_start=2000)
    return Case("burst", None, shadow, carrier_cases.cursor_taps(),
                "Locked with the equalizer adapting and reacquisition on, then 1,500 pairs of random samples: the "
                "search runs through the burst and finds the carrier again at a return to its start.",
                stream=carrier_stream(settings))


def fll_echo_case():
    settings, shadow = carrier_cases.echo_fll_setup(0.02, 6000)
    return Case("fll_echo", None, shadow, carrier_cases.cursor_taps(),
                "The FLL alone with an echo of 0.02 of the previous symbol and no offset: the comparison with the "
                "previous superframe's pilots keeps F near 0.",
                stream=carrier_stream(settings))


def receiver_echo_case():
    settings, shadow = carrier_cases.echo_receiver_setup(0.02, 6000, 2e-5)
    return Case("receiver_echo", None, shadow, carrier_cases.cursor_taps(),
                "The whole receiver with an echo of 0.02 and an offset of 2e-5 rad per symbol: adaptation, carrier "
                "loop, FLL and reacquisition keep every decision.",
                stream=carrier_stream(settings))


# THE WHOLE RECEIVER WITH THE FLL ON
# The receiver as it is run, on data sequences on which the model before the mends of the whole receiver
# is still wrong at the end of the case: its FLL took the adapting equalizer's turn or the random pilots
# of a burst for a frequency. The model's check of these cases judges decisions and F.
RECEIVER_PHASE_CASES = ((40, 4), (-40, 7))           # (degrees, data sequence), 8,000 symbols each
RECEIVER_BURST_CASE = (32, 5000, 1500, 9000)           # data sequence, burst start, burst pairs, symbols


def receiver_phase_case(phase, seed):
    def make():
        settings, shadow = carrier_cases.whole_receiver_setup(phase, 8000, seed)
        name = "receiver_phase_%s%d" % ("minus" if phase < 0 else "plus", abs(phase))
        return Case(name, None, shadow, carrier_cases.cursor_taps(),
                    f"The whole receiver with the FLL on and pilots, from a static carrier phase of {phase} degrees: "
                    "the search starts once the FLL has settled, the LMS is held after each miss, and F stays near "
                    "0 while the search finds the phase.",
                    stream=carrier_stream(settings))
    make.__name__ = "receiver_phase_case_%d" % phase
    return make


def receiver_burst_case():
    seed, start, pairs, symbols = RECEIVER_BURST_CASE
    settings, shadow = carrier_cases.whole_receiver_setup(0, symbols, seed, (start,), pairs)
    return Case("receiver_burst", None, shadow, carrier_cases.cursor_taps(),
                "The whole receiver with the FLL on, locked, then 1,500 pairs of random samples over the pilot "
                "slots too: those pilots fail the coherence test, F stays near 0, and the receiver is back "
                "within three windows of the burst's end.",
                stream=carrier_stream(settings))


# THE WHOLE RECEIVER AT A FAST FLL GAIN
# The same receiver at LOOP_CFG 0x000A0A04 (FLL_SHIFT 10), from static phases of +-30 and +-40 degrees, on a
# data sequence on which the model before the mends of a loop at a false lock is still wrong at the end of
# each case, with F several hundred from 0. The model's check of these cases judges decisions and F.
FAST_FLL_CASES = ((40, 2), (-40, 2), (30, 2), (-30, 2))   # (degrees, data sequence), 8,000 symbols each


def fast_fll_case(phase, seed):
    def make():
        settings, shadow = carrier_cases.whole_receiver_setup(phase, 8000, seed, fll_shift=10)
        name = "fast_fll_%s%d" % ("minus" if phase < 0 else "plus", abs(phase))
        return Case(name, None, shadow, carrier_cases.cursor_taps(),
                    f"The whole receiver at FLL_SHIFT 10 from a static carrier phase of {phase} degrees: the 16th "
                    "miss while the FLL pulls in and later ones hold the LMS step and restart the loop, an "
                    "inconsistent estimate that would move F by more than 64 is not applied, F stays near 0, and "
                    "the search finds the phase.",
                    stream=carrier_stream(settings))
    make.__name__ = "fast_fll_case_%d" % phase
    return make


CASES = [workload_case, jitter_case, reacq_case, midframe_case, stress_case, fll_case, loop_case, carrier_hold_case,
         fll_carrier_case, acquire_case, reacq_offset_case, acquire_adapt_case, burst_case, fll_echo_case,
         receiver_echo_case] + [receiver_phase_case(*case) for case in RECEIVER_PHASE_CASES] + [receiver_burst_case] \
        + [fast_fll_case(*case) for case in FAST_FLL_CASES]


# BUILD

def sample_times(case, lanes, samples):
    taps_per_lane = 24 // lanes
    if case.timing == "regular":
        times = stimulus.regular_times(samples, taps_per_lane // 2)
    else:
        rng = np.random.default_rng(case.channel.seed * 10 + lanes)
        times = stimulus.jittered_times(samples, lanes, rng)
    if case.overflow is not None:
        times = stimulus.compress(times, *case.overflow)
    return times


def build(case, lanes):
    if case.stream is not None:
        writes = stimulus.config_writes(lanes, case.cold_taps, case.registers)
        cycles, words, notes = case.stream(case, lanes, writes)
        model = FyneEq(lanes, writes)
        model.run(cycles, drain=False)
        assert model.timer.idle(), "stimulus ends with a staged pair"
        return {"notes": notes}, words, writes, model

    data = generate(case.channel)
    samples = 2 * case.channel.symbols - case.first_sample
    own_times = sample_times(case, lanes, samples)
    if case.twin_skew:
        rng = np.random.default_rng(case.channel.seed * 10 + lanes + 5)
        twin_times = own_times + rng.integers(0, 3, len(own_times))
        for k in range(1, len(twin_times)):
            twin_times[k] = max(twin_times[k], twin_times[k - 1] + 1)
    else:
        twin_times = own_times + TWIN_DELAY
    if case.twin_gap is not None:
        start, count = case.twin_gap
        twin_times = twin_times.copy()
        twin_times[start:start + count] = -1
    garbage = np.random.default_rng(case.channel.seed + 7) if case.garbage else None
    cycles, words = stimulus.cycle_stream(data, own_times, twin_times, case.first_sample, garbage)

    writes = stimulus.config_writes(lanes, case.cold_taps, case.registers)
    model = FyneEq(lanes, writes)
    model.run(cycles, drain=False)
    assert model.timer.idle(), "stimulus ends with a staged pair"
    return data, words, writes, model


def write_hex(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in [len(words)] + words]
    path.write_text("\n".join(lines) + "\n")


def write_stim(path, words):
    groups = stimulus.stim_lines(words)
    assert stimulus.expand_lines(groups) == words
    lines = [f"{len(words):013x}"]
    for word, idle, repeats in groups:
        if idle or repeats:
            lines.append(f"{repeats:04x}{idle:03x}{word:013x}")
        else:
            lines.append(f"{word:013x}")
    path.write_text("\n".join(lines) + "\n")


def final_words(model):
    """Status registers, tap bank and pilot buffer words that the model knows at the end, as (offset, value)."""
    counters = model.counters()
    state = model.lock_monitor.state
    status = ((counters["DROP_COUNT"] > 0) | (counters["LOCK_LOSS_COUNT"] > 0) << 1
              | (counters["SNAPSHOT_COUNT"] > 0) << 2 | (counters["TWIN_MISS_COUNT"] > 0) << 3
              | (state == LOCKED) << 8 | (state == REACQUIRE) << 9)
    words = [
        (STATUS, status),
        (FREQ, counters["FREQ"] & 0xFFFFFFFF),
        (DROPS, counters["MISALIGN_COUNT"] << 16 | counters["DROP_COUNT"]),
        (TWIN, counters["TWIN_DROP_COUNT"] << 16 | counters["TWIN_MISS_COUNT"]),
        (LOCKS, counters["SNAPSHOT_COUNT"] << 16 | counters["LOCK_LOSS_COUNT"]),
        (SYMBOLS, counters["SYMBOL_COUNT"] & 0xFFFFFFFF),
    ]
    for lane, bank in enumerate(model.registers.tap_banks):
        for word in range(24):
            if bank[word] is not None:
                words.append((TAP_WINDOW + 0x400 * lane + 4 * word, bank[word]))
    for buffer, memory in enumerate(model.registers.pilot_buffers):
        for word in range(256):
            if memory[word] is not None:
                words.append((PILOT_WINDOW + 0x400 * buffer + 4 * word, memory[word]))
    return words


def write_hex_pairs(path, writes):
    lines = [f"{len(writes):08x}"] + [f"{word:08x}" for write in writes for word in write]
    path.write_text("\n".join(lines) + "\n")


def frequency_word(case):
    return case.channel.frequency * 2 ** 24 / (2 * math.pi)


def events_text(case, lanes, data, words, model):
    config = model.config
    counters = model.counters()
    lines = [
        "# Generated by model/make_cases.py; edit that script and regenerate, never this file.",
        f"case {case.name}, LANES = {lanes}",
        case.description,
        "",
        f"cycles {len(words)}, slots {len(model.slots)}, symbols {len(model.symbols)}",
        "registers " + ", ".join(f"0x{offset:03x} = 0x{case.registers[offset]:08x}"
                                 for offset in (EQ_CFG, LOOP_CFG, SF_CFG, LOCK_CFG, LOCK_LEVEL)),
        f"MU_SHIFT {config.mu_shift}, KP_SHIFT {config.kp_shift}, KI_SHIFT {config.ki_shift}, "
        f"FLL_SHIFT {config.fll_shift}, PILOT_LEN {config.pilot_len}, THRESHOLD {config.lock_threshold}, "
        f"WINDOW {config.lock_window}, LOCK {config.lock_level}, UNLOCK {config.unlock_level}",
    ]
    if case.channel is not None:
        lines.append(f"channel seed {case.channel.seed}, {case.channel.symbols} symbols, superframe "
                     f"{case.channel.superframe} symbols, offset {case.channel.frequency:g} rad per symbol "
                     f"(F = {-frequency_word(case):.0f} cancels it), noise {case.channel.noise} per axis in "
                     f"constellation units, {data['clipped']} samples clipped")
        for event in case.channel.events:
            last = event["start"] + event.get("length", case.channel.symbols) - 1
            lines.append(f"channel event: {event['kind']} on symbols {event['start']} to {last}, "
                         + ", ".join(f"{key} {value}" for key, value in event.items()
                                     if key not in ("kind", "start", "length")))
    lines += [
        "",
        "counters " + ", ".join(f"{name} {value}" for name, value in counters.items()),
        "",
        "SLOTS",
    ]
    entries = []
    for slot in model.slots:
        if slot.restore:
            words = "cold-start" if slot.cold else "snapshot"
            entries.append((slot.index, 1, f"slot {slot.index} (cycle {slot.cycle}): restore from the {words} words"))
        if slot.snapshot:
            entries.append((slot.index, 1, f"slot {slot.index} (cycle {slot.cycle}): snapshot"))
    for command in model.commands:
        action = f"acts at slot {command['acts_at']}" if command["acted"] else "not acted on (REACQ 0)"
        entries.append((command["slot"], 0, f"slot {command['slot']}: window end, now {command['state']}, "
                                            f"{command['command']} command {action}"))
    for update in model.fll.updates:
        if update["first"]:
            text = f"slot {update['slot']}: first superframe start"
        else:
            estimate = "none" if update["estimate"] is None else update["estimate"]
            outcome = "applied" if update["applied"] else "discarded"
            text = (f"slot {update['slot']}: superframe start after {update['length']} slots, "
                    f"estimate D {estimate} {outcome}, F = {update['frequency']}")
        entries.append((update["slot"], 2, text))
    for first, last in runs([slot.index for slot in model.slots if slot.twin_missing]):
        span = f"slots {first} to {last}" if last > first else f"slot {first}"
        entries.append((first, 3, f"{span}: no twin pair, zeros"))
    lines += [text for _, _, text in sorted(entries)]
    if case.channel is None:
        lines += data["notes"]
    timer = model.timer
    for label, cycles in (("own pair dropped", timer.own.drop_cycles), ("twin pair dropped", timer.twin.drop_cycles),
                          ("own half pair discarded by sof", timer.own.misalign_cycles)):
        if cycles:
            plural = "s" if len(cycles) > 1 else ""
            lines.append(f"{label} at the end of cycle{plural} {', '.join(str(cycle) for cycle in cycles)}")
    span = len(model.thetas) // 2
    turn = sum(wrap(after - before, 24) for before, after in zip(model.thetas[-span - 1:-1], model.thetas[-span:]))
    final = (f"final F {counters['FREQ']}, loop integrator I {model.loop_filter.integrator}, "
             f"mean theta step over the last {span} slots {turn / span:.0f}")
    if case.channel is not None:
        errors = stimulus.symbol_errors(model, data, CURSOR_TAP)
        lines += ["", "SYMBOL ERRORS per 500 symbols (known reference, errors)"]
        for start, known, count in stimulus.error_rates(errors):
            lines.append(f"symbols {start} to {min(start + 499, len(errors) - 1)}: {known} known, {count} errors")
        lines.append("errors per 100 symbols: "
                     + " ".join(str(count) for _, _, count in stimulus.error_rates(errors, 100)))
        final += f" (the offset needs {-frequency_word(case):.0f})"
    lines += ["", f"{final}, final lock state {model.lock_monitor.state}"]
    return "\n".join(lines) + "\n"


def runs(values):
    result = []
    for value in values:
        if result and value == result[-1][1] + 1:
            result[-1][1] = value
        else:
            result.append([value, value])
    return result


def write_case(case, lanes, root):
    data, words, writes, model = build(case, lanes)
    folder = root / case.name / f"l{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    write_hex_pairs(folder / "config.hex", writes)
    write_stim(folder / "stim.hex", words)
    write_hex(folder / "expect.hex", [record.word() for record in model.symbols], 10)
    write_hex_pairs(folder / "final.hex", final_words(model))
    (folder / "events.txt").write_text(events_text(case, lanes, data, words, model))
    return model, words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASE_ROOT)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        if arguments.cases and case.name not in arguments.cases:
            continue
        for lanes in (4, 3):
            model, words = write_case(case, lanes, arguments.out)
            print(f"{case.name} l{lanes}: {len(words)} cycles, {len(model.symbols)} symbols, "
                  f"F {model.fll.frequency}, state {model.lock_monitor.state}")


if __name__ == "__main__":
    main()
