import math
from collections import deque


# ARITHMETIC HELPERS

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_shift(value, shift):
    """Arithmetic right shift that rounds half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def pack_tap(tap_i, tap_q):
    return ((tap_i & 0xFFFF) << 16) | (tap_q & 0xFFFF)


def unpack_tap(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def sign(value):
    return -1 if value < 0 else 1


# SINE TABLE

SINE_TABLE = [int(math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)) for k in range(256)]


def cosine_sine(theta):
    phase = (theta >> 14) & 0x3FF
    quadrant = phase >> 8
    k = phase & 255
    low = SINE_TABLE[k]
    high = SINE_TABLE[255 - k]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


# REGISTERS

REGISTER_RESET = {
    0x004: 0x00000000,
    0x008: 0x00000500,
    0x00C: 0x000C0C06,
    0x010: 0x00000040,
    0x014: 0x00000640,
    0x018: 0x00200038,
}

CTRL = 0x004
EQ_CFG = 0x008
LOOP_CFG = 0x00C
SF_CFG = 0x010
LOCK_CFG = 0x014
LOCK_LEVEL = 0x018
TAP_WINDOW = 0x1000
PILOT_WINDOW = 0x2000


class Config:
    def __init__(self, shadow):
        eq_cfg = shadow[EQ_CFG]
        loop_cfg = shadow[LOOP_CFG]
        lock_cfg = shadow[LOCK_CFG]
        lock_level = shadow[LOCK_LEVEL]
        self.enable = eq_cfg & 1
        self.adapt = (eq_cfg >> 1) & 1
        self.carrier = (eq_cfg >> 2) & 1
        self.fll = (eq_cfg >> 3) & 1
        self.reacq = (eq_cfg >> 4) & 1
        self.mu_shift = (eq_cfg >> 8) & 0xF
        self.kp_shift = loop_cfg & 0xF
        self.ki_shift = (loop_cfg >> 8) & 0xF
        self.fll_shift = (loop_cfg >> 16) & 0xF
        self.pilot_len = max(2, min(256, shadow[SF_CFG] & 0x1FF))
        self.lock_threshold = lock_cfg & 0xFF
        self.lock_window = max(4, min(10, (lock_cfg >> 8) & 0xF))
        self.lock_level = lock_level & 0x7FF
        self.unlock_level = (lock_level >> 16) & 0x7FF


class RegisterFile:
    """Shadow registers, commit and the window, as seen before the stream starts."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.shadow = dict(REGISTER_RESET)
        self.committed = Config(self.shadow)
        self.tap_banks = [[None] * 256 for _ in range(lanes)]
        self.pilot_buffers = [[None] * 256 for _ in range(2)]

    def write(self, offset, value):
        if offset == CTRL:
            if value & 1:
                self.committed = Config(self.shadow)
            return
        if offset in self.shadow:
            self.shadow[offset] = value & 0xFFFFFFFF
            return
        if TAP_WINDOW <= offset < TAP_WINDOW + 0x400 * self.lanes:
            lane = (offset - TAP_WINDOW) >> 10
            self.tap_banks[lane][(offset >> 2) & 0xFF] = value & 0xFFFFFFFF
            return
        if PILOT_WINDOW <= offset < PILOT_WINDOW + 0x800:
            buffer = (offset - PILOT_WINDOW) >> 10
            self.pilot_buffers[buffer][(offset >> 2) & 0xFF] = value & 0xFFFFFFFF
            return
        raise ValueError(f"write to unmapped or read-only offset 0x{offset:x}")


# STAGING

class Sample:
    __slots__ = ("sof", "i", "q", "tag")

    def __init__(self, sof, i, q, tag=None):
        self.sof = sof
        self.i = i
        self.q = q
        self.tag = tag


class Pair:
    __slots__ = ("first", "second", "sof")

    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.sof = first.sof


ZERO_SAMPLE = Sample(0, 0, 0)
ZERO_PAIR = Pair(ZERO_SAMPLE, ZERO_SAMPLE)


class Staging:
    def __init__(self):
        self.half = None
        self.queue = deque()
        self.drops = 0
        self.misaligned = 0
        self.drop_cycles = []
        self.misalign_cycles = []
        self.gap = False

    def clear(self):
        self.half = None
        self.queue.clear()
        self.gap = False

    def take(self):
        return self.queue.popleft()

    def accept(self, sample, cycle):
        if sample is None:
            return
        if sample.sof:
            if self.half is not None:
                self.misaligned = min(self.misaligned + 1, 0xFFFF)
                self.misalign_cycles.append(cycle)
            self.half = sample
            self.gap = False
            return
        if self.half is None:
            self.half = sample
            return

        # pair complete
        pair = Pair(self.half, sample)
        self.half = None
        if len(self.queue) >= 2:
            self.drops = min(self.drops + 1, 0xFFFF)
            self.drop_cycles.append(cycle)
            self.gap = True
            return
        self.queue.append(pair)


class Slot:
    __slots__ = ("index", "cycle", "own", "twin", "twin_missing", "gap", "restore", "cold", "snapshot", "step")

    def __init__(self, index, cycle, own, twin, twin_missing, gap=False):
        self.index = index
        self.cycle = cycle
        self.own = own
        self.twin = twin
        self.twin_missing = twin_missing
        self.gap = gap                  # own pair dropped since the latest sof was staged
        self.restore = False
        self.cold = False
        self.snapshot = False
        self.step = 0                   # carrier search step, in SEARCH_STEP units; 0 for none


class SlotTimer:
    """Port registers, both stagings, slot start and the command schedule."""

    def __init__(self, lanes):
        self.taps_per_lane = 24 // lanes
        self.own = Staging()
        self.twin = Staging()
        self.twin_miss_count = 0
        self.own_ports = [None] * 3     # port register and the two that follow it
        self.twin_port = None
        self.enabled = False
        self.start()

    def start(self):
        self.own.clear()
        self.twin.clear()
        self.slot_index = 0
        self.last_start = None
        self.commands = {0: "cold"}
        self.step_sizes = {}
        self.snapshot_taken = False

    def schedule(self, slot_index, command, step=0):
        self.commands[slot_index] = command
        if step:
            self.step_sizes[slot_index] = step

    def cycle(self, cycle, own_input, twin_input):
        slot = None

        # slot decision on the queue at the start of the cycle
        spacing_met = self.last_start is None or cycle - self.last_start >= self.taps_per_lane
        if self.enabled and self.own.queue and spacing_met:
            own_pair = self.own.take()
            if self.twin.queue:
                twin_pair = self.twin.take()
                missing = False
            else:
                twin_pair = ZERO_PAIR
                missing = True
                self.twin_miss_count = min(self.twin_miss_count + 1, 0xFFFF)
            slot = Slot(self.slot_index, cycle, own_pair, twin_pair, missing, self.own.gap)
            command = self.commands.pop(self.slot_index, None)
            if command == "cold":
                slot.restore = True
                slot.cold = True
            elif command == "restore":
                slot.restore = True
                slot.cold = not self.snapshot_taken
            elif command == "snapshot":
                slot.snapshot = True
                self.snapshot_taken = True
            elif command == "step":
                slot.step = self.step_sizes.pop(self.slot_index)
            elif command == "search":
                slot.restore = True
                slot.cold = not self.snapshot_taken
                slot.step = self.step_sizes.pop(self.slot_index)
            self.slot_index += 1
            self.last_start = cycle

        # staging at the end of the cycle
        if self.enabled:
            self.own.accept(self.own_ports[-1], cycle)
            self.twin.accept(self.twin_port, cycle)

        # input registers
        self.own_ports = [own_input] + self.own_ports[:-1]
        self.twin_port = twin_input
        return slot

    def idle(self):
        return not self.own.queue and all(port is None for port in self.own_ports)


# DELAY LINES

class DelayLine:
    def __init__(self, length):
        self.samples = [(0, 0)] * length

    def clear(self):
        self.samples = [(0, 0)] * len(self.samples)

    def shift(self, pair):
        newest = (pair.second.i, pair.second.q)
        older = (pair.first.i, pair.first.q)
        self.samples = [newest, older] + self.samples[:-2]


# MAC LANE

class MacLane:
    """Tap file, tap bank, step queue and sign history of one lane."""

    def __init__(self, lane, lanes, tap_bank):
        self.lane = lane
        self.taps = [lane + lanes * c for c in range(24 // lanes)]
        self.bank = tap_bank
        self.start()

    def start(self):
        self.tap_file = [None] * len(self.taps)
        self.pending = {}
        self.signs = {}

    def run_slot(self, slot, main_line, cross_line):
        if slot.restore:
            self.pending.clear()
            step = None
        else:
            step = self.pending.pop(slot.index - 3, None)

        accumulator_i = 0
        accumulator_q = 0
        signs = []
        used = []
        for c, k in enumerate(self.taps):
            if k < 16:
                sample_i, sample_q = main_line.samples[k]
            else:
                sample_i, sample_q = cross_line.samples[k - 16]

            # tap select
            if slot.restore:
                word = self.bank[(16 if slot.cold else 8) + c]
                if word is None:
                    raise ValueError(f"lane {self.lane} restores from an unwritten word")
                tap_i, tap_q = unpack_tap(word)
            else:
                word = self.tap_file[c] if self.tap_file[c] is not None else self.bank[c]
                if word is None:
                    raise ValueError(f"lane {self.lane} reads an unwritten active word")
                tap_i, tap_q = unpack_tap(word)
                if step is not None:
                    (step_i, step_q), history = step
                    p, q = history[c]
                    delta_i = step_i * p + step_q * q
                    delta_q = step_q * p - step_i * q
                    tap_i = saturate(tap_i + delta_i, 16)
                    tap_q = saturate(tap_q + delta_q, 16)

            # tap file and port A
            word = pack_tap(tap_i, tap_q)
            self.tap_file[c] = word
            if slot.snapshot:
                self.bank[8 + c] = word
            else:
                self.bank[c] = word
            used.append((tap_i, tap_q))

            # multiply-accumulate
            accumulator_i += sample_i * tap_i - sample_q * tap_q
            accumulator_q += sample_i * tap_q + sample_q * tap_i
            signs.append((sign(sample_i), sign(sample_q)))

        assert fits(accumulator_i, 33) and fits(accumulator_q, 33)
        self.signs[slot.index] = signs
        self.used = used
        return accumulator_i, accumulator_q

    def accept_step(self, slot_index, step):
        self.pending[slot_index] = (step, self.signs.pop(slot_index))


# LANE ADDER

def lane_adder(accumulators):
    total_i = sum(accumulator[0] for accumulator in accumulators)
    total_q = sum(accumulator[1] for accumulator in accumulators)
    y_i = saturate((total_i + (1 << 10)) >> 11, 18)
    y_q = saturate((total_q + (1 << 10)) >> 11, 18)
    return y_i, y_q


# ROTATOR

def rotate(y_i, y_q, cosine, sine):
    z_i = saturate((y_i * cosine - y_q * sine + (1 << 16)) >> 17, 14)
    z_q = saturate((y_i * sine + y_q * cosine + (1 << 16)) >> 17, 14)
    return z_i, z_q


# SLICER

def decide(z):
    return max(0, min(31, (z >> 8) + 16))


def slice_symbol(z_i, z_q):
    decision_i = decide(z_i)
    decision_q = decide(z_q)
    level_i = 2 * decision_i - 31
    level_q = 2 * decision_q - 31
    error_i = level_i * 128 - z_i
    error_q = level_q * 128 - z_q
    return decision_i, decision_q, level_i, level_q, error_i, error_q


# ERROR DE-ROTATION AND STEP

def lms_step(error_i, error_q, cosine, sine, mu_shift):
    rotated_i = error_i * cosine + error_q * sine
    rotated_q = error_q * cosine - error_i * sine
    assert fits(rotated_i, 32) and fits(rotated_q, 32)
    rounding = 1 << (14 + mu_shift)
    step_i = saturate((rotated_i + rounding) >> (15 + mu_shift), 16)
    step_q = saturate((rotated_q + rounding) >> (15 + mu_shift), 16)
    return step_i, step_q


# PHASE DETECTOR

def phase_error(z_i, z_q, level_i, level_q):
    value = z_q * level_i - z_i * level_q
    assert fits(value, 21)
    return value


# LOOP FILTER

class LoopFilter:
    def __init__(self):
        self.start()

    def start(self):
        self.integrator = 0
        self.output = 0
        self.held = 0

    def hold(self):
        """The integrator of a window that ends LOCKED, which restores and search steps take back."""
        self.held = self.integrator

    def restart_value(self, fll):
        """The integrator that a restore or search step starts from: with the FLL on, F holds the offset
        and the loop starts from 0; with it off, the held integrator."""
        return 0 if fll else self.held

    def update(self, error, kp_shift, ki_shift, restore, step=False, fll=0):
        if restore or step:
            self.integrator = self.restart_value(fll)
            self.output = saturate(self.integrator, 24)
        else:
            self.integrator = saturate(self.integrator + round_shift(error, ki_shift), 32)
            self.output = saturate(round_shift(error, kp_shift) + self.integrator, 24)
        return self.output


# NCO

class Nco:
    def __init__(self):
        self.start()

    def start(self):
        self.theta = 0
        self.previous_output = 0

    def rotation(self):
        return cosine_sine(self.theta)

    def correction(self, restore, step=0):
        """What this slot's advance subtracts besides F: v(m-1), or none in a restore slot, less the
        search step in a step slot."""
        return (0 if restore else self.previous_output) - SEARCH_STEP * step

    def advance(self, frequency, loop_output, restore, step=0):
        self.theta = (self.theta + frequency - self.correction(restore, step)) & 0xFFFFFF
        self.previous_output = loop_output


# FREQUENCY-LOCKED LOOP

class PilotSequence:
    def __init__(self):
        self.register = 0x1FF

    def next_bit(self):
        bit = (self.register >> 8) & 1
        feedback = bit ^ ((self.register >> 4) & 1)
        self.register = ((self.register << 1) | feedback) & 0x1FF
        return bit

    def next_pattern(self):
        b0 = self.next_bit()
        b1 = self.next_bit()
        return (-1 if b0 else 1), (-1 if b1 else 1)


def pilot_patterns(count):
    sequence = PilotSequence()
    return [sequence.next_pattern() for _ in range(count)]


def derotate(pilots, patterns):
    """q_i = p_i * conj(c_i)."""
    return [(p_i * c_i + p_q * c_q, p_q * c_i - p_i * c_q) for (p_i, p_q), (c_i, c_q) in zip(pilots, patterns)]


def correlate(pilots, previous, patterns):
    """D: the sum over the pilots of Im(q_i * conj(q'_i)), q of this superframe and q' of the one before."""
    total = 0
    for (a_i, a_q), (b_i, b_q) in zip(derotate(pilots, patterns), derotate(previous, patterns)):
        total += a_q * b_i - a_i * b_q
    assert fits(total, 42)
    return total


# The loop's correction, added back at the nominal pilot power: a pilot of 31 + 31j times c_i gives
# |q|**2 = 2 * (2 * 3968**2), and one NCO unit is 2 * pi / 2**24 rad.
CORRECTION_WEIGHT = 24
LENGTH_LIMIT = 0xFFFF                   # superframes of this many slots or more give no estimate
FLL_SETTLED = 64                        # a larger move of F at a superframe start holds off the carrier search


COHERENCE_SHIFT = 6                     # the coherence test takes z >> 6, floored


def consistent(estimate, correction):
    """An estimate D' = D + 24 * S is applied only when 2 * |D'| >= |24 * S|, S the loop's correction sum
    between the two superframes' pilots. A loop running at a false frequency turns the pilots by its own
    correction, which D then takes back, so D' is a small remainder of two large terms: the sine that D
    follows against the linear sum and the equalizer's turn while it adapts on wrong decisions. Where the
    loop carries a real offset, D' is at least half of 24 * S."""
    return 2 * abs(estimate) >= abs(correction)


def coherent(total, magnitude):
    """The pilots of a superframe are coherent when 4 * (|Re A| + |Im A|) >= 3 * M, A the sum of the
    derotated pilots r_i = (z_i >> 6) * conj(c_i) and M the sum of |Re r_i| + |Im r_i|: pilots that share
    one phase within a quadrant give A's norm equal to M, and random samples in the pilot slots about
    M / sqrt(P)."""
    return 4 * (abs(total[0]) + abs(total[1])) >= 3 * magnitude


class Fll:
    """The estimate compares each pilot with the same pilot of the superframe before: a distortion
    that the two superframes share, such as an echo of the known sequence, turns both alike."""

    test_coherence = True               # False: every superframe's pilots count as coherent, as before
    test_consistency = True             # False: an estimate is applied whatever its correction part, as before

    def __init__(self, pilot_buffers):
        self.frequency = 0
        self.buffers = pilot_buffers
        self.start()

    def start(self):
        self.in_superframe = False
        self.buffer = 1
        self.previous = None
        self.frequency_changed = False
        self.pulling_in = True              # until an estimate moves F by FLL_SETTLED or less
        self.updates = []

    def slot(self, slot, valid, z, config, correction):
        """correction: the loop's term v(m-1) that the NCO subtracts in this slot's advance, none in a
        restore slot. A search step needs no term: a superframe with a step slot is not compared."""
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
            self.consistent = False
            self.correlation = None
            self.correction_sum = 0             # C: all slots of the superframe
            self.pilot_correction = 0           # V: pilot slots 0 .. i-1
            self.pilot_weighted = 0             # W: V summed over pilots 1 .. P-1
            self.stepped = False                # a search step slot in the superframe so far
            self.gap = False
            self.coherence_sum = [0, 0]         # A: the sum of r_i over the pilots so far
            self.coherence_magnitude = 0        # M: the sum of |Re r_i| + |Im r_i|
            self.coherent = False
        if not self.in_superframe:
            return

        self.correction_sum += correction
        self.stepped = self.stepped or bool(slot.step)
        if self.position < pilot_len - 1:
            self.pilot_correction += correction
            self.pilot_weighted += self.pilot_correction
        if self.position < pilot_len:
            if valid:
                self.buffers[self.buffer][self.position] = pack_tap(z[0], z[1])
                coarse = (z[0] >> COHERENCE_SHIFT, z[1] >> COHERENCE_SHIFT)
                (q_i, q_q), = derotate([coarse], [self.patterns[self.position]])
                self.coherence_sum[0] += q_i
                self.coherence_sum[1] += q_q
                self.coherence_magnitude += abs(q_i) + abs(q_q)
            else:
                self.pilots_valid = False
            if self.position == pilot_len - 1:
                self.gap = slot.gap
                self.coherent = coherent(self.coherence_sum, self.coherence_magnitude) or not self.test_coherence
            if self.position == pilot_len - 1 and self.pilots_valid and not self.gap and self.comparable():
                previous = self.previous
                pilots = [unpack_tap(self.buffers[self.buffer][n]) for n in range(pilot_len)]
                earlier = [unpack_tap(self.buffers[previous["buffer"]][n]) for n in range(pilot_len)]
                self.correlation = correlate(pilots, earlier, self.patterns)
                self.pilot_sum = (pilot_len * previous["correction_sum"] + self.pilot_weighted
                                  - previous["pilot_weighted"])
                self.estimate = self.correlation + CORRECTION_WEIGHT * self.pilot_sum
                assert fits(self.estimate, 56)
                self.consistent = consistent(self.estimate, CORRECTION_WEIGHT * self.pilot_sum) or not self.test_consistency
                self.shift = config.fll_shift + previous["length"].bit_length()
        self.position += 1

    def comparable(self):
        """Both superframes' pilots are coherent, the superframe before gave its pilots, was as long as
        this one needs and had as many pilots, F kept its value at this superframe's start, and no search
        step fell between the two superframes' pilots: the correction sum adds a step as a linear term,
        which D only follows for small turns."""
        previous = self.previous
        return (self.coherent and previous is not None and previous["usable"] and previous["pilot_len"] == self.pilot_len
                and not self.frequency_changed and not previous["stepped"] and not self.stepped)

    def close_superframe(self, slot_index, config):
        length = slot_index - self.superframe_start
        long_enough = self.pilot_len + 48 <= length < LENGTH_LIMIT
        usable = self.pilots_valid and not self.gap and long_enough and self.coherent
        record = {"slot": slot_index, "first": False, "length": length, "estimate": self.estimate, "applied": False,
                  "correlation": self.correlation, "correction_sum": self.correction_sum,
                  "pilots_valid": self.pilots_valid, "gap": self.gap, "coherent": self.coherent,
                  "consistent": self.consistent}
        old = self.frequency
        small = self.estimate is not None and abs(round_shift(self.estimate, self.shift)) <= FLL_SETTLED
        if self.estimate is not None and (self.consistent or small) and long_enough and config.fll:
            self.frequency = saturate(self.frequency - round_shift(self.estimate, self.shift), 24)
            record["applied"] = True
        self.frequency_changed = self.frequency != old
        if record["applied"]:
            self.pulling_in = abs(self.frequency - old) > FLL_SETTLED
        record["frequency"] = self.frequency
        self.updates.append(record)
        self.previous = {"usable": usable, "pilot_len": self.pilot_len, "buffer": self.buffer, "length": length,
                         "stepped": self.stepped,
                         "correction_sum": self.correction_sum, "pilot_weighted": self.pilot_weighted}


# LOCK MONITOR

ACQUIRE = "ACQUIRE"
LOCKED = "LOCKED"
REACQUIRE = "REACQUIRE"

# CARRIER SEARCH
SEARCH_MISSES = 16                      # windows below UNLOCK in a row before the search starts
SEARCH_STEP = 1 << 16                   # phase step, 2**24 a turn: 1.406 degrees, 64 a quarter turn
SEARCH_REACH = 32                       # offsets +1, -1, +2, .. -31, +32 steps: the quarter turn
SEARCH_POSITIONS = 2 * (2 * SEARCH_REACH - 1)   # each offset, then back to the search's start


def search_offset(position):
    """The phase offset, in steps from where the search started, that search position 1 .. 126 holds:
    the odd positions go out to +1, -1, +2, -2, .. -31, +32 and every even one returns to the start."""
    if position % 2 == 0:
        return 0
    k = (position - 1) // 2
    size = k // 2 + 1
    return size if k % 2 == 0 else -size


class LockMonitor:
    search = True                       # the carrier search of the specification; False for the form before it
    miss_hold = True                    # the hold after a settled miss; False for the form before it
    count_while_pulling_in = True       # misses count while the FLL pulls in; False: they clear, as before
    hold_while_pulling_in = True        # the 16th miss in a row and later ones are held while the FLL pulls in;
                                        # False: only misses after the FLL has settled, as before

    def __init__(self):
        self.lock_loss_count = 0
        self.start()

    def start(self):
        self.state = ACQUIRE
        self.window_ended = False
        self.misses = 0
        self.searching = False
        self.position = 0
        self.step_size = 0
        self.missed = False                 # the last window ended below UNLOCK with CARRIER on
        self.held_miss = False              # and holds the LMS step and restarts the loop (FLL on)
        self.fll = 0
        self.restart_window()

    def restart_window(self):
        self.window_count = 0
        self.good_count = 0

    def holds_adaptation(self):
        """The LMS step is zero while the search runs and, with the FLL on, after a held miss: a miss at whose
        end the FLL had settled, or the 16th miss in a row or a later one while the FLL pulls in. Taps
        adapting on wrong decisions would turn the pilots from one superframe to the next, which the FLL
        takes for a frequency."""
        return self.searching or (bool(self.fll) and self.held_miss)

    def end_search(self):
        self.misses = 0
        self.searching = False
        self.position = 0

    def symbol(self, magnitude, config, pulling_in=False):
        """One valid symbol; at a window end, the command for slot m + 4 or None. A search command leaves
        its step, in SEARCH_STEP units, in step_size. pulling_in: the FLL moved F by more than FLL_SETTLED
        at the latest superframe start; a miss then counts, up to SEARCH_MISSES - 1, but starts no search,
        since the search would stop the FLL's estimates."""
        self.window_ended = False
        self.window_count += 1
        if magnitude < config.lock_threshold:
            self.good_count += 1
        if self.window_count < (1 << config.lock_window):
            return None

        # window end
        good = self.good_count
        self.restart_window()
        self.window_ended = True
        self.fll = config.fll
        gained = self.state != LOCKED and good >= config.lock_level
        self.missed = bool(config.carrier) and good < config.unlock_level and not gained
        # self.misses still counts the misses before this window
        many = self.misses == SEARCH_MISSES - 1 and self.hold_while_pulling_in
        self.held_miss = self.missed and (not pulling_in or many) and self.miss_hold
        if self.state in (ACQUIRE, REACQUIRE):
            if good >= config.lock_level:
                self.state = LOCKED
                self.end_search()
                return "snapshot"
            # carrier search: a window below UNLOCK is a miss; SEARCH_MISSES misses in a row start the
            # search, which restores the taps and moves the phase after every further miss through the
            # search positions, and ends at a window that is not a miss or after the last position
            if good >= config.unlock_level or not config.carrier or not self.search:
                self.end_search()
                return None
            if pulling_in and config.fll and not self.searching:
                self.misses = min(self.misses + 1, SEARCH_MISSES - 1) if self.count_while_pulling_in else 0
                return None
            if self.searching:
                if self.position == SEARCH_POSITIONS:
                    self.end_search()
                    return None
                self.position += 1
                self.step_size = search_offset(self.position) - search_offset(self.position - 1)
                return "step"
            self.misses += 1
            if self.misses == SEARCH_MISSES:
                self.searching = True
                self.position = 1
                self.step_size = search_offset(1)
                return "search"
            return None
        if good < config.unlock_level:
            self.state = REACQUIRE
            self.lock_loss_count = min(self.lock_loss_count + 1, 0xFFFF)
            return "restore"
        return None


# BLOCK

class SymbolRecord:
    __slots__ = ("slot", "cycle", "z", "decision", "magnitude", "own_tag", "state")

    def __init__(self, slot, cycle, z, decision, magnitude, own_tag, state):
        self.slot = slot
        self.cycle = cycle
        self.z = z
        self.decision = decision
        self.magnitude = magnitude
        self.own_tag = own_tag
        self.state = state

    def word(self):
        return (((self.z[0] & 0x3FFF) << 24) | ((self.z[1] & 0x3FFF) << 10)
                | (self.decision[0] << 5) | self.decision[1])


class FyneEq:
    def __init__(self, lanes, writes):
        assert lanes in (3, 4)
        self.lanes = lanes
        self.registers = RegisterFile(lanes)
        for offset, value in writes:
            self.registers.write(offset, value)
        self.config = self.registers.committed
        assert 2 <= self.config.pilot_len <= 256
        assert 4 <= self.config.lock_window <= 10

        self.timer = SlotTimer(lanes)
        self.main_line = DelayLine(16)
        self.cross_line = DelayLine(8)
        self.mac_lanes = [MacLane(lane, lanes, self.registers.tap_banks[lane]) for lane in range(lanes)]
        self.loop_filter = LoopFilter()
        self.nco = Nco()
        self.fll = Fll(self.registers.pilot_buffers)
        self.lock_monitor = LockMonitor()
        self.symbols = []
        self.slots = []
        self.thetas = []
        self.commands = []
        self.snapshot_count = 0
        self.cycle_count = 0
        if self.config.enable:
            self.enable_rising()

    def enable_rising(self):
        self.timer.enabled = True
        self.timer.start()
        self.main_line.clear()
        self.cross_line.clear()
        for mac_lane in self.mac_lanes:
            mac_lane.start()
        self.loop_filter.start()
        self.nco.start()
        self.fll.start()
        self.lock_monitor.start()

    def run(self, cycles, drain=True):
        """cycles: list of (own Sample or None, twin Sample or None), one per mclk cycle."""
        for own_input, twin_input in cycles:
            self.cycle(own_input, twin_input)
        if drain:
            while not self.timer.idle():
                self.cycle(None, None)
        return self.symbols

    def cycle(self, own_input, twin_input):
        slot = self.timer.cycle(self.cycle_count, own_input, twin_input)
        self.cycle_count += 1
        if slot is not None:
            self.run_slot(slot)

    def run_slot(self, slot):
        config = self.config
        restore = slot.restore
        self.slots.append(slot)
        if slot.snapshot:
            self.snapshot_count = min(self.snapshot_count + 1, 0xFFFF)
        if restore:
            self.lock_monitor.restart_window()

        # delay lines and lanes
        self.main_line.shift(slot.own)
        self.cross_line.shift(slot.twin)
        accumulators = [mac_lane.run_slot(slot, self.main_line, self.cross_line) for mac_lane in self.mac_lanes]
        y_i, y_q = lane_adder(accumulators)

        # rotator
        self.thetas.append(self.nco.theta)
        cosine, sine = self.nco.rotation()
        z = rotate(y_i, y_q, cosine, sine)

        # FLL, whose frequency word a superframe start moves before the lock monitor counts this slot
        valid = not restore
        self.fll.slot(slot, valid, z, config, self.nco.correction(restore))

        # slicer, error, phase detector
        step = (0, 0)
        error = 0
        command = None
        window_locked = False
        if valid:
            decision_i, decision_q, level_i, level_q, error_i, error_q = slice_symbol(*z)
            if config.adapt and not self.lock_monitor.holds_adaptation():
                step = lms_step(error_i, error_q, cosine, sine, config.mu_shift)
            if config.carrier and not self.lock_monitor.searching:
                error = phase_error(z[0], z[1], level_i, level_q)
            magnitude = max(abs(error_i), abs(error_q))
            self.symbols.append(SymbolRecord(slot.index, slot.cycle, z, (decision_i, decision_q), magnitude,
                                             slot.own.first.tag, self.lock_monitor.state))
            command = self.lock_monitor.symbol(magnitude, config, self.fll.pulling_in)
            window_locked = self.lock_monitor.window_ended and self.lock_monitor.state == LOCKED
            if slot.step:
                self.lock_monitor.restart_window()
        for mac_lane in self.mac_lanes:
            mac_lane.accept_step(slot.index, step)
        self.last_step = step

        # carrier loop; with the FLL on, the last slot of a window that loses the lock, or of a held miss,
        # restarts it too
        lost = bool(config.fll) and (command == "restore" or (self.lock_monitor.window_ended
                                                              and self.lock_monitor.held_miss))
        loop_output = self.loop_filter.update(error, config.kp_shift, config.ki_shift, restore or lost, slot.step,
                                              config.fll)
        if window_locked:
            self.loop_filter.hold()
        self.nco.advance(self.fll.frequency, loop_output, restore, slot.step)

        # lock command for slot m + 4
        if command is not None:
            acted = bool(config.reacq) or command in ("step", "search")
            step_size = self.lock_monitor.step_size if command in ("step", "search") else 0
            self.commands.append({"slot": slot.index, "command": command, "acts_at": slot.index + 4,
                                  "acted": acted, "state": self.lock_monitor.state, "step": step_size})
            if acted:
                self.timer.schedule(slot.index + 4, command, step_size)

    def counters(self):
        return {
            "DROP_COUNT": self.timer.own.drops,
            "MISALIGN_COUNT": self.timer.own.misaligned,
            "TWIN_MISS_COUNT": self.timer.twin_miss_count,
            "TWIN_DROP_COUNT": self.timer.twin.drops,
            "LOCK_LOSS_COUNT": self.lock_monitor.lock_loss_count,
            "SNAPSHOT_COUNT": self.snapshot_count,
            "SYMBOL_COUNT": len(self.symbols),
            "FREQ": self.fll.frequency,
        }

    def taps(self):
        values = [None] * 24
        for mac_lane in self.mac_lanes:
            for c, k in enumerate(mac_lane.taps):
                values[k] = unpack_tap(mac_lane.tap_file[c])
        return values
