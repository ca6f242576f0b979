import argparse
import os
import re
import subprocess
import sys
import time

from scan_trace import CELL_LIBRARY, Connectivity, Tracer, latest_def, read_liberty

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LIBRARIES = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.sv")
TESTBENCH = os.path.join(ROOT, "tests", "scan_flush", "scan_flush_tb.sv")
NETLIST_SCRIPT = os.path.join(ROOT, "scripts", "scan_netlist.tcl")

MARGIN_CYCLES = 256
CUT_CHAIN = 2
SKIP_CHAIN = 5


# COMMANDS
def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        with open(log) as text:
            tail = text.readlines()[-25:]
        sys.stdout.write("".join(tail))
        sys.exit("FAIL %s exited with %d (log %s)" % (command[0], result.returncode, log))


def def_macros(def_path):
    macros = set()
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and not match.group(1).startswith("sg13g2_"):
                    macros.add(match.group(1))
    return sorted(macros)


# NETLIST
NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class Netlist(Connectivity):
    def __init__(self, path):
        super().__init__()
        with open(path) as text:
            self.text = text.read()
        body = self.text[self.text.index(";") + 1:]
        offset = self.text.index(";") + 1
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add("%s[%d]" % (match.group(4), bit))
            else:
                self.inputs.add(match.group(4))
        for match in re.finditer(r"^\s*assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*;", body, re.M):
            self.join(match.group(1), match.group(2))
        pattern = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)", match.group(3)):
                pins[pin.group(1)] = pin.group(2)
            self.instances[match.group(2)] = {
                "cell": match.group(1), "pins": pins,
                "span": (offset + match.start(), offset + match.end())}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def flow_report(path):
    report = {}
    if os.path.exists(path):
        with open(path) as text:
            for line in text:
                match = re.match(r"(\d+)\s+(\w+)\s+(\d+)\s", line)
                if match:
                    report[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return report


# BROKEN COPY
# One chain is cut in its middle (scan data tied low) and another skips one flop, whose
# successor takes the scan data of the flop before it.
def write_broken(netlist, chains, path):
    edits = []
    cut = chains[CUT_CHAIN]["flops"]
    victim = cut[len(cut) // 2]
    edits.append((victim, "1'b0"))
    skip = chains[SKIP_CHAIN]["flops"]
    position = len(skip) // 2
    edits.append((skip[position], netlist.instances[skip[position - 1]]["pins"]["SCD"]))
    text = netlist.text
    for name, net in sorted(edits, key=lambda edit: -netlist.instances[edit[0]]["span"][0]):
        start, end = netlist.instances[name]["span"]
        block = text[start:end]
        old = netlist.instances[name]["pins"]["SCD"]
        # An escaped name ends at white space.
        replacement = ".SCD(%s )" % net if net.startswith("\\") else ".SCD(%s)" % net
        changed = re.sub(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", lambda match: replacement, block)
        if changed == block:
            sys.exit("FAIL could not edit the scan data pin of %s" % clean(name))
        text = text[:start] + changed + text[end:]
    with open(path, "w") as out:
        out.write(text)
    return {CUT_CHAIN: "cut at %s" % clean(victim), SKIP_CHAIN: "skips %s" % clean(skip[position - 1])}


# SIMULATION
def simulate(build, netlist_path, models, cycles, seed, threads):
    objects = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_flush_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Mdir", objects, "-o", "scan_flush", TESTBENCH, netlist_path] + models
    started = time.time()
    run(command, os.path.join(build, "verilate.log"))
    built = time.time() - started
    log = os.path.join(build, "simulate.log")
    run([os.path.join(objects, "scan_flush"), "+cycles=%d" % cycles, "+seed=%d" % seed,
         "+verilator+rand+reset+2", "+verilator+seed+%d" % seed], log)
    lags = {}
    with open(log) as text:
        for line in text:
            match = re.match(r"CHAIN (\d+) LAG (\S+)(?: POLARITY (\w+))?", line)
            if match:
                lag = None if match.group(2) == "none" else int(match.group(2))
                lags[int(match.group(1))] = (lag, match.group(3))
    return lags, built, time.time() - started - built


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--def", dest="def_path", help="stage DEF (default: the latest in --flow)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--broken", action="store_true", help="run the broken copy and expect its failure")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    def_path = arguments.def_path or latest_def(arguments.flow)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    print("stage DEF: %s" % os.path.relpath(def_path, ROOT))

    # NETLIST AND MODELS
    netlist_path = os.path.join(build, "fyne_eq.v")
    environment = dict(os.environ, SCAN_DEF=os.path.abspath(def_path), SCAN_NETLIST=netlist_path,
                       SCAN_MACROS=" ".join(def_macros(def_path)))
    run(["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads), NETLIST_SCRIPT],
        os.path.join(build, "netlist.log"), env=environment)
    cells_path = os.path.join(build, "cells.v")
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
         % (CELL_LIBRARY, cells_path)], os.path.join(build, "cells.log"))
    models = [cells_path, CLOCK_GATE_MODEL]
    macros = def_macros(def_path)
    if macros:
        sram_path = os.path.join(build, "macros.v")
        libraries = " ".join(os.path.join(SRAM_LIBRARIES, "%s_typ_1p20V_25C.lib" % macro) for macro in macros)
        run(["yosys", "-q", "-p", "read_liberty -lib %s; write_verilog -noattr -blackboxes %s"
             % (libraries, sram_path)], os.path.join(build, "macros.log"))
        models.append(sram_path)

    # EXPECTED CHAINS
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, read_liberty(), macros)
    if tracer.unknown:
        sys.exit("FAIL cells without a model: %s" % " ".join(sorted(tracer.unknown)))
    chains = tracer.chains()
    report = flow_report(os.path.join(os.path.dirname(os.path.abspath(def_path)), "scan_chains.txt"))
    failures = []
    for chain in chains:
        if chain["error"]:
            failures.append("chain %d: %s" % (chain["index"], clean(chain["error"])))
        elif chain["clock"] is None:
            failures.append("chain %d: flops on no single clock port" % chain["index"])
        if chain["index"] in report and report[chain["index"]] != (chain["clock"], len(chain["flops"])):
            failures.append("chain %d: flow report gives %s %d flops" % ((chain["index"],) + report[chain["index"]]))
    if failures:
        print("\n".join("FAIL " + line for line in failures))
        sys.exit("SCAN FLUSH FAIL: the stitched netlist has no eight clean chains")

    # SIMULATION
    notes = {}
    simulated = netlist_path
    if arguments.broken:
        simulated = os.path.join(build, "fyne_eq_broken.v")
        notes = write_broken(netlist, chains, simulated)
    cycles = max(len(chain["flops"]) for chain in chains) + MARGIN_CYCLES
    lags, built, ran = simulate(build, simulated, models, cycles, arguments.seed, arguments.threads)

    # VERDICT
    # The broken case labels its table, whose failing chains are the ones it expects.
    if arguments.broken:
        print("broken case, failures expected on chains %s:" % " ".join(str(index) for index in sorted(notes)))
    print("%-5s %-5s %6s %8s %-9s %s" % ("chain", "clock", "flops", "measured", "polarity", "result"))
    failed = []
    for chain in chains:
        index = chain["index"]
        expected = len(chain["flops"])
        polarity = "inverted" if chain["parity"] else "true"
        lag, seen = lags.get(index, (None, None))
        good = lag == expected and seen == polarity
        if not good:
            failed.append(index)
        print("%-5d %-5s %6d %8s %-9s %s%s" % (index, chain["clock"], expected, "none" if lag is None else lag,
                                              seen or "-", "pass" if good else "FAIL",
                                              "  (%s)" % notes[index] if index in notes else ""))
    print("%d cycles, seed %d; build %.0f s, run %.0f s" % (cycles, arguments.seed, built, ran))
    if arguments.broken:
        skip = chains[SKIP_CHAIN]
        expected_failure = (sorted(failed) == sorted(notes)
                            and lags.get(SKIP_CHAIN, (None,))[0] == len(skip["flops"]) - 1)
        if expected_failure:
            print("SCAN FLUSH BROKEN CASE PASS: the check fails on chains %s and only there"
                  % " and ".join(str(index) for index in sorted(notes)))
            return 0
        print("SCAN FLUSH BROKEN CASE FAIL: failing chains %s, expected %s" % (failed, sorted(notes)))
        return 1
    if failed:
        print("SCAN FLUSH FAIL: chains %s" % " ".join(str(index) for index in failed))
        return 1
    print("SCAN FLUSH PASS: %d chains, %d flops" % (len(chains), sum(len(chain["flops"]) for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
