"""Acquisition times of the carrier search from static phases, for the release history's open item on
the search's bound: EQ_CFG = ENABLE | CARRIER (ADAPT, FLL and REACQ 0), KP_SHIFT 4, KI_SHIFT 10, the lock
settings at reset, a single cursor of 22,795 on tap 1, noise of one sample unit per axis, no pilots and
no offset. For each phase it prints the symbol from which every block of 250 decisions has under 2%
wrong (at the best quarter turn), from the model at three lanes.

With --whole it runs the whole receiver as it is run (ADAPT, CARRIER, FLL and REACQ on, pilots in
superframes of 400 pairs) from the same phases on data sequences 1 to 8, with no offset and with 1e-4
rad per symbol, at three and four lanes, in the model and in the form before the mends of the whole
receiver, and counts the runs right later than the model check's acquisition bound (9,724 + 1,000).

    python3 runs/acquisition_times.py
    python3 runs/acquisition_times.py --whole
"""
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import carrier_cases, stimulus
from model.fyne_eq_model import FyneEq

PHASES = [-43.5 + 8 * step for step in range(12)]
SYMBOLS = 12000


def acquired_from(phase, lanes=3, seed=11):
    settings = carrier_cases.CarrierSettings(seed=seed, symbols=SYMBOLS, phase_deg=phase,
                                             noise=carrier_cases.NOISE_UNIT)
    eq_cfg = stimulus.eq_cfg(enable=1, adapt=0, carrier=1, fll=0, reacq=0, mu_shift=8)
    registers = carrier_cases.carrier_registers(eq_cfg, kp_shift=4, ki_shift=10)
    data, _, _, model = carrier_cases.run(settings, lanes, registers, FyneEq)
    return carrier_cases.settled_from(carrier_cases.decision_errors(model, data), block=250, limit=0.02)


BOUND = 9724 + 1000
WHOLE_SYMBOLS = 20000


def whole(arguments):
    before, phase, seed, frequency, lanes = arguments
    settings, registers = carrier_cases.whole_receiver_setup(phase, WHOLE_SYMBOLS, seed)
    settings.frequency = frequency
    variant = carrier_cases.before_whole_receiver_mend() if before else FyneEq
    data, _, _, model = carrier_cases.run(settings, lanes, registers, variant)
    return carrier_cases.settled_from(carrier_cases.decision_errors(model, data), block=250, limit=0.02)


def main_whole():
    jobs = [(before, phase, seed, frequency, lanes) for before in (False, True) for frequency in (0.0, 1e-4)
            for lanes in (3, 4) for phase in PHASES for seed in range(1, 9)]
    with concurrent.futures.ProcessPoolExecutor(4) as pool:
        outcomes = list(pool.map(whole, jobs))
    for before in (False, True):
        for frequency in (0.0, 1e-4):
            for lanes in (3, 4):
                runs = [settled for job, settled in zip(jobs, outcomes) if job[0] == before and job[3] == frequency
                        and job[4] == lanes]
                late = sum(settled is None or settled > BOUND for settled in runs)
                latest = max(WHOLE_SYMBOLS if settled is None else settled for settled in runs)
                print(f"{'before the mends' if before else 'model'}, offset {frequency:g}, {lanes} lanes: "
                      f"{late} of {len(runs)} later than {BOUND}, latest {latest}")
    return 0


def main():
    if "--whole" in sys.argv[1:]:
        return main_whole()
    worst = 0
    for phase in PHASES:
        settled = acquired_from(phase)
        print(f"{phase:+6.1f} degrees: right from symbol {settled}")
        worst = max(worst, settled if settled is not None else SYMBOLS)
    print(f"latest: {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
