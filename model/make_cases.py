import argparse
import math
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model.channel import ChannelSettings, generate, least_squares_taps
from model.fyne_eq_model import EQ_CFG, LOCK_CFG, LOCK_LEVEL, LOOP_CFG, SF_CFG, FyneEq, wrap
from model import stimulus

ROOT = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / "tests" / "cases"
CURSOR_TAP = 1
CURSOR_VALUE = 26214                    # 1.6, for 40 LSB per constellation unit
TWIN_DELAY = 1                          # cycles from an own sample to its twin sample
TWIN_LAG = 0                            # pairs by which the cross line trails the main line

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


CASES = [workload_case, jitter_case, reacq_case, midframe_case]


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


def write_hex_pairs(path, writes):
    lines = [f"{len(writes):08x}"] + [f"{word:08x}" for write in writes for word in write]
    path.write_text("\n".join(lines) + "\n")


def frequency_word(case):
    return case.channel.frequency * 2 ** 24 / (2 * math.pi)


def events_text(case, lanes, data, words, model):
    config = model.config
    counters = model.counters()
    errors = stimulus.symbol_errors(model, data, CURSOR_TAP)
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
        f"channel seed {case.channel.seed}, {case.channel.symbols} symbols, superframe {case.channel.superframe} "
        f"symbols, offset {case.channel.frequency:g} rad per symbol (F = {-frequency_word(case):.0f} cancels it), "
        f"noise {case.channel.noise} per axis in constellation units, {data['clipped']} samples clipped",
    ]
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
    timer = model.timer
    for label, cycles in (("own pair dropped", timer.own.drop_cycles), ("twin pair dropped", timer.twin.drop_cycles),
                          ("own half pair discarded by sof", timer.own.misalign_cycles)):
        if cycles:
            plural = "s" if len(cycles) > 1 else ""
            lines.append(f"{label} at the end of cycle{plural} {', '.join(str(cycle) for cycle in cycles)}")
    lines += ["", "SYMBOL ERRORS per 500 symbols (known reference, errors)"]
    for start, known, count in stimulus.error_rates(errors):
        lines.append(f"symbols {start} to {min(start + 499, len(errors) - 1)}: {known} known, {count} errors")
    lines.append("errors per 100 symbols: " + " ".join(str(count) for _, _, count in stimulus.error_rates(errors, 100)))
    span = len(model.thetas) // 2
    turn = sum(wrap(after - before, 24) for before, after in zip(model.thetas[-span - 1:-1], model.thetas[-span:]))
    lines += ["", f"final F {counters['FREQ']}, loop integrator I {model.loop_filter.integrator}, "
                  f"mean theta step over the last {span} slots {turn / span:.0f} "
                  f"(the offset needs {-frequency_word(case):.0f}), final lock state {model.lock_monitor.state}"]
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
    write_hex(folder / "stim.hex", words, 13)
    write_hex(folder / "expect.hex", [record.word() for record in model.symbols], 10)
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
