import concurrent.futures
import math
import os
import sys
import tempfile
from pathlib import Path

from model import carrier_cases, make_cases, stimulus
from model.fyne_eq_model import (EQ_CFG, FLL_SETTLED, LOCK_CFG, LOCK_LEVEL, LOCKED, LOOP_CFG, REGISTER_RESET, SEARCH_MISSES,
                                 SEARCH_POSITIONS, SEARCH_REACH, SEARCH_STEP, SF_CFG, SINE_TABLE, ZERO_PAIR, ZERO_SAMPLE, Config, DelayLine, Fll, FyneEq,
                                 LockMonitor, MacLane, Pair, Sample, Slot, SlotTimer, correlate, cosine_sine, decide, search_offset,
                                 lane_adder, lms_step, pack_tap, pilot_patterns, rotate, saturate, wrap)


# ARITHMETIC

def check_sine_table():
    for k in range(256):
        exact = 32767 * math.sin(2 * math.pi * (k + 0.5) / 1024)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, f"tie at {k}"
        assert SINE_TABLE[k] == round(exact), k

    # every phase step against the formula, quadrants included
    for phase in range(1024):
        angle = 2 * math.pi * (phase + 0.5) / 1024
        for low_bits in (0, 1 << 13, (1 << 14) - 1):
            cosine, sine = cosine_sine((phase << 14) | low_bits)
            assert cosine == round(32767 * math.cos(angle)), (phase, cosine)
            assert sine == round(32767 * math.sin(angle)), (phase, sine)


def check_saturation():
    assert saturate(32767, 16) == 32767
    assert saturate(32768, 16) == 32767
    assert saturate(-32768, 16) == -32768
    assert saturate(-32769, 16) == -32768
    assert saturate((1 << 40), 24) == (1 << 23) - 1
    assert wrap(0xFFFF, 16) == -1
    assert wrap(0x8000, 16) == -32768
    assert wrap(0x7FFF, 16) == 32767

    # lane adder rounds half up and saturates to 18 bits
    assert lane_adder([(1023, -1024)]) == (0, 0)
    assert lane_adder([(1024, -1025)]) == (1, -1)
    assert lane_adder([(1 << 31, -(1 << 31))]) == ((1 << 17) - 1, -(1 << 17))

    # rotator saturates to 14 bits
    assert rotate((1 << 17) - 1, 0, 32767, 0) == (8191, 0)
    assert rotate(-(1 << 17), 0, 32767, 0) == (-8192, 0)
    assert rotate(0, 4, 32767, 0) == (0, 1)

    # slicer clamps the index
    assert decide(-8192) == 0
    assert decide(8191) == 31
    assert decide(-1) == 15
    assert decide(0) == 16
    assert decide(255) == 16
    assert decide(256) == 17

    # step rounding and saturation
    assert lms_step(1, 0, 1 << 14, 0, 0) == (1, 0)
    assert lms_step(-1, 0, 1 << 14, 0, 0) == (0, 0)
    assert lms_step(-3, 0, 1 << 14, 0, 0) == (-1, 0)
    assert lms_step(12160, -12160, 32767, 32767, 0) == (0, -24319)
    assert lms_step(-12160, 12160, 32767, -32767, 0) == (-24319, 0)
    assert lms_step(-12160, -12160, 32767, 32767, 0) == (-24319, 0)

    # tap update saturates each half on its own
    bank = [None] * 256
    bank[16:22] = [pack_tap(32767, -32768)] * 6
    lane = MacLane(0, 4, bank)
    line = DelayLine(16)
    line.shift(Pair(Sample(0, 5, -5), Sample(0, -5, 5)))
    cross = DelayLine(8)
    for index, restore in enumerate((True, False, False, False)):
        slot = Slot(index, 6 * index, ZERO_PAIR, ZERO_PAIR, False)
        slot.restore = slot.cold = restore
        lane.run_slot(slot, line, cross)
        lane.accept_step(index, (100, -50) if index == 1 else (0, 0))
    slot = Slot(4, 24, ZERO_PAIR, ZERO_PAIR, False)
    lane.run_slot(slot, line, cross)
    # tap 0 saw (-5, 5), so delta (-150, -50); tap 4 saw zeros, so delta (50, -150)
    assert lane.used[0] == (32767 - 150, -32768), lane.used[0]
    assert lane.used[1] == (32767, -32768), lane.used[1]


# STAGING

def run_timer(lanes, events, cycles):
    """events: cycle -> (own Sample or None, twin Sample or None)."""
    timer = SlotTimer(lanes)
    timer.enabled = True
    slots = []
    for cycle in range(cycles):
        own, twin = events.get(cycle, (None, None))
        slot = timer.cycle(cycle, own, twin)
        if slot is not None:
            slots.append(slot)
    return timer, slots


def check_staging_drop():
    # eight own samples back to back, twin samples for the first two pairs only
    events = {}
    for n in range(8):
        twin = Sample(0, 0, 0, 100 + n) if n < 4 else None
        events[n] = (Sample(0, n, 0, n), twin)
    timer, slots = run_timer(4, events, 40)

    # own pair 0 staged at the end of cycle 4, so its slot starts in cycle 5
    assert [slot.cycle for slot in slots] == [5, 11, 17], [slot.cycle for slot in slots]
    assert [slot.own.first.tag for slot in slots] == [0, 2, 4]
    assert timer.own.drops == 1                         # pair 3 meets a full queue at the end of cycle 10
    assert timer.own.drop_cycles == [10]
    assert [slot.twin.first.tag if not slot.twin_missing else None for slot in slots] == [100, 102, None]
    assert timer.twin_miss_count == 1

    # a pair that completes while a slot takes one from a full queue is kept
    events = {0: (Sample(0, 0, 0, 0), None), 1: (Sample(0, 0, 0, 1), None)}
    for n, cycle in enumerate((3, 4, 5, 6, 7, 8)):
        events[cycle] = (Sample(0, 0, 0, 2 + n), None)
    timer, slots = run_timer(4, events, 60)
    assert slots[1].cycle == 11                         # queue [1, 2] at its start, pair 3 staged at its end
    assert timer.own.drops == 0
    assert [slot.own.first.tag for slot in slots] == [0, 2, 4, 6]

    # sof replaces a half pair and counts it
    events = {0: (Sample(0, 0, 0, 0), None), 1: (Sample(1, 0, 0, 1), None), 2: (Sample(0, 0, 0, 2), None)}
    timer, slots = run_timer(4, events, 20)
    assert timer.own.misaligned == 1
    assert len(slots) == 1 and slots[0].own.first.tag == 1 and slots[0].own.sof == 1

    # sof is ignored without valid, so a stray flag on an idle cycle changes nothing
    timer, slots = run_timer(3, {0: (Sample(0, 0, 0, 0), None), 3: (Sample(0, 0, 0, 1), None)}, 20)
    assert [slot.cycle for slot in slots] == [7]

    # a twin pair two cycles behind its own pair still joins the same slot
    events = {}
    for n in range(4):
        events.setdefault(3 * n, [None, None])[0] = Sample(0, 0, 0, n)
        events.setdefault(3 * n + 2, [None, None])[1] = Sample(0, 0, 0, 100 + n)
    timer, slots = run_timer(4, {cycle: tuple(pair) for cycle, pair in events.items()}, 40)
    assert [(slot.own.first.tag, slot.twin.first.tag) for slot in slots] == [(0, 100), (2, 102)]
    assert timer.twin_miss_count == 0


# LMS TIMING

class RecordingModel(FyneEq):
    def run_slot(self, slot):
        super().run_slot(slot)
        self.tap_history.append(self.taps())
        self.step_history.append(self.last_step)
        self.line_history.append(self.main_line.samples + self.cross_line.samples)


def hand_stream(levels, pairs_per_level=1, spacing=3):
    """Samples exactly on the constellation for a cursor of 2.0 on tap 1, one pair per level."""
    cycles = [(None, None)] * (stimulus.LEAD_CYCLES + 2 * spacing * len(levels) + 64)
    for n, (level_i, level_q) in enumerate(levels):
        first = Sample(0, 32 * level_i, 32 * level_q, 2 * n)
        second = Sample(0, 0, 0, 2 * n + 1)
        cycles[stimulus.LEAD_CYCLES + 2 * spacing * n] = (first, None)
        cycles[stimulus.LEAD_CYCLES + 2 * spacing * n + spacing] = (second, None)
    return cycles


def check_step_in_slot_m_plus_3():
    levels = [(1, 1), (-1, 1), (1, -1), (-1, -1), (1, -1), (-1, 1), (1, 1), (1, 1), (-1, 1), (-1, -1), (1, 1),
              (1, -1), (-1, 1), (1, -1), (-1, -1)]
    cycles = hand_stream(levels)
    m = 6
    cycles[stimulus.LEAD_CYCLES + 6 * m] = (Sample(0, 2047, 0, 2 * m), None)     # slot m takes pair m

    taps = [(0, 0)] * 24
    taps[1] = (32767, 0)
    models = {}
    for adapt in (1, 0):
        registers = stimulus.registers(stimulus.eq_cfg(adapt=adapt, carrier=0, fll=0, reacq=0, mu_shift=2),
                                       stimulus.loop_cfg(), 64, stimulus.lock_cfg(), stimulus.lock_level())
        model = RecordingModel(4, stimulus.config_writes(4, taps, registers))
        model.tap_history = []
        model.step_history = []
        model.line_history = []
        model.run(cycles)
        models[adapt] = model
    adaptive = models[1]
    steps = adaptive.step_history

    # only slot m gives a step
    assert steps[m] != (0, 0), steps[m]
    assert all(step == (0, 0) for n, step in enumerate(steps[:m + 3]) if n != m), steps[:m + 3]

    # its taps appear exactly in slot m + 3
    history = adaptive.tap_history
    assert history[m] == history[m + 1] == history[m + 2] == taps
    step_i, step_q = steps[m]
    expected = list(taps)
    lines = adaptive.line_history[m]
    for k in range(24):
        sample_i, sample_q = lines[k]
        p = -1 if sample_i < 0 else 1
        q = -1 if sample_q < 0 else 1
        tap_i, tap_q = taps[k]
        expected[k] = (saturate(tap_i + step_i * p + step_q * q, 16), saturate(tap_q + step_q * p - step_i * q, 16))
    assert history[m + 3] == expected

    # and in the symbols
    fixed = [record.word() for record in models[0].symbols]
    moving = [record.word() for record in adaptive.symbols]
    first_difference = next(n for n, (a, b) in enumerate(zip(fixed, moving)) if a != b)
    assert adaptive.symbols[first_difference].slot == m + 3, adaptive.symbols[first_difference].slot


# FLL

def check_pilot_sequence():
    register = 0x1FF
    bits = []
    for _ in range(40):
        bits.append(register >> 8 & 1)
        register = ((register << 1) | ((register >> 8 ^ register >> 4) & 1)) & 0x1FF
    assert register != 0x1FF
    patterns = pilot_patterns(20)
    assert patterns == [(-1 if bits[2 * n] else 1, -1 if bits[2 * n + 1] else 1) for n in range(20)]
    assert patterns[0] == (-1, -1)

    # a counterclockwise turn from one superframe's pilots to the next gives a positive D, so F falls
    angle = 0.02
    earlier = []
    pilots = []
    for n, (c_i, c_q) in enumerate(pilot_patterns(64)):
        value = complex(c_i, c_q) * 2688
        turned = value * complex(math.cos(angle), math.sin(angle))
        earlier.append((round(value.real), round(value.imag)))
        pilots.append((round(turned.real), round(turned.imag)))
    estimate = correlate(pilots, earlier, pilot_patterns(64))
    expected = 64 * (2688 * 2) ** 2 * math.sin(angle)
    assert abs(estimate - expected) < 0.01 * expected, (estimate, expected)

    # an echo of the previous symbol that both superframes carry gives no D, where the sum of the phase
    # steps from pilot to pilot takes it for a turn
    patterns = pilot_patterns(64)
    echoed = []
    for n, (c_i, c_q) in enumerate(patterns):
        before = complex(*patterns[n - 1]) if n else complex(1, 1)
        value = (complex(c_i, c_q) + 0.02 * before) * 2688
        echoed.append((round(value.real), round(value.imag)))
    assert correlate(echoed, echoed, patterns) == 0
    assert abs(carrier_cases.correlate_lag_one(echoed, patterns)) > 1e-4 * 63 * (2688 * 2) ** 2   # 1e-4 rad a symbol


def check_fll_discard():
    """Each superframe has 4 pilots. An estimate needs a usable superframe before it with as many pilots,
    and F unchanged at its own start; it is applied at the next sof if its own superframe is long enough."""
    shadow = dict(REGISTER_RESET)
    shadow[EQ_CFG] = stimulus.eq_cfg(fll=1)
    shadow[SF_CFG] = 4
    shadow[LOOP_CFG] = stimulus.loop_cfg(fll_shift=0)
    config = Config(shadow)
    shadow[SF_CFG] = 5
    five = Config(shadow)
    fll = Fll([[None] * 256 for _ in range(2)])
    starts = [0, 60, 120, 180, 240, 300, 360, 420, 480, 510, 570, 630, 690]
    gap_slot = 303                      # last pilot of the superframe at 300
    missing_slot = 421                  # a pilot of the superframe at 420 without a symbol
    for index in range(691):
        pair = Pair(Sample(1 if index in starts else 0, 0, 0), ZERO_SAMPLE)
        slot = Slot(index, 6 * index, pair, ZERO_PAIR, False, gap=(index == gap_slot))
        angle = 0.01 * index
        z = (round(3000 * math.cos(angle)), round(3000 * math.sin(angle)))
        fll.slot(slot, index != missing_slot, z, five if index >= 570 else config, 0)
    outcomes = [(update["slot"], update["applied"]) for update in fll.updates if not update["first"]]
    assert outcomes == [(60, False),    # no superframe before
                        (120, True),
                        (180, False),   # F changed at 120
                        (240, True),
                        (300, False),   # F changed at 240
                        (360, False),   # own last pilot after a gap
                        (420, False),   # the superframe before had the gap
                        (480, False),   # a pilot without a symbol
                        (510, False),   # the superframe before lost a pilot, and this one is short
                        (570, False),   # the superframe before is short
                        (630, False),   # five pilots against four before
                        (690, True)], outcomes
    assert fll.frequency < 0


def check_lock_monitor():
    shadow = dict(REGISTER_RESET)
    shadow[LOCK_CFG] = stimulus.lock_cfg(threshold=10, window=4)
    shadow[LOCK_LEVEL] = stimulus.lock_level(lock=12, unlock=8)
    config = Config(shadow)
    monitor = LockMonitor()
    commands = []
    magnitudes = [0] * 15 + [50] + [50] * 4 + [0] * 12 + [50] * 9 + [0] * 7 + [0] * 16
    for magnitude in magnitudes:
        commands.append(monitor.symbol(magnitude, config))
    ends = [(n, command) for n, command in enumerate(commands) if command]
    assert ends == [(15, "snapshot"), (47, "restore"), (63, "snapshot")], ends
    assert monitor.lock_loss_count == 1 and monitor.state == LOCKED

    # carrier search: windows below UNLOCK in a row start it with a restore that steps, each further one
    # steps, a window at UNLOCK or above ends it without a lock, and it stays off with the carrier loop off
    for carrier in (1, 0):
        shadow[EQ_CFG] = stimulus.eq_cfg(carrier=carrier)
        config = Config(shadow)
        monitor = LockMonitor()
        windows = [0] * (SEARCH_MISSES + 2) + [8] + [0] * (SEARCH_MISSES - 1) + [7, 12]
        results = []
        for good in windows:
            for n in range(16):
                command = monitor.symbol(0 if n < good else 50, config)
            results.append((command, monitor.searching, monitor.step_size if command in ("search", "step") else 0))
        if carrier:
            expected = ([(None, False, 0)] * (SEARCH_MISSES - 1) + [("search", True, 1), ("step", True, -1),
                        ("step", True, -1), (None, False, 0)] + [(None, False, 0)] * (SEARCH_MISSES - 1)
                        + [("search", True, 1), ("snapshot", False, 0)])
        else:
            expected = [(None, False, 0)] * (len(windows) - 1) + [("snapshot", False, 0)]
        assert results == expected, (carrier, results)

    # a whole round: every offset of the quarter turn once, back at the start after each, then the search
    # ends and the misses count again from the first
    shadow[EQ_CFG] = stimulus.eq_cfg(carrier=1)
    config = Config(shadow)
    monitor = LockMonitor()
    offset = 0
    visited = []
    commands = []
    for _ in range(2 * SEARCH_MISSES + SEARCH_POSITIONS):
        for n in range(16):
            command = monitor.symbol(50, config)
        commands.append(command)
        if command in ("search", "step"):
            offset += monitor.step_size
            visited.append(offset)
    assert commands[SEARCH_MISSES - 1] == "search" and commands[SEARCH_MISSES + SEARCH_POSITIONS - 1] is None
    assert commands[2 * SEARCH_MISSES + SEARCH_POSITIONS - 1] == "search"
    assert visited[SEARCH_POSITIONS - 1] == 0 and visited[1:SEARCH_POSITIONS:2] == [0] * (SEARCH_POSITIONS // 2)
    outward = visited[0:SEARCH_POSITIONS:2]
    assert sorted(outward) == list(range(1 - SEARCH_REACH, 0)) + list(range(1, SEARCH_REACH + 1)), outward
    assert [abs(size) for size in outward[:6]] == [1, 1, 2, 2, 3, 3]
    assert all(search_offset(2 * k) == 0 for k in range(SEARCH_POSITIONS // 2 + 1))


# CASES

def check_lanes_agree():
    for make in (make_cases.workload_case, make_cases.reacq_case, make_cases.midframe_case):
        case = make()
        symbols = {}
        for lanes in (4, 3):
            _, _, _, model = make_cases.build(case, lanes)
            assert model.timer.own.drops == 0
            symbols[lanes] = [record.word() for record in model.symbols]
        assert symbols[4] == symbols[3], case.name


def check_workload_converges():
    case = make_cases.workload_case()
    data, _, _, model = make_cases.build(case, 4)
    errors = stimulus.symbol_errors(model, data, make_cases.CURSOR_TAP)
    first = errors[:500]
    last = errors[-1000:]
    assert sum(first) > 50, f"cold start too easy: {sum(first)} errors in the first 500 symbols"
    assert sum(last) <= 2, f"{sum(last)} errors in the last 1000 symbols"
    assert model.lock_monitor.state == "LOCKED"
    assert model.snapshot_count >= 1


def check_reacq_relocks():
    case = make_cases.reacq_case()
    _, _, _, model = make_cases.build(case, 4)
    commands = [command["command"] for command in model.commands]
    assert commands[:3] == ["snapshot", "restore", "snapshot"], commands
    restores = [slot for slot in model.slots if slot.restore and not slot.cold]
    assert restores and restores[0].index == model.commands[1]["slot"] + 4
    assert model.lock_monitor.state == "LOCKED"


def check_cases_current():
    with tempfile.TemporaryDirectory() as folder:
        for make in make_cases.CASES:
            case = make()
            for lanes in (4, 3):
                make_cases.write_case(case, lanes, Path(folder))
                for name in ("config.hex", "stim.hex", "expect.hex", "final.hex", "events.txt"):
                    fresh = Path(folder) / case.name / f"l{lanes}" / name
                    stored = make_cases.CASE_ROOT / case.name / f"l{lanes}" / name
                    assert stored.exists(), f"{stored} missing"
                    assert fresh.read_bytes() == stored.read_bytes(), f"{stored} differs from the model"


# CARRIER LOOP ON A CLEAN CARRIER
# A single cursor and uniform data with no offset, at the reset loop gains. With a flooring shift the
# integrator takes half a unit away in every counted symbol, and the loop loses the carrier.
CLEAN_EQ_CFG = stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=0, reacq=0, mu_shift=5)


def clean_carrier_rates(variant, noise, lanes, symbols=10000, **model_arguments):
    settings = carrier_cases.CarrierSettings(seed=3, symbols=symbols, noise=noise)
    registers = carrier_cases.carrier_registers(CLEAN_EQ_CFG)
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    return [carrier_cases.error_rate(results, start, start + symbols // 2) for start in (0, symbols // 2)]


def check_clean_carrier_held(symbols=10000, **model_arguments):
    floored = carrier_cases.model_with(loop_filter=carrier_cases.FlooredLoopFilter)
    for noise in (39, 31):
        for lanes in (3, 4):
            rates = clean_carrier_rates(FyneEq, noise, lanes, symbols, **model_arguments)
            assert max(rates) <= 0.01, f"noise {noise}, {lanes} lanes: wrong decisions {rates}"
            rates = clean_carrier_rates(floored, noise, lanes, symbols, **model_arguments)
            assert max(rates) > 0.2, f"noise {noise}, {lanes} lanes: the floored loop filter keeps the carrier {rates}"


# FLL WITH THE CARRIER LOOP ON
# Pilots on the outer corners, 64 of every 400 symbols. F must settle on the offset, which it only
# does when the FLL adds back the loop's correction over the pilots.
FLL_EQ_CFG = stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=1, reacq=0, mu_shift=5)
FLL_OFFSETS = (0.0, 1e-4, 2e-4, 4e-4)


def fll_outcome(variant, frequency, lanes, symbols=20000, **model_arguments):
    settings = carrier_cases.CarrierSettings(seed=5, symbols=symbols, noise=2.8, frequency=frequency,
                                             superframe=400, pilot_len=64)
    registers = carrier_cases.carrier_registers(FLL_EQ_CFG, kp_shift=4, ki_shift=10, fll_shift=12)
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    late = [update["frequency"] for update in model.fll.updates
            if not update["first"] and update["slot"] >= len(model.slots) // 2]
    results = carrier_cases.decision_errors(model, data)
    target = -frequency * carrier_cases.THETA_PER_RAD
    return sum(late) / len(late), target, carrier_cases.error_rate(results, symbols // 2, symbols)


def fll_settled(mean, target):
    return abs(mean - target) <= max(0.1 * abs(target), 64)


def check_fll_with_carrier(offsets=FLL_OFFSETS, judge_decisions=True, **model_arguments):
    uncorrected = carrier_cases.model_with(fll=carrier_cases.UncorrectedFll)
    for frequency in offsets:
        for lanes in ((3, 4) if frequency == 2e-4 else (3,)):
            mean, target, rate = fll_outcome(FyneEq, frequency, lanes, **model_arguments)
            assert fll_settled(mean, target), f"offset {frequency}, {lanes} lanes: F {mean:.0f} against {target:.0f}"
            assert rate <= 0.01 or not judge_decisions, f"offset {frequency}, {lanes} lanes: {rate:.3f} of the decisions wrong"
        # with no offset the uncorrected F drifts too slowly to judge in this run; the uncorrected FLL must
        # fail the pass condition above (on A1 at 4e-4 its F lands within 10% while most decisions are wrong)
        if frequency:
            mean, target, rate = fll_outcome(uncorrected, frequency, 3, **model_arguments)
            passes = fll_settled(mean, target) and (rate <= 0.01 or not judge_decisions)
            assert not passes, f"offset {frequency}: the FLL without the correction sum passes (F {mean:.0f}, {rate:.3f} wrong)"


# CARRIER ACQUISITION
# A static carrier phase anywhere in a quarter turn, a single cursor and no pilots, at the gains that the
# integration notes give for A1, with the equalizer held and adapting. The decision-directed detector alone
# has a range of about 2 degrees; the carrier search brings the phase into it within the specification's
# bound. The loop without the search stays at a false lock for some of these phases, and with the equalizer
# adapting so does the search before its restore and its hold of the LMS step.
ACQUIRE_PHASES = (3, -3, 10, -10, 20, -20, 40, -40)
ADAPTING_SYMBOLS = 16000


def acquisition_bound(window):
    """Output symbols by which decisions are right from any static phase (specification, Carrier search):
    the misses before the search, a round of positions and the window that accepts, each window 2**W
    symbols and the 4 slots to its command, then 1,000 symbols for the loop to pull in."""
    return (SEARCH_MISSES + SEARCH_POSITIONS + 1) * ((1 << window) + 4) + 1000


def acquisition(variant, phase, lanes, adapt=0, **model_arguments):
    if adapt:
        settings, registers = carrier_cases.adapting_setup(phase, ADAPTING_SYMBOLS)
    else:
        settings, registers = carrier_cases.acquire_setup(phase, 12000)
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    return carrier_cases.settled_from(results), model


def check_carrier_acquired(phases=ACQUIRE_PHASES, **model_arguments):
    bound = acquisition_bound(Config(REGISTER_RESET).lock_window)
    earlier = {0: carrier_cases.model_with(lock_monitor=carrier_cases.UnsearchedLockMonitor),
               1: carrier_cases.model_with(lock_monitor=carrier_cases.OneWaySearchLockMonitor)}
    missed = {0: [], 1: []}
    for adapt in (0, 1):
        for phase in phases:
            for lanes in ((3, 4) if phase == 40 else (3,)):
                settled, model = acquisition(FyneEq, phase, lanes, adapt, **model_arguments)
                assert settled is not None and settled <= bound, \
                    f"ADAPT {adapt}, phase {phase} degrees, {lanes} lanes: decisions right from symbol {settled}, bound {bound}"
                assert model.lock_monitor.state == LOCKED, f"phase {phase} degrees: ends in {model.lock_monitor.state}"
            settled, _ = acquisition(earlier[adapt], phase, 3, adapt, **model_arguments)
            if settled is None or settled > bound:
                missed[adapt].append(phase)
    assert missed[0], "the loop without the carrier search acquires every phase, so this check shows nothing"
    assert missed[1], "the earlier search acquires every phase with the equalizer adapting, so this check shows nothing"
    return missed


# RECOVERY AFTER A LONG BURST
# Locked at phase 0 with the equalizer adapting and reacquisition on, then 1,500 or 3,000 pairs of random
# samples. The search runs through the burst; its returns to where it started find the carrier again once
# the burst ends, with the taps restored and held, so decisions are right within the acquisition bound of
# the burst's end. The earlier search, which stepped on one way and let the equalizer adapt on wrong
# decisions, stays lost.
BURST_START = 5000
BURST_PAIRS = (1500, 3000)


def burst_recovery(variant, burst_pairs, adapt=1, lanes=3, **model_arguments):
    symbols = BURST_START + burst_pairs + 6000
    settings, registers = carrier_cases.burst_setup(burst_pairs, symbols, adapt, burst_start=BURST_START)
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    before = carrier_cases.error_rate(results, BURST_START // 2, BURST_START)
    after = carrier_cases.settled_from(results[BURST_START + burst_pairs:], block=250)
    return before, after


def check_burst_recovery(**model_arguments):
    bound = acquisition_bound(Config(REGISTER_RESET).lock_window)
    for burst_pairs in BURST_PAIRS:
        for adapt in (1, 0):
            before, after = burst_recovery(FyneEq, burst_pairs, adapt, **model_arguments)
            assert before <= 0.01 and after is not None and after <= bound, \
                f"burst of {burst_pairs} pairs, ADAPT {adapt}: {before:.3f} wrong before, right again from {after}"
    earlier = carrier_cases.model_with(lock_monitor=carrier_cases.OneWaySearchLockMonitor)
    before, after = burst_recovery(earlier, BURST_PAIRS[0], 1, **model_arguments)
    assert after is None or after > bound, f"the earlier search recovers after {after} symbols, so this check shows nothing"


# FLL WITH AN ECHO
# The FLL alone (CARRIER and ADAPT 0), pilots on the outer corners, 64 of every 400 symbols, and an echo of
# the previous symbol on the first sample of each pair. F must stay on the offset: the earlier estimate, a
# sum of phase steps from pilot to pilot, took the echo for a frequency of some 45,000 times the echo.
ECHOES = (0.0, 0.005, 0.01, 0.02)
ECHO_SYMBOLS = 12000
ECHO_TOLERANCE = 16                     # F units, 6e-6 rad per symbol


def echo_fll_mean(variant, echo, frequency=0.0, lanes=3, **model_arguments):
    settings, registers = carrier_cases.echo_fll_setup(echo, ECHO_SYMBOLS, frequency)
    _, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    late = [update["frequency"] for update in model.fll.updates if not update["first"] and update["slot"] >= 8000]
    assert len(late) >= 8, f"{len(late)} superframe ends after symbol 8,000"
    return sum(late) / len(late), -frequency * carrier_cases.THETA_PER_RAD


def check_fll_with_echo(**model_arguments):
    for echo in ECHOES:
        for frequency in ((0.0, 1e-4) if echo == 0.02 else (0.0,)):
            mean, target = echo_fll_mean(FyneEq, echo, frequency, **model_arguments)
            assert abs(mean - target) <= ECHO_TOLERANCE, f"echo {echo}, offset {frequency}: F {mean:.1f} against {target:.1f}"
    earlier = carrier_cases.model_with(fll=carrier_cases.LagOneFll)
    mean, target = echo_fll_mean(earlier, 0.02, **model_arguments)
    assert abs(mean - target) > ECHO_TOLERANCE, f"the earlier estimate keeps F at {mean:.1f} with the echo"


# THE WHOLE RECEIVER WITH AN ECHO
# Adaptation, carrier loop, FLL and reacquisition on, echo 0.02 and an offset of 0 or 2e-5 rad per symbol:
# decisions must be right from within the first 2,000 symbols to the end, as with the FLL off.
RECEIVER_SYMBOLS = 16000


def receiver_with_echo(variant, frequency, fll=1, lanes=3, **model_arguments):
    settings, registers = carrier_cases.echo_receiver_setup(0.02, RECEIVER_SYMBOLS, frequency, fll)
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    return carrier_cases.settled_from(carrier_cases.decision_errors(model, data))


def check_receiver_with_echo(**model_arguments):
    for frequency in (0.0, 2e-5):
        for lanes in ((3, 4) if frequency else (3,)):
            settled = receiver_with_echo(FyneEq, frequency, lanes=lanes, **model_arguments)
            assert settled is not None and settled <= 2000, f"offset {frequency}, {lanes} lanes: right from {settled}"
    earlier = carrier_cases.model_with(fll=carrier_cases.LagOneFll)
    settled = receiver_with_echo(earlier, 0.0, **model_arguments)
    assert settled is None or settled > 2000, f"the earlier FLL keeps the decisions from {settled}"


# REACQUISITION WITH A FREQUENCY OFFSET AND THE FLL OFF
# The integrator alone holds the offset. Restores and search steps take back the integrator of the
# last window that ended LOCKED, so a loss of lock during the pull-in or after a burst of noise does
# not start the pull-in again from zero. Each burst must be recovered within REACQ_RECOVERY symbols,
# with REACQ 1 as with REACQ 0.
REACQ_BURSTS = (12000, 15000, 18000)
REACQ_SYMBOLS = 21000
REACQ_RECOVERY = 1000


def reacquisition(variant, reacq, symbols=REACQ_SYMBOLS, bursts=REACQ_BURSTS, **model_arguments):
    settings, registers = carrier_cases.reacq_setup(reacq, symbols, bursts)
    data, _, _, model = carrier_cases.run(settings, 3, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    before = carrier_cases.error_rate(results, bursts[0] // 2, bursts[0])
    ends = [start + 64 for start in bursts] + [symbols]
    recoveries = [carrier_cases.settled_from(results[end:following - 64], block=250)
                  for end, following in zip(ends, ends[1:])]
    return before, recoveries


def reacquired(before, recoveries):
    return before <= 0.01 and all(settled is not None and settled <= REACQ_RECOVERY for settled in recoveries)


def check_reacq_with_offset(expect_old_miss=False, **model_arguments):
    for reacq in (1, 0):
        before, recoveries = reacquisition(FyneEq, reacq, **model_arguments)
        assert reacquired(before, recoveries), \
            f"REACQ {reacq}: {before:.3f} wrong before the bursts, bursts recovered after {recoveries}"
    old = carrier_cases.model_with(loop_filter=carrier_cases.UnheldLoopFilter,
                                   lock_monitor=carrier_cases.UnsearchedLockMonitor)
    before, recoveries = reacquisition(old, 1, **model_arguments)
    if expect_old_miss:
        assert not reacquired(before, recoveries), \
            f"the loop before the held integrator and the search reacquires ({before:.3f}, {recoveries})"
    return before, recoveries


# THE WHOLE RECEIVER WITH THE FLL ON
# The receiver as it is run (adaptation, carrier loop, FLL and reacquisition on, pilots in superframes of
# 400 pairs, noise of one sample unit per axis, no echo and no offset), on many data sequences. From a static
# phase of -40 or +40 degrees the decisions must be right within the acquisition bound, and after a burst
# of 1,500 pairs of random samples in a locked receiver within the pull-in allowance of the three windows
# in which the search returns to its start; F must stay within FLL_SETTLED of 0 throughout, since there is
# no offset. The model before the mends (misses cleared while the FLL pulls in, no hold after a settled
# miss, estimates from any pilots) fails both on some of these sequences: its FLL took the adapting
# equalizer's turn and the random pilots for a frequency.
WHOLE_SYMBOLS = 20000
WHOLE_SEEDS = range(1, 49)              # the form before fails on about one in six at +40 degrees
WHOLE_BURST_START = 5000
WHOLE_BURST_PAIRS = 1500
WHOLE_BURST_SEEDS = range(1, 51)        # and on two in fifty after the burst
WHOLE_JOBS = int(os.environ.get("MODEL_JOBS", "4"))


def whole_receiver_outcome(arguments):
    """(symbol from which every block of 500 decisions has at most 1% wrong, largest |F|), for one data
    sequence; after a burst the decisions are counted from the burst's end."""
    before, phase, seed, burst, model_arguments = arguments
    variant = carrier_cases.before_whole_receiver_mend() if before else FyneEq
    bursts = (WHOLE_BURST_START,) if burst else ()
    symbols = WHOLE_BURST_START + WHOLE_BURST_PAIRS + 14000 if burst else WHOLE_SYMBOLS
    settings, registers = carrier_cases.whole_receiver_setup(phase, symbols, seed, bursts, WHOLE_BURST_PAIRS)
    data, _, _, model = carrier_cases.run(settings, 3, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    first = WHOLE_BURST_START + WHOLE_BURST_PAIRS if burst else 0
    largest = max(abs(update["frequency"]) for update in model.fll.updates if not update["first"])
    locked_before = carrier_cases.error_rate(results, WHOLE_BURST_START // 2, WHOLE_BURST_START) if burst else 0.0
    return carrier_cases.settled_from(results[first:], block=250), largest, locked_before


def whole_receiver_runs_of(function, jobs):
    with concurrent.futures.ProcessPoolExecutor(max(1, WHOLE_JOBS)) as pool:
        return list(pool.map(function, jobs))


def whole_receiver_runs(jobs):
    return whole_receiver_runs_of(whole_receiver_outcome, jobs)


def check_receiver_static_phase(seeds=WHOLE_SEEDS, **model_arguments):
    bound = acquisition_bound(Config(REGISTER_RESET).lock_window)
    jobs = [(before, phase, seed, False, model_arguments) for before in (False, True) for phase in (-40, 40)
            for seed in seeds]
    outcomes = whole_receiver_runs(jobs)
    late = []
    for phase in (-40, 40):
        for seed in seeds:
            settled, largest, _ = outcomes[jobs.index((False, phase, seed, False, model_arguments))]
            assert settled is not None and settled <= bound, \
                f"phase {phase} degrees, data sequence {seed}: decisions right from {settled}, bound {bound}"
            assert largest <= FLL_SETTLED, f"phase {phase} degrees, data sequence {seed}: F reaches {largest}"
            settled, largest, _ = outcomes[jobs.index((True, phase, seed, False, model_arguments))]
            if settled is None or settled > bound:
                late.append((phase, seed))
    assert late, "the form before the mends acquires on every data sequence, so this check shows nothing"
    return late


def check_receiver_burst(seeds=WHOLE_BURST_SEEDS, **model_arguments):
    window = (1 << Config(REGISTER_RESET).lock_window) + 4
    bound = 3 * window + 1000
    jobs = [(before, 0, seed, True, model_arguments) for before in (False, True) for seed in seeds]
    outcomes = whole_receiver_runs(jobs)
    lost = []
    for seed in seeds:
        settled, largest, locked_before = outcomes[jobs.index((False, 0, seed, True, model_arguments))]
        assert locked_before <= 0.01, f"data sequence {seed}: {locked_before:.3f} wrong before the burst"
        assert settled is not None and settled <= bound, \
            f"data sequence {seed}: decisions right from {settled} symbols after the burst, bound {bound}"
        assert largest <= FLL_SETTLED, f"data sequence {seed}: F reaches {largest}"
        settled, largest, _ = outcomes[jobs.index((True, 0, seed, True, model_arguments))]
        if settled is None or settled > bound:
            lost.append(seed)
    assert lost, "the form before the mends comes back after every burst, so this check shows nothing"
    return lost


# THE WHOLE RECEIVER AT A FAST FLL GAIN
# The same receiver at LOOP_CFG 0x000A0A04 (FLL_SHIFT 10, a stable gain of 0.74 to 1.47 at 64 pilots), from
# static phases of -40, -30, +30 and +40 degrees on many data sequences. While the FLL pulls in, a loop at a
# false lock turns the pilots by its own correction, which the FLL's estimate adds back linearly while D
# follows it with its sine, and the adapting equalizer turns them too. Decisions must be right within the
# acquisition bound with the FLL's wait of 180 symbols (specification, Carrier search), and F within
# FLL_SETTLED of 0 throughout. The model before the mends of a loop at a false lock (only a miss after the
# FLL has settled held, every estimate applied) moves F by several hundred and is late on most of them.
FAST_FLL_SHIFT = 10
FAST_FLL_PHASES = (-40, -30, 30, 40)
FAST_FLL_SEEDS = range(1, 13)


def fast_fll_outcome(arguments):
    """(symbol from which every block of 250 decisions has at most 1% wrong, largest |F|) for one data
    sequence, in the mended model or the form before."""
    before, phase, seed, model_arguments = arguments
    variant = carrier_cases.before_false_lock_mend() if before else FyneEq
    settings, registers = carrier_cases.whole_receiver_setup(phase, WHOLE_SYMBOLS, seed, fll_shift=FAST_FLL_SHIFT)
    assert registers[LOOP_CFG] == 0x000A0A04
    data, _, _, model = carrier_cases.run(settings, 3, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    largest = max(abs(update["frequency"]) for update in model.fll.updates if not update["first"])
    return carrier_cases.settled_from(results, block=250), largest


def check_receiver_fast_fll(seeds=FAST_FLL_SEEDS, **model_arguments):
    bound = acquisition_bound(Config(REGISTER_RESET).lock_window) + 180
    jobs = [(before, phase, seed, model_arguments) for before in (False, True) for phase in FAST_FLL_PHASES
            for seed in seeds]
    outcomes = whole_receiver_runs_of(fast_fll_outcome, jobs)
    failing = []
    for phase in FAST_FLL_PHASES:
        for seed in seeds:
            settled, largest = outcomes[jobs.index((False, phase, seed, model_arguments))]
            assert settled is not None and settled <= bound, \
                f"phase {phase} degrees, data sequence {seed}: decisions right from {settled}, bound {bound}"
            assert largest <= FLL_SETTLED, f"phase {phase} degrees, data sequence {seed}: F reaches {largest}"
            settled, largest = outcomes[jobs.index((True, phase, seed, model_arguments))]
            if settled is None or settled > bound or largest > FLL_SETTLED:
                failing.append((phase, seed))
    assert len(failing) * 2 > len(jobs) // 2, \
        f"the form before the mends fails on {len(failing)} of {len(jobs) // 2} runs only, so this check shows little"
    return failing


def receiver_case_outcome(arguments):
    """(symbol from which every block of 250 decisions has at most 1% wrong, largest |F|) of one of the
    whole receiver's carrier cases, at three or four lanes, in the mended model or the form before."""
    before, name, lanes, model_arguments = arguments
    case = {make().name: make() for make in make_cases.CASES}[name]
    variant = carrier_cases.before_whole_receiver_mend() if before else FyneEq
    if name == "receiver_burst":
        seed, start, pairs, symbols = make_cases.RECEIVER_BURST_CASE
        settings, registers = carrier_cases.whole_receiver_setup(0, symbols, seed, (start,), pairs)
        first = start + pairs
    elif name.startswith("fast_fll_"):
        variant = carrier_cases.before_false_lock_mend() if before else FyneEq
        phase, seed = [item for item in make_cases.FAST_FLL_CASES if make_cases.fast_fll_case(*item)().name == name][0]
        settings, registers = carrier_cases.whole_receiver_setup(phase, 8000, seed, fll_shift=FAST_FLL_SHIFT)
        first = 0
    else:
        phase, seed = [item for item in make_cases.RECEIVER_PHASE_CASES
                       if make_cases.receiver_phase_case(*item)().name == name][0]
        settings, registers = carrier_cases.whole_receiver_setup(phase, 8000, seed)
        first = 0
    assert registers == case.registers
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant, **model_arguments)
    results = carrier_cases.decision_errors(model, data)
    largest = max(abs(update["frequency"]) for update in model.fll.updates if not update["first"])
    return carrier_cases.settled_from(results[first:], block=250), largest


def check_receiver_cases(**model_arguments):
    """The whole receiver's carrier cases that the RTL runs: decisions right within 4,000 symbols from the
    static phase and within three windows and the pull-in allowance of the burst's end, F within
    FLL_SETTLED of 0, at both lane counts; the form before the mends fails each (for the cases at a fast
    FLL gain, the form before the mends of a loop at a false lock)."""
    window = (1 << Config(REGISTER_RESET).lock_window) + 4
    bounds = {"receiver_burst": 3 * window + 1000}
    names = [make_cases.receiver_phase_case(*item)().name for item in make_cases.RECEIVER_PHASE_CASES]
    names.append("receiver_burst")
    names += [make_cases.fast_fll_case(*item)().name for item in make_cases.FAST_FLL_CASES]
    jobs = [(before, name, lanes, model_arguments) for before in (False, True) for name in names for lanes in (3, 4)]
    outcomes = whole_receiver_runs_of(receiver_case_outcome, jobs)
    for name in names:
        bound = bounds.get(name, 4000)
        for lanes in (3, 4):
            settled, largest = outcomes[jobs.index((False, name, lanes, model_arguments))]
            assert settled is not None and settled <= bound and largest <= FLL_SETTLED, \
                f"{name}, {lanes} lanes: decisions right from {settled} (bound {bound}), F reaches {largest}"
            settled, largest = outcomes[jobs.index((True, name, lanes, model_arguments))]
            assert settled is None or settled > bound or largest > FLL_SETTLED, \
                f"{name}, {lanes} lanes: the form before the mends passes ({settled}, F {largest})"


CHECKS = [check_sine_table, check_saturation, check_staging_drop, check_step_in_slot_m_plus_3, check_pilot_sequence,
          check_fll_discard, check_lock_monitor, check_lanes_agree, check_workload_converges, check_reacq_relocks,
          check_clean_carrier_held, check_fll_with_carrier, check_carrier_acquired, check_reacq_with_offset,
          check_burst_recovery, check_fll_with_echo, check_receiver_with_echo, check_receiver_static_phase,
          check_receiver_burst, check_receiver_fast_fll, check_receiver_cases, check_cases_current]


# LISTED MISSES
# Checks that fail today, each with its reason. They still run: a listed miss that fails is reported
# and not counted, and one that passes fails the run until it is taken off the list.
LISTED_MISSES = {}


def main():
    passed = 0
    failed = 0
    missed = 0
    for check in CHECKS + list(LISTED_MISSES):
        listed = check in LISTED_MISSES
        try:
            check()
        except AssertionError as error:
            if listed:
                missed += 1
                print(f"miss {check.__name__} (listed: {LISTED_MISSES[check]}): {error}")
            else:
                failed += 1
                print(f"FAIL {check.__name__}: {error}")
        else:
            if listed:
                failed += 1
                print(f"FAIL {check.__name__}: listed as a miss but passes; take it off the list")
            else:
                passed += 1
                print(f"pass {check.__name__}")
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
