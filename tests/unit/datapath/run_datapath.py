import argparse
import os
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

# Step modes: 0 sends each step as soon as its filter output is out, 1 in the
# cycle in which slot m + 3 starts (the latest the lanes accept), 2 at random
# in between.
RUNS = [
    ("steady", 0), ("steady", 1), ("steady", 2),
    ("jitter", 0), ("jitter", 1), ("jitter", 2),
    ("window", 0), ("window", 1), ("window", 2),
    ("flood", 0),
]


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


def run(binary, lanes, scenario, mode, seed, folder):
    work = os.path.join(folder, "%s_l%d_m%d" % (scenario, lanes, mode))
    os.makedirs(work, exist_ok=True)
    model = os.path.join(HERE, "datapath_model.py")
    subprocess.run([sys.executable, model, "gen", "--scenario", scenario, "--lanes", str(lanes),
                    "--seed", str(seed)], cwd=work, check=True, stdout=subprocess.DEVNULL)
    name, _, cycles, ops, _ = open(os.path.join(work, "scenario.txt")).read().split()
    with open(os.path.join(work, "sim.txt"), "w") as log:
        simulation = subprocess.run([binary, "+cycles=" + cycles, "+ops=" + ops, "+stepmode=%d" % mode,
                                     "+seed=%d" % seed, "+verilator+seed+%d" % seed],
                                    cwd=work, stdout=log, stderr=subprocess.STDOUT)
    sim_text = open(os.path.join(work, "sim.txt")).read()
    if simulation.returncode or "Assertion failed" in sim_text:
        lines = [line for line in sim_text.splitlines() if "Error" in line or "Assertion" in line]
        return False, (lines[0] if lines else "simulation ended with %d" % simulation.returncode)
    check = subprocess.run([sys.executable, model, "check"], cwd=work, capture_output=True, text=True)
    lines = check.stdout.strip().splitlines()
    summary = lines[-2] if len(lines) > 1 else ""
    return check.returncode == 0 and lines and lines[-1] == "PASS", summary if check.returncode == 0 else "\n".join(lines[-6:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "datapath"))
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 3])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    folder = os.path.abspath(args.build)
    os.makedirs(folder, exist_ok=True)
    failures = 0
    for lanes in args.lanes:
        binary = build(lanes, folder, args.threads)
        if binary is None:
            failures += 1
            continue
        for scenario, mode in RUNS:
            passed, summary = run(binary, lanes, scenario, mode, args.seed, folder)
            print("%s %s lanes=%d step_mode=%d  %s" % ("PASS" if passed else "FAIL", scenario, lanes, mode, summary))
            failures += not passed
    print("unit-datapath: %s" % ("PASS" if failures == 0 else "FAIL, %d runs" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
