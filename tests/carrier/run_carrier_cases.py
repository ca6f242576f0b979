import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MODELS = [
    os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv"),
    os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]

# The carrier cases that the model's carrier checks stand behind, run through the top-level
# testbench, which checks every symbol of the RTL against the model's case files.
RUNS = ["+test=midframe +case=carrier_hold +seed=1", "+test=midframe +case=fll_carrier +seed=1",
        "+test=midframe +case=acquire +seed=1", "+test=midframe +case=reacq_offset +seed=1",
        "+test=midframe +case=acquire_adapt +seed=1", "+test=midframe +case=burst +seed=1",
        "+test=midframe +case=fll_echo +seed=1", "+test=midframe +case=receiver_echo +seed=1",
        "+test=midframe +case=receiver_phase_plus40 +seed=1", "+test=midframe +case=receiver_phase_minus40 +seed=1",
        "+test=midframe +case=receiver_burst +seed=1", "+test=midframe +case=fast_fll_plus40 +seed=1",
        "+test=midframe +case=fast_fll_minus40 +seed=1", "+test=midframe +case=fast_fll_plus30 +seed=1",
        "+test=midframe +case=fast_fll_minus30 +seed=1"]

# BAD CASES
# Each takes mended rules back to their earlier form, or breaks one rule as a mutant that the sign-off
# bench once let survive did, in a copy of the RTL; the run named with it must then fail.
EARLIER_SEARCH = [
    ("rtl/eq_lock_monitor.sv", "      search_step <= move_step;", "      search_step <= 7'sd1;"),
    ("rtl/eq_lock_monitor.sv", "cmd_restore <= (cfg_reacq & lock_lost) | search_start;", "cmd_restore <= cfg_reacq & lock_lost;"),
    ("rtl/eq_error.sv", "assign step_load = product_valid & product_symbol & cfg_adapt & ~product_held;",
     "assign step_load = product_valid & product_symbol & cfg_adapt;"),
]
LAG_ONE_FLL = [
    ("rtl/eq_fll.sv", "previous_i <= earlier_code_next[31:16];", "previous_i <= code_i;"),
    ("rtl/eq_fll.sv", "previous_q <= earlier_code_next[15:0];", "previous_q <= code_q;"),
]
BAD_CASES = {
    "integral_floor": ("the loop filter's integral term floored", [
        ("rtl/eq_loop_filter.sv", "assign integral_term = integral_half[21:1] + 21'(integral_half[0]);",
         "assign integral_term = integral_half[21:1];")], RUNS[0]),
    "fll_no_correction": ("the FLL without the loop's correction sums", [
        ("rtl/eq_fll.sv", "      accumulator <= 56'(weighted_scaled) - 56'(previous_weighted_scaled);", "      accumulator <= 56'sd0;"),
        ("rtl/eq_fll.sv", " + 47'(product_low) + 47'(previous_correction_scaled);", " + 47'(product_low);")], RUNS[1]),
    "no_search": ("the lock monitor without the carrier search", [
        ("rtl/eq_lock_monitor.sv",
         "assign search_start = search_miss & ~searching & ~search_pull_in & (misses == 4'(SEARCH_MISSES - 1));",
         "assign search_start = 1'b0;")], RUNS[2]),
    "restore_from_zero": ("restores and search steps clearing the integrator", [
        ("rtl/eq_loop_filter.sv", "assign restart = cfg_fll ? 32'sd0 : held;", "assign restart = 32'sd0;")], RUNS[3]),
    "earlier_search_acquire": ("the earlier search: steps of +1, no restore, adaptation not held", EARLIER_SEARCH,
                               RUNS[4]),
    "earlier_search_burst": ("the earlier search: steps of +1, no restore, adaptation not held", EARLIER_SEARCH,
                             RUNS[5]),
    "lag_one_fll_echo": ("the FLL's phase steps from pilot to pilot within a superframe", LAG_ONE_FLL, RUNS[6]),
    "lag_one_fll_receiver": ("the FLL's phase steps from pilot to pilot within a superframe", LAG_ONE_FLL, RUNS[7]),
    "step_flag_dropped": ("the error unit never passes a step slot's flag to the lock monitor", [
        ("rtl/eq_error.sv", "err_step <= error_valid & error_symbol & error_step;", "err_step <= 1'b0;")], RUNS[4]),
    "pull_in_clears_misses": ("a miss while the FLL pulls in clears the misses, as before", [
        ("rtl/eq_lock_monitor.sv", "end else if (search_clear || search_round_end) begin\n      misses <= 4'd0;",
         "end else if (search_clear || search_round_end || search_pull_in) begin\n      misses <= 4'd0;")], RUNS[8]),
    "no_miss_hold": ("a held miss does not hold the LMS step", [
        ("rtl/eq_lock_monitor.sv", "      miss_hold_next = held_miss;", "      miss_hold_next = 1'b0;")], RUNS[10]),
    "no_miss_restart": ("a held miss does not restart the loop", [
        ("rtl/eq_lock_monitor.sv", "assign restart_integrator = (lock_lost & cfg_fll) | held_miss;",
         "assign restart_integrator = lock_lost & cfg_fll;")], RUNS[8]),
    "miss_hold_every_cycle": ("miss_hold takes its next value in every cycle but the window end (sign-off mutant)", [
        ("rtl/eq_lock_monitor.sv", "    end else if (window_end) begin\n      miss_hold_next = held_miss;",
         "    end else if (!window_end) begin\n      miss_hold_next = held_miss;")], RUNS[10]),
    "untested_pilots": ("the FLL applies estimates from pilots that fail the coherence test", [
        ("rtl/eq_fll.sv", "assign estimate_ready = estimate_done & frame_long_enough & frame_coherent\n",
         "assign estimate_ready = estimate_done & frame_long_enough\n"),
        ("rtl/eq_fll.sv", "frame_long_enough & frame_coherent\n", "frame_long_enough\n")], RUNS[10]),
    "pull_in_not_held": ("only a miss after the FLL has settled holds the LMS step and restarts the loop, as before", [
        ("rtl/eq_lock_monitor.sv", "assign held_miss = window_missed & cfg_fll & (~fll_pulling_in | misses_full);",
         "assign held_miss = window_missed & cfg_fll & ~fll_pulling_in;")], RUNS[11]),
    "inconsistent_applied": ("the FLL applies estimates whatever their consistency, as before", [
        ("rtl/eq_fll.sv", "\n                          & (estimate_consistent | estimate_small);", ";"),
        ("rtl/eq_fll.sv", "|-> estimate_consistent || estimate_small);", "|-> 1'b1);")], RUNS[12]),
    "small_rejected": ("an inconsistent estimate is not applied even when it moves F by 64 or less", [
        ("rtl/eq_fll.sv", "& (estimate_consistent | estimate_small);", "& estimate_consistent;")], RUNS[13]),
}


def build(root, design, work, threads):
    with open(os.path.join(root, design)) as handle:
        description = json.load(handle)
    files = [os.path.join(root, name) for name in description["files"]]
    defines = ["-D%s=%s" % item for item in description.get("defines", {}).items()]
    defines += ["-D" + name for name in description["bench"].get("defines", [])]
    os.makedirs(work, exist_ok=True)
    # -O1 builds the large design unit in a fraction of the default optimization's time
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", str(threads),
               "--top-module", "fyne_eq_tb", "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               "-I" + os.path.join(root, "tb"), "-I" + os.path.join(root, "rtl")] + defines + MODELS + files \
        + [os.path.join(root, "tb", "fyne_eq_tb.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit("build failed, see %s" % os.path.join(work, "build.log"))
    return os.path.join(work, "obj", "bench")


def run(root, bench, plusargs, work):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(work, name + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run([bench] + plusargs.split() + ["+period_ns=7.272"], cwd=root, stdout=log,
                                stderr=subprocess.STDOUT, timeout=600)
    # the simulator's own report lines start with "- " and follow the bench's last line
    lines = [line.strip() for line in open(log_path) if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" \
        and not any("BENCH FAIL" in line for line in lines)
    return passed, log_path, (lines[-1] if lines else "no output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "carrier_cases"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true")
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    level = os.path.splitext(arguments.design)[0]

    if not arguments.bad:
        work = os.path.join(arguments.build, level)
        bench = build(ROOT, arguments.design, work, arguments.threads)
        failed = 0
        for plusargs in RUNS:
            passed, log_path, last = run(ROOT, bench, plusargs, work)
            print("%s %s: %s (%s)" % ("PASS" if passed else "FAIL", plusargs, last, log_path))
            failed += not passed
        print("carrier cases: %d of %d runs failed" % (failed, len(RUNS)))
        return 1 if failed else 0

    def bad_case(name):
        description, edits, plusargs = BAD_CASES[name]
        copy = os.path.join(arguments.build, level + "_bad", name)
        shutil.rmtree(copy, ignore_errors=True)
        for part in ("rtl", "tb", "tests", "model"):
            shutil.copytree(os.path.join(ROOT, part), os.path.join(copy, part),
                            ignore=shutil.ignore_patterns("__pycache__"))
        shutil.copy(os.path.join(ROOT, arguments.design), copy)
        for path, old, new in edits:
            text = open(os.path.join(copy, path)).read()
            if text.count(old) != 1:
                raise SystemExit("bad case %s: the line to change is not found once in %s" % (name, path))
            with open(os.path.join(copy, path), "w") as handle:
                handle.write(text.replace(old, new))
        bench = build(copy, arguments.design, os.path.join(copy, "work"), 2)
        passed, log_path, last = run(copy, bench, plusargs, os.path.join(copy, "work"))
        print("BAD CASE %s %s (%s): %s gives %s" % ("FAIL" if passed else "PASS", name, description, plusargs, last))
        return passed

    # the copies build side by side, two threads each
    with concurrent.futures.ThreadPoolExecutor(max(1, arguments.threads // 2)) as pool:
        missed = sum(pool.map(bad_case, sorted(BAD_CASES)))
    print("carrier case bad cases: %d of %d not caught" % (missed, len(BAD_CASES)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
