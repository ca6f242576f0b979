"""The whole receiver at faster loop and FLL gains, for the run record of a loop at a false lock while the
FLL pulls in: ADAPT, CARRIER, FLL and REACQ on, MU_SHIFT 8, superframes of 400 pairs whose first 64 carry
pilots, the lock settings at reset, a single cursor of 22,795 on tap 1, noise of one sample unit per axis,
no offset, static phases of -40, -30, +30 and +40 degrees, 20,000 symbols, at three lanes. For each set of
gains it runs the model and the form before the mends of a loop at a false lock on data sequences 1 to 8,
and prints how many runs are right only later than the acquisition bound with the FLL's wait
(9,724 + 180 + 1,000 symbols; blocks of 250 decisions under 2% wrong, at the best quarter turn), how many
are never right, the latest symbol from which one is right, and the largest |F| of any run (no offset is
present, so F should stay near 0).

    python3 runs/fast_fll_gains.py            # KP_SHIFT 4, KI_SHIFT 10 at FLL_SHIFT 10 to 14
    python3 runs/fast_fll_gains.py --fast     # KP_SHIFT 2, KI_SHIFT 8, FLL_SHIFT 10
"""
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import carrier_cases, stimulus
from model.fyne_eq_model import FyneEq

PHASES = (-40, -30, 30, 40)
SEEDS = range(1, 9)
SYMBOLS = 20000
BOUND = 9724 + 180 + 1000
JOBS = int(os.environ.get("MODEL_JOBS", "4"))


def outcome(arguments):
    before, phase, seed, kp_shift, ki_shift, fll_shift = arguments
    settings, _ = carrier_cases.whole_receiver_setup(phase, SYMBOLS, seed)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=1, carrier=1, fll=1, reacq=1, mu_shift=8)
    registers = carrier_cases.carrier_registers(eq_cfg, kp_shift=kp_shift, ki_shift=ki_shift, fll_shift=fll_shift)
    variant = carrier_cases.before_false_lock_mend() if before else FyneEq
    data, _, _, model = carrier_cases.run(settings, 3, registers, variant)
    settled = carrier_cases.settled_from(carrier_cases.decision_errors(model, data), block=250, limit=0.02)
    largest = max(abs(update["frequency"]) for update in model.fll.updates if not update["first"])
    return settled, largest


def main():
    gains = [(2, 8, 10)] if "--fast" in sys.argv else [(4, 10, shift) for shift in range(10, 15)]
    jobs = [(before, phase, seed) + gain for gain in gains for before in (False, True) for phase in PHASES
            for seed in SEEDS]
    with concurrent.futures.ProcessPoolExecutor(max(1, JOBS)) as pool:
        outcomes = list(pool.map(outcome, jobs))
    for gain in gains:
        for before in (False, True):
            runs = [result for job, result in zip(jobs, outcomes) if job[0] == before and job[3:] == gain]
            late = sum(settled is None or settled > BOUND for settled, _ in runs)
            never = sum(settled is None for settled, _ in runs)
            latest = max((settled for settled, _ in runs if settled is not None), default=None)
            largest = max(largest for _, largest in runs)
            form = "before the mends" if before else "model"
            print(f"KP_SHIFT {gain[0]}, KI_SHIFT {gain[1]}, FLL_SHIFT {gain[2]}, {form}: {late} of {len(runs)} "
                  f"later than {BOUND} ({never} never right), latest {latest}, largest |F| {largest}")


if __name__ == "__main__":
    main()
