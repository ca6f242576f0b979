import argparse
import sys
import tempfile
from pathlib import Path

import numpy as np

from model import make_cases, stimulus
from model.channel import generate, least_squares_taps
from model.fyne_eq_model import EQ_CFG, TAP_WINDOW, FyneEq, pack_tap, saturate

LANES = 4
PATTERNS = ((6, 6, 7), (6, 6, 10))     # own pair spacings in cycles, repeating
SAMPLE_GAP = 3                          # cycles from a pair's first sample to its second
SPACING_CASE = "late_slot"
WINDOW_CASE = "late_slot_window"
SPACING_PAIRS = 330                     # pairs of each pattern in the spacing case

# The window phases restart the datapath, so each is a short stream of its own. Pair 0 is the cold
# restore slot, and every third pair follows a long gap, so slot 30 starts late.
PHASE_PAIRS = 48
LATE_SLOT = 30
WINDOW_WORD = 0
ISSUE_OFFSETS = range(-12, 2)           # issue cycle of the window write, from the late slot's start
CANDIDATES = (-1, 0, 1, 2)              # first slot that reads the written word, from the late slot
WINDOW_STEP = (-5000, 4000)             # written word against the cold-start tap, per half
PHASE_WORDS = 24


# STIMULUS

def pattern_times(pattern, pairs):
    """Own sample times, each pair's samples SAMPLE_GAP apart and the pairs spaced by the pattern."""
    first = [stimulus.LEAD_CYCLES]
    for pair in range(1, pairs):
        first.append(first[-1] + pattern[(pair - 1) % len(pattern)])
    times = []
    for time in first:
        times += [time, time + SAMPLE_GAP]
    return np.array(times)


def settings(seed, symbols):
    return make_cases.channel(seed=seed, symbols=symbols, superframe=200, pilot_len=32, first_symbol=0,
                              frequency=5e-5)


def stream(data, own_times):
    return stimulus.cycle_stream(data, own_times, own_times + make_cases.TWIN_DELAY)


# MODEL WITH WINDOW WRITES

class WindowedFyneEq(FyneEq):
    """The block with window writes to active tap words, each in effect from a given slot on.

    A write that lands after slot f - 1 has read the word and before slot f reads it is used by slot f
    and the slots after it, and slot f - 1 keeps its own value.
    """

    def __init__(self, lanes, writes, window_writes):
        super().__init__(lanes, writes)
        self.window_writes = window_writes

    def run_slot(self, slot):
        for lane, word, value in self.window_writes.get(slot.index, ()):
            self.registers.tap_banks[lane][word] = value
            self.mac_lanes[lane].tap_file[word] = None
        super().run_slot(slot)


def active_taps(model):
    """Active words 0 to TAPS_PER_LANE - 1 of every bank, lane by lane."""
    taps_per_lane = 24 // model.lanes
    words = []
    for lane, bank in enumerate(model.registers.tap_banks):
        for word in range(taps_per_lane):
            assert bank[word] == model.mac_lanes[lane].tap_file[word], "bank and tap file differ at the end"
            words.append(bank[word])
    return words


# SPACING CASE
# One stream for the testbench's case runs: the first half with pairs 6, 6, 7 cycles apart, the
# second with 6, 6, 10, adaptation and both loops on.

def spacing_case():
    channel = settings(seed=71, symbols=2 * SPACING_PAIRS)
    shadow = make_cases.registers(32)
    description = ("Own pairs 6, 6, 7 cycles apart for the first 330 pairs and 6, 6, 10 for the rest, so "
                   "every third slot starts one or four cycles late, with adaptation, carrier loop, FLL and "
                   "reacquisition on, from least-squares cold-start taps. Four lanes only.")
    return make_cases.Case(SPACING_CASE, channel, shadow, least_squares_taps(channel, make_cases.TWIN_LAG),
                           description)


def write_spacing_case(root):
    case = spacing_case()
    data = generate(case.channel)
    first = pattern_times(PATTERNS[0], SPACING_PAIRS)
    second = pattern_times(PATTERNS[1], SPACING_PAIRS) + first[-2] + PATTERNS[0][-1] - stimulus.LEAD_CYCLES
    cycles, words = stream(data, np.concatenate([first, second]))
    writes = stimulus.config_writes(LANES, case.cold_taps, case.registers)
    model = FyneEq(LANES, writes)
    model.run(cycles, drain=False)
    assert model.timer.idle(), "stimulus ends with a staged pair"
    assert model.timer.own.drops == 0 and model.timer.twin_miss_count == 0
    check_slot_spacing(model, PATTERNS, SPACING_PAIRS)

    folder = root / case.name / f"l{LANES}"
    folder.mkdir(parents=True, exist_ok=True)
    make_cases.write_hex_pairs(folder / "config.hex", writes)
    make_cases.write_stim(folder / "stim.hex", words)
    make_cases.write_hex(folder / "expect.hex", [record.word() for record in model.symbols], 10)
    make_cases.write_hex_pairs(folder / "final.hex", make_cases.final_words(model))
    text = make_cases.events_text(case, LANES, data, words, model)
    text = text.replace("model/make_cases.py", "model/late_slot.py")
    (folder / "events.txt").write_text(text)
    return [folder / name for name in ("config.hex", "stim.hex", "expect.hex", "final.hex", "events.txt")]


def check_slot_spacing(model, patterns, pairs_per_pattern):
    """Slots follow the pairs, so their starts repeat each pattern."""
    starts = [slot.cycle for slot in model.slots]
    for index, pattern in enumerate(patterns):
        first = index * pairs_per_pattern
        for slot in range(first + 1, first + pairs_per_pattern):
            assert starts[slot] - starts[slot - 1] == pattern[(slot - first - 1) % 3], f"slot {slot} spacing"


# WINDOW PHASES
# Each phase runs one pattern from ENABLE rising, and one window write to active word 0 of one lane
# is issued at a given cycle near the late slot. The bench cannot see where in the modem domain the
# write lands, so each phase carries the model's result for every slot that may first use the word,
# and the bench must find exactly one of them. Candidate +1 means that the write landed inside the
# late slot, after its read of the word. Candidate 0 means that it landed between the reads of the
# slot before and of the late slot, which takes in the long gap.

def window_registers():
    shadow = make_cases.registers(32)
    shadow[EQ_CFG] = stimulus.eq_cfg(fll=0, reacq=0, mu_shift=5)
    return shadow


def window_phases():
    cold_taps = least_squares_taps(settings(seed=71, symbols=PHASE_PAIRS), make_cases.TWIN_LAG)
    writes = stimulus.config_writes(LANES, cold_taps, window_registers())
    phases = []
    for pattern in PATTERNS:
        for offset in ISSUE_OFFSETS:
            number = len(phases)
            lane = number % LANES
            data = generate(settings(seed=200 + number, symbols=PHASE_PAIRS))
            cycles, words = stream(data, pattern_times(pattern, PHASE_PAIRS))
            cold_i, cold_q = cold_taps[lane + LANES * WINDOW_WORD]
            value = pack_tap(saturate(cold_i + WINDOW_STEP[0], 16), saturate(cold_q + WINDOW_STEP[1], 16))
            candidates = []
            for shift in CANDIDATES:
                first_use = LATE_SLOT + shift
                model = WindowedFyneEq(LANES, writes, {first_use: [(lane, WINDOW_WORD, value)]})
                model.run(cycles, drain=False)
                assert model.timer.idle() and model.timer.own.drops == 0
                candidates.append((first_use, model))
            check_slot_spacing(candidates[0][1], [pattern], PHASE_PAIRS)
            late_start = candidates[0][1].slots[LATE_SLOT].cycle
            assert late_start - candidates[0][1].slots[LATE_SLOT - 1].cycle == pattern[-1]
            phases.append(dict(pattern=pattern, offset=offset, lane=lane, value=value, words=words,
                               issue=late_start + offset, candidates=candidates))
    return writes, phases


def read_cycle(model, slot, word):
    """Cycle in which port B takes the word's address for the slot: the slot starts one cycle after
    the model's start decision."""
    return model.slots[slot].cycle + 1 + word


def write_window_case(root):
    writes, phases = window_phases()
    folder = root / WINDOW_CASE / f"l{LANES}"
    folder.mkdir(parents=True, exist_ok=True)
    records = []
    stim_words = []
    expect_words = []
    tap_words = []
    lines = ["# Generated by model/late_slot.py; edit that script and regenerate, never this file.",
             f"case {WINDOW_CASE}, LANES = {LANES}",
             "Window writes to active word 0 of one lane issued around a slot that starts late, one per "
             "phase, with adaptation and the carrier loop on.",
             "",
             "phase pattern   lane issue  late slot starts  candidate: first slot, its read of word 0, "
             "symbols that differ from candidate +1"]
    for number, phase in enumerate(phases):
        reference = phase["candidates"][0][1]
        symbols = len(reference.symbols)
        record = [len(stim_words), len(phase["words"]), phase["issue"],
                  TAP_WINDOW + 0x400 * phase["lane"] + 4 * WINDOW_WORD, phase["value"], LATE_SLOT, symbols,
                  len(expect_words), len(tap_words), len(phase["candidates"])]
        first_uses = []
        reads = []
        reads_before = []
        during = [model for first_use, model in phase["candidates"] if first_use == LATE_SLOT + 1][0]
        notes = []
        for first_use, model in phase["candidates"]:
            assert len(model.symbols) == symbols
            expect_words += [symbol.word() for symbol in model.symbols]
            tap_words += active_taps(model)
            first_uses.append(first_use)
            reads.append(read_cycle(model, first_use, WINDOW_WORD))
            reads_before.append(read_cycle(model, first_use - 1, WINDOW_WORD))
            differ = sum(a.word() != b.word() for a, b in zip(model.symbols, during.symbols))
            notes.append(f"{first_use} at {reads[-1]}, {differ}")
        record += first_uses + reads + reads_before + [phase["pattern"][-1], WINDOW_WORD]
        assert len(record) == PHASE_WORDS
        records += record
        stim_words += phase["words"]
        lines.append(f"{number:5d} 6, 6, {phase['pattern'][-1]:<2d} {phase['lane']:4d} {phase['issue']:5d}  "
                     f"{reference.slots[LATE_SLOT].cycle:16d}  " + "; ".join(notes))
    distinct = all(len({tuple(symbol.word() for symbol in model.symbols) for _, model in phase["candidates"]})
                   == len(CANDIDATES) for phase in phases)
    assert distinct, "two candidates of a phase give the same symbols"

    make_cases.write_hex_pairs(folder / "config.hex", writes)
    make_cases.write_hex(folder / "phases.hex", records, 8)
    make_cases.write_hex(folder / "stim.hex", stim_words, 13)
    make_cases.write_hex(folder / "expect.hex", expect_words, 10)
    make_cases.write_hex(folder / "taps.hex", tap_words, 8)
    lines += ["", f"{len(phases)} phases, {len(stim_words)} cycles, {len(expect_words)} candidate symbols"]
    (folder / "events.txt").write_text("\n".join(lines) + "\n")
    return [folder / name for name in ("config.hex", "phases.hex", "stim.hex", "expect.hex", "taps.hex",
                                       "events.txt")]


# MAIN

def write_all(root):
    return write_spacing_case(root) + write_window_case(root)


def check_current():
    with tempfile.TemporaryDirectory() as folder:
        fresh = write_all(Path(folder))
        stale = []
        for path in fresh:
            stored = make_cases.CASE_ROOT / path.relative_to(folder)
            if not stored.exists() or stored.read_bytes() != path.read_bytes():
                stale.append(str(stored.relative_to(make_cases.ROOT)))
    for name in stale:
        print(f"FAIL {name} differs from the model")
    print(f"late slot cases: {len(fresh) - len(stale)} passed, {len(stale)} failed")
    return 1 if stale else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the stored case files with the model")
    arguments = parser.parse_args()
    if arguments.check:
        return check_current()
    for path in write_all(make_cases.CASE_ROOT):
        print(path.relative_to(make_cases.ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
