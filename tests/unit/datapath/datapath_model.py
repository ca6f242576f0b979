import argparse
import random
import sys
from collections import defaultdict


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# ---------------------------------------------------------------------------
# SCENARIOS
# ---------------------------------------------------------------------------

class Scenario:
    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.taps_per_lane = 24 // lanes
        self.rng = random.Random(seed)
        self.stim = []          # per cycle: dict
        self.steps = []         # per global slot
        self.commands = {}      # global slot -> code: 1 restore, 2 snapshot, 4 cold, 8 step; 9 or 13 starts a search
        self.ops = []           # (cycle, lane, write, addr, data)
        self.counters_only = False

    def idle(self, cycles, enable):
        for _ in range(cycles):
            self.stim.append(dict(enable=enable, fe=None, tw=None))

    def sample(self):
        rng = self.rng
        if rng.random() < 0.1:
            return rng.choice([-2048, 2047]), rng.choice([-2048, 2047, 0, -1])
        return rng.randint(-2048, 2047), rng.randint(-2048, 2047)

    def random_step(self, large):
        rng = self.rng
        if large:
            return rng.choice([-32768, 32767, -20000, 20000]), rng.choice([-32768, 32767, -19000, 18000])
        return rng.randint(-300, 300), rng.randint(-300, 300)

    def preload(self, start, words):
        """Window writes of cold-start and snapshot words before ENABLE."""
        cycle = start
        for lane in range(self.lanes):
            for c in range(8):
                for base in words:
                    value = self.rng.getrandbits(32)
                    if self.rng.random() < 0.2:
                        value = self.rng.choice([0x7fff8000, 0x80007fff, 0x40000000, 0x00004000])
                    self.ops.append((cycle, lane, 1, base + c, value))
                    cycle += 1
        return cycle

    def write(self, name, run_cycles):
        def code(item):
            if item is None:
                return 0, 0, 0, 0
            valid, sof, i, q = item
            return valid, sof, i & 0xfff, q & 0xfff
        with open("stim.hex", "w") as handle:
            for cycle in self.stim:
                fe = code(cycle["fe"])
                tw = code(cycle["tw"])
                word = cycle["enable"]
                for field, bits in ((fe[0], 1), (fe[1], 1), (fe[2], 12), (fe[3], 12),
                                    (tw[0], 1), (tw[1], 1), (tw[2], 12), (tw[3], 12)):
                    word = (word << bits) | field
                handle.write("%014x\n" % word)
        with open("steps.hex", "w") as handle:
            for step_i, step_q in self.steps:
                handle.write("%04x%04x\n" % (step_i & 0xffff, step_q & 0xffff))
        with open("commands.hex", "w") as handle:
            for slot in range(len(self.steps)):
                handle.write("%x\n" % self.commands.get(slot, 0))
        with open("ops.hex", "w") as handle:
            for cycle, lane, write, addr, data in self.ops:
                handle.write("%08x%04x%02x%02x%08x\n" % (cycle, lane, write, addr, data))
        with open("scenario.txt", "w") as handle:
            handle.write("%s %d %d %d %d\n" % (name, self.lanes, len(self.stim), len(self.ops),
                                              int(self.counters_only)))


def stream_even(scenario, cycles, spacing, superframe, phase=0, gaps=()):
    """One sample every spacing cycles, sof every superframe pairs."""
    samples = []
    count = 0
    for cycle in range(cycles):
        if cycle % spacing == phase and not any(a <= cycle < b for a, b in gaps):
            i, q = scenario.sample()
            sof = 1 if count % (2 * superframe) == 0 else 0
            samples.append((1, sof, i, q))
            count += 1
        else:
            samples.append(None)
    return samples


def stream_jitter(scenario, cycles, mean_spacing, sof_chance, burst_chance):
    rng = scenario.rng
    samples = [None] * cycles
    cycle = 0
    while cycle < cycles:
        i, q = scenario.sample()
        sof = 1 if rng.random() < sof_chance else 0
        samples[cycle] = (1, sof, i, q)
        if rng.random() < burst_chance:
            cycle += 1
        else:
            cycle += max(1, int(rng.gauss(mean_spacing, 1.5)))
    return samples


def build(name, lanes, seed):
    sc = Scenario(lanes, seed)
    rng = sc.rng
    tpl = sc.taps_per_lane
    spacing = tpl // 2
    # each window access takes three cycles in the bench
    start = 10 + 3 * (sc.preload(10, (16, 8)) - 10) + 40
    sc.idle(start, 0)

    if name == "steady":
        run = 2400 * tpl // 6 * 3
        own = stream_even(sc, run, spacing, 40)
        twin = stream_even(sc, run, spacing, 40, phase=1, gaps=((run // 3, run // 3 + 200),))
        for cycle in range(run):
            sc.stim.append(dict(enable=1, fe=own[cycle], tw=twin[cycle]))
        slots = run // tpl + 8
        for slot in range(slots):
            sc.steps.append(sc.random_step(rng.random() < 0.05))
        sc.commands = {30: 2, 70: 1, 110: 2, 150: 5, 190: 1, 230: 2, 260: 8, 280: 8, 300: 1, 320: 9, 350: 8, 400: 2,
                       430: 13, 460: 1}
        # reads of snapshot, cold and free words, writes to free words
        for index in range(60):
            cycle = start + 200 + index * 97
            lane = rng.randrange(lanes)
            addr = rng.choice([8 + rng.randrange(8), 16 + rng.randrange(8), 40 + rng.randrange(16)])
            write = 1 if addr >= 40 and rng.random() < 0.5 else 0
            sc.ops.append((cycle, lane, write, addr, rng.getrandbits(32)))
        sc.idle(40, 1)
    elif name == "jitter":
        run = 9000
        for half in range(2):
            own = stream_jitter(sc, run, tpl / 2 * 1.04, 0.006, 0.04)
            twin = stream_jitter(sc, run, tpl / 2 * 1.1, 0.002, 0.06)
            for cycle in range(run):
                sc.stim.append(dict(enable=1, fe=own[cycle], tw=twin[cycle]))
            # disable, then enable again, late the first time and soon the second
            gap = 70 if half == 0 else 4 + rng.randrange(12)
            for cycle in range(gap):
                sc.stim.append(dict(enable=0, fe=(1, 0, 5, 5) if cycle % 3 == 0 else None, tw=None))
        for slot in range(2 * run // tpl + 10):
            sc.steps.append(sc.random_step(rng.random() < 0.03))
        sc.commands = {40: 2, 90: 1, 110: 13, 150: 8, 200: 2, 230: 8, 260: 5, 290: 9}
        sc.idle(40, 1)
    elif name == "window":
        run = 6000
        own = stream_even(sc, run, spacing, 50)
        twin = stream_even(sc, run, spacing, 50, phase=2)
        for cycle in range(run):
            sc.stim.append(dict(enable=1, fe=own[cycle], tw=twin[cycle]))
        for slot in range(run // tpl + 8):
            # adaptation off in the first half, on in the second
            sc.steps.append((0, 0) if slot < run // tpl // 2 else sc.random_step(False))
        sc.commands = {60: 2, 120: 1, 300: 8, 340: 9, 400: 2, 460: 8, 490: 13, 520: 1}
        cycle = start + 30
        while cycle < start + run - 100:
            lane = rng.randrange(lanes)
            kind = rng.random()
            if kind < 0.45:
                addr = rng.randrange(tpl)
            elif kind < 0.6:
                addr = 8 + rng.randrange(8)
            elif kind < 0.7:
                addr = 16 + rng.randrange(8)
            else:
                addr = 64 + rng.randrange(32)
            write = 1 if rng.random() < 0.5 and not 8 <= addr < 16 else 0
            sc.ops.append((cycle, lane, write, addr, rng.getrandbits(32) if rng.random() < 0.8 else 0x7fff7fff))
            cycle += rng.randrange(1, 25)
        sc.idle(40, 1)
    elif name == "flood":
        # drops, twin drops, misaligned samples and twin misses past 65535
        for cycle in range(230000):
            sc.stim.append(dict(enable=1, fe=(1, 0) + sc.sample(), tw=(1, 0) + sc.sample()))
        for cycle in range(70000):
            sc.stim.append(dict(enable=1, fe=(1, 1) + sc.sample(), tw=None))
        for cycle in range(66000 * tpl):
            fe = (1, 0) + sc.sample() if cycle % spacing == 0 else None
            sc.stim.append(dict(enable=1, fe=fe, tw=None))
        sc.steps = [(0, 0)] * 200000
        sc.idle(40, 1)
        sc.counters_only = True
    else:
        raise SystemExit("unknown scenario " + name)
    sc.write(name, len(sc.stim))
    return sc


# ---------------------------------------------------------------------------
# MODEL
# ---------------------------------------------------------------------------

def read_stim():
    stim = []
    with open("stim.hex") as handle:
        for line in handle:
            word = int(line, 16)
            fields = []
            for bits in (12, 12, 1, 1, 12, 12, 1, 1, 1):
                fields.append(word & ((1 << bits) - 1))
                word >>= bits
            tw_q, tw_i, tw_sof, tw_valid, fe_q, fe_i, fe_sof, fe_valid, enable = fields
            stim.append((enable, (fe_valid, fe_sof, signed(fe_i, 12), signed(fe_q, 12)),
                         (tw_valid, tw_sof, signed(tw_i, 12), signed(tw_q, 12))))
    return stim


def read_log():
    log = defaultdict(list)
    with open("dut.log") as handle:
        for line in handle:
            parts = line.split()
            log[parts[0]].append(parts[1:])
    return log


class Failure:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        self.count += 1
        if self.count <= 30:
            print("MISMATCH", text)


def staging_model(stim, commands, taps_per_lane, fail):
    """Cycle model of the staging and slot start, from the specification."""
    idle = (0, 0, 0, 0)
    halves = [None, None]
    queues = [[], []]
    counters = dict(drop=0, misalign=0, twin_miss=0, twin_drop=0)
    slots = []
    starts = []
    last_take = None
    next_tag = 0
    pending = None
    def stim_at(cycle):
        if cycle < 0:
            return (0, idle, idle)
        if cycle < len(stim):
            return stim[cycle]
        return (1, idle, idle)

    # ENABLE rises only 32 cycles after the last slot start; own samples
    # reach the staging three cycles after they are presented, twin samples one.
    running = 0
    datapath_start = 0
    start_seen = None
    for cycle in range(len(stim) + 60):
        enable = stim_at(cycle)[0]
        ports = (stim_at(cycle - 3)[1], stim_at(cycle - 1)[2])
        take = bool(running and queues[0] and (last_take is None or cycle - last_take >= taps_per_lane))
        command = commands.get(cycle)
        if take:
            own = queues[0][0]
            twin = queues[1][0] if queues[1] else None
            if twin is None:
                counters["twin_miss"] += 1
            flags = dict(restore=0, snapshot=0, cold=0, step=0)
            if command and (command[0] + 4) % 8 == next_tag:
                flags = dict(restore=command[1], snapshot=command[2], cold=command[3], step=command[4])
            if pending and pending[0] == next_tag:
                flags = dict(restore=pending[1], snapshot=pending[2], cold=pending[3], step=pending[4])
            slots.append(dict(take=cycle, start=cycle + 1, tag=next_tag, own=own[0], sof=own[1],
                              twin=twin[0] if twin else ((0, 0), (0, 0)), **flags))
        # commands
        if datapath_start:
            pending = (0, 1, 0, 1, 0)
        elif command and not (take and (command[0] + 4) % 8 == next_tag):
            pending = ((command[0] + 4) % 8, command[1], command[2], command[3], command[4])
        elif take and pending and pending[0] == next_tag:
            pending = None
        # staging
        for stream in range(2):
            if not running:
                halves[stream] = None
                queues[stream] = []
                continue
            if take and queues[stream]:
                queues[stream].pop(0)
            valid, sof, i, q = ports[stream]
            if not valid:
                continue
            if sof:
                if halves[stream] is not None and stream == 0:
                    counters["misalign"] += 1
                halves[stream] = ((i, q), 1)
            elif halves[stream] is None:
                halves[stream] = ((i, q), 0)
            else:
                pair = ((halves[stream][0], (i, q)), halves[stream][1])
                halves[stream] = None
                if len(queues[stream]) == 2:
                    counters["drop" if stream == 0 else "twin_drop"] += 1
                else:
                    queues[stream].append(pair)
        if take:
            last_take = cycle
            next_tag = (next_tag + 1) % 8
        if datapath_start:
            next_tag = 0
            last_take = None
            starts.append(cycle)
        # registers for the next cycle
        drained = start_seen is None or cycle - start_seen >= 32
        start_now = enable and not running and drained
        running = enable and (running or start_now)
        datapath_start = start_now
        if take:
            start_seen = cycle
    for key in counters:
        counters[key] = min(counters[key], 0xffff)
    return slots, starts, counters


def check(args):
    fail = Failure()
    name, lanes, cycles, op_count, counters_only = open("scenario.txt").read().split()
    lanes = int(lanes)
    tpl = 24 // lanes
    stim = read_stim()
    log = read_log()

    # commands as the bench sent them
    commands = {}
    for cycle, tag, restore, snapshot, cold, step in log["C"]:
        commands[int(cycle)] = (int(tag), int(restore), int(snapshot), int(cold), int(step))

    slots, starts, counters = staging_model(stim, commands, tpl, fail)

    # SLOTS
    dut_slots = log["S"]
    if len(dut_slots) != len(slots):
        fail("slot count dut %d model %d" % (len(dut_slots), len(slots)))
    for slot, line in zip(slots, dut_slots):
        cycle, tag, restore, cold, snapshot, step, sof, own, twin = line
        own = int(own, 16)
        twin = int(twin, 16)
        words = [signed(own >> (12 * n), 12) for n in range(4)]
        twin_words = [signed(twin >> (12 * n), 12) for n in range(4)]
        expect_own = [slot["own"][0][0], slot["own"][0][1], slot["own"][1][0], slot["own"][1][1]]
        expect_twin = [slot["twin"][0][0], slot["twin"][0][1], slot["twin"][1][0], slot["twin"][1][1]]
        got = (int(cycle), int(tag), int(restore), int(cold), int(snapshot), int(step), int(sof), words,
               twin_words)
        want = (slot["start"], slot["tag"], slot["restore"], slot["cold"], slot["snapshot"], slot["step"],
                slot["sof"], expect_own, expect_twin)
        if got != want:
            fail("slot dut %s model %s" % (got, want))
            break
    dut_starts = [int(line[0]) for line in log["D"]]
    if dut_starts != starts:
        fail("datapath_start dut %s model %s" % (dut_starts, starts))
    final = [int(value) for value in log["N"][0]]
    want = [counters["drop"], counters["misalign"], counters["twin_miss"], counters["twin_drop"]]
    if final != want:
        fail("counters dut %s model %s" % (final, want))

    if int(counters_only):
        print("%s lanes=%d slots=%d drops=%d misaligned=%d twin_miss=%d twin_drop=%d" %
              (name, lanes, len(slots), counters["drop"], counters["misalign"], counters["twin_miss"],
               counters["twin_drop"]))
        print("FAIL %d mismatches" % fail.count if fail.count else "PASS")
        return 1 if fail.count else 0

    # forwarded stream repeats the front end one cycle later
    forwarded = {int(cycle): (int(sof), signed(int(i, 16), 12), signed(int(q, 16), 12))
                 for cycle, sof, i, q in log["F"]}
    for cycle, (enable, fe, tw) in enumerate(stim):
        if fe[0] and forwarded.get(cycle + 1) != (fe[1], fe[2], fe[3]):
            fail("forwarded sample of cycle %d" % cycle)
            break

    # EPOCHS
    epochs = []
    boundaries = list(starts)
    for index, begin in enumerate(boundaries):
        end = boundaries[index + 1] if index + 1 < len(boundaries) else 1 << 40
        epochs.append([slot for slot in slots if begin <= slot["start"] < end])

    # steps as sent, in order within each epoch
    steps_sent = [(int(cycle), int(tag), int(value, 16)) for cycle, tag, value in log["P"]]
    epoch_steps = []
    for index, begin in enumerate(boundaries):
        end = boundaries[index + 1] if index + 1 < len(boundaries) else 1 << 40
        epoch_steps.append([s for s in steps_sent if begin <= s[0] < end])

    # window operations with their port A edge
    ops = []
    with open("ops.hex") as handle:
        for line in handle:
            word = int(line, 16)
            ops.append(((word >> 64) & 0xffffffff, (word >> 48) & 0xffff, (word >> 40) & 1,
                        (word >> 32) & 0xff, word & 0xffffffff))
    requests_by_lane = defaultdict(list)
    for cycle, lane in log["R"]:
        requests_by_lane[int(lane)].append(int(cycle))
    done_by_lane = defaultdict(list)
    for cycle, lane, rdata in log["W"]:
        done_by_lane[int(lane)].append((int(cycle), None if "x" in rdata else int(rdata, 16)))
    lane_ops = defaultdict(list)
    for op in ops:
        lane_ops[op[1]].append(op)
    window_events = defaultdict(list)
    window_wait = [0]
    for lane in range(lanes):
        if len(done_by_lane[lane]) != len(lane_ops[lane]):
            fail("lane %d window answers %d of %d" % (lane, len(done_by_lane[lane]), len(lane_ops[lane])))
        for op, request, (done, rdata) in zip(lane_ops[lane], requests_by_lane[lane], done_by_lane[lane]):
            if done - request > tpl + 6:
                fail("window wait %d cycles" % (done - request))
            window_wait[0] = max(window_wait[0], done - request)
            window_events[lane].append(dict(edge=done - 2, write=op[2], addr=op[3], data=op[4], rdata=rdata))

    # SAMPLES, SIGNS AND STEPS PER SLOT
    expected_taps = {}
    expected_acc = {}
    expected_y = []
    slot_records = []
    for epoch_index, epoch in enumerate(epochs):
        main = [(0, 0)] * 16
        cross = [(0, 0)] * 8
        steps = epoch_steps[epoch_index]
        suppress = 0
        records = []
        for j, slot in enumerate(epoch):
            main = [slot["own"][1], slot["own"][0]] + main[:14]
            cross = [slot["twin"][1], slot["twin"][0]] + cross[:6]
            samples = main + cross
            if slot["restore"]:
                apply = False
                suppress = 2
            elif suppress:
                apply = False
                suppress -= 1
            else:
                apply = True
            step = (0, 0)
            if j >= 3:
                if j - 3 < len(steps):
                    cycle, tag, value = steps[j - 3]
                    if tag != (j - 3) % 8:
                        fail("step tag %d for slot %d" % (tag, j - 3))
                    if cycle > slot["start"]:
                        fail("step of slot %d arrived at %d after slot %d started" % (j - 3, cycle, j))
                    step = (signed(value >> 16, 16), signed(value, 16))
                elif apply:
                    fail("no step for slot %d" % (j - 3))
            deltas = []
            for k in range(24):
                if not apply or j < 3:
                    deltas.append((0, 0))
                    continue
                s_i, s_q = records[j - 3]["samples"][k]
                p = -1 if s_i < 0 else 1
                q = -1 if s_q < 0 else 1
                u_i, u_q = step
                deltas.append((u_i * p + u_q * q, u_q * p - u_i * q))
            record = dict(slot=slot, samples=samples, deltas=deltas, epoch=epoch_index, index=j)
            records.append(record)
            slot_records.append(record)

    # TAP TIMELINE PER LANE
    bank = [dict() for _ in range(lanes)]
    for lane in range(lanes):
        events = []
        for record in slot_records:
            start = record["slot"]["start"]
            for c in range(tpl):
                item = dict(record=record, c=c, cancel=False)
                events.append((start + c, 1, "read", item))
                events.append((start + c + 2, 2, "select", item))
                events.append((start + c + 3, 3, "write", item))
        for window in window_events[lane]:
            events.append((window["edge"], 0, "cancel", window))
            events.append((window["edge"], 4, "window", window))
        for begin in boundaries:
            events.append((begin, 5, "clear", None))
        events.sort(key=lambda event: (event[0], event[1]))
        valid = [False] * tpl
        file = [0] * tpl
        in_flight = []
        window_edges = {window["edge"] for window in window_events[lane]}
        port_b = {}
        for edge, order, kind, item in events:
            if kind == "read":
                slot = item["record"]["slot"]
                addr = item["c"] + (0 if not slot["restore"] else (16 if slot["cold"] else 8))
                item["bank"] = bank[lane].get(addr)
                if item["bank"] is None:
                    fail("lane %d reads unwritten word %d at %d" % (lane, addr, edge))
                    item["bank"] = 0
                port_b[edge] = addr
                in_flight.append(item)
            elif kind == "cancel":
                if item["write"] and item["addr"] < tpl:
                    for other in in_flight:
                        start = other["record"]["slot"]["start"]
                        if other["c"] == item["addr"] and start + other["c"] in (edge - 1, edge - 2):
                            other["cancel"] = True
                if port_b.get(edge) == item["addr"]:
                    fail("lane %d window and port B on word %d at %d" % (lane, item["addr"], edge))
            elif kind == "select":
                slot = item["record"]["slot"]
                c = item["c"]
                k = lane + lanes * c
                base = item["bank"] if (slot["restore"] or not valid[c]) else file[c]
                base_i, base_q = signed(base >> 16, 16), signed(base, 16)
                delta_i, delta_q = item["record"]["deltas"][k]
                word = ((saturate(base_i + delta_i, 16) & 0xffff) << 16) | (saturate(base_q + delta_q, 16) & 0xffff)
                item["word"] = word
                expected_taps[(edge + 1, lane, c)] = word
                if not item["cancel"]:
                    file[c] = word
                    valid[c] = True
            elif kind == "write":
                slot = item["record"]["slot"]
                c = item["c"]
                in_flight.remove(item)
                if slot["snapshot"]:
                    if edge in window_edges:
                        fail("lane %d window beside a snapshot write at %d" % (lane, edge))
                    bank[lane][8 + c] = item["word"]
                elif not item["cancel"]:
                    if slot["restore"] and edge in window_edges:
                        fail("lane %d window beside a restore write at %d" % (lane, edge))
                    if edge not in window_edges:
                        bank[lane][c] = item["word"]
            elif kind == "window":
                if item["write"]:
                    bank[lane][item["addr"]] = item["data"]
                    if item["addr"] < tpl:
                        valid[item["addr"]] = False
                elif bank[lane].get(item["addr"]) is None:
                    # never written: unknown in four states, zero in two
                    if item["rdata"] not in (None, 0):
                        fail("lane %d window read of unwritten word %d gave %s" % (lane, item["addr"], item["rdata"]))
                elif item["rdata"] != bank[lane].get(item["addr"]):
                    fail("lane %d window read of word %d at %d: dut %s model %s" %
                         (lane, item["addr"], edge, item["rdata"], bank[lane].get(item["addr"])))
            elif kind == "clear":
                valid = [False] * tpl

    # LANE SUMS AND FILTER OUTPUT
    for record in slot_records:
        slot = record["slot"]
        total_i = 0
        total_q = 0
        for lane in range(lanes):
            acc_i = 0
            acc_q = 0
            for c in range(tpl):
                k = lane + lanes * c
                word = expected_taps[(slot["start"] + c + 3, lane, c)]
                w_i, w_q = signed(word >> 16, 16), signed(word, 16)
                s_i, s_q = record["samples"][k]
                acc_i += s_i * w_i - s_q * w_q
                acc_q += s_i * w_q + s_q * w_i
            expected_acc[(slot["start"] + tpl + 4, lane)] = (acc_i, acc_q)
            total_i += acc_i
            total_q += acc_q
        y_i = saturate((total_i + 1024) >> 11, 18)
        y_q = saturate((total_q + 1024) >> 11, 18)
        expected_y.append((slot["start"] + tpl + 6, slot["tag"], slot["restore"], slot["sof"], slot["step"], y_i,
                           y_q))

    dut_taps = {(int(c), int(l), int(i)): int(w, 16) for c, l, i, w in log["T"]}
    if set(dut_taps) != set(expected_taps):
        fail("tap reads at other cycles: %d dut, %d model" % (len(dut_taps), len(expected_taps)))
    bad = 0
    for key, word in sorted(expected_taps.items()):
        if dut_taps.get(key) != word:
            bad += 1
            if bad <= 5:
                fail("tap %s dut %s model %08x" % (key, "%08x" % dut_taps[key] if key in dut_taps else None, word))
    dut_acc = {(int(c), int(l)): (int(i), int(q)) for c, l, i, q in log["A"]}
    if dut_acc != expected_acc:
        fail("lane sums differ in %d places" % sum(1 for k in expected_acc if dut_acc.get(k) != expected_acc[k]))
    dut_y = [tuple(int(v) for v in line) for line in log["Y"]]
    if dut_y != expected_y:
        for got, want in zip(dut_y, expected_y):
            if got != want:
                fail("y dut %s model %s" % (got, want))
                break
        if len(dut_y) != len(expected_y):
            fail("y count dut %d model %d" % (len(dut_y), len(expected_y)))

    saturated = sum(1 for w in expected_taps.values() if (w >> 16) in (0x7fff, 0x8000) or (w & 0xffff) in (0x7fff, 0x8000))
    restores = sum(1 for s in slots if s["restore"])
    snapshots = sum(1 for s in slots if s["snapshot"])
    steps = sum(1 for s in slots if s["step"])
    # every step command sent must mark a slot and come out with its filter output, the search start
    # with y_restore as well
    sent_steps = sum(1 for command in commands.values() if command[4])
    y_steps = sum(1 for line in dut_y if line[4])
    sent_starts = sum(1 for command in commands.values() if command[4] and command[1])
    y_starts = sum(1 for line in dut_y if line[4] and line[2])
    if steps != sent_steps or y_steps != steps or (sent_steps == 0 and name != "flood"):
        fail("step commands %d, step slots %d, filter outputs with y_step %d" % (sent_steps, steps, y_steps))
    if y_starts != sent_starts or (sent_starts == 0 and name != "flood"):
        fail("search start commands %d, filter outputs with y_restore and y_step %d" % (sent_starts, y_starts))
    print("%s lanes=%d slots=%d y=%d taps=%d saturated=%d restores=%d snapshots=%d steps=%d search_starts=%d "
          "windows=%d window_wait=%d drops=%d misaligned=%d twin_miss=%d twin_drop=%d epochs=%d" %
          (name, lanes, len(slots), len(dut_y), len(expected_taps), saturated, restores, snapshots, steps, y_starts,
           len(ops), window_wait[0], counters["drop"], counters["misalign"], counters["twin_miss"], counters["twin_drop"],
           len(epochs)))
    if fail.count:
        print("FAIL %d mismatches" % fail.count)
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["gen", "check"])
    parser.add_argument("--scenario", default="steady")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.mode == "gen":
        sc = build(args.scenario, args.lanes, args.seed)
        print("cycles=%d ops=%d" % (len(sc.stim), len(sc.ops)))
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
