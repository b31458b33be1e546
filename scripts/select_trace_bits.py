#!/usr/bin/env python3
"""Choose the register bits of the second trace word by state restoration."""
import argparse
import json
import random
import re
import sys
import time

# CANDIDATES
# Register names relative to binner_group. The 64-bit records (stage_record, the hold-queue
# entry_record array, the split engine's read buffers and pool_write_data) are data, not
# state, and are left out.
HOLD_DEPTH = 12
JOB_SLOTS = 8
POOL_SLOTS = 8
LOCAL_TILES = 32

UNITS = [
    ("split engine", [
        *[f"u_split_engine.job_tile[{i}]" for i in range(JOB_SLOTS)],
        *[f"u_split_engine.job_slot[{i}]" for i in range(JOB_SLOTS)],
        "u_split_engine.job_write_pointer",
        "u_split_engine.job_read_pointer",
        "u_split_engine.job_count",
        "u_split_engine.active",
        "u_split_engine.tile",
        "u_split_engine.slot",
        *[f"u_split_engine.read_index[{b}]" for b in range(2)],
        *[f"u_split_engine.reserved[{b}]" for b in range(2)],
        *[f"u_split_engine.returning[{b}]" for b in range(2)],
        *[f"u_split_engine.g_read[{b}].{name}" for b in range(2)
          for name in ("buffer_write", "buffer_read", "buffer_count")],
        "u_split_engine.entry",
        "u_split_engine.phase",
        *[f"u_split_engine.subbin_count[{q}]" for q in range(4)],
        "u_split_engine.pool_write_valid",
        *[f"u_split_engine.pool_write_address[{b}]" for b in range(2)],
    ]),
    ("hold queue", [
        "u_hold_queue.entry_valid",
        "u_hold_queue.entry_token",
        *[f"u_hold_queue.entry_tile[{i}]" for i in range(HOLD_DEPTH)],
        "u_hold_queue.write_pointer",
        "u_hold_queue.read_pointer",
        "u_hold_queue.free_count",
        "stage_valid",
        "stage_token",
        "stage_written_before",
        "stage_blocked_pool",
        "stage_tile",
        "stage_onehot",
        "stage_mode",
        "stage_slot",
    ]),
    ("pool use", [
        "slot_free",
        "free_slot",
        "slot_available",
        *[f"tile_slot[{i}]" for i in range(LOCAL_TILES)],
        *[f"tile_mode[{i}]" for i in range(LOCAL_TILES)],
        *[f"subbin_count[{s}]" for s in range(POOL_SLOTS)],
        *[f"u_pool{b}.{name}" for b in range(2) for name in ("chip_enable", "write_enable", "address")],
    ]),
]

# The synthesis front end flattens an unpacked array port into one vector with element 0 in
# the upper half, as a concatenation would.
FLATTENED = {
    "u_split_engine.pool_write_address[0]": ("u_split_engine.pool_write_address", 8, 8),
    "u_split_engine.pool_write_address[1]": ("u_split_engine.pool_write_address", 0, 8),
}

# Inputs held at a known value inside every window. The windows are taken outside reset.
KNOWN_INPUTS = {"reset": 0}


class Failure(Exception):
    pass


def bit_name(register, width, index):
    return register if width == 1 else f"{register}[{index}]"


def netlist_name(register, width, index):
    """Name of the register bit in the synthesized netlist, where it differs from the RTL."""
    if register in FLATTENED:
        vector, offset, _ = FLATTENED[register]
        return f"{vector}[{offset + index}]"
    return bit_name(register, width, index)


# GATE MODEL
GATE_PORTS = {
    "$_AND_": ("A", "B"), "$_NAND_": ("A", "B"), "$_OR_": ("A", "B"), "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"), "$_XNOR_": ("A", "B"), "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"), "$_NOT_": ("A",), "$_BUF_": ("A",),
}
IGNORED_CELLS = {"$check", "$print"}


class Model:
    """Flattened gate netlist of one group with plain D flip-flops."""

    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read the gate model {path}: {error}")
        if top not in design.get("modules", {}):
            raise Failure(f"{path}: no module {top}")
        module = design["modules"][top]

        # Net 0 and 1 are the constants, real nets follow.
        self.net_index = {"0": 0, "1": 1}
        self.gates = []
        self.flops = []
        self.blackbox_outputs = 0

        def net(bit):
            if bit in ("x", "z"):
                return self.new_net()
            if isinstance(bit, str) and bit not in ("0", "1"):
                raise Failure(f"{path}: unexpected bit {bit!r}")
            key = bit if isinstance(bit, str) else int(bit)
            if key not in self.net_index:
                self.net_index[key] = len(self.net_index)
            return self.net_index[key]

        self.net = net
        for name, cell in module["cells"].items():
            kind = cell["type"]
            ports = cell["connections"]
            if kind in GATE_PORTS:
                inputs = tuple(net(ports[port][0]) for port in GATE_PORTS[kind])
                self.gates.append((kind, net(ports["Y"][0]), inputs))
            elif kind == "$_DFF_P_":
                self.flops.append((net(ports["D"][0]), net(ports["Q"][0])))
            elif kind in IGNORED_CELLS:
                continue
            elif not kind.startswith("$"):
                # SRAM macros: their outputs are free inputs of the model
                for port, direction in cell.get("port_directions", {}).items():
                    if direction == "output":
                        for bit in ports[port]:
                            net(bit)
                            self.blackbox_outputs += 1
            else:
                raise Failure(f"{path}: cell {name} of type {kind} is not in the gate library")

        self.names = {}
        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            width = len(entry["bits"])
            for position, bit in enumerate(entry["bits"]):
                index = offset + (width - 1 - position if upto else position)
                self.names[bit_name(name, width, index)] = bit
                self.names.setdefault(f"{name}#width", width)
        self.ports = {name: entry for name, entry in module["ports"].items()}
        self.flop_of_q = {q: d for d, q in self.flops}

    def net_label(self, net):
        for name, bit in self.names.items():
            if not name.endswith("#width") and not isinstance(bit, str) and self.net_index.get(int(bit)) == net:
                return name
        return f"#{net}"

    def new_net(self):
        key = ("free", len(self.net_index))
        self.net_index[key] = len(self.net_index)
        return self.net_index[key]

    def width(self, register):
        if register in FLATTENED:
            return FLATTENED[register][2]
        width = self.names.get(f"{register}#width")
        if width is None:
            raise Failure(f"register {register} is not in the gate model")
        return width

    def flop_net(self, name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) in FLATTENED:
            vector, offset, _ = FLATTENED[match.group(1)]
            name = f"{vector}[{offset + int(match.group(2))}]"
        bit = self.names.get(name)
        if bit is None or isinstance(bit, str):
            raise Failure(f"register bit {name} is not in the gate model")
        net = self.net_index.get(int(bit))
        if net is None or net not in self.flop_of_q:
            raise Failure(f"{name} is not the output of a flip-flop in the gate model")
        return net

    def input_nets(self, name):
        entry = self.ports.get(name)
        if entry is None or entry["direction"] != "input":
            raise Failure(f"input {name} is not a port of the gate model")
        return [self.net_index[int(bit)] for bit in entry["bits"] if not isinstance(bit, str)]


# SIMULATION TRACE
class Trace:
    """Register values of one group at every rising clk edge of a VCD file."""

    def __init__(self, path, scope, registers):
        self.path = path
        wanted = {}
        widths = {}
        clock = None
        stack = []
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"cannot read the trace {path}: {error}")
        with handle:
            line_number = 0
            for line in handle:
                line_number += 1
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    if len(words) < 6:
                        raise Failure(f"{path}:{line_number}: cannot parse {line.strip()}")
                    path_name = ".".join(stack)
                    if path_name == scope or path_name.startswith(scope + "."):
                        local = path_name[len(scope) + 1:]
                        name = (local + "." if local else "") + words[4]
                        if name in registers:
                            wanted.setdefault(words[3], []).append(name)
                            widths[name] = int(words[2])
                        if name == "clk":
                            clock = words[3]
                elif words[0] == "$enddefinitions":
                    break
            missing = [name for name in registers if name not in widths]
            if missing:
                raise Failure(f"{path}: no signal {missing[0]} under {scope} ({len(missing)} missing)")
            if clock is None:
                raise Failure(f"{path}: no clk under {scope}")

            current = {name: None for name in registers}
            pending = {}
            self.cycles = []
            clock_rises = False

            def close_block():
                if clock_rises:
                    self.cycles.append(dict(current))
                for name, value in pending.items():
                    current[name] = value

            for line in handle:
                line_number += 1
                text = line.strip()
                if not text or text.startswith("$"):
                    continue
                head = text[0]
                if head == "#":
                    close_block()
                    pending = {}
                    clock_rises = False
                    continue
                if head in "bB":
                    parts = text.split()
                    if len(parts) != 2:
                        raise Failure(f"{path}:{line_number}: cannot parse {text}")
                    value, code = parts[0][1:], parts[1]
                elif head in "01xXzZ":
                    value, code = head, text[1:]
                elif head in "rR":
                    continue
                else:
                    raise Failure(f"{path}:{line_number}: cannot parse {text}")
                if code == clock and value == "1":
                    clock_rises = True
                for name in wanted.get(code, ()):
                    pending[name] = value
            close_block()
        self.widths = widths
        if not self.cycles:
            raise Failure(f"{path}: no rising clk edge")

    def bit(self, cycle, register, index):
        """0, 1 or None for an unknown bit."""
        value = self.cycles[cycle][register]
        if value is None:
            return None
        width = self.widths[register]
        value = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")
        character = value[width - 1 - index]
        return int(character) if character in "01" else None


# THREE-VALUED IMPLICATION
# Every net value is a pair of lane masks (known one, known zero). Each lane is one window of
# one candidate set, so a whole greedy step is a single propagation.
def propagate(model, frames, all_lanes, seed_one, seed_zero):
    nets = len(model.net_index)
    size = nets * frames
    one = [0] * size
    zero = [0] * size
    for index, mask in seed_one.items():
        one[index] |= mask
    for index, mask in seed_zero.items():
        zero[index] |= mask

    # constants in every lane
    for frame in range(frames):
        zero[frame * nets + 0] = all_lanes
        one[frame * nets + 1] = all_lanes

    # unrolled gates: (kind, output, inputs) with frame offsets applied
    gates = []
    for frame in range(frames):
        base = frame * nets
        for kind, output, inputs in model.gates:
            gates.append((kind, base + output, tuple(base + net for net in inputs)))
        if frame + 1 < frames:
            for d, q in model.flops:
                gates.append(("$_BUF_", base + nets + q, (base + d,)))
    users = [[] for _ in range(size)]
    for number, (kind, output, inputs) in enumerate(gates):
        users[output].append(number)
        for net in inputs:
            users[net].append(number)

    queued = bytearray([1]) * len(gates)
    work = list(range(len(gates)))
    first_conflict = []

    def update(net, new_one, new_zero):
        changed = False
        if new_one & ~one[net]:
            one[net] |= new_one
            changed = True
        if new_zero & ~zero[net]:
            zero[net] |= new_zero
            changed = True
        if changed:
            if not first_conflict and one[net] & zero[net]:
                first_conflict.append((net // nets, net % nets, gates[current[0]][0]))
            for user in users[net]:
                if not queued[user]:
                    queued[user] = 1
                    work.append(user)

    current = [None]
    while work:
        number = work.pop()
        queued[number] = 0
        current[0] = number
        kind, y, inputs = gates[number]
        y1, y0 = one[y], zero[y]
        if kind == "$_BUF_" or kind == "$_NOT_":
            a = inputs[0]
            a1, a0 = one[a], zero[a]
            if kind == "$_NOT_":
                update(y, a0, a1)
                update(a, y0, y1)
            else:
                update(y, a1, a0)
                update(a, y1, y0)
            continue
        if kind == "$_MUX_":
            a, b, s = inputs
            a1, a0, b1, b0, s1, s0 = one[a], zero[a], one[b], zero[b], one[s], zero[s]
            update(y, (s0 & a1) | (s1 & b1) | (a1 & b1), (s0 & a0) | (s1 & b0) | (a0 & b0))
            update(a, y1 & s0, y0 & s0)
            update(b, y1 & s1, y0 & s1)
            update(s, (y1 & a0) | (y0 & a1), (y1 & b0) | (y0 & b1))
            continue
        a, b = inputs
        a1, a0, b1, b0 = one[a], zero[a], one[b], zero[b]
        # the inverted input of ANDNOT and ORNOT is B
        if kind in ("$_ANDNOT_", "$_ORNOT_"):
            b1, b0 = b0, b1
        # output polarity of NAND, NOR and XNOR
        if kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
            y1, y0 = y0, y1
        if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
            out1, out0 = a1 & b1, a0 | b0
            new_a = (y1, y0 & b1)
            new_b = (y1, y0 & a1)
        elif kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
            out1, out0 = a1 | b1, a0 & b0
            new_a = (y1 & b0, y0)
            new_b = (y1 & a0, y0)
        else:
            out1, out0 = (a1 & b0) | (a0 & b1), (a1 & b1) | (a0 & b0)
            new_a = ((y1 & b0) | (y0 & b1), (y1 & b1) | (y0 & b0))
            new_b = ((y1 & a0) | (y0 & a1), (y1 & a1) | (y0 & a0))
        if kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
            out1, out0 = out0, out1
        update(y, out1, out0)
        update(a, *new_a)
        if kind in ("$_ANDNOT_", "$_ORNOT_"):
            update(b, new_b[1], new_b[0])
        else:
            update(b, *new_b)

    return one, zero, first_conflict


# WINDOWS AND SCORING
class Problem:
    def __init__(self, model, traces, candidates, half_window):
        self.model = model
        self.traces = traces
        self.candidates = candidates
        self.half = half_window
        self.frames = 2 * half_window + 1
        self.nets = len(model.net_index)
        self.flop_net = [model.flop_net(name) for name, _, _ in candidates]
        self.known_inputs = []
        for name, value in KNOWN_INPUTS.items():
            for net in model.input_nets(name):
                self.known_inputs.append((net, value))

    def windows(self, trace_names, count, seed):
        """Windows (trace, first cycle) with every candidate bit known in the simulation."""
        chooser = random.Random(seed)
        pool = []
        for trace_number, trace in enumerate(self.traces):
            if trace.path not in trace_names:
                continue
            for first in range(len(trace.cycles) - self.frames):
                if all(trace.bit(first + frame, "reset", 0) == 0 for frame in range(self.frames)):
                    pool.append((trace_number, first))
        if len(pool) < count:
            raise Failure(f"only {len(pool)} windows outside reset, {count} asked for")
        return sorted(chooser.sample(pool, count))

    def values(self, window):
        """Simulated value of every candidate bit in every frame of a window."""
        trace_number, first = window
        trace = self.traces[trace_number]
        table = []
        for frame in range(self.frames):
            table.append([trace.bit(first + frame, register, index) for _, register, index in self.candidates])
        return table

    def evaluate(self, traced, options, windows):
        """Restored untraced candidate bits per option, each option a bit added to the traced set."""
        lanes_per_option = len(windows)
        lane_count = lanes_per_option * len(options)
        repeat = sum(1 << (option * lanes_per_option) for option in range(len(options)))
        tables = [self.values(window) for window in windows]

        seed_one, seed_zero = {}, {}
        all_lanes = (1 << lane_count) - 1
        for frame in range(self.frames):
            base = frame * self.nets
            for net, value in self.known_inputs:
                target = seed_one if value else seed_zero
                target[base + net] = target.get(base + net, 0) | all_lanes
            for candidate in traced:
                ones = zeros = 0
                for lane, table in enumerate(tables):
                    value = table[frame][candidate]
                    if value == 1:
                        ones |= 1 << lane
                    elif value == 0:
                        zeros |= 1 << lane
                net = base + self.flop_net[candidate]
                seed_one[net] = seed_one.get(net, 0) | ones * repeat
                seed_zero[net] = seed_zero.get(net, 0) | zeros * repeat
            for option, candidate in enumerate(options):
                if candidate is None:
                    continue
                ones = zeros = 0
                for lane, table in enumerate(tables):
                    value = table[frame][candidate]
                    if value == 1:
                        ones |= 1 << lane
                    elif value == 0:
                        zeros |= 1 << lane
                shift = option * lanes_per_option
                net = base + self.flop_net[candidate]
                seed_one[net] = seed_one.get(net, 0) | ones << shift
                seed_zero[net] = seed_zero.get(net, 0) | zeros << shift

        one, zero, conflict = propagate(self.model, self.frames, all_lanes, seed_one, seed_zero)
        if conflict:
            frame, net, kind = conflict[0]
            raise Failure(f"net {self.model.net_label(net)} implied both 0 and 1 in frame {frame} by a {kind} gate: "
                          f"the gate model and the trace disagree")

        # count at the centre frame, per option and per candidate bit
        centre = self.half * self.nets
        option_mask = (1 << lanes_per_option) - 1
        restored = [0] * len(options)
        wrong = 0
        per_bit = [0] * len(self.candidates)
        untraced_total = [0] * len(options)
        traced_set = set(traced)
        for candidate in range(len(self.candidates)):
            if candidate in traced_set:
                continue
            net = centre + self.flop_net[candidate]
            ones, zeros = one[net], zero[net]
            truth_one = truth_zero = 0
            for lane, table in enumerate(tables):
                value = table[self.half][candidate]
                if value == 1:
                    truth_one |= 1 << lane
                elif value == 0:
                    truth_zero |= 1 << lane
            truth_one *= repeat
            truth_zero *= repeat
            good = (ones & truth_one) | (zeros & truth_zero)
            wrong += bin((ones & truth_zero) | (zeros & truth_one)).count("1")
            for option in range(len(options)):
                if options[option] == candidate:
                    continue
                lanes = (good >> (option * lanes_per_option)) & option_mask
                count = bin(lanes).count("1")
                restored[option] += count
                per_bit[candidate] += count
                untraced_total[option] += bin(((truth_one | truth_zero) >> (option * lanes_per_option))
                                              & option_mask).count("1")
        if wrong:
            raise Failure(f"{wrong} restored values differ from the simulation")
        return restored, untraced_total, per_bit


# SEARCH
def greedy(problem, windows, bits, required, log):
    traced = list(required)
    remaining = [candidate for candidate in range(len(problem.candidates)) if candidate not in required]
    history = [(problem.candidates[candidate][0], None) for candidate in required]
    for step in range(len(required), bits):
        started = time.time()
        restored, _, _ = problem.evaluate(traced, remaining, windows)
        # a traced bit is known without restoration, so it counts once for itself
        scores = [restored[position] + len(windows) for position in range(len(remaining))]
        best = max(range(len(remaining)), key=lambda position: (scores[position], -remaining[position]))
        chosen = remaining.pop(best)
        traced.append(chosen)
        history.append((problem.candidates[chosen][0], scores[best]))
        log(f"step {step + 1:2d}: {problem.candidates[chosen][0]:40s} known {scores[best]:6d} "
            f"over {len(windows)} windows ({time.time() - started:.1f} s)")
    return traced, history


def measure(problem, traced, windows, chunk):
    restored = total = 0
    per_bit = [0] * len(problem.candidates)
    for start in range(0, len(windows), chunk):
        part = windows[start:start + chunk]
        counts, totals, bits = problem.evaluate(traced, [None], part)
        restored += counts[0]
        total += totals[0]
        per_bit = [left + right for left, right in zip(per_bit, bits)]
    return restored, total, per_bit


# OUTPUT
UNIT_ORDER = {name: position for position, (name, _) in enumerate(UNITS)}


def word_order(problem, traced, units):
    def key(candidate):
        name, register, index = problem.candidates[candidate]
        return (UNIT_ORDER[units[register]], register_order[register], index)

    register_order = {}
    for _, registers in UNITS:
        for register in registers:
            register_order[register] = len(register_order)
    return sorted(traced, key=key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="gate model of binner_group, JSON")
    parser.add_argument("--top", default="binner_group")
    parser.add_argument("--choose", nargs="+", required=True, help="VCD files of the runs the bits are chosen on")
    parser.add_argument("--measure", nargs="+", required=True, help="VCD files of the runs the fraction is measured on")
    parser.add_argument("--groups", default="0,1,2,3", help="groups whose registers give windows")
    parser.add_argument("--scope", default="trace_dump_top.bench.dut.u_group{group}")
    parser.add_argument("--window", type=int, default=4, help="cycles on each side of the restored cycle")
    parser.add_argument("--choose-windows", type=int, default=48)
    parser.add_argument("--measure-windows", type=int, default=2000)
    parser.add_argument("--bits", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--require", nargs="+", default=[], metavar="REGISTER",
                        help="registers traced in full before the search adds bits")
    parser.add_argument("--output", required=True)
    parser.add_argument("--command", default=None, help="command line written into the output header")
    arguments = parser.parse_args()
    log = lambda text: print(text, flush=True)
    started = time.time()

    model = Model(arguments.model, arguments.top)
    log(f"gate model: {len(model.gates)} gates, {len(model.flops)} flip-flops, "
        f"{model.blackbox_outputs} macro output bits")

    candidates = []
    units = {}
    registers = []
    for unit, names in UNITS:
        for register in names:
            width = model.width(register)
            registers.append(register)
            units[register] = unit
            for index in range(width):
                candidates.append((bit_name(register, width, index), register, index))
    log(f"candidates: {len(candidates)} bits in {len(registers)} registers")

    # REQUIRED REGISTERS
    required = []
    for register in arguments.require:
        if register not in units:
            raise Failure(f"required register {register} is not a candidate")
        bits = [number for number, candidate in enumerate(candidates) if candidate[1] == register]
        required.extend(bit for bit in bits if bit not in required)
    if len(required) > arguments.bits:
        raise Failure(f"the required registers have {len(required)} bits, the word has {arguments.bits}")
    if required:
        log(f"required: {len(required)} bits of {', '.join(arguments.require)}")

    groups = [int(group) for group in arguments.groups.split(",")]
    traces = []
    for path in arguments.choose + arguments.measure:
        for group in groups:
            trace = Trace(path, arguments.scope.format(group=group), registers + ["reset"])
            trace.path = f"{path}#{group}"
            traces.append(trace)
            for register in registers:
                if trace.widths[register] != model.width(register):
                    raise Failure(f"{path}: {register} is {trace.widths[register]} bits, "
                                  f"{model.width(register)} in the gate model")
    log(f"traces: {len(traces)} group traces, {sum(len(trace.cycles) for trace in traces)} cycles")

    problem = Problem(model, traces, candidates, arguments.window)
    choose_names = {f"{path}#{group}" for path in arguments.choose for group in groups}
    measure_names = {f"{path}#{group}" for path in arguments.measure for group in groups}
    choose_windows = problem.windows(choose_names, arguments.choose_windows, arguments.seed)
    measure_windows = problem.windows(measure_names, arguments.measure_windows, arguments.seed + 1)

    # Every candidate traced at once must agree with the gate model, or a name is mapped wrongly.
    problem.evaluate(list(range(len(candidates))), [None], choose_windows[::6][:8])
    log("consistency: every candidate traced in 8 windows, no conflict with the gate model")

    traced, history = greedy(problem, choose_windows, arguments.bits, required, log)
    chosen = word_order(problem, traced, units)

    restored, total, per_bit = measure(problem, chosen, measure_windows, 250)
    fraction = restored / total if total else 0.0
    chosen_restored, chosen_total, _ = measure(problem, chosen, choose_windows, 250)
    elapsed = time.time() - started
    log(f"measured on {', '.join(arguments.measure)}: {restored} of {total} untraced candidate bit values "
        f"restored ({100 * fraction:.1f}%) over {len(measure_windows)} windows")
    log(f"on the choice run: {chosen_restored} of {chosen_total} "
        f"({100 * chosen_restored / max(chosen_total, 1):.1f}%)")
    log(f"time {elapsed:.0f} s")

    command = arguments.command or " ".join(["python3"] + sys.argv)
    try:
        with open(arguments.output, "w") as handle:
            handle.write(f"# Generated by scripts/select_trace_bits.py with: {command}\n")
            handle.write(f"# window {2 * arguments.window + 1} cycles, restored cycle in the middle; "
                         f"chosen on {len(choose_windows)} windows of {' '.join(arguments.choose)}\n")
            handle.write(f"# restored {restored} of {total} untraced candidate bit values "
                         f"({100 * fraction:.1f}%) over {len(measure_windows)} windows of "
                         f"{' '.join(arguments.measure)}\n")
            handle.write(f"# on the choice run: restored {chosen_restored} of {chosen_total} "
                         f"({100 * chosen_restored / max(chosen_total, 1):.1f}%)\n")
            handle.write(f"# candidates: {len(candidates)} bits; "
                         + "; ".join(f"{unit} {sum(1 for c in candidates if units[c[1]] == unit)}"
                                     for unit, _ in UNITS) + "\n")
            if required:
                handle.write(f"# required: {' '.join(arguments.require)} ({len(required)} bits)\n")
            handle.write("# greedy order: " + ", ".join(name for name, score in history if score is not None)
                         + "\n")
            handle.write("# word bit, register bit relative to binner_group, netlist name where it differs\n")
            for position, candidate in enumerate(chosen):
                name, register, index = candidates[candidate]
                netlist = netlist_name(register, model.width(register), index)
                handle.write(f"{position} {name}" + (f" {netlist}" if netlist != name else "") + "\n")
            handle.write("# restored values per untraced register over the measured windows\n")
            totals = {}
            for candidate, count in enumerate(per_bit):
                register = candidates[candidate][1]
                if candidate in chosen:
                    continue
                seen = totals.setdefault(register, [0, 0])
                seen[0] += count
                seen[1] += len(measure_windows)
            for register in registers:
                if register in totals and totals[register][0]:
                    count, out_of = totals[register]
                    handle.write(f"#   {register} {count}/{out_of}\n")
    except OSError as error:
        raise Failure(f"cannot write {arguments.output}: {error}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"select_trace_bits: {failure}", file=sys.stderr)
        sys.exit(1)
