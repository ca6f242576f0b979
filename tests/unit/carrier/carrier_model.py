import math


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# carrier search
SEARCH_MISSES = 16
SEARCH_STEP = 1 << 16
SEARCH_POSITIONS = 126


def search_offset(position):
    """Offset in steps from where the search started: +1, -1, +2, .. +32 at odd positions, 0 at even ones."""
    if position % 2 == 0:
        return 0
    k = (position - 1) // 2
    return (k // 2 + 1) * (1 if k % 2 == 0 else -1)


def search_move(position):
    """Step of the move from position to position + 1."""
    return search_offset(position + 1) - search_offset(position)


# FLL
CORRECTION_WEIGHT = 24
LENGTH_LIMIT = 0xFFFF
FLL_SETTLED = 64

SINE_TABLE = [round(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024)) for k in range(256)]


def rotation(theta):
    p = theta >> 14
    h = p >> 8
    k = p & 255
    a = SINE_TABLE[k]
    b = SINE_TABLE[255 - k]
    if h == 0:
        return b, a
    if h == 1:
        return -a, b
    if h == 2:
        return -b, -a
    return a, -b


def decision(z):
    return max(0, min(31, (z >> 8) + 16))


def level(d):
    return 2 * d - 31


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def pilot_codes(count):
    register = 0x1FF
    codes = []
    for _ in range(count):
        bits = []
        for _ in range(2):
            bits.append((register >> 8) & 1)
            feedback = ((register >> 8) ^ (register >> 4)) & 1
            register = ((register << 1) | feedback) & 0x1FF
        codes.append((-1 if bits[0] else 1, -1 if bits[1] else 1))
    return codes


class Config:
    def __init__(self, **fields):
        self.adapt = 1
        self.carrier = 1
        self.fll = 1
        self.reacq = 1
        self.mu_shift = 4
        self.kp_shift = 6
        self.ki_shift = 12
        self.fll_shift = 8
        self.pilot_len = 64
        self.lock_threshold = 32
        self.lock_window = 6
        self.lock_level = 56
        self.unlock_level = 32
        self.reacq_switch = 0
        self.restart_slot = 0
        self.pilot_switch = 0
        self.pilot_len_next = 64
        for name, value in fields.items():
            setattr(self, name, value)


class CarrierModel:
    def __init__(self, config, freq=0):
        self.config = config
        self.freq = freq
        self.theta = 0
        self.integrator = 0
        self.correction = 0
        self.held = 0
        self.slot = 0
        self.restore_slots = {0}
        self.cold_slots = {0}
        self.snapshot_slots = set()
        self.step_slots = {}            # slot -> step size
        # superframe
        self.sof_seen = False
        self.frame_count = 0
        self.frame_pilot_len = 0
        self.fill_buffer = 0
        self.pilot_fault = False
        self.estimate = None
        self.consistent = False
        self.shift = 0
        self.correction_sum = 0
        self.pilot_correction = 0
        self.pilot_weighted = 0
        self.frame_correction = 0
        self.previous = None
        self.frequency_changed = False
        self.stepped = False
        self.pulling_in = True
        self.buffers = [dict(), dict()]
        # lock monitor
        self.locked = False
        self.reacquiring = False
        self.snapshot_taken = False
        self.misses = 0
        self.searching = False
        self.miss_hold = False
        self.search_position = 0
        self.position = 0
        self.good = 0
        self.lock_loss_count = 0
        self.snapshot_count = 0
        self.symbol_count = 0
        # records
        self.symbols = []
        self.steps = []
        self.commands = []
        self.rotations = []
        self.freqs = []
        self.frames = []
        self.pilot_writes = []
        self.events = []
        self.holds = []
        self.search_ends = []           # slots whose window end ended a search
        self.coverage = dict(integral_shift_15=0, integral_rounded=0, proportional_rounded=0, fll_rounded=0,
                             fll_corrected=0, search_steps=0, search_passed=0, restart_held=0, fll_stepped=0,
                             fll_formed=0, fll_applied=0, fll_previous_spoiled=0, fll_pilots_changed=0,
                             fll_frequency_changed=0, fll_step_between=0,
                             search_starts=0, search_cold=0, search_negative=0, search_rounds=0,
                             search_last_position=0, adapt_held=0, search_pull_in=0, loss_restart=0,
                             miss_held=0, miss_restart=0, fll_incoherent=0, pull_in_saturated=0,
                             pull_in_held=0, fll_rejected=0, fll_inconsistent_small=0)

    def restart(self):
        """ENABLE rising: loops, lock monitor and superframe state clear; F and the counters stay."""
        self.theta = 0
        self.integrator = 0
        self.correction = 0
        self.held = 0
        self.slot = 0
        self.restore_slots = {0}
        self.cold_slots = {0}
        self.snapshot_slots = set()
        self.step_slots = {}
        self.sof_seen = False
        self.frame_count = 0
        self.pilot_fault = False
        self.estimate = None
        self.consistent = False
        self.correction_sum = 0
        self.pilot_correction = 0
        self.pilot_weighted = 0
        self.previous = None
        self.frequency_changed = False
        self.stepped = False
        self.pulling_in = True
        self.locked = False
        self.reacquiring = False
        self.snapshot_taken = False
        self.misses = 0
        self.searching = False
        self.miss_hold = False
        self.search_position = 0
        self.position = 0
        self.good = 0

    def held_adaptation(self):
        """The search, and with the FLL on a held miss (a miss at whose window end the FLL had settled, or
        the 16th miss in a row or a later one while it pulls in), hold the LMS step from the next slot; the
        detector is held by the search alone."""
        return self.searching or self.miss_hold

    def correlate(self, buffer, earlier, count):
        """D: Im(q_i * conj(q'_i)) summed over the pilots, q' from the superframe before."""
        codes = pilot_codes(count)
        total = 0
        for i in range(count):
            q = []
            for word in (self.buffers[buffer][i], self.buffers[earlier][i]):
                p_r = wrap(word >> 16, 14)
                p_q = wrap(word & 0xFFFF, 14)
                c_r, c_q = codes[i]
                q.append((p_r * c_r + p_q * c_q, p_q * c_r - p_r * c_q))
            total += q[0][1] * q[1][0] - q[0][0] * q[1][1]
        return total

    def comparable(self):
        """Counts why a superframe whose own pilots are whole is not compared, if it is not."""
        previous = self.previous
        if previous is None:
            return False
        if not previous['usable']:
            self.coverage['fll_previous_spoiled'] += 1
            return False
        if previous['pilot_len'] != self.frame_pilot_len:
            self.coverage['fll_pilots_changed'] += 1
            return False
        if self.frequency_changed:
            self.coverage['fll_frequency_changed'] += 1
            return False
        if previous['stepped'] or self.stepped:
            self.coverage['fll_step_between'] += 1
            return False
        return True

    def run_slot(self, y_i, y_q, sof, gap=False):
        config = self.config
        self.index = getattr(self, 'index', -1) + 1
        if config.restart_slot and self.index == config.restart_slot:
            self.restart()
        if config.pilot_switch and self.index == config.pilot_switch:
            config.pilot_len = config.pilot_len_next
        m = self.slot
        restore = m in self.restore_slots
        step = m in self.step_slots
        step_size = self.step_slots.get(m, 0)
        valid = not restore

        # FLL frequency word at a superframe start; the closing superframe becomes the previous one
        if sof:
            if self.sof_seen:
                length = self.frame_count
                long_enough = self.frame_pilot_len + 48 <= length < LENGTH_LIMIT
                # an estimate is formed whatever this superframe's coherence, and applied only if coherent,
                # and consistent or moving F by FLL_SETTLED or less
                small = self.estimate is not None and abs(rnd(self.estimate, self.shift)) <= FLL_SETTLED
                applied = (self.estimate is not None and long_enough and bool(config.fll) and self.coherent
                           and (self.consistent or small))
                if self.estimate is not None and long_enough and bool(config.fll) and self.coherent:
                    self.coverage['fll_rejected'] += not self.consistent and not small
                    self.coverage['fll_inconsistent_small'] += not self.consistent and small
                old = self.freq
                if applied:
                    self.freq = sat(self.freq - rnd(self.estimate, self.shift), 24)
                    self.coverage['fll_applied'] += 1
                    self.coverage['fll_rounded'] += rnd(self.estimate, self.shift) != (self.estimate >> self.shift)
                    self.coverage['fll_corrected'] += self.frame_correction != 0
                self.frequency_changed = self.freq != old
                if applied:
                    self.pulling_in = abs(self.freq - old) > FLL_SETTLED
                self.frames.append((m, applied, self.estimate, long_enough))
                self.previous = dict(usable=not self.pilot_fault and long_enough and self.coherent,
                                     pilot_len=self.frame_pilot_len,
                                     length=length, correction=self.correction_sum, weighted=self.pilot_weighted,
                                     stepped=self.stepped)
            self.estimate = None
            self.consistent = False
            self.coherence = [0, 0, 0]
            self.coherent = False
            self.correction_sum = 0
            self.pilot_correction = 0
            self.pilot_weighted = 0
            self.fill_buffer = 0 if not self.sof_seen else 1 - self.fill_buffer
            self.sof_seen = True
            self.frame_count = 0
            self.frame_pilot_len = max(2, min(config.pilot_len, 256))
            self.pilot_fault = False
            self.stepped = False
        self.freqs.append(self.freq)

        # rotation
        cos, sin = rotation(self.theta)
        self.rotations.append((self.theta, cos, sin))
        z_i = sat((y_i * cos - y_q * sin + (1 << 16)) >> 17, 14)
        z_q = sat((y_i * sin + y_q * cos + (1 << 16)) >> 17, 14)
        step_correction = (0 if restore else self.correction) - SEARCH_STEP * step_size
        self.theta = (self.theta + self.freq - step_correction) % (1 << 24)
        loop_correction = 0 if restore else self.correction

        # loop correction: C over every slot, V over pilot slots 0 .. i-1, W of V over pilots 1 .. P-1
        if self.sof_seen:
            self.stepped = self.stepped or step
            self.correction_sum += loop_correction
            if self.frame_count < self.frame_pilot_len - 1:
                self.pilot_correction += loop_correction
                self.pilot_weighted += self.pilot_correction
                self.coverage['fll_stepped'] += step

        # pilot capture
        if self.sof_seen:
            index = self.frame_count
            if index < self.frame_pilot_len:
                if restore:
                    self.pilot_fault = True
                else:
                    self.buffers[self.fill_buffer][index] = ((z_i & 0xFFFF) << 16) | (z_q & 0xFFFF)
                    self.pilot_writes.append((self.index, self.fill_buffer, index,
                                              self.buffers[self.fill_buffer][index]))
                    # coherence: r = (z >> 6) * conj(c), summed, and |Re r| + |Im r| summed
                    c_r, c_q = pilot_codes(index + 1)[index]
                    p_r, p_q = z_i >> 6, z_q >> 6
                    r_r, r_q = p_r * c_r + p_q * c_q, p_q * c_r - p_r * c_q
                    self.coherence[0] += r_r
                    self.coherence[1] += r_q
                    self.coherence[2] += abs(r_r) + abs(r_q)
                if index == self.frame_pilot_len - 1:
                    if gap:
                        self.pilot_fault = True
                    self.coherent = 4 * (abs(self.coherence[0]) + abs(self.coherence[1])) >= 3 * self.coherence[2]
                    self.coverage['fll_incoherent'] += not self.coherent
                    if not self.pilot_fault and self.comparable():
                        previous = self.previous
                        self.frame_correction = (self.frame_pilot_len * previous['correction']
                                                 + self.pilot_weighted - previous['weighted'])
                        self.estimate = wrap(self.correlate(self.fill_buffer, 1 - self.fill_buffer,
                                                            self.frame_pilot_len)
                                             + CORRECTION_WEIGHT * self.frame_correction, 56)
                        # consistent: 2 * |D'| >= |24 * (P * C' + W - W')|
                        self.consistent = (2 * abs(self.estimate)
                                           >= abs(wrap(CORRECTION_WEIGHT * self.frame_correction, 56)))
                        self.shift = config.fll_shift + previous['length'].bit_length()
                        self.coverage['fll_formed'] += 1
            self.frame_count = min(self.frame_count + 1, LENGTH_LIMIT)

        # slicer and error
        d_i = decision(z_i)
        d_q = decision(z_q)
        e_i = level(d_i) * 128 - z_i
        e_q = level(d_q) * 128 - z_q
        if valid:
            self.symbols.append((z_i, z_q, d_i, d_q))

        # phase detector, held by the search, and loop filter
        pe = z_q * level(d_i) - z_i * level(d_q) if (valid and config.carrier and not self.searching) else 0
        if restore or step:
            self.integrator = 0 if config.fll else self.held
            self.correction = sat(self.integrator, 24)
            self.coverage['restart_held'] += self.integrator != 0
        else:
            self.integrator = sat(self.integrator + rnd(pe, config.ki_shift), 32)
            self.correction = sat(rnd(pe, config.kp_shift) + self.integrator, 24)
            self.coverage['integral_shift_15'] += bool(pe) and config.ki_shift == 15
            self.coverage['integral_rounded'] += rnd(pe, config.ki_shift) != pe >> config.ki_shift
            self.coverage['proportional_rounded'] += rnd(pe, config.kp_shift) != pe >> config.kp_shift

        # step, held by the search and by a settled miss
        held = self.held_adaptation()
        self.coverage['adapt_held'] += valid and config.adapt and self.searching
        self.coverage['miss_held'] += valid and config.adapt and self.miss_hold and not self.searching
        if valid and config.adapt and not held:
            g_i = e_i * cos + e_q * sin
            g_q = e_q * cos - e_i * sin
            shift = config.mu_shift
            u_i = sat((g_i + (1 << (14 + shift))) >> (15 + shift), 16)
            u_q = sat((g_q + (1 << (14 + shift))) >> (15 + shift), 16)
        else:
            u_i = 0
            u_q = 0
        self.steps.append((m % 8, u_i & 0xFFFF, u_q & 0xFFFF))

        # lock monitor
        if m in self.snapshot_slots:
            self.snapshot_count = min(self.snapshot_count + 1, 0xFFFF)
            self.events.append((self.index, 'snapshot'))
        if restore:
            self.position = 0
            self.good = 0
        elif step:
            # a step slot restarts the window and is not counted in it
            self.symbol_count += 1
            self.position = 0
            self.good = 0
        elif valid:
            self.symbol_count += 1
            magnitude = max(abs(e_i), abs(e_q))
            if magnitude < config.lock_threshold:
                self.good += 1
            self.position += 1
            if self.position == 1 << max(4, min(config.lock_window, 10)):
                command = None
                gained = not self.locked and self.good >= config.lock_level
                # a held miss: the FLL settled, or the 16th miss in a row or a later one while it pulls in
                held_miss = (bool(config.fll) and bool(config.carrier) and self.good < config.unlock_level
                             and not gained and (not self.pulling_in or self.misses == SEARCH_MISSES - 1))
                self.coverage['pull_in_held'] += held_miss and self.pulling_in
                self.miss_hold = held_miss
                if not self.locked:
                    if self.good >= config.lock_level:
                        self.locked = True
                        self.reacquiring = False
                        command = 'snapshot'
                        self.misses = 0
                        self.searching = False
                        self.search_position = 0
                    elif self.good < config.unlock_level and config.carrier:
                        if self.searching and self.search_position == SEARCH_POSITIONS:
                            self.coverage['search_rounds'] += 1
                            self.search_ends.append(m)
                            self.misses = 0
                            self.searching = False
                            self.search_position = 0
                        elif self.searching:
                            size = search_move(self.search_position)
                            self.search_position += 1
                            self.step_slots[m + 4] = size
                            self.commands.append((m % 8, 'step', False, m, size))
                            self.coverage['search_steps'] += 1
                            self.coverage['search_negative'] += size < 0
                            self.coverage['search_last_position'] = max(self.coverage['search_last_position'],
                                                                        self.search_position)
                        elif config.fll and self.pulling_in:
                            # the miss counts, up to 15, but starts no search
                            self.coverage['pull_in_saturated'] += self.misses == SEARCH_MISSES - 1
                            self.misses = min(self.misses + 1, SEARCH_MISSES - 1)
                            self.coverage['search_pull_in'] += 1
                        else:
                            self.misses += 1
                            if self.misses == SEARCH_MISSES:
                                # a restore and a step at once, whatever REACQ
                                cold = not self.snapshot_taken
                                self.searching = True
                                self.search_position = 1
                                self.restore_slots.add(m + 4)
                                if cold:
                                    self.cold_slots.add(m + 4)
                                self.step_slots[m + 4] = search_move(0)
                                self.commands.append((m % 8, 'search', cold, m, search_move(0)))
                                self.coverage['search_steps'] += 1
                                self.coverage['search_starts'] += 1
                                self.coverage['search_cold'] += cold
                    else:
                        self.coverage['search_passed'] += self.searching
                        if self.searching:
                            self.search_ends.append(m)
                        self.misses = 0
                        self.searching = False
                        self.search_position = 0
                else:
                    if self.good < config.unlock_level:
                        self.locked = False
                        self.reacquiring = True
                        self.lock_loss_count = min(self.lock_loss_count + 1, 0xFFFF)
                        self.events.append((self.index, 'loss'))
                        command = 'restore'
                        if config.fll:
                            # the loop restarts from 0 in this slot, whatever REACQ
                            self.integrator = 0
                            self.correction = 0
                            self.coverage['loss_restart'] += 1
                if held_miss:
                    # a held miss restarts the loop too
                    self.coverage['miss_restart'] += self.integrator != 0 or self.correction != 0
                    self.integrator = 0
                    self.correction = 0
                reacq = config.reacq
                if config.reacq_switch and self.index >= config.reacq_switch:
                    reacq = 1 - reacq
                if self.locked:
                    self.held = self.integrator
                    self.holds.append(self.held)
                if command and reacq:
                    cold = command == 'restore' and not self.snapshot_taken
                    self.commands.append((m % 8, command, cold, m, 0))
                    if command == 'snapshot':
                        self.snapshot_taken = True
                        self.snapshot_slots.add(m + 4)
                    else:
                        self.restore_slots.add(m + 4)
                        if cold:
                            self.cold_slots.add(m + 4)
                self.position = 0
                self.good = 0

        self.slot += 1
        return restore


def make_stimulus(count, seed, frequency=2.0e-5, phase=0.005, noise=20.0, frame_lengths=(), pilot_len=64,
                  jumps=(), gap_rate=0.0, extra_starts=(), pilot_level=21, bursts=()):
    """Filter outputs of `count` slots: QAM symbols at 512 per level unit, pilots at the start of superframes;
    bursts: (first slot, slot count) ranges of random samples, pilot slots included."""
    import random

    generator = random.Random(seed)
    starts = []
    position = generator.randrange(3, 20)
    index = 0
    while position < count:
        starts.append(position)
        position += frame_lengths[index % len(frame_lengths)] if frame_lengths else 10 ** 9
        index += 1
    starts = sorted(set(starts) | set(extra_starts))
    codes = pilot_codes(256)
    pilot_len = max(2, min(pilot_len, 256))
    slots = []
    frame_start = None
    jump = 0.0
    for n in range(count):
        if n in starts:
            frame_start = n
        if n in jumps:
            jump += jumps[n]
        sof = n in starts
        pilot_index = None if frame_start is None else n - frame_start
        if pilot_index is not None and pilot_index < pilot_len:
            c_r, c_q = codes[pilot_index]
            symbol = complex(pilot_level * c_r, pilot_level * c_q)
        else:
            symbol = complex(generator.randrange(-31, 32, 2), generator.randrange(-31, 32, 2))
        angle = phase + 2 * math.pi * frequency * n + jump
        value = symbol * 512 * complex(math.cos(angle), math.sin(angle))
        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        if any(first <= n < first + length for first, length in bursts):
            value = complex(generator.randrange(-16000, 16001), generator.randrange(-16000, 16001))
        y_i = sat(int(round(value.real)), 18)
        y_q = sat(int(round(value.imag)), 18)
        # own staging dropped a pair since the latest sof
        gap = generator.random() < gap_rate
        slots.append((y_i, y_q, sof, gap))
    return slots
