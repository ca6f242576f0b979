import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
TESTBENCH = os.path.join(HERE, "late_slot_tb.sv")
CASES = os.path.join(ROOT, "tests", "cases", "late_slot_window", "l4")
MODELS = [
    os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv"),
    os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
DEFINES = ["FUNCTIONAL", "FYNE_EQ_LANES=4"]
PERIOD = "+period_ns=7.272"

# BAD CASES
# Each breaks the lane's answer to a late slot in a copy of the RTL. The bench must fail on each.
BAD_CASES = {
    "bank_data": (
        "the lane takes every tap from the bank's read data and never from its tap file",
        "rtl/eq_mac_lane.sv",
        "assign base_word = (select_restore || !file_valid[select_index]) ? bank_b_rdata : file_words[select_index];",
        "assign base_word = bank_b_rdata;",
    ),
    "same_word": (
        "a window access takes port A in the cycle in which port B reads the same word",
        "rtl/eq_mac_lane.sv",
        "assign window_grant = window_pending & ~slot_write_busy & ~(read_now & (bank_b_addr == window_addr_held));",
        "assign window_grant = window_pending & ~slot_write_busy;",
    ),
}


def rtl_sources(root):
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        names = [line.split("//")[0].strip() for line in handle]
    return [os.path.join(root, name) for name in names if name]


def patched_rtl(folder, change):
    """A copy of rtl/ with one line replaced; the line must occur exactly once."""
    _, path, old, new = change
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    target = os.path.join(folder, path)
    text = open(target).read()
    if text.count(old) != 1:
        raise SystemExit("bad case: the line to change is not found once in %s" % path)
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return folder


def build(folder, rtl_root, threads, assertions):
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "late_slot_tb", "-Mdir", objects]
    command += ["--assert"] if assertions else ["--no-assert"]
    command += ["-D" + define for define in DEFINES] + rtl_sources(rtl_root) + MODELS + [TESTBENCH]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        print("build failed, see %s" % log)
        return None
    return os.path.join(objects, "Vlate_slot_tb")


def verdict(log, returncode):
    """PASS only when the last line is BENCH PASS, the run exited 0 and nothing failed on the way.
    Verilator's own closing lines, which start with a dash, are left out."""
    lines = [line for line in open(log).read().splitlines() if not line.startswith("- ")]
    failed = any(re.search(r"BENCH FAIL|%Error|Assertion failed|\$error", line) for line in lines)
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and returncode == 0 and not failed
    summary = [line for line in lines if line.startswith("SUMMARY")]
    return passed, (summary[-1] if summary else "no summary, exit %d" % returncode), lines


def run_binary(binary, folder, seed):
    log = os.path.join(folder, "seed%d.log" % seed)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([binary, "+seed=%d" % seed, PERIOD], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT)
    passed, summary, lines = verdict(log, result.returncode)
    return passed, summary, lines, time.time() - start, log


def run_four_state(template, folder, seed):
    listing = os.path.join(folder, "late_slot_seed%d.f" % seed)
    with open(listing, "w") as handle:
        handle.write("".join("+define+%s\n" % define for define in DEFINES))
        handle.write("\n".join(rtl_sources(ROOT) + MODELS + [TESTBENCH]) + "\n")
        handle.write("+seed=%d\n+cases=%s\n%s\n" % (seed, CASES, PERIOD))
    command = template.replace("{list}", shlex.quote(listing)).replace("{top}", "late_slot_tb")
    log = os.path.join(folder, "four_state_seed%d.log" % seed)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    passed, summary, lines = verdict(log, result.returncode)
    return passed, summary, lines, time.time() - start, log


def case_files_current():
    result = subprocess.run([sys.executable, "-m", "model.late_slot", "--check"], cwd=ROOT, capture_output=True,
                            text=True)
    print(result.stdout.strip())
    return result.returncode == 0


def good_runs(arguments, folder):
    failures = 0
    binary = None
    if not arguments.simulate:
        binary = build(folder, ROOT, arguments.threads, True)
        if binary is None:
            return 1
    for seed in arguments.seeds:
        if binary:
            passed, summary, lines, seconds, log = run_binary(binary, folder, seed)
        else:
            passed, summary, lines, seconds, log = run_four_state(arguments.simulate, folder, seed)
        print("%s %sseed %d  %s  (%.1f s, %s)" % ("PASS" if passed else "FAIL", "" if binary else "four-state ",
                                                 seed, summary, seconds, log))
        for line in lines:
            if line.startswith("NOTE pairs") or line.startswith("ERROR"):
                print("    " + line)
        failures += not passed
    return failures


# A bad case passes when the bench fails on it with its own comparisons. The copy is built without
# the RTL's assertions, so that the bench's checks and not the lane's own assertion catch it.
def bad_runs(arguments, folder):
    failures = 0
    for name, change in BAD_CASES.items():
        work = os.path.join(folder, "bad_" + name)
        os.makedirs(work, exist_ok=True)
        binary = build(work, patched_rtl(work, change), arguments.threads, False)
        if binary is None:
            failures += 1
            continue
        caught = []
        for seed in arguments.seeds:
            passed, summary, lines, seconds, log = run_binary(binary, work, seed)
            errors = [line for line in lines if line.startswith("ERROR")]
            phases = sorted({int(match.group(1)) for match in
                             (re.search(r"phase (\d+): the symbols equal", line) for line in errors) if match})
            print("bad case %s (%s), seed %d, failure expected: %s; phases that match no candidate: %s"
                  % (name, change[0], seed, summary, " ".join(str(phase) for phase in phases) or "none"))
            for line in errors[:3]:
                print("    expected failure: " + line)
            caught.append(not passed and bool(errors) and lines and lines[-1].startswith("BENCH FAIL"))
        if all(caught):
            print("BAD CASE PASS %s: the bench failed on every seed" % name)
        else:
            print("BAD CASE FAIL %s: the bench passed or ended without its own verdict" % name)
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "four_lane"))
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", default="",
                        help="command of the four-state simulator, with {list} and {top} in place")
    parser.add_argument("--bad", action="store_true", help="run the bad cases, which the bench must fail")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)

    if not case_files_current():
        print("late-slot bench: FAIL, case files differ from the model")
        return 1
    if arguments.bad:
        failures = bad_runs(arguments, os.path.join(folder, "bad"))
        print("late-slot bad cases: %s" % ("PASS" if failures == 0 else "FAIL, %d cases" % failures))
    else:
        work = os.path.join(folder, "four_state" if arguments.simulate else "verilator")
        os.makedirs(work, exist_ok=True)
        failures = good_runs(arguments, work)
        print("late-slot bench: %s" % ("PASS" if failures == 0 else "FAIL, %d runs" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
