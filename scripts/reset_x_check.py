import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
TESTBENCH = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv")
CORE_MODELS = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
VERDICT = re.compile(r"RESET X CHECK (PASS|FAIL)")

# The second bad case: a copy of the RTL in which a lane's held restore flag, which drives a tap bank's
# port B address between slots, has no reset. The check must fail on the SRAM inputs alone.
UNRESET_EDIT = ("rtl/eq_mac_lane.sv", "    if (!rst_n) begin\n      held_restore <= 1'b0;\n", "    if (!rst_n) begin\n")


# FILE LIST
# The RTL in its own order, the clock gate model and the kit's functional SRAM models.
def write_list(path, design_path, root=ROOT):
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        sources = [line.split("//")[0].strip() for line in handle]
    with open(design_path) as handle:
        design = json.load(handle)
    macros = design["macros"]
    defines = design.get("defines") or {}
    models = []
    for macro in macros:
        models.append(os.path.join(SRAM, macro + ".v"))
        core = os.path.join(SRAM, CORE_MODELS[macro.split("_")[2]])
        if core not in models:
            models.append(core)
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for name, value in defines.items():
            out.write("+define+%s=%s\n" % (name, value))
        for source in sources:
            if source:
                out.write(os.path.join(root, source) + "\n")
        for model in [CLOCK_GATE_MODEL] + models + [TESTBENCH]:
            out.write(model + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command with {list} and {top}")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description, for its defines")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "reset_x"))
    parser.add_argument("--bad", action="store_true", help="never assert the resets, and expect the check to fail")
    parser.add_argument("--bad-sram", action="store_true",
                        help="a copy of the RTL with a flop behind an SRAM address unreset, and expect the check to fail")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the testbench")
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    listing = os.path.join(build, "reset_x.f")
    root = ROOT
    if arguments.bad_sram:
        root = os.path.join(build, "unreset")
        shutil.rmtree(root, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(root, "rtl"))
        path, old, new = UNRESET_EDIT
        with open(os.path.join(root, path)) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print("RESET X BAD CASE FAIL: the line to change is not found once in %s" % path)
            return 1
        with open(os.path.join(root, path), "w") as handle:
            handle.write(text.replace(old, new))
    write_list(listing, arguments.design, root)
    plusargs = list(arguments.plusargs) + (["+no_reset"] if arguments.bad else [])
    command = shlex.split(arguments.simulate.format(list=listing, top="reset_x_tb")) + plusargs
    log = os.path.join(build, "reset_x.log")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=build)
    with open(log) as handle:
        lines = handle.read().splitlines()
    # In the bad case the simulation's own failure is what the case expects, so its lines are
    # labelled, and only the case's verdict below says whether the check worked.
    label = ("bad case without reset, failure expected: " if arguments.bad else
             "bad case with an unreset flop behind an SRAM address, failure expected: " if arguments.bad_sram else "")
    for line in lines:
        if line.startswith(("resets ", "unknown ")) or VERDICT.match(line):
            print(label + line)
    verdicts = [VERDICT.match(line).group(1) for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1:
        print("\n".join(lines[-20:]))
        print("no verdict from the simulation (exit %d, log %s)" % (result.returncode, log))
        return 1
    if arguments.bad:
        if verdicts[0] == "FAIL" and result.returncode != 0:
            print("RESET X BAD CASE PASS: without a reset the check fails")
            return 0
        print("RESET X BAD CASE FAIL: the check passed without a reset")
        return 1
    if arguments.bad_sram:
        sram_only = [line for line in lines if VERDICT.match(line)] == ["RESET X CHECK FAIL: unknown SRAM inputs"]
        if sram_only and result.returncode != 0:
            print("RESET X BAD CASE PASS: with the unreset flop the check fails on the SRAM inputs")
            return 0
        print("RESET X BAD CASE FAIL: the check did not fail on the SRAM inputs alone")
        return 1
    if verdicts[0] == "PASS" and result.returncode == 0:
        return 0
    print("simulation exit %d, log %s" % (result.returncode, log))
    return 1


if __name__ == "__main__":
    sys.exit(main())
