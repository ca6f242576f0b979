import argparse
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

SOURCES = [
    os.path.join(HERE, "tb_datapath.sv"),
    os.path.join(ROOT, "rtl", "eq_slot_timer.sv"),
    os.path.join(ROOT, "rtl", "eq_delay_line.sv"),
    os.path.join(ROOT, "rtl", "eq_mac_lane.sv"),
    os.path.join(ROOT, "rtl", "eq_lane_adder.sv"),
    os.path.join(ROOT, "rtl", "eq_tap_bank.sv"),
    os.path.join(ROOT, "rtl", "eq_clock_gate.sv"),
    os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv"),
    os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]

LINT = [
    ("eq_slot_timer", []),
    ("eq_delay_line", ["-GTAPS=16", "-GFIRST_TAP=0"]),
    ("eq_delay_line", ["-GTAPS=8", "-GFIRST_TAP=16"]),
    ("eq_mac_lane", []),
    ("eq_lane_adder", []),
]

# Step modes: 0 sends each step as soon as its filter output is out, 1 in the
# cycle in which slot m + 3 starts (the latest the lanes accept), 2 at random
# in between.
RUNS = [
    ("steady", 0), ("steady", 1), ("steady", 2),
    ("jitter", 0), ("jitter", 1), ("jitter", 2),
    ("window", 0), ("window", 1), ("window", 2),
    ("flood", 0),
]


def lint(lanes_list):
    failures = 0
    common = [os.path.join(HERE, "lint.vlt"), os.path.join(ROOT, "rtl", "eq_clock_gate.sv"),
              os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv")] + SOURCES[-2:]
    jobs = [("eq_tap_bank", [], None)]
    jobs += [(unit, parameters, lanes) for lanes in lanes_list for unit, parameters in LINT]
    for unit, parameters, lanes in jobs:
        files = [os.path.join(ROOT, "rtl", unit + ".sv")]
        if unit == "eq_mac_lane":
            files.append(os.path.join(ROOT, "rtl", "eq_tap_bank.sv"))
        sizes = [] if lanes is None else ["-GLANES=%d" % lanes]
        result = subprocess.run(["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", "--top-module", unit]
                                + sizes + parameters + files + common, capture_output=True, text=True)
        name = " ".join([unit] + sizes + parameters)
        if result.returncode or "%Warning" in result.stderr:
            print("FAIL lint %s\n%s" % (name, result.stderr.strip()))
            failures += 1
        else:
            print("PASS lint %s" % name)
    return failures


def build(lanes, folder, threads):
    objects = os.path.join(folder, "obj_l%d" % lanes)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-GLANES=%d" % lanes, "--top-module", "tb_datapath",
               "-Mdir", objects] + SOURCES
    with open(objects + ".log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print("build at %d lanes failed, see %s.log" % (lanes, objects))
        return None
    return os.path.join(objects, "Vtb_datapath")


def simulate(binary, template, lanes, mode, seed, work, cycles, ops):
    plusargs = ["+cycles=" + cycles, "+ops=" + ops, "+stepmode=%d" % mode, "+seed=%d" % seed]
    log = open(os.path.join(work, "sim.txt"), "w")
    if template:
        # four-state run from a file list that also carries the parameter and plusargs
        listing = os.path.join(work, "sources.f")
        with open(listing, "w") as handle:
            handle.write("-DFUNCTIONAL\n-G LANES=%d\n" % lanes)
            handle.write("\n".join(SOURCES + plusargs) + "\n")
        command = template.replace("{list}", shlex.quote(listing)).replace("{top}", "tb_datapath")
        result = subprocess.run(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run([binary] + plusargs + ["+verilator+seed+%d" % seed],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT)
    log.close()
    return result.returncode


def run(binary, template, lanes, scenario, mode, seed, folder):
    work = os.path.join(folder, "%s%s_l%d_m%d" % ("four_state_" if template else "", scenario, lanes, mode))
    os.makedirs(work, exist_ok=True)
    model = os.path.join(HERE, "datapath_model.py")
    subprocess.run([sys.executable, model, "gen", "--scenario", scenario, "--lanes", str(lanes),
                    "--seed", str(seed)], cwd=work, check=True, stdout=subprocess.DEVNULL)
    name, _, cycles, ops, _ = open(os.path.join(work, "scenario.txt")).read().split()
    returncode = simulate(binary, template, lanes, mode, seed, work, cycles, ops)
    sim_text = open(os.path.join(work, "sim.txt")).read()
    if returncode or "assert" in sim_text.lower():
        lines = [line for line in sim_text.splitlines() if "rror" in line or "ssert" in line]
        return False, (lines[0] if lines else "simulation ended with %d" % returncode)
    check = subprocess.run([sys.executable, model, "check"], cwd=work, capture_output=True, text=True)
    lines = check.stdout.strip().splitlines()
    summary = lines[-2] if len(lines) > 1 else ""
    return check.returncode == 0 and lines and lines[-1] == "PASS", summary if check.returncode == 0 else "\n".join(lines[-6:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "datapath", "unit"))
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 3])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", default="",
                        help="command of the four-state simulator, with {list} and {top} in place")
    args = parser.parse_args()
    folder = os.path.abspath(args.build)
    os.makedirs(folder, exist_ok=True)
    failures = 0 if args.simulate else lint(args.lanes)
    for lanes in args.lanes:
        binary = None if args.simulate else build(lanes, folder, args.threads)
        if binary is None and not args.simulate:
            failures += 1
            continue
        for scenario, mode in RUNS:
            passed, summary = run(binary, args.simulate, lanes, scenario, mode, args.seed, folder)
            print("%s %s lanes=%d step_mode=%d  %s" % ("PASS" if passed else "FAIL", scenario, lanes, mode, summary))
            failures += not passed
    print("unit-datapath: %s" % ("PASS" if failures == 0 else "FAIL, %d runs" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
