import glob
import os
import re
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBRARY = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CHAINS = 8


# The last stage DEF of the layout. A stage older than the one before it is left over from an
# earlier run, and neither it nor any later stage counts.
def latest_def(flow_dir):
    stages = []
    for path in glob.glob(os.path.join(flow_dir, "*.def")):
        match = re.match(r"(\d+)_\w+\.def$", os.path.basename(path))
        if match:
            stages.append((int(match.group(1)), path))
    latest = None
    for _, path in sorted(stages):
        if latest and os.path.getmtime(path) < os.path.getmtime(latest):
            break
        latest = path
    if latest is None:
        raise SystemExit("FAIL no stage DEF in %s" % flow_dir)
    return latest


# LIBERTY
# Pin directions and functions of each cell, enough to tell buffers, inverters, clock gates
# and scan flops apart.
def read_liberty(path=CELL_LIBRARY):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {"pins": {}, "state": False}
            elif cell and depth == cell_depth + 1:
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                    cells[cell]["pins"][pin] = {"direction": None, "function": None}
                elif re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cells[cell]["state"] = True
            elif pin and depth == pin_depth + 1:
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    cells[cell]["pins"][pin]["direction"] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cells[cell]["pins"][pin]["function"] = match.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        cell["kind"] = classify(cell)
    return cells


# Kind, input and output of the cells that a chain or a clock passes through.
def classify(cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if "GCLK" in outputs and "CLK" in inputs:
        return ("gate", "CLK", "GCLK")
    if cell["state"] and "SCD" in inputs and "Q" in outputs:
        return ("scan", "SCD", "Q")
    if len(inputs) == 1 and len(outputs) == 1 and not cell["state"]:
        function = (cell["pins"][outputs[0]]["function"] or "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return ("buffer", inputs[0], outputs[0])
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return ("inverter", inputs[0], outputs[0])
    return None


# CONNECTIVITY
# instances: name -> {"cell", "pins": {pin: net}}; ports alias the nets they sit on.
class Connectivity:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.parent = {}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


class Tracer:
    def __init__(self, design, library, macros=()):
        self.design = design
        self.library = library
        self.loads = defaultdict(list)
        self.drivers = {}
        self.unknown = set()
        for name, instance in design.instances.items():
            cell = library.get(instance["cell"])
            if cell is None:
                if instance["cell"] not in macros:
                    self.unknown.add(instance["cell"])
                continue
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction == "input":
                    self.loads[design.find(net)].append((name, pin))
                elif direction == "output":
                    self.drivers[design.find(net)] = (name, pin)

    def kind(self, name):
        cell = self.library.get(self.design.instances[name]["cell"])
        return cell["kind"] if cell else None

    def net(self, name, pin):
        net = self.design.instances[name]["pins"].get(pin)
        return self.design.find(net) if net else None

    # Scan data pins and scan outputs that a net reaches through buffers and inverters.
    def following(self, net, outputs):
        hits = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs:
                hits.append(("port", outputs[net], parity))
            for name, pin in self.loads[net]:
                kind = self.kind(name)
                if kind and kind[0] in ("buffer", "inverter") and pin == kind[1]:
                    stack.append((self.net(name, kind[2]), parity ^ (kind[0] == "inverter")))
                elif kind and kind[0] == "scan" and pin == "SCD":
                    hits.append(("flop", name, parity))
        return hits

    # The input port behind a clock pin, through buffers, inverters and clock gates.
    def clock_root(self, name, pin="CLK"):
        net = self.net(name, pin)
        for _ in range(1000):
            if net is None:
                return None
            if net in self.design.inputs:
                return net
            if net not in self.drivers:
                return None
            driver, output = self.drivers[net]
            kind = self.kind(driver)
            if not kind or kind[0] not in ("buffer", "inverter", "gate") or output != kind[2]:
                return None
            net = self.net(driver, kind[1])
        return None

    # From each scan input to exactly one scan data pin or the matching scan output, then on
    # from that flop's Q.
    def chains(self):
        find = self.design.find
        outputs = {find("scan_out[%d]" % index): index for index in range(CHAINS)}
        chains = []
        for index in range(CHAINS):
            chain = {"index": index, "flops": [], "parity": 0, "clocks": set(), "error": None}
            net = find("scan_in[%d]" % index)
            parity = 0
            members = set()
            while True:
                hits = self.following(net, outputs)
                if len(hits) != 1:
                    where = chain["flops"][-1] if chain["flops"] else "scan_in[%d]" % index
                    chain["error"] = "%s leads to %d scan pins or outputs" % (where, len(hits))
                    break
                kind, target, step = hits[0]
                parity ^= step
                if kind == "port":
                    if target != index:
                        chain["error"] = "reaches scan_out[%d]" % target
                    chain["parity"] = parity
                    break
                if target in members:
                    chain["error"] = "loops at %s" % target
                    break
                members.add(target)
                chain["flops"].append(target)
                chain["clocks"].add(self.clock_root(target))
                net = self.net(target, "Q")
            clocks = chain["clocks"]
            chain["clock"] = next(iter(clocks)) if len(clocks) == 1 else None
            chains.append(chain)
        return chains
