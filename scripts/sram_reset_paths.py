import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK = "mclk"
CLOCK_GATE = "sg13g2_slgcp_1"
FUNCTIONAL_CONSTANTS = {"scan_mode": "1'b0"}

# CELL KINDS
# Yosys's single-bit gates after techmap. The flops with a reset value, a set and reset pair or an
# asynchronous load act without the clock through the pins that asynchronous_pins names.
COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
    "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_", "$_MUX8_",
    "$_MUX16_",
}
PLAIN_FLOP = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]|SDFFCE_[NP][NP][01][NP])_$")
RESET_FLOP = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP])_$")
SET_RESET_FLOP = re.compile(r"^\$_(DFFSR_[NP][NP][NP]|DFFSRE_[NP][NP][NP][NP])_$")
LOAD_FLOP = re.compile(r"^\$_(ALDFF_[NP][NP]|ALDFFE_[NP][NP][NP])_$")
IGNORED = {"$scopeinfo"}


class CheckError(Exception):
    pass


# NETLIST
# The design description gives the files, defines and macros. Yosys reads the RTL with the kit's
# Liberty as black boxes, ties scan_mode to its functional value, flattens and maps to single-bit
# gates, so that every path is traced bit by bit.
def yosys_script(design, liberty, netlist):
    lines = ["read_liberty -lib %s" % path for path in liberty]
    defines = " ".join("-D %s=%s" % item for item in (design.get("defines") or {}).items())
    lines.append("read_slang --best-effort-hierarchy --ignore-assertions --top %s %s %s"
                 % (design["top"], defines, " ".join(design["files"])))
    lines += ["hierarchy -top %s" % design["top"], "proc", "flatten",
              "setattr -set keep 1 t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dffsr "
              "t:$dffsre t:$aldff t:$aldffe",
              "cd %s" % design["top"]]
    for port, value in FUNCTIONAL_CONSTANTS.items():
        lines += ["select -assert-count 1 i:%s" % port, "delete -port %s" % port,
                  "connect -nounset -set %s %s" % (port, value)]
    lines += ["cd ..", "opt", "memory_map", "opt", "techmap", "opt -fast", "write_json %s" % netlist]
    return "\n".join(lines) + "\n"


def build_netlist(design, liberty, source_root, work):
    netlist = os.path.join(work, "netlist.json")
    script = os.path.join(work, "netlist.ys")
    log = os.path.join(work, "yosys.log")
    with open(script, "w") as handle:
        handle.write(yosys_script(design, liberty, netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=source_root,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.exists(netlist):
        raise CheckError("Yosys could not build the netlist (exit %d, log %s)" % (result.returncode, log))
    with open(netlist) as handle:
        netlist_data = json.load(handle)
    if design["top"] not in netlist_data.get("modules", {}):
        raise CheckError("no module %s in %s" % (design["top"], netlist))
    return netlist_data["modules"][design["top"]]


# NAMES
# A flop's bit may have several names, those of the nets that its port connections join. Its own
# is the one declared in the module whose source holds the flop.
class Names:
    def __init__(self, module):
        self.scope_file = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo" and "module_src" in cell["attributes"]:
                self.scope_file[name] = cell["attributes"]["module_src"].split(":")[0]
        self.aliases = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index, len(net["bits"])))

    def file_of(self, name):
        parts = name.split(".")[:-1]
        while parts:
            scope = ".".join(parts)
            if scope in self.scope_file:
                return self.scope_file[scope]
            parts.pop()
        return None

    def register(self, bit, source):
        names = self.aliases.get(bit, [])
        if not names:
            return ("$bit%d" % bit, 0, 1)
        own_file = source.split(":")[0]
        own = [entry for entry in names if self.file_of(entry[0]) == own_file]
        return min(own or names, key=lambda entry: (len(entry[0]), entry[0]))


def bit_ranges(indices):
    indices = sorted(set(indices))
    ranges = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if index is not None:
            start = previous = index
    return ",".join(reversed(ranges))


# TRACING
class Netlist:
    def __init__(self, module, macros):
        self.module = module
        self.macros = set(macros)
        self.names = Names(module)
        self.driver = {}
        self.input_ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.input_ports[bit] = name
        unknown = collections.Counter()
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if not (kind in COMBINATIONAL or self.is_flop(kind) or kind in self.macros or kind == CLOCK_GATE):
                unknown[kind] += 1
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise CheckError("cell %s (%s) has no direction for pin %s" % (name, kind, port))
                if directions[port] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        if unknown:
            raise CheckError("cells of unknown kind: %s" % ", ".join("%s (%d)" % item for item in sorted(unknown.items())))
        self.reset_verdict = {}

    @staticmethod
    def is_flop(kind):
        return any(pattern.match(kind) for pattern in (PLAIN_FLOP, RESET_FLOP, SET_RESET_FLOP, LOAD_FLOP))

    @staticmethod
    def asynchronous_pins(kind):
        if RESET_FLOP.match(kind):
            return ["R"]
        if SET_RESET_FLOP.match(kind):
            return ["S", "R"]
        if LOAD_FLOP.match(kind):
            return ["L", "AD"]
        return []

    # Flops, input ports and clock gates whose outputs reach start_bits through gates alone
    def cone(self, start_bits):
        flops, ports, gates = set(), set(), set()
        seen = set()
        stack = [bit for bit in start_bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.input_ports:
                ports.add(self.input_ports[bit])
                continue
            if bit not in self.driver:
                raise CheckError("net bit %d has no driver" % bit)
            name, port = self.driver[bit]
            cell = self.module["cells"][name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        stack.extend(b for b in bits if isinstance(b, int))
            elif self.is_flop(kind):
                flops.add((name, cell["connections"]["Q"].index(bit)))
            elif kind == CLOCK_GATE:
                gates.add(name)
            else:
                raise CheckError("%s (%s) drives bit %d inside a traced cone" % (name, kind, bit))
        return flops, ports, gates

    def clocked_by_mclk(self, cell):
        kind = cell["type"]
        if not kind.startswith(("$_DFF_P", "$_DFFE_P", "$_SDFF_P", "$_SDFFE_P", "$_SDFFCE_P")):
            return False
        flops, ports, gates = self.cone(cell["connections"]["C"])
        if flops or len(ports | gates) != 1:
            return False
        if ports == {CLOCK}:
            return True
        gate = self.module["cells"][next(iter(gates))]
        upstream_flops, upstream_ports, upstream_gates = self.cone(gate["connections"]["CLK"])
        return not upstream_flops and not upstream_gates and upstream_ports == {CLOCK}

    # Sources behind a flop's asynchronous pins: plain flops on mclk, and all others
    def reset_sources(self, cell):
        clocked, offending = set(), set()
        for pin in self.asynchronous_pins(cell["type"]):
            for bit in cell["connections"][pin]:
                if not isinstance(bit, int):
                    continue
                if bit not in self.reset_verdict:
                    flops, ports, gates = self.cone([bit])
                    good = set()
                    bad = {"port %s" % port for port in ports}
                    bad |= {"clock gate %s" % gate for gate in gates}
                    for name, index in flops:
                        source = self.module["cells"][name]
                        if self.asynchronous_pins(source["type"]) or not self.clocked_by_mclk(source):
                            bad.add(self.flop_name(name, index))
                        else:
                            good.add(self.flop_name(name, index))
                    self.reset_verdict[bit] = (good, bad)
                clocked |= self.reset_verdict[bit][0]
                offending |= self.reset_verdict[bit][1]
        return clocked, offending

    def flop_name(self, name, index):
        cell = self.module["cells"][name]
        register, bit, width = self.names.register(cell["connections"]["Q"][index], cell["attributes"].get("src", ""))
        return register if width == 1 else "%s[%d]" % (register, bit)


def check_design(label, design, liberty, source_root, work):
    os.makedirs(work, exist_ok=True)
    began = time.time()
    module = build_netlist(design, liberty, source_root, work)
    netlist = Netlist(module, design["macros"])
    instances = sorted(name for name, cell in module["cells"].items() if cell["type"] in netlist.macros)
    missing = sorted(set(design["macros"]) - {module["cells"][name]["type"] for name in instances})
    if not instances or missing:
        raise CheckError("no SRAM instance of %s in the netlist" % ", ".join(missing or design["macros"]))

    pins = constant_pins = 0
    reached = set()
    asynchronous = set()
    clocked_sources = collections.Counter()
    findings = collections.defaultdict(lambda: {"flop_bits": set(), "pins": collections.defaultdict(set),
                                                 "sources": set()})
    for instance in instances:
        cell = module["cells"][instance]
        for port, bits in sorted(cell["connections"].items()):
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                pins += 1
                if not isinstance(bit, int):
                    constant_pins += 1
                    continue
                flops, _, _ = netlist.cone([bit])
                for name, flop_bit in flops:
                    reached.add((name, flop_bit))
                    flop = module["cells"][name]
                    if not netlist.asynchronous_pins(flop["type"]):
                        continue
                    clocked, sources = netlist.reset_sources(flop)
                    if (name, flop_bit) not in asynchronous:
                        asynchronous.add((name, flop_bit))
                        clocked_sources.update(clocked)
                    if sources:
                        register, register_bit, width = netlist.names.register(
                            flop["connections"]["Q"][flop_bit], flop["attributes"].get("src", ""))
                        entry = findings[(register, width, instance)]
                        entry["flop_bits"].add(register_bit)
                        entry["pins"][(port, len(bits))].add(index)
                        entry["sources"] |= sources

    flops_listed = set()
    listed = []
    for (register, width, instance), entry in sorted(findings.items()):
        flop = register if width == 1 else "%s[%s]" % (register, bit_ranges(entry["flop_bits"]))
        pin_texts = []
        for (port, port_width), indices in sorted(entry["pins"].items()):
            listed.append((register, instance, port))
            pin_texts.append(port if port_width == 1 else "%s[%s]" % (port, bit_ranges(indices)))
        flops_listed |= {(register, bit) for bit in entry["flop_bits"]}
        print("  %s: %s -> %s %s (asserted by %s)"
              % (label, flop, instance, " ".join(pin_texts), ", ".join(sorted(entry["sources"]))))
    print("%s: %d SRAM instances, %d input pins traced (%d tied to constants), %d flops reached, %d of them "
          "with an asynchronous reset or set, %d flops listed (%.1f s)"
          % (label, len(instances), pins, constant_pins, len(reached), len(asynchronous), len(flops_listed),
             time.time() - began))
    for source, count in sorted(clocked_sources.items()):
        print("%s: %d of the flops reached are reset from %s, which changes only at mclk edges" % (label, count, source))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True, help="design description, relative to --root")
    parser.add_argument("--root", default=ROOT, help="source tree that the design descriptions name")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of a kit cell or macro")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "sram_reset_paths"))
    parser.add_argument("--expect", action="append", default=[],
                        help="REGISTER:INSTANCE:PIN that must be listed; the run then passes only when it fails")
    arguments = parser.parse_args()

    source_root = os.path.abspath(arguments.root)
    build = os.path.abspath(arguments.build)
    listed = []
    try:
        for path in arguments.design:
            with open(os.path.join(source_root, path)) as handle:
                design = json.load(handle)
            label = os.path.splitext(os.path.basename(path))[0]
            listed += [(label,) + item for item in check_design(label, design, arguments.liberty, source_root,
                                                                os.path.join(build, label))]
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("SRAM RESET PATHS ERROR: %s" % error)
        return 2

    if not arguments.expect:
        if listed:
            print("SRAM RESET PATHS FAIL: %d paths listed, from flops reset between mclk edges to SRAM input pins"
                  % len(listed))
            return 1
        print("SRAM RESET PATHS PASS: no SRAM input is reached from a flop reset between mclk edges")
        return 0

    found = {item[1:] for item in listed}
    missing = [text for text in arguments.expect if tuple(text.split(":")) not in found]
    if listed and not missing:
        print("SRAM RESET PATHS BAD CASE PASS: the check fails, and the %d expected paths are among the %d listed"
              % (len(arguments.expect), len(listed)))
        return 0
    for text in missing:
        print("expected path not listed: %s" % text)
    print("SRAM RESET PATHS BAD CASE FAIL: %s" % ("the check passed" if not listed else "expected paths missing"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
