import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
TESTBENCH = os.path.join(HERE, "late_slot_tb.sv")
CASES = os.path.join(ROOT, "tests", "cases", "late_slot_window", "l4")
MODELS = [
    os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv"),
    os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
SRAM_MODELS = MODELS[1:]
CELL_MODELS = [os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v")]
BENCH_DEFINES = []
DEFINES = ["FUNCTIONAL", "FYNE_EQ_LANES=4"] + BENCH_DEFINES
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


# NETLIST BAD CASE
# The gate that drives bit 28 of lane 1's applied tap (tap_word, the filter's coefficient) takes
# another function with the same pins, in a copy of the netlist. --broken-gate names another gate,
# as an instance followed by the input pins to trace back through (FLOP/D is the gate on its D).
BROKEN_GATE = "\\g_lane[1].u_lane.tap_word[28]$_DFF_PP0_/D"
OTHER_FUNCTION = {
    "sg13g2_o21ai_1": ("sg13g2_a21oi_1", {}),
    "sg13g2_a21oi_1": ("sg13g2_o21ai_1", {}),
    "sg13g2_nand2_1": ("sg13g2_nor2_1", {}),
    "sg13g2_nor2_1": ("sg13g2_nand2_1", {}),
    "sg13g2_nand3_1": ("sg13g2_nor3_1", {}),
    "sg13g2_nor3_1": ("sg13g2_nand3_1", {}),
    "sg13g2_nand4_1": ("sg13g2_nor4_1", {}),
    "sg13g2_nor4_1": ("sg13g2_nand4_1", {}),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", {}),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", {}),
    "sg13g2_buf_1": ("sg13g2_inv_1", {"X": "Y"}),
    "sg13g2_buf_2": ("sg13g2_inv_2", {"X": "Y"}),
    "sg13g2_inv_1": ("sg13g2_buf_1", {"Y": "X"}),
    "sg13g2_inv_2": ("sg13g2_buf_2", {"Y": "X"}),
}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def broken_netlist(netlist, path, trace=BROKEN_GATE):
    """Writes a copy of the netlist with the traced gate changed; returns what changed."""
    text = open(netlist).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances[match.group(2)] = (match, pins)
        for output in ("X", "Y"):
            if output in pins:
                drivers[pins[output]] = match.group(2)
    gate, *pins_back = trace.split("/")
    if gate not in instances:
        raise SystemExit("netlist bad case: no instance %s in %s" % (gate, netlist))
    for pin in pins_back:
        data = instances[gate][1].get(pin)
        if drivers.get(data) is None:
            raise SystemExit("netlist bad case: no gate drives %s of %s" % (data, gate))
        gate = drivers[data]
    match, _ = instances[gate]
    cell = match.group(1)
    if cell not in OTHER_FUNCTION:
        raise SystemExit("netlist bad case: no other function listed for %s (%s)" % (cell, gate))
    other, renames = OTHER_FUNCTION[cell]
    pins = match.group(3)
    for old, new in renames.items():
        pins, count = re.subn(r"\.%s\(" % old, ".%s(" % new, pins)
        if count != 1:
            raise SystemExit("netlist bad case: pin %s of %s not found once" % (old, gate))
    statement = text[match.start():match.end()]
    changed = statement.replace(cell, other, 1).replace(match.group(3), pins, 1)
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + changed + text[match.end():])
    return "%s %s made %s" % (cell, gate, other)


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


# NETLIST RUNS
# The bench on a gate-level netlist with the kit's cell and SRAM models: once from unknown state and
# once from each random start state, the start's number also setting the bench's seed.
def netlist_listing(folder, name, netlist, seed):
    listing = os.path.join(folder, "%s_seed%d.f" % (name, seed))
    with open(listing, "w") as handle:
        handle.write("".join("+define+%s\n" % define for define in ["FUNCTIONAL"] + BENCH_DEFINES))
        handle.write("\n".join([netlist] + CELL_MODELS + SRAM_MODELS + [TESTBENCH]) + "\n")
        handle.write("+seed=%d\n+cases=%s\n%s\n" % (seed, CASES, PERIOD))
    return listing


def run_netlist(template, folder, name, netlist, seed, start):
    listing = netlist_listing(folder, name, netlist, seed)
    command = template.replace("{list}", shlex.quote(listing)).replace("{top}", "late_slot_tb")
    command = command.replace("{start}", str(start))
    log = os.path.join(folder, "%s_%s.log" % (name, "start%d" % start if start else "unknown"))
    began = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    passed, summary, lines = verdict(log, result.returncode)
    return passed, summary, lines, time.time() - began, log


def netlist_runs(arguments, folder):
    jobs = []
    for entry in arguments.netlist:
        name, netlist = entry.split("=", 1)
        netlist = os.path.abspath(netlist)
        if not os.path.isfile(netlist):
            print("FAIL %s: no netlist at %s" % (name, netlist))
            return 1
        jobs.append((name, netlist, arguments.simulate, 1, 0))
        jobs += [(name, netlist, arguments.simulate_random, start, start) for start in arguments.starts]
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_netlist, template, folder, name, netlist, seed, start)
                   for name, netlist, template, seed, start in jobs]
        for (name, _, _, seed, start), future in zip(jobs, futures):
            passed, summary, lines, seconds, log = future.result()
            origin = "random start %d" % start if start else "unknown start"
            print("%s %s netlist, %s, seed %d  %s  (%.0f s, %s)" % ("PASS" if passed else "FAIL", name, origin, seed,
                                                                   summary, seconds, log))
            for line in lines:
                if line.startswith("NOTE pairs") or line.startswith("ERROR"):
                    print("    " + line)
            failures += not passed
    return failures


# The broken copy runs from unknown state, and the bench must fail it with its own comparisons.
def netlist_bad_runs(arguments, folder):
    traces = dict(entry.split("=", 1) for entry in arguments.broken_gate)
    failures = 0
    for entry in arguments.netlist:
        name, netlist = entry.split("=", 1)
        copy = os.path.join(folder, "%s_broken.v" % name)
        change = broken_netlist(os.path.abspath(netlist), copy, traces.get(name, BROKEN_GATE))
        passed, summary, lines, seconds, log = run_netlist(arguments.simulate, folder, name + "_broken", copy, 1, 0)
        errors = [line for line in lines if line.startswith("ERROR")]
        print("bad case %s netlist (%s), failure expected: %s" % (name, change, summary))
        for line in errors[:3]:
            print("    expected failure: " + line)
        if not passed and errors and lines and lines[-1].startswith("BENCH FAIL"):
            print("BAD CASE PASS %s netlist: the bench failed on the broken gate" % name)
        else:
            print("BAD CASE FAIL %s netlist: the bench passed or ended without its own verdict" % name)
            failures += 1
    return failures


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
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=PATH",
                        help="run on this gate-level netlist instead of the RTL (with --simulate)")
    parser.add_argument("--simulate-random", default="",
                        help="the simulator's command for a random start state, with {list}, {top} and {start}")
    parser.add_argument("--starts", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--broken-gate", action="append", default=[], metavar="NAME=INSTANCE[/PIN...]",
                        help="the gate that the bad case of netlist NAME changes")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)

    if not case_files_current():
        print("late-slot bench: FAIL, case files differ from the model")
        return 1
    if arguments.netlist:
        if not arguments.simulate or not arguments.simulate_random:
            print("late-slot netlist runs: FAIL, they need --simulate and --simulate-random")
            return 1
        work = os.path.join(folder, "netlist_bad" if arguments.bad else "netlist")
        os.makedirs(work, exist_ok=True)
        if arguments.bad:
            failures = netlist_bad_runs(arguments, work)
            print("late-slot netlist bad cases: %s" % ("PASS" if failures == 0 else "FAIL, %d cases" % failures))
        else:
            failures = netlist_runs(arguments, work)
            print("late-slot netlist runs: %s" % ("PASS" if failures == 0 else "FAIL, %d runs" % failures))
    elif arguments.bad:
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
