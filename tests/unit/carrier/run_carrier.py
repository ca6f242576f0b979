import argparse
import os
import shlex
import shutil
import random
import subprocess
import sys

from carrier_model import (SEARCH_MISSES, SEARCH_POSITIONS, SEARCH_STEP, CarrierModel, Config, make_stimulus, rotation,
                           sat, decision, level, rnd, search_move)

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
SRAM = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')

SOURCES = [
    'rtl/eq_clock_gate.sv', 'tests/models/sg13g2_slgcp_1.sv',
    'rtl/eq_nco.sv', 'rtl/eq_rotator.sv', 'rtl/eq_slicer.sv', 'rtl/eq_error.sv', 'rtl/eq_phase_detector.sv',
    'rtl/eq_loop_filter.sv', 'rtl/eq_lock_monitor.sv', 'rtl/eq_pilot_buffer.sv', 'rtl/eq_fll.sv',
]
TESTBENCHES = {
    'tb_carrier': ['tests/unit/carrier/carrier_harness.sv', 'tests/unit/carrier/tb_carrier.sv'],
    'tb_units': ['tests/unit/carrier/tb_units.sv'],
}
MACROS = ['RM_IHPSG13_1P_256x32_c2_bm_bist.v', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v']

# window answer bound in cycles from the request: the correlation (P + 8), a pilot write and the answer pipeline
WINDOW_WAIT_MARGIN = 6


def spacing(kind, generator):
    if kind == 'tight6':
        return lambda: 6
    if kind == 'tight8':
        return lambda: 8
    return lambda: 6 + (generator.randrange(0, 4) if generator.random() < 0.8 else generator.randrange(4, 60))


# loop settings that lock within a few hundred slots on the generated channel
LOCKING = dict(kp_shift=1, ki_shift=6, fll_shift=10)

# What a case in which the lock monitor moves must reach of the carrier loop's rules (model counts), beside
# the rounding that every case with the carrier loop on must show.
REACQUIRING = ('fll_rounded', 'fll_corrected', 'loss_restart')

# model counts of the carrier search and the held integrator, given in every summary
SEARCH_COUNTS = ('search_starts', 'search_steps', 'search_negative', 'search_last_position', 'search_passed',
                 'search_rounds', 'adapt_held', 'restart_held', 'fll_stepped')

# FLL estimates that are formed and applied, and those that the comparison with the superframe before
# discards: that superframe spoiled, its pilot count other, or F moved at this superframe's start
FLL_APPLIED = ('fll_formed', 'fll_applied')
FLL_DISCARDS = ('fll_previous_spoiled', 'fll_pilots_changed', 'fll_frequency_changed', 'fll_step_between')


CASES = {
    'lanes4_fll': dict(slots=2400, gap='tight6', frames=(200,), config=dict(LOCKING), freq=3.0e-5, window=1,
                       covers=FLL_APPLIED + ('fll_frequency_changed',)),
    'lanes4_defaults': dict(slots=1600, gap='tight6', frames=(200,), config=dict(), freq=2.0e-5, window=1),
    'lanes3_fll': dict(slots=2400, gap='tight8', frames=(180,), config=dict(LOCKING), freq=-3.0e-5, window=1),
    'gaps': dict(slots=3000, gap='random', frames=(150, 90, 210, 210, 40), config=dict(LOCKING, mu_shift=2),
                 freq=2.0e-5, jumps={900: 0.07}, window=1, covers=REACQUIRING),
    'reacquire': dict(slots=4800, gap='tight6', frames=(220,), config=dict(LOCKING, kp_shift=2, ki_shift=8,
                      lock_window=5, lock_level=28, unlock_level=20), freq=2.0e-5,
                      jumps={700: 0.06, 1400: -0.08}, window=1, covers=REACQUIRING),
    'reacquire_lanes3': dict(slots=2000, gap='tight8', frames=(150,), config=dict(LOCKING, kp_shift=2,
                             ki_shift=8, lock_window=4, lock_level=14, unlock_level=12), freq=2.0e-5,
                             jumps={500: 0.07, 1100: -0.06}, window=1, covers=REACQUIRING),
    'reacquire_cold': dict(slots=2000, gap='random', frames=(220,), config=dict(LOCKING, reacq=0, reacq_switch=400,
                           kp_shift=2, ki_shift=8, lock_window=5, lock_level=28, unlock_level=20), freq=2.0e-5,
                           jumps={700: 0.06, 1400: -0.08}, window=1),
    'restart': dict(slots=2400, gap='tight6', frames=(200,), config=dict(LOCKING, kp_shift=2, ki_shift=8,
                    lock_window=5, lock_level=28, unlock_level=20, restart_slot=1330), freq=2.0e-5,
                    jumps={700: 0.06}, window=1),
    'restart_at_sof': dict(slots=1500, gap='tight6', frames=(200,), config=dict(LOCKING, restart_slot=1370),
                           extra_starts=(1370,), freq=2.0e-5, window=1),
    'reacquire_off': dict(slots=1800, gap='random', frames=(220,), config=dict(LOCKING, reacq=0, lock_window=4,
                          lock_level=12, unlock_level=10), freq=2.0e-5, jumps={600: 0.08, 1200: 0.09}, window=0),
    'short_pilots': dict(slots=2000, gap='tight6', frames=(60, 300, 111, 112, 113), config=dict(LOCKING, pilot_len=64),
                         freq=2.0e-5, window=1),
    'staging_gaps': dict(slots=2000, gap='random', frames=(120, 150), config=dict(LOCKING, pilot_len=20),
                         freq=2.0e-5, gap_rate=0.15, window=1, covers=FLL_APPLIED + ('fll_previous_spoiled',)),
    'clamped': dict(slots=1500, gap='tight6', frames=(90,), config=dict(LOCKING, pilot_len=1, lock_window=2,
                    lock_level=14, unlock_level=8), freq=2.0e-5, window=1, sparse_pilots=True),
    'clamped_high': dict(slots=1500, gap='tight6', frames=(320,), config=dict(LOCKING, pilot_len=400,
                         lock_window=13, lock_level=900, unlock_level=700), freq=2.0e-5, window=0),
    'long_pilots': dict(slots=2400, gap='tight6', frames=(330, 320, 303, 330), config=dict(LOCKING, pilot_len=256,
                        fll_shift=12), freq=2.0e-5, window=1, covers=FLL_APPLIED),
    'loops_off': dict(slots=1200, gap='random', frames=(150,), config=dict(adapt=0, carrier=0, fll=0,
                      mu_shift=0), freq=2.0e-5, window=1),
    'shifts': dict(slots=1500, gap='tight6', frames=(130,), config=dict(mu_shift=15, kp_shift=0, ki_shift=0,
                   fll_shift=0, pilot_len=2, lock_window=10), freq=3.0e-4, phase=0.4, window=0),
    'saturate': dict(slots=1200, gap='tight8', frames=(100,), config=dict(kp_shift=2, ki_shift=3), freq=1.0e-3,
                     phase=1.0, noise=6000.0, window=0, gain=6),
    # The noise gives the detector output both signs, so the integral term rounds even where the outer-ring
    # detector of A1 leaves a steady phase lag.
    'slow_integrator': dict(slots=1500, gap='tight6', frames=(200,), config=dict(kp_shift=2, ki_shift=15,
                            fll_shift=10), freq=2.0e-5, noise=60.0, window=1,
                            covers=('integral_shift_15', 'fll_rounded')),
    # A full window of 32 is reached only close to the channel phase, and this phase keeps every search step
    # out of that range, so a window at UNLOCK ends the search without a lock.
    'search': dict(slots=2400, gap='tight6', frames=(200,), config=dict(LOCKING, kp_shift=6, ki_shift=14, fll=0,
                   lock_window=5, lock_level=32, unlock_level=8), freq=0.0, phase=-0.308, window=1,
                   covers=('search_starts', 'search_steps', 'search_negative', 'search_passed', 'adapt_held'),
                   hold_edges=True),
    # No window of 16 reaches UNLOCK 17, so the search runs through all 126 positions, ends, and starts
    # again 16 misses later, with REACQ 0 and at the slowest slot rate.
    'search_round': dict(slots=3500, gap='tight8', frames=(200,), config=dict(LOCKING, fll=0, reacq=0, lock_window=4,
                         lock_level=17, unlock_level=17), freq=1.0e-5, window=1, sparse_pilots=True,
                         covers=('search_rounds', 'search_negative', 'adapt_held'), hold_edges=True),
    # A jump of 0.3 rad is beyond what the loop pulls in, so the search steps from the held integrator.
    'search_held': dict(slots=2400, gap='tight6', frames=(220,), config=dict(LOCKING, fll=0, kp_shift=2, ki_shift=8,
                        lock_window=5, lock_level=28, unlock_level=20), freq=1.0e-5, jumps={700: -0.3},
                        window=1, covers=('search_steps', 'restart_held')),
    'restore_held': dict(slots=2400, gap='tight6', frames=(220,), config=dict(LOCKING, fll=0, kp_shift=2, ki_shift=8,
                         lock_window=5, lock_level=28, unlock_level=20), freq=5.0e-5, jumps={700: 0.06, 1400: -0.08},
                         window=1, covers=('restart_held',)),
    'fll_with_loop': dict(slots=6000, gap='tight6', frames=(400,), config=dict(kp_shift=4, ki_shift=10, fll_shift=11,
                          lock_window=5, lock_level=24, unlock_level=16), freq=2.0e-4, phase=0.3, pilot_level=31,
                          window=1, covers=('fll_rounded', 'fll_corrected', 'search_pull_in'), settles=0.1),
    # With the FLL on and no offset F settles at its first estimate, and a static phase of 0.7 rad keeps the
    # windows below UNLOCK: the misses saturate while the FLL pulls in, then each miss holds the LMS step and
    # restarts the loop until the search starts.
    'settled_miss': dict(slots=3000, gap='tight6', frames=(200,), config=dict(kp_shift=4, ki_shift=10, fll_shift=12,
                         lock_window=4, lock_level=14, unlock_level=10), freq=0.0, phase=0.7, window=0,
                         covers=('pull_in_saturated', 'miss_held', 'miss_restart', 'search_starts')),
    # The loop at a false lock while the FLL pulls in: at KP_SHIFT 2, KI_SHIFT 8 and FLL_SHIFT 10, with pilots at
    # the nominal level and no offset, a static phase of 0.7 rad keeps the windows below UNLOCK. The 16th miss
    # and later ones hold the LMS step and restart the loop while the FLL pulls in, an inconsistent estimate
    # that would move F by more than 64 is not applied, and a small one is.
    'false_lock': dict(slots=3000, gap='tight6', frames=(200,), config=dict(kp_shift=2, ki_shift=8, fll_shift=10,
                       lock_window=4, lock_level=14, unlock_level=10), freq=0.0, phase=0.7, pilot_level=31, window=0,
                       covers=('pull_in_held', 'fll_rejected', 'fll_inconsistent_small', 'search_starts')),
    # Random samples over two superframes' pilots: those pilots fail the coherence test and give no estimate.
    'noise_pilots': dict(slots=2400, gap='tight6', frames=(200,), config=dict(LOCKING), freq=3.0e-5,
                         bursts=((1000, 80), (1400, 80)), window=1, covers=FLL_APPLIED + ('fll_incoherent',)),
    # PILOT_LEN moves from 64 to 40 mid-run; window traffic stays off, since its writes above the pilots
    # would land on pilots of the longer superframes.
    'pilot_change': dict(slots=2400, gap='tight6', frames=(200,), config=dict(LOCKING, pilot_switch=1100,
                         pilot_len_next=40), freq=3.0e-5, window=0, covers=FLL_APPLIED + ('fll_pilots_changed',)),
}

# BAD CASES
# Each takes one rule of the carrier loop back to its earlier form in a copy of the sources, with the
# bench wiring that the earlier form needs. The bench must fail on each.
HARNESS = 'tests/unit/carrier/carrier_harness.sv'
BAD_CASES = {
    'integral_floor': ('the integral term is pe >>> KI_SHIFT, floored', [
        ('rtl/eq_loop_filter.sv', "assign integral_term = integral_half[21:1] + 21'(integral_half[0]);",
         "assign integral_term = integral_half[21:1];"),
    ]),
    'proportional_floor': ('the proportional term is pe >>> KP_SHIFT, floored', [
        ('rtl/eq_loop_filter.sv', "assign proportional_term = proportional_half[21:1] + 21'(proportional_half[0]);",
         "assign proportional_term = proportional_half[21:1];"),
    ]),
    'fll_no_correction': ('the FLL takes D alone, without the loop correction sums', [
        ('rtl/eq_fll.sv', "      accumulator <= 56'(weighted_scaled) - 56'(previous_weighted_scaled);",
         "      accumulator <= 56'sd0;"),
        ('rtl/eq_fll.sv', " + 47'(product_low) + 47'(previous_correction_scaled);", " + 47'(product_low);"),
    ]),
    'fll_floor': ('the FLL subtracts D\' >>> (FLL_SHIFT + L), floored', [
        ('rtl/eq_fll.sv', "28'(signed'(freq)) - 28'(estimate_term) - 28'(estimate_round);",
         "28'(signed'(freq)) - 28'(estimate_term);"),
    ]),
    'fll_lag_one': ('D sums Im(q_i * conj(q_(i-1))) over consecutive pilots of one superframe', [
        ('rtl/eq_fll.sv', "previous_i <= earlier_code_next[31:16];", "previous_i <= code_i;"),
        ('rtl/eq_fll.sv', "previous_q <= earlier_code_next[15:0];", "previous_q <= code_q;"),
    ]),
    'fll_pilot_correction': ('C sums the correction over pilot slots 0 to P-2 only', [
        ('rtl/eq_fll.sv', "    end else if (sum_staged) begin\n      {correction_carry, correction_low} <=",
         "    end else if (sum_staged && step_staged) begin\n      {correction_carry, correction_low} <="),
    ]),
    'fll_after_frequency_change': ('a superframe whose start moved F is still compared', [
        ('rtl/eq_fll.sv', "\n                          & ~frame_stepped & (freq_next == freq);", " & ~frame_stepped;"),
    ]),
    'search_during_pull_in': ('misses count while the FLL pulls in', [
        ('rtl/eq_lock_monitor.sv', "search_miss & ~searching & cfg_fll & fll_pulling_in;", "1'b0;"),
    ]),
    'loss_keeps_integrator': ('a loss of lock with the FLL on leaves the integrator as it is', [
        ('rtl/eq_loop_filter.sv', "if (pe_restore || pe_step || restart_integrator) begin", "if (pe_restore || pe_step) begin"),
    ]),
    'fll_across_step': ('a superframe with a search step slot before its last pilot is still compared', [
        ('rtl/eq_fll.sv', " & ~frame_stepped & (freq_next == freq);", " & (freq_next == freq);"),
        ('rtl/eq_fll.sv', " & frame_comparable & ~frame_stepped & ~y_step;", " & frame_comparable;"),
    ]),
    'fll_shift_without_length': ('the estimate is shifted by FLL_SHIFT alone, without the bit length L', [
        ('rtl/eq_fll.sv', "estimate_shift <= 5'(cfg_fll_shift) + previous_length_bits;",
         "estimate_shift <= 5'(cfg_fll_shift);"),
    ]),
    'search_never_starts': ('the carrier search counts misses but never starts', [
        ('rtl/eq_lock_monitor.sv', "assign search_start = search_miss & ~searching & ~search_pull_in & (misses == 4'(SEARCH_MISSES - 1));",
         "assign search_start = 1'b0;"),
    ]),
    'search_one_way': ('every search command steps the phase by +1, without the return to the start', [
        ('rtl/eq_lock_monitor.sv', "      search_step <= move_step;", "      search_step <= 7'sd1;"),
    ]),
    'search_without_restore': ('the search start is a step slot alone, without the restore', [
        ('rtl/eq_lock_monitor.sv', "cmd_restore <= (cfg_reacq & lock_lost) | search_start;",
         "cmd_restore <= cfg_reacq & lock_lost;"),
    ]),
    'search_needs_reacq': ('the search commands act only with REACQ set', [
        ('rtl/eq_lock_monitor.sv', "cmd_valid <= (cfg_reacq & (lock_gained | lock_lost)) | search_start | search_move;",
         "cmd_valid <= cfg_reacq & (lock_gained | lock_lost | search_start | search_move);"),
    ]),
    'search_without_round_end': ('a miss at the last search position does not end the search', [
        ('rtl/eq_lock_monitor.sv',
         "assign search_round_end = search_miss & searching & (search_position == SEARCH_POSITIONS);",
         "assign search_round_end = 1'b0;"),
    ]),
    'lms_not_held': ('the LMS step runs while the search holds the detector', [
        ('rtl/eq_error.sv', "assign step_load = product_valid & product_symbol & cfg_adapt & ~product_held;",
         "assign step_load = product_valid & product_symbol & cfg_adapt;"),
    ]),
    'search_without_carrier': ('misses count with the carrier loop off', [
        ('rtl/eq_lock_monitor.sv', "window_below_unlock & cfg_carrier;", "window_below_unlock;"),
    ]),
    'step_slot_counted': ('a step slot does not restart the lock window', [
        ('rtl/eq_lock_monitor.sv', "end else if (datapath_start | err_restore | err_step) begin",
         "end else if (datapath_start | err_restore) begin"),
    ]),
    'error_step_dropped': ('the error unit does not pass the step flag on', [
        ('rtl/eq_error.sv', "err_step <= error_valid & error_symbol & error_step;", "err_step <= 1'b0;"),
    ]),
    'detector_not_held': ('the phase detector runs while the search steps', [
        ('rtl/eq_phase_detector.sv', "decision_valid & cfg_carrier & ~searching", "decision_valid & cfg_carrier"),
    ]),
    'pull_in_clears_misses': ('a miss while the FLL pulls in clears the misses, as before', [
        ('rtl/eq_lock_monitor.sv', "end else if (search_clear || search_round_end) begin\n      misses <= 4'd0;",
         "end else if (search_clear || search_round_end || search_pull_in) begin\n      misses <= 4'd0;"),
    ]),
    'no_miss_hold': ('a miss while the FLL has settled does not hold the LMS step', [
        ('rtl/eq_lock_monitor.sv', "      miss_hold_next = held_miss;", "      miss_hold_next = 1'b0;"),
    ]),
    'no_miss_restart': ('a miss while the FLL has settled does not restart the loop', [
        ('rtl/eq_lock_monitor.sv', "assign restart_integrator = (lock_lost & cfg_fll) | held_miss;",
         "assign restart_integrator = lock_lost & cfg_fll;"),
    ]),
    'miss_hold_every_cycle': ('miss_hold takes its next value in every cycle but the window end (sign-off mutant)', [
        ('rtl/eq_lock_monitor.sv', "    end else if (window_end) begin\n      miss_hold_next = held_miss;",
         "    end else if (!window_end) begin\n      miss_hold_next = held_miss;"),
    ]),
    'pilot_fault_only_at_start': ('only pilot 0 can spoil the pilots, later restore and gap slots do not (sign-off mutant)', [
        ('rtl/eq_fll.sv', "      if ((slot_pilot && y_restore) || (slot_last_pilot && y_gap)) begin\n        pilot_fault <= 1'b1;",
         "      if ((slot_pilot && y_restore) || (slot_last_pilot && y_gap)) begin\n        pilot_fault <= 1'b0;"),
    ]),
    'fll_untested_pilots': ('the FLL applies estimates from pilots that fail the coherence test', [
        ('rtl/eq_fll.sv', "assign estimate_ready = estimate_done & frame_long_enough & frame_coherent\n",
         "assign estimate_ready = estimate_done & frame_long_enough\n"),
        ('rtl/eq_fll.sv', "frame_long_enough & frame_coherent\n", "frame_long_enough\n"),
    ]),
    'pull_in_not_held': ('only a miss after the FLL has settled holds the LMS step and restarts the loop, as before', [
        ('rtl/eq_lock_monitor.sv', "assign held_miss = window_missed & cfg_fll & (~fll_pulling_in | misses_full);",
         "assign held_miss = window_missed & cfg_fll & ~fll_pulling_in;"),
    ]),
    'fll_inconsistent_applied': ('the FLL applies estimates whatever their consistency, as before', [
        ('rtl/eq_fll.sv', "\n                          & (estimate_consistent | estimate_small);", ";"),
        ('rtl/eq_fll.sv', "|-> estimate_consistent || estimate_small);", "|-> 1'b1);"),
    ]),
    'fll_small_rejected': ('an inconsistent estimate is not applied even when it moves F by 64 or less', [
        ('rtl/eq_fll.sv', "& (estimate_consistent | estimate_small);", "& estimate_consistent;"),
    ]),
    'restart_from_zero': ('restores and steps restart the loop from 0 with the FLL off', [
        ('rtl/eq_loop_filter.sv', "assign restart = cfg_fll ? 32'sd0 : held;", "assign restart = 32'sd0;"),
    ]),
    'held_every_slot': ('the held integrator follows every slot, not only windows that end LOCKED', [
        ('rtl/eq_loop_filter.sv', "end else if (pe_valid && hold_integrator) begin", "end else if (pe_valid) begin"),
    ]),
    'nco_no_step': ('the NCO ignores the step slot', [
        ('rtl/eq_nco.sv', "assign slot_correction = (y_restore ? 24'd0 : loop_v) - (y_step ? search_offset : 24'd0);",
         "assign slot_correction = y_restore ? 24'd0 : loop_v;"),
    ]),
}


def build(template, work, top, rtl, bench=ROOT):
    """Verilator builds a binary; a template (with {list} and {top}) names another simulator's command."""
    sources = [os.path.join(rtl if name.startswith('rtl/') else ROOT, name) for name in SOURCES]
    sources += [os.path.join(bench, name) for name in TESTBENCHES[top]]
    sources += [os.path.join(SRAM, name) for name in MACROS]
    if not template:
        folder = os.path.join(work, 'obj_' + top)
        command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal', '-Wno-lint',
                   '-Wno-style', '-DFUNCTIONAL', '--top-module', top, '-Mdir', folder, '-o', top] + sources
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return [os.path.join(folder, top)]
    listing = os.path.join(work, top + '.f')
    with open(listing, 'w') as handle:
        handle.write('+define+FUNCTIONAL\n')
        for name in sources:
            handle.write(name + '\n')
    return shlex.split(template.format(list=listing, top=top))


def simulate(runner, plusargs):
    result = subprocess.run(runner + plusargs, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 or 'FAIL' in result.stdout or 'Assertion failed' in output or 'ERROR' in output:
        return ['simulator: exit %d\n%s' % (result.returncode, output[-2000:])]
    return []


def write_case(name, case, folder, seed):
    generator = random.Random(seed)
    config = Config(**case['config'])
    slots = make_stimulus(case['slots'], seed, frequency=case['freq'], phase=case.get('phase', 0.005),
                          noise=case.get('noise', 20.0),
                          frame_lengths=case['frames'], pilot_len=config.pilot_len, jumps=case.get('jumps', {}),
                          gap_rate=case.get('gap_rate', 0.0), extra_starts=case.get('extra_starts', ()),
                          pilot_level=case.get('pilot_level', 21), bursts=case.get('bursts', ()))
    if 'gain' in case:
        slots = [(max(-(1 << 17), min((1 << 17) - 1, y_i * case['gain'])),
                  max(-(1 << 17), min((1 << 17) - 1, y_q * case['gain'])), sof, gap) for y_i, y_q, sof, gap in slots]
    gap = spacing(case['gap'], generator)
    words = [len(slots)]
    for y_i, y_q, sof, slot_gap in slots:
        words.append((int(slot_gap) << 45) | (gap() << 37) | (int(sof) << 36) | ((y_i & 0x3FFFF) << 18)
                     | (y_q & 0x3FFFF))
    with open(os.path.join(folder, 'stim.hex'), 'w') as handle:
        handle.write('\n'.join('%012x' % word for word in words) + '\n')
    fields = [config.adapt, config.carrier, config.fll, config.reacq, config.mu_shift, config.kp_shift,
              config.ki_shift, config.fll_shift, config.pilot_len, config.lock_threshold, config.lock_window,
              config.lock_level, config.unlock_level, case['window'], config.reacq_switch, config.restart_slot,
              config.pilot_switch, config.pilot_len_next]
    with open(os.path.join(folder, 'config.hex'), 'w') as handle:
        handle.write('\n'.join('%08x' % value for value in fields) + '\n')
    model = CarrierModel(config)
    for y_i, y_q, sof, slot_gap in slots:
        model.run_slot(y_i, y_q, sof, slot_gap)
    return model


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check(model, log_path, case):
    errors = []
    records = {key: [] for key in 'YSTCWDFLKEBHX'}
    with open(log_path) as handle:
        for line in handle:
            parts = line.split()
            # unwritten buffer words read as unknown in a four-state simulation
            records[parts[0]].append([None if 'x' in value else int(value) for value in parts[1:]])

    # rotation of every slot, which holds the loop timing
    if len(records['Y']) != len(model.rotations):
        errors.append('slots: %d logged, %d expected' % (len(records['Y']), len(model.rotations)))
    for slot, (logged, expected) in enumerate(zip(records['Y'], model.rotations)):
        cycle, tag, theta, cos, sin, freq = logged
        if (theta, cos, sin) != expected or freq != signed(model.freqs[slot], 24):
            errors.append('slot %d: theta %d cos %d sin %d F %d, model %s F %d'
                          % (slot, theta, cos, sin, freq, expected, model.freqs[slot]))
            break

    # symbols
    symbols = [tuple(record[1:]) for record in records['S']]
    if len(symbols) != len(model.symbols):
        errors.append('symbols: %d logged, %d expected' % (len(symbols), len(model.symbols)))
    for index, (logged, expected) in enumerate(zip(symbols, model.symbols)):
        if logged != expected:
            errors.append('symbol %d: %s, model %s' % (index, logged, expected))
            break

    # steps, one per slot, five cycles after the filter output
    steps = [tuple(record[1:]) for record in records['T']]
    if len(steps) != len(model.steps):
        errors.append('steps: %d logged, %d expected' % (len(steps), len(model.steps)))
    for index, (logged, expected) in enumerate(zip(steps, model.steps)):
        if logged != expected:
            errors.append('step %d: %s, model %s' % (index, logged, expected))
            break
    for index, (step, slot) in enumerate(zip(records['T'], records['Y'])):
        if step[0] - slot[0] != 5:
            errors.append('step %d: %d cycles after its filter output' % (index, step[0] - slot[0]))
            break

    # LMS hold at its edges: the window end that starts a search adapts and the slot after it does not,
    # the window end that ends a search is held and the slot after it adapts again
    starts = [command[3] for command in model.commands if command[1] == 'search']
    hold_edges = dict(start_adapted=0, end_released=0)
    for slot in starts + model.search_ends:
        if slot + 1 >= min(len(steps), len(model.steps)):
            continue
        if steps[slot:slot + 2] != model.steps[slot:slot + 2]:
            errors.append('LMS hold at the search %s of slot %d: steps %s, model %s'
                          % ('start' if slot in starts else 'end', slot, steps[slot:slot + 2],
                             model.steps[slot:slot + 2]))
            break
        if slot in starts and model.steps[slot][1:] != (0, 0):
            hold_edges['start_adapted'] += 1
        if slot in model.search_ends and model.steps[slot + 1][1:] != (0, 0):
            hold_edges['end_released'] += 1
    if case.get('hold_edges') and not all(hold_edges.values()):
        errors.append('LMS hold edges not reached with a step other than 0: %s' % hold_edges)

    # lock commands, with the step size of the search commands
    kinds = {(1, 0, 0): 'restore', (0, 1, 0): 'snapshot', (0, 0, 1): 'step', (1, 0, 1): 'search'}
    commands = [(record[1], kinds.get((record[2], record[3], record[5]), 'mixed'), bool(record[4]), record[6],
                 record[7]) for record in records['C']]
    expected = [(tag, kind, cold, slot, size) for tag, kind, cold, slot, size in model.commands]
    if commands != expected:
        first = next(index for index, pair in enumerate(zip(commands + [None], expected + [None]))
                     if pair[0] != pair[1])
        errors.append('commands from %d: %s, model %s' % (first, commands[first:first + 4], expected[first:first + 4]))

    # events: lock loss as the window ends, snapshot as slot m + 4 passes
    cycles = [record[0] for record in records['Y']]
    expected_events = []
    for slot, kind in model.events:
        if slot < len(cycles):
            expected_events.append((cycles[slot] + 5, kind))
    logged_events = [(record[0], 'loss' if record[1] == 0 else 'snapshot') for record in records['E']]
    if sorted(logged_events) != sorted(expected_events):
        errors.append('events: %s, model %s' % (logged_events[:6], expected_events[:6]))

    # FLL estimate of every superframe long enough to be applied, as D' in full, read at the next sof
    estimates = [record[2:] for record in records['X'] if record[1]]
    estimates_checked = 0
    if len(estimates) != len(model.frames):
        errors.append('superframes closed: %d logged, %d expected' % (len(estimates), len(model.frames)))
    for (slot, applied, estimate, long_enough), (done, accumulator) in zip(model.frames, estimates):
        if not long_enough:
            continue
        logged = accumulator if done else None
        estimates_checked += estimate is not None
        if logged != estimate:
            errors.append('FLL estimate of the superframe closed at slot %d: %s, model %s' % (slot, logged, estimate))
            break

    # pilot buffers read through the window after the run
    dumped = 0
    for buffer, address, word in records['B']:
        expected = model.buffers[buffer].get(address)
        if expected is None:
            continue
        dumped += 1
        if word != expected:
            errors.append('buffer %d word %d after the run: %s, model %08x' % (buffer, address, word, expected))
            break

    # final state
    if records['F'] and records['F'][0][0] != model.freq:
        errors.append('F: %d, model %d' % (records['F'][0][0], model.freq))
    if records['L']:
        logged = tuple(records['L'][0])
        wanted = (model.lock_loss_count, model.snapshot_count, model.symbol_count, int(model.locked),
                  int(model.reacquiring), int(model.searching), model.held)
        if logged != wanted:
            errors.append('lock state, searching and held integrator: %s, model %s' % (logged, wanted))
    else:
        errors.append('no final lock state in the log')

    # integrator of every window that ends LOCKED
    holds = [record[1] for record in records['H']]
    if holds != model.holds:
        errors.append('held integrators: %d logged, %d expected, first %s, model %s'
                      % (len(holds), len(model.holds), holds[:3], model.holds[:3]))

    # window accesses
    window_writes = []
    checked = 0
    for request, done in zip(records['W'], records['D']):
        cycle, issued, target, address, write, data = request
        if done[0] - cycle > WINDOW_WAIT_MARGIN + model.frame_pilot_len + 8:
            errors.append('window access at cycle %d answered after %d cycles' % (cycle, done[0] - cycle))
        buffer = target - 4
        if write:
            window_writes.append((buffer, address, data))
            continue
        candidates = set()
        for last in (issued - 1, issued):
            content = None
            for slot, written_buffer, index, word in model.pilot_writes:
                if slot < last and written_buffer == buffer and index == address:
                    content = word
            for written_buffer, written_address, word in window_writes:
                if written_buffer == buffer and written_address == address:
                    content = word
            candidates.add(content)
        if None in candidates:
            continue
        checked += 1
        if done[1] not in candidates:
            errors.append('window read of buffer %d word %d at cycle %d: %08x, model %s'
                          % (buffer, address, cycle, done[1], ['%08x' % value for value in candidates]))
    behind, blocked, loss_events, snapshot_events = records['K'][0] if records['K'] else (0, 0, -1, -1)
    if (loss_events, snapshot_events) != (model.lock_loss_count, model.snapshot_count):
        errors.append('events: %d lock losses and %d snapshots, model %d and %d'
                      % (loss_events, snapshot_events, model.lock_loss_count, model.snapshot_count))
    if len(records['W']) > 300 and not case.get('sparse_pilots') and (behind == 0 or blocked == 0):
        errors.append('window traffic met no correlation read (%d) or pilot write (%d)' % (behind, blocked))
    # the rules that the case is meant to reach (each rounding only for a shift above 0), and F
    # against the channel's frequency
    covers = case.get('covers', ())
    if model.config.carrier:
        covers += (('integral_rounded',) if model.config.ki_shift else ()) + (
            ('proportional_rounded',) if model.config.kp_shift else ())
    missed = [name for name in covers if not model.coverage[name]]
    if missed:
        errors.append('stimulus reaches no %s' % ', '.join(missed))
    if 'settles' in case:
        wanted = -case['freq'] * (1 << 24)
        if abs(model.freq - wanted) > case['settles'] * abs(wanted):
            errors.append('F %d, channel %d' % (model.freq, round(wanted)))
    summary = dict(buffer_words=dumped, window_behind_correlation=behind, window_behind_pilot=blocked, slots=len(records['Y']), symbols=len(symbols), commands=len(commands),
                   frames_used=sum(1 for frame in model.frames if frame[1]), frames=len(model.frames),
                   estimates=model.coverage['fll_formed'], estimates_checked=estimates_checked,
                   discarded=[model.coverage[name] for name in FLL_DISCARDS],
                   window_reads_checked=checked, window_accesses=len(records['D']), final_freq=model.freq,
                   holds=len(holds), **hold_edges, **{name: model.coverage[name] for name in covers + SEARCH_COUNTS})
    return errors, summary


def check_units(log_path):
    errors = []
    records = {key: [] for key in 'NPVRZEUGMQJHAO'}
    with open(log_path) as handle:
        for line in handle:
            parts = line.split()
            records[parts[0]].append([int(value) for value in parts[1:]])

    # NCO: every table entry, then random frequency words and corrections
    theta = 0
    entries = set()
    nco_steps = 0
    nco_step_kinds = set()
    for index, (freq, freq_next, v, sof, restore, step, logged_theta, cos, sin, size) in enumerate(records['N']):
        if logged_theta != theta or (cos, sin) != rotation(theta):
            errors.append('nco slot %d: theta %d cos %d sin %d, model %d %s' % (index, logged_theta, cos, sin, theta,
                                                                               rotation(theta)))
            break
        entries.add(theta >> 14)
        correction = (0 if restore else v) - (SEARCH_STEP * size if step else 0)
        theta = (theta + (freq_next if sof else freq) - correction) % (1 << 24)
        nco_steps += step
        if step:
            nco_step_kinds.add(('restore' if restore else 'step', size > 0, abs(size) == 32))
    wanted_kinds = {(kind, positive, extreme) for kind in ('restore', 'step') for positive in (False, True)
                    for extreme in (False, True)}
    if len(entries) != 1024 or nco_steps < 100 or nco_step_kinds != wanted_kinds:
        errors.append('nco: %d of 1024 table positions seen, %d step slots, step kinds %s missing'
                      % (len(entries), nco_steps, sorted(wanted_kinds - nco_step_kinds)))

    # loop filter, with every integral shift rounded where floor and round differ
    integrator = 0
    held = 0
    saturated = set()
    rounded = set()
    restarts = set()
    for (pe, kp, ki, restore, step, hold, fll, lost), (v, logged_integrator, logged_held) in zip(records['P'],
                                                                                                  records['V']):
        if restore or step or lost:
            restart = 0 if fll else held
            integrator = restart
            correction = sat(restart, 24)
            # kinds of restart reached: restore, step or a loss with the FLL on, held value zero, small or
            # beyond 24 bits
            size = 'zero' if held == 0 else ('small' if sat(held, 24) == held else 'saturated')
            restarts.add(('restore' if restore else 'step' if step else 'loss', fll, size))
        else:
            total = integrator + rnd(pe, ki)
            integrator = sat(total, 32)
            if integrator != total:
                saturated.add('I')
            total = rnd(pe, kp) + integrator
            correction = sat(total, 24)
            if correction != total:
                saturated.add('v')
            if rnd(pe, ki) != pe >> ki:
                rounded.add(ki)
            if hold:
                held = integrator
        if (v, logged_integrator, logged_held) != (correction, integrator, held):
            errors.append('loop filter: v %d I %d H %d, model %d %d %d'
                          % (v, logged_integrator, logged_held, correction, integrator, held))
            break
    if len(records['V']) != len(records['P']) or saturated != {'I', 'v'}:
        errors.append('loop filter: %d updates for %d inputs, saturations %s'
                      % (len(records['V']), len(records['P']), sorted(saturated)))
    if rounded != set(range(1, 16)):
        errors.append('loop filter: integral shifts rounded %s, not 1 to 15' % sorted(rounded))
    wanted_restarts = {(kind, 0, size) for kind in ('restore', 'step') for size in ('small', 'saturated')}
    wanted_restarts |= {('restore', 1, 'small'), ('step', 1, 'small'), ('loss', 1, 'small')}
    if not wanted_restarts <= restarts:
        errors.append('loop filter: restarts %s not reached' % sorted(wanted_restarts - restarts))

    # rotator, slicer error and step, the step held while searching
    z_saturated = 0
    steps_held = 0
    for index, (request, z, step) in enumerate(zip(records['R'], records['Z'], records['U'])):
        y_i, y_q, cos, sin, restore, mu, step_slot, searching = request
        z_i = sat((y_i * cos - y_q * sin + (1 << 16)) >> 17, 14)
        z_q = sat((y_i * sin + y_q * cos + (1 << 16)) >> 17, 14)
        z_saturated += z_i in (8191, -8192)
        if z != [z_i, z_q]:
            errors.append('rotation %d: %s, model %s' % (index, z, (z_i, z_q)))
            break
        e_i = level(decision(z_i)) * 128 - z_i
        e_q = level(decision(z_q)) * 128 - z_q
        g_i = e_i * cos + e_q * sin
        g_q = e_q * cos - e_i * sin
        u_i = sat((g_i + (1 << (14 + mu))) >> (15 + mu), 16)
        u_q = sat((g_q + (1 << (14 + mu))) >> (15 + mu), 16)
        steps_held += bool(searching and not restore and (u_i or u_q))
        if restore or searching:
            u_i = u_q = 0
        if step != [index % 8, u_i, u_q]:
            errors.append('step %d: %s, model %s' % (index, step, (index % 8, u_i, u_q)))
            break
    errors_of_magnitude = [record for record in records['E']]
    expected = []
    for y_i, y_q, cos, sin, restore, mu, step_slot, _ in records['R'][:len(records['E'])]:
        z_i = sat((y_i * cos - y_q * sin + (1 << 16)) >> 17, 14)
        z_q = sat((y_i * sin + y_q * cos + (1 << 16)) >> 17, 14)
        magnitude = max(abs(level(decision(z_i)) * 128 - z_i), abs(level(decision(z_q)) * 128 - z_q))
        # a step slot is a valid symbol that also carries err_step
        expected.append([1, 0, magnitude, step_slot] if not restore
                        else [0, 1, errors_of_magnitude[len(expected)][2], 0])
    if errors_of_magnitude != expected:
        errors.append('error magnitude or step flag differs from the model')
    elif sum(record[3] for record in errors_of_magnitude) < 100:
        errors.append('error unit: few step slots')
    if len(records['Z']) < 6000 or len(records['U']) != len(records['Z']) or z_saturated == 0 or steps_held < 100:
        errors.append('rotator: %d results, %d steps, %d saturated, %d steps held' % (
            len(records['Z']), len(records['U']), z_saturated, steps_held))
    # lock monitor: segments in log order
    segments = []
    with open(log_path) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == 'G':
                segments.append({'config': [int(value) for value in parts[1:]], 'inputs': [], 'commands': [],
                                 'events': [], 'holds': []})
            elif parts[0] == 'M' and segments:
                segments[-1]['inputs'].append([int(value) for value in parts[1:]])
            elif parts[0] == 'A' and segments:
                segments[-1]['inputs'].append(None)
            elif parts[0] == 'Q' and segments:
                segments[-1]['commands'].append(tuple(int(value) for value in parts[1:]))
            elif parts[0] == 'J' and segments:
                segments[-1]['events'].append(tuple(int(value) for value in parts[1:]))
            elif parts[0] == 'O' and segments:
                segments[-1]['holds'].append(int(parts[1]))
            elif parts[0] == 'H' and segments:
                segments[-1]['final'] = tuple(int(value) for value in parts[1:])
    loss_total = 0
    snapshot_total = 0
    symbol_total = 0
    kinds = set()
    search = dict(starts=0, steps=0, negative=0, passed=0, rounds=0, carrier_off_misses=0)
    for number, segment in enumerate(segments):
        reacq, threshold, window, lock_level, unlock_level, carrier = segment['config']
        window = 1 << max(4, min(window, 10))
        locked = reacquiring = snapshot_taken = searching = False
        position = good = misses = search_position = 0
        commands = []
        events = []
        holds = []
        pending = None
        for record in segment['inputs']:
            if record is None:
                reacq = 1
                continue
            valid, restore, tag, magnitude, step = record
            if pending is not None and tag == pending:
                snapshot_total = min(snapshot_total + 1, 0xFFFF)
                events.append((0, 1))
                pending = None
            if restore:
                position = good = 0
                continue
            symbol_total += 1
            if step:
                position = good = 0
                continue
            good += magnitude < threshold
            position += 1
            if position < window:
                continue
            if not locked and good >= lock_level:
                locked, reacquiring = True, False
                misses, searching, search_position = 0, False, 0
                if reacq:
                    commands.append((0, 1, 0, 0, tag, 0))
                    snapshot_taken = True
                    pending = (tag + 4) % 8
            elif locked and good < unlock_level:
                locked, reacquiring = False, True
                loss_total = min(loss_total + 1, 0xFFFF)
                events.append((1, 0))
                if reacq:
                    commands.append((1, 0, int(not snapshot_taken), 0, tag, 0))
            elif not locked and good < unlock_level and carrier:
                # search commands act whatever REACQ; the first is a restore and a step at once
                if searching and search_position == SEARCH_POSITIONS:
                    misses, searching, search_position = 0, False, 0
                    search['rounds'] += 1
                elif searching:
                    size = search_move(search_position)
                    search_position += 1
                    commands.append((0, 0, 0, 1, tag, size))
                    search['steps'] += 1
                    search['negative'] += size < 0
                else:
                    misses += 1
                    if misses == SEARCH_MISSES:
                        searching, search_position = True, 1
                        commands.append((1, 0, int(not snapshot_taken), 1, tag, search_move(0)))
                        search['starts'] += 1
            elif not locked:
                search['passed'] += searching
                search['carrier_off_misses'] += good < unlock_level
                misses, searching, search_position = 0, False, 0
            if locked:
                holds.append(tag)
            position = good = 0
        kinds.update(command[:4] for command in commands)
        final = (loss_total, snapshot_total, symbol_total, int(locked), int(reacquiring), int(searching))
        if (segment['commands'] != commands or segment['events'] != events or segment.get('final') != final
                or segment['holds'] != holds):
            first = next(index for index, pair in enumerate(zip(segment['commands'] + [None], commands + [None]))
                         if pair[0] != pair[1])
            errors.append('lock monitor segment %d: commands from %d %s events %s final %s holds %d, model %s %s %s %d'
                          % (number, first, segment['commands'][first:first + 3], segment['events'][:4],
                             segment.get('final'), len(segment['holds']), commands[first:first + 3], events[:4], final,
                             len(holds)))
            break
    wanted_kinds = {(0, 1, 0, 0), (1, 0, 0, 0), (1, 0, 1, 0), (0, 0, 0, 1), (1, 0, 0, 1), (1, 0, 1, 1)}
    if len(segments) < 16 or kinds != wanted_kinds:
        errors.append('lock monitor: %d segments, command kinds %s, missing %s'
                      % (len(segments), sorted(kinds), sorted(wanted_kinds - kinds)))
    if (not search['passed'] or not search['rounds'] or not search['negative']
            or search['carrier_off_misses'] < SEARCH_MISSES):
        errors.append('lock monitor: %d searches ended by a window at UNLOCK, %d rounds, %d negative steps, '
                      '%d misses with the carrier loop off' % (search['passed'], search['rounds'], search['negative'],
                                                               search['carrier_off_misses']))

    summary = dict(monitor_segments=len(segments), lock_losses=loss_total, search_starts=search['starts'],
                   search_steps=search['steps'], search_negative=search['negative'], searches_passed=search['passed'],
                   search_rounds=search['rounds'], steps_held=steps_held, nco_slots=len(records['N']), nco_steps=nco_steps,
                   table_positions=len(entries), filter_updates=len(records['V']), restarts=len(restarts),
                   integral_shifts_rounded=len(rounded),
                   rotations=len(records['Z']), saturated_z=z_saturated)
    return errors, summary


def run(names, simulate_template, work, seed, rtl=ROOT, bench=ROOT, quiet=False):
    """Runs the units bench and carrier cases on the given sources; returns the number of failed runs."""
    failed = 0
    if 'units' in names:
        runner = build(simulate_template, work, 'tb_units', rtl, bench)
        log_path = os.path.join(work, 'units.log')
        if os.path.exists(log_path):
            os.remove(log_path)
        errors = simulate(runner, ['+log=' + log_path, '+verilator+seed+%d' % seed])
        more, summary = check_units(log_path) if os.path.exists(log_path) else (['no log'], {})
        errors += more
        failed += bool(errors)
        if not quiet:
            print('%s units %s' % ('PASS' if not errors else 'FAIL', summary))
            for error in errors[:8]:
                print('    ' + error)
        elif errors:
            print('    units: %s' % errors[0])
    cases = [name for name in names if name != 'units']
    runner = build(simulate_template, work, 'tb_carrier', rtl, bench) if cases else None
    for name in cases:
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        model = write_case(name, CASES[name], folder, seed)
        log_path = os.path.join(folder, 'carrier.log')
        plusargs = ['+stim=' + os.path.join(folder, 'stim.hex'), '+config=' + os.path.join(folder, 'config.hex'),
                    '+log=' + log_path]
        if os.path.exists(log_path):
            os.remove(log_path)
        errors = simulate(runner, plusargs)
        more, summary = check(model, log_path, CASES[name]) if os.path.exists(log_path) else (['no log'], {})
        errors += more
        failed += bool(errors)
        if not quiet:
            print('%s %s %s' % ('PASS' if not errors else 'FAIL', name, summary))
            for error in errors[:8]:
                print('    ' + error)
        elif errors:
            print('    %s: %s' % (name, errors[0]))
    return failed


def patched_copy(folder, changes):
    """A copy of rtl/ and of this bench with the given text replacements, each found exactly once."""
    for part in ('rtl', os.path.join('tests', 'unit', 'carrier')):
        shutil.rmtree(os.path.join(folder, part), ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part),
                        ignore=shutil.ignore_patterns('__pycache__'))
    for path, old, new in changes:
        target = os.path.join(folder, path)
        text = open(target).read()
        if text.count(old) != 1:
            raise SystemExit('bad case: %r is not found once in %s' % (old, path))
        with open(target, 'w') as handle:
            handle.write(text.replace(old, new))


def run_bad_cases(names, work, seed):
    """Every bad case must make at least one run fail."""
    missed = 0
    for bad, (description, changes) in sorted(BAD_CASES.items()):
        folder = os.path.join(work, 'bad', bad)
        patched_copy(folder, changes)
        runs = os.path.join(folder, 'runs')
        os.makedirs(runs, exist_ok=True)
        print('bad case %s: %s' % (bad, description))
        failed = run(names, '', runs, seed, rtl=folder, bench=folder, quiet=True)
        if failed:
            print('BAD CASE PASS %s: %d of %d runs fail' % (bad, failed, len(names)))
        else:
            print('BAD CASE FAIL %s: every run passes' % bad)
            missed += 1
    print('carrier unit bad cases: %d of %d not caught' % (missed, len(BAD_CASES)))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulate', default='', help='simulator command with {list} and {top}; Verilator if empty')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'carrier', 'unit'))
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--rtl', default=ROOT, help='folder whose rtl/ is tested')
    parser.add_argument('--bad', action='store_true', help='run the bad cases, each of which must fail')
    parser.add_argument('cases', nargs='*')
    arguments = parser.parse_args()
    names = arguments.cases or ['units'] + sorted(CASES)
    if arguments.bad:
        return run_bad_cases(names, arguments.work, arguments.seed)
    work = os.path.join(arguments.work, 'template' if arguments.simulate else 'verilator')
    os.makedirs(work, exist_ok=True)
    failed = run(names, arguments.simulate, work, arguments.seed, rtl=arguments.rtl)
    print('carrier unit: %d of %d runs failed' % (failed, len(names)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
