import math
from dataclasses import dataclass, field

import numpy as np

from model import stimulus
from model.fyne_eq_model import (CORRECTION_WEIGHT, EQ_CFG, LOOP_CFG, REGISTER_RESET, FyneEq, LockMonitor, LoopFilter,
                                 Fll, Sample, derotate, fits, pack_tap, pilot_patterns, round_shift, saturate, unpack_tap)

CURSOR_TAP = 1
CURSOR_VALUE = 22795                    # 1.3913, so that 46 LSB per level step of 2 gives 128 per level unit
SAMPLE_SCALE = 46
NOISE_UNIT = 128 / SAMPLE_SCALE         # symbol units per sample LSB
THETA_PER_RAD = 2 ** 24 / (2 * math.pi)
LEVELS = np.arange(-31, 32, 2)


@dataclass
class CarrierSettings:
    seed: int
    symbols: int
    phase_deg: float = 0.0
    frequency: float = 0.0              # rad per symbol
    noise: float = 0.0                  # per axis, symbol units (one level step is 256)
    superframe: int = 0                 # pairs per superframe, 0 for no pilots
    pilot_len: int = 64
    bursts: list = field(default_factory=list)   # first symbol of each burst of random pairs
    burst_length: int = 64              # pairs per burst
    echo: float = 0.0                   # echo of the previous symbol on the first sample of a pair


def cursor_taps():
    taps = [(0, 0)] * 24
    taps[CURSOR_TAP] = (CURSOR_VALUE, 0)
    return taps


def carrier_registers(eq_cfg, kp_shift=None, ki_shift=None, fll_shift=None, pilot_len=64):
    shadow = dict(REGISTER_RESET)
    loop = shadow[LOOP_CFG]
    kp_shift = loop & 0xF if kp_shift is None else kp_shift
    ki_shift = (loop >> 8) & 0xF if ki_shift is None else ki_shift
    fll_shift = (loop >> 16) & 0xF if fll_shift is None else fll_shift
    return stimulus.registers(eq_cfg, stimulus.loop_cfg(kp_shift, ki_shift, fll_shift), pilot_len,
                              shadow[0x014], shadow[0x018])


# THE DEFECT CASES OF ACQUISITION AND REACQUISITION
# A static phase at the gains that the integration notes give for A1, and a frequency offset with the FLL off
# and the lock settings of a fast monitor, with bursts of random samples.

def acquire_setup(phase_deg, symbols, seed=11):
    settings = CarrierSettings(seed=seed, symbols=symbols, phase_deg=phase_deg, noise=2.8)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=0, reacq=0, mu_shift=8)
    return settings, carrier_registers(eq_cfg, kp_shift=4, ki_shift=10)


def reacq_setup(reacq, symbols, bursts, seed=1):
    settings = CarrierSettings(seed=seed, symbols=symbols, noise=2.8, frequency=1e-4, bursts=list(bursts))
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=0, reacq=reacq, mu_shift=8)
    registers = carrier_registers(eq_cfg, kp_shift=4, ki_shift=10)
    registers[0x014] = stimulus.lock_cfg(threshold=64, window=5)
    registers[0x018] = stimulus.lock_level(lock=24, unlock=16)
    return settings, registers


# THE CASES OF THE EQUALIZER ADAPTING AND OF AN ECHO
# The same single cursor with EQ_CFG.ADAPT set at MU_SHIFT 8: a static phase, a long burst of random pairs
# after the receiver has locked, the FLL alone and the whole receiver with an echo of the previous symbol.

def adapting_setup(phase_deg, symbols, seed=11):
    settings = CarrierSettings(seed=seed, symbols=symbols, phase_deg=phase_deg, noise=2.8)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=1, carrier=1, fll=0, reacq=0, mu_shift=8)
    return settings, carrier_registers(eq_cfg, kp_shift=4, ki_shift=10, fll_shift=12)


def burst_setup(burst_pairs, symbols, adapt=1, seed=12, burst_start=5000):
    settings = CarrierSettings(seed=seed, symbols=symbols, noise=2.8, bursts=[burst_start], burst_length=burst_pairs)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=adapt, carrier=1, fll=0, reacq=1, mu_shift=8)
    return settings, carrier_registers(eq_cfg, kp_shift=4, ki_shift=10, fll_shift=12)


def echo_fll_setup(echo, symbols, frequency=0.0, seed=13):
    settings = CarrierSettings(seed=seed, symbols=symbols, noise=2.8, superframe=400, pilot_len=64,
                               frequency=frequency, echo=echo)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=0, carrier=0, fll=1, reacq=0, mu_shift=8)
    return settings, carrier_registers(eq_cfg, kp_shift=4, ki_shift=10, fll_shift=12)


def whole_receiver_setup(phase_deg, symbols, seed, bursts=(), burst_pairs=1500, fll_shift=12):
    """The receiver as it is run: ADAPT, CARRIER, FLL and REACQ on, MU_SHIFT 8, KP_SHIFT 4, KI_SHIFT 10,
    FLL_SHIFT 12 (or the one given), superframes of 400 pairs whose first 64 carry pilots, the lock settings
    at reset, noise of one sample unit per axis, no echo and no offset."""
    settings = CarrierSettings(seed=seed, symbols=symbols, phase_deg=phase_deg, noise=NOISE_UNIT, superframe=400,
                               pilot_len=64, bursts=list(bursts), burst_length=burst_pairs)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=1, carrier=1, fll=1, reacq=1, mu_shift=8)
    return settings, carrier_registers(eq_cfg, kp_shift=4, ki_shift=10, fll_shift=fll_shift)


def echo_receiver_setup(echo, symbols, frequency=0.0, fll=1, seed=14):
    settings = CarrierSettings(seed=seed, symbols=symbols, noise=2.8, superframe=400, pilot_len=64,
                               frequency=frequency, echo=echo)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=1, carrier=1, fll=fll, reacq=1, mu_shift=8)
    return settings, carrier_registers(eq_cfg, kp_shift=4, ki_shift=10, fll_shift=12)


def channel(settings):
    """Symbols and samples: the first sample of a pair is the symbol turned by the carrier, the second
    the mean of that sample and the one before, as a single cursor on tap 1 sees them."""
    rng = np.random.default_rng(settings.seed)
    count = settings.symbols
    symbols = rng.choice(LEVELS, count) + 1j * rng.choice(LEVELS, count)
    sof = np.zeros(count, dtype=int)
    if settings.superframe:
        position = np.arange(count) % settings.superframe
        patterns = np.array([complex(c_i, c_q) for c_i, c_q in pilot_patterns(settings.pilot_len)])
        pilots = position < settings.pilot_len
        symbols[pilots] = 31 * patterns[position[pilots]]
        sof = (position == 0).astype(int)
    angle = math.radians(settings.phase_deg) + settings.frequency * np.arange(count)
    sent = symbols + settings.echo * np.concatenate(([0], symbols[:-1]))
    turned = sent * SAMPLE_SCALE * np.exp(1j * angle)
    noise = settings.noise / NOISE_UNIT
    first = turned + noise * (rng.normal(size=count) + 1j * rng.normal(size=count))
    burst = np.zeros(count, dtype=bool)
    for start in settings.bursts:
        burst[start:start + settings.burst_length] = True
    first[burst] = rng.integers(-1500, 1501, burst.sum()) + 1j * rng.integers(-1500, 1501, burst.sum())
    second = (first + np.concatenate(([0], first[:-1]))) / 2
    samples = np.empty(2 * count, dtype=complex)
    samples[0::2] = first
    samples[1::2] = second
    values_i = np.clip(np.round(samples.real), -2048, 2047).astype(int)
    values_q = np.clip(np.round(samples.imag), -2048, 2047).astype(int)
    sof_samples = np.zeros(2 * count, dtype=int)
    sof_samples[0::2] = sof
    zeros = np.zeros(2 * count, dtype=int)
    return {"own_symbols": symbols, "own_i": values_i, "own_q": values_q, "twin_i": zeros, "twin_q": zeros,
            "sof": sof_samples, "burst": burst, "clipped": 0}


def stream(settings, lanes):
    data = channel(settings)
    own_times = stimulus.regular_times(2 * settings.symbols, 12 // lanes)
    cycles, words = stimulus.cycle_stream(data, own_times, own_times + 1)
    return data, cycles, words


def run(settings, lanes, registers, variant=FyneEq, **model_arguments):
    data, cycles, words = stream(settings, lanes)
    writes = stimulus.config_writes(lanes, cursor_taps(), registers)
    model = variant(lanes, writes, **model_arguments)
    model.run(cycles)
    return data, words, writes, model


def decision_errors(model, data):
    """Per output symbol: None where the symbol sent is unknown or was a burst, else (level, sent)."""
    first_tag = {slot.index: slot.own.first.tag for slot in model.slots}
    results = []
    for record in model.symbols:
        tag = first_tag.get(record.slot)
        if tag is None or tag % 2 or data["burst"][tag // 2]:
            results.append(None)
            continue
        level = complex(2 * record.decision[0] - 31, 2 * record.decision[1] - 31)
        results.append((level, data["own_symbols"][tag // 2]))
    return results


def error_rate(results, first, last):
    """Fraction of wrong decisions among symbols first .. last - 1, at the best quarter turn."""
    known = [pair for pair in results[first:last] if pair is not None]
    assert known, "no known symbols in the window"
    levels = np.array([level for level, _ in known])
    sent = np.array([symbol for _, symbol in known])
    return min(float(np.mean(levels != sent * 1j ** turn)) for turn in range(4))


def settled_from(results, block=500, limit=0.01):
    """The first symbol of the first block of `block` output symbols from which every block to the end
    has at most `limit` of its decisions wrong (each at its best quarter turn), or None."""
    starts = list(range(0, len(results) - block + 1, block))
    rates = [error_rate(results, start, start + block) for start in starts]
    for index, start in enumerate(starts):
        if all(rate <= limit for rate in rates[index:]):
            return start
    return None


# THE ARITHMETIC BEFORE THE ROUNDING AND THE CORRECTION SUM
# The checks run these as their failing cases, to show that each check sees the fault it was written for.

class FlooredLoopFilter(LoopFilter):
    def update(self, error, kp_shift, ki_shift, restore, step=False, fll=0):
        if restore or step:
            self.integrator = self.restart_value(fll)
            self.output = saturate(self.integrator, 24)
        else:
            self.integrator = saturate(self.integrator + (error >> ki_shift), 32)
            self.output = saturate((error >> kp_shift) + self.integrator, 24)
        return self.output


class UnheldLoopFilter(LoopFilter):
    """Restores clear the integrator, as before the held integrator."""
    def hold(self):
        pass


class UnsearchedLockMonitor(LockMonitor):
    search = False


class OneWaySearchLockMonitor(LockMonitor):
    """The search before: steps of +1 from the 16th miss on, no restore, adaptation not held and no end."""
    def holds_adaptation(self):
        return False

    def symbol(self, magnitude, config, pulling_in=False):
        command = super().symbol(magnitude, config)
        if command in ("search", "step"):
            self.position = 1
            self.step_size = 1
            return "step"
        return command


class UntestedFll(Fll):
    """The FLL before the coherence test: random samples in the pilot slots give estimates too."""
    test_coherence = False
    test_consistency = False


class UncheckedFll(Fll):
    """The FLL before the consistency test: an estimate in which D takes back the loop's own turn moves F."""
    test_consistency = False


class UnheldMissLockMonitor(LockMonitor):
    """The lock monitor before the hold after a settled miss, whose misses clear while the FLL pulls in."""
    miss_hold = False
    count_while_pulling_in = False


def before_whole_receiver_mend():
    """The model as it stood before the mends of the whole receiver with the FLL on."""
    return model_with(fll=UntestedFll, lock_monitor=UnheldMissLockMonitor)


class SettledMissLockMonitor(LockMonitor):
    """The lock monitor before the hold of the 16th and later misses while the FLL pulls in: only a miss
    after the FLL has settled holds the LMS step and restarts the loop."""
    hold_while_pulling_in = False


def before_false_lock_mend():
    """The model as it stood before the mends of a loop at a false lock while the FLL pulls in."""
    return model_with(fll=UncheckedFll, lock_monitor=SettledMissLockMonitor)


def correlate_lag_one(pilots, patterns):
    derotated = derotate(pilots, patterns)
    total = 0
    for (a_i, a_q), (b_i, b_q) in zip(derotated[1:], derotated[:-1]):
        total += a_q * b_i - a_i * b_q
    return total


class LagOneFll(Fll):
    """The estimate before: phase steps from pilot to pilot within one superframe, the correction sum
    over the pilots, F - rnd(D', FLL_SHIFT)."""
    def slot(self, slot, valid, z, config, correction):
        pilot_len = config.pilot_len
        if slot.own.sof:
            if self.in_superframe:
                self.close_superframe(slot.index, config)
            else:
                self.updates.append({"slot": slot.index, "first": True})
            self.in_superframe = True
            self.buffer ^= 1
            self.superframe_start = slot.index
            self.position = 0
            self.pilot_len = pilot_len
            self.patterns = pilot_patterns(pilot_len)
            self.pilots_valid = True
            self.estimate = None
            self.correction_sum = 0
            self.gap = False
        if not self.in_superframe:
            return
        if self.position < pilot_len - 1:
            self.correction_sum += correction
        if self.position < pilot_len:
            if valid:
                self.buffers[self.buffer][self.position] = pack_tap(z[0], z[1])
            else:
                self.pilots_valid = False
            if self.position == pilot_len - 1:
                self.gap = slot.gap
            if self.position == pilot_len - 1 and self.pilots_valid and not self.gap:
                pilots = [unpack_tap(self.buffers[self.buffer][n]) for n in range(pilot_len)]
                self.estimate = correlate_lag_one(pilots, self.patterns) + CORRECTION_WEIGHT * self.correction_sum
        self.position += 1

    def close_superframe(self, slot_index, config):
        length = slot_index - self.superframe_start
        record = {"slot": slot_index, "first": False, "applied": False}
        if self.estimate is not None and length >= self.pilot_len + 48 and config.fll:
            self.frequency = saturate(self.frequency - round_shift(self.estimate, config.fll_shift), 24)
            record["applied"] = True
        record["frequency"] = self.frequency
        self.updates.append(record)


class UncorrectedFll(Fll):
    def slot(self, slot, valid, z, config, correction):
        super().slot(slot, valid, z, config, 0)


def model_with(loop_filter=None, fll=None, lock_monitor=None):
    class Variant(FyneEq):
        def __init__(self, lanes, writes, **model_arguments):
            super().__init__(lanes, writes, **model_arguments)
            if loop_filter is not None:
                self.loop_filter = loop_filter()
            if lock_monitor is not None:
                self.lock_monitor = lock_monitor()
            if fll is not None:
                self.fll = fll(self.registers.pilot_buffers)
                if self.config.enable:
                    self.fll.start()
    return Variant
