#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CHAINS = 8
SNAPSHOTS = 16
FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")
INVERTING = re.compile(r"^INV")
BUFFERING = re.compile(r"^(BUF|HB)")

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
MODULE_BLOCK = re.compile(r"^module\s+(\w+).*?^endmodule", re.M | re.S)
PRIMITIVE_BLOCK = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)


class CheckError(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def escaped(name):
    return "\\" + name + " "


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (master, pins)
    if not instances:
        raise CheckError(f"no cell instances read from {path}")
    return text, instances


def net_loads(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "rd_out"):
                continue
            loads.setdefault(net, []).append((name, pin))
    return loads


def trace_hop(instances, loads, start, target_flop=None, target_net=None):
    # Inversion parity through buffers and inverters from a net to a flop's SI or a port net
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, parity, depth = stack.pop()
        if net == target_net:
            return parity
        if net in seen or depth > 64:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI" and name == target_flop:
                return parity
            if pin == "A" and (BUFFERING.match(master) or INVERTING.match(master)):
                flip = 1 if INVERTING.match(master) else 0
                stack.append((pins.get("Y"), parity ^ flip, depth + 1))
    return None


def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chains[int(fields[0])].append(fields[1].replace("\\", ""))
    for chain, flops in enumerate(chains):
        if not flops:
            raise CheckError(f"{path}: chain {chain} is empty")
    return chains


def chain_polarity(instances, loads, chains):
    # Per flop, the inversion between scan_in and its QN, and per chain that to scan_out.
    # Each SDFH inverts, and the router may add inverters between hops.
    polarity = []
    out_polarity = []
    problems = []
    for chain, flops in enumerate(chains):
        net = f"scan_in[{chain}]"
        parity = 0
        flop_parity = []
        for position, flop in enumerate(flops):
            if flop not in instances:
                raise CheckError(f"chain {chain}: flop {flop} is not in the netlist")
            master, pins = instances[flop]
            if not master.startswith("SDF"):
                raise CheckError(f"chain {chain}: {flop} is a {master}, not a scan flop")
            hop = trace_hop(instances, loads, net, target_flop=flop)
            if hop is None:
                problems.append(f"chain {chain} position {position}: {flop} SI is not reached from the previous hop")
                hop = 0
            parity ^= hop ^ 1
            flop_parity.append(parity)
            net = pins.get("QN")
            if net is None:
                raise CheckError(f"chain {chain}: {flop} has no QN connection")
        hop = trace_hop(instances, loads, net, target_net=f"scan_out[{chain}]")
        if hop is None:
            problems.append(f"chain {chain}: scan_out[{chain}] is not reached from the last flop")
            hop = 0
        polarity.append(flop_parity)
        out_polarity.append(parity ^ hop)
    return polarity, out_polarity, problems


# CELL MODELS
def cell_models(cell_dir, masters, out_path, output_delay):
    # The kit's models exist for the RVT flavour only, and define their primitives in
    # several files. Write one file holding each primitive once and every master the
    # netlist uses, renamed per flavour.
    modules = {}
    primitives = {}
    for source in sorted(Path(cell_dir).glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        for match in PRIMITIVE_BLOCK.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE_BLOCK.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    pieces = ["`timescale 1ns/1ps", "`celldefine"]
    pieces.extend(primitives.values())
    missing = []
    for master in sorted(masters):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)
        if PHYSICAL_ONLY.match(master):
            pieces.append(f"module {master};\nendmodule")
            continue
        if base not in modules:
            if "ASAP7" in master:
                missing.append(master)
            continue
        body = modules[base].replace(f"module {base}", f"module {master}", 1)
        # Zero-delay clock trees let a flop behind a deeper buffer take its neighbour's new
        # value on the same edge. A small clock-to-output delay on every register and latch
        # keeps each hop to one bit per edge. Clock gate outputs stay at zero delay.
        if re.match(r"^(SDF|DFF|DHL|DLL)", master):
            body = re.sub(r"\bbuf \((QN?),", rf"buf #({output_delay}) (\1,", body)
        pieces.append(body)
    if missing:
        raise CheckError("no cell model for " + ", ".join(missing))
    pieces.append("`endcelldefine")
    Path(out_path).write_text("\n\n".join(pieces) + "\n")


def netlist_masters(text):
    return {master for master, _, _ in INSTANCE.findall(text) if "_ASAP7_75t_" in master}


# SIMULATION
def simulate(command, files, top, work, log_path, timeout):
    file_list = work / f"{top}.f"
    file_list.write_text("\n".join(str(f) for f in files) + "\n")
    words = [w.format(files=file_list, top=top, work=work) for w in shlex.split(command)]
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(words) + "\n")
        log.flush()
        try:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation passed its time limit of {timeout} s (see {log_path})")
        except OSError as error:
            raise CheckError(f"simulation could not start: {error}")
    return result.returncode


# SCAN SHIFT
def break_netlist(mode, text, instances, chains, out_path):
    # swap: two flops in the middle of chain 0 exchange places, so the chain keeps its length.
    # drop: the chain bypasses one flop, so it is one shorter than the chain file says.
    flops = chains[0]
    first = len(flops) // 3
    second = 2 * len(flops) // 3
    if second - first < 2:
        raise CheckError("chain 0 is too short for the self-test")
    a, b = flops[first], flops[second]
    after_a, after_b = flops[first + 1], flops[second + 1]
    if mode == "swap":
        rewire = {a: instances[b][1]["SI"], b: instances[a][1]["SI"],
                  after_a: instances[b][1]["QN"], after_b: instances[a][1]["QN"]}
        change = f"{a} (position {first}) and {b} (position {second}) exchanged"
    else:
        rewire = {after_a: instances[a][1]["SI"]}
        change = f"{a} (position {first}) bypassed"

    def replace(match):
        name = plain(match.group(2))
        if name not in rewire:
            return match.group(0)
        net = rewire[name]
        net_text = escaped(net) if re.search(r"[^\w\[\]]", net) else net
        body = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", f".SI({net_text})", match.group(3))
        return f" {match.group(1)} {match.group(2)} ({body});"

    Path(out_path).write_text(INSTANCE.sub(replace, text))
    return f"chain 0: {change}"


def run_scan(args, netlist, work, label):
    text, instances = read_netlist(netlist)
    chains = read_chains(args.chains)
    loads = net_loads(instances)
    polarity, out_polarity, problems = chain_polarity(instances, loads, chains)
    lengths = [len(flops) for flops in chains]

    cells = work / "cells.v"
    cell_models(args.cell_dir, netlist_masters(text), cells, args.output_delay)

    # Stimulus streams, long enough to fill the longest chain twice
    generator = random.Random(args.seed)
    cycles = 2 * max(lengths) + 8
    stream = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    stimulus = work / "scan_stimulus.txt"
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(stream[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # Flop probes in chain order
    probes = work / "scan_probes.svh"
    flop_count = sum(lengths)
    with open(probes, "w") as out:
        out.write(f"localparam int FLOPS = {flop_count};\n")
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write(f"localparam int SNAPSHOTS = {SNAPSHOTS};\n")
        out.write("wire [FLOPS-1:0] flop_state;\n")
        index = 0
        for flops in chains:
            for flop in flops:
                out.write(f"assign flop_state[{index}] = dut.{escaped(flop)}.QN;\n")
                index += 1

    result = work / "scan_result.txt"
    if result.exists():
        result.unlink()
    files = [cells, REPO / "models/fakeram_256x64.sv", netlist, REPO / "tests/scan/scan_shift_tb.sv"]
    command = args.simulator + f" +incdir+{work} +stimulus={stimulus} +result={result}"
    log = work / "simulation.log"
    status = simulate(command, files, "scan_shift_tb", work, log, args.timeout)
    if status != 0 or not result.exists():
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"simulation ended with status {status} (see {log}):\n  " + "\n  ".join(tail))

    outputs = {}
    snapshots = {}
    for line in result.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "out":
            outputs[int(fields[1])] = fields[2]
        elif len(fields) == 3 and fields[0] == "state":
            snapshots[int(fields[1])] = fields[2]
        elif fields and fields[0] != "done":
            raise CheckError(f"{result}: cannot parse '{line[:80]}'")
    if len(outputs) != cycles or len(snapshots) != SNAPSHOTS or "done" not in result.read_text():
        raise CheckError(f"{result}: {len(outputs)} of {cycles} cycles and {len(snapshots)} of {SNAPSHOTS} snapshots recorded")

    # After edge k, scan_out holds the bit shifted in at edge k - length + 1.
    failures = []
    for chain in range(CHAINS):
        length = lengths[chain]
        first_bad = None
        compared = 0
        for cycle in range(length - 1, cycles):
            seen = outputs[cycle][CHAINS - 1 - chain]
            expected = str(stream[chain][cycle - length + 1] ^ out_polarity[chain])
            compared += 1
            if seen != expected and first_bad is None:
                first_bad = (cycle, seen, expected)
        if first_bad:
            cycle, seen, expected = first_bad
            kind = "unknown" if seen in "xz" else "wrong"
            failures.append(f"chain {chain} ({length} flops): scan_out {kind} after edge {cycle}: {seen}, expected {expected}")
        print(f"{label}: chain {chain}: {length} flops, {compared} bits compared at scan_out, "
              f"output {'inverted' if out_polarity[chain] else 'true'}")

    # Flop states, which also check order and membership
    state_failures = 0
    for cycle, state in sorted(snapshots.items()):
        if len(state) != flop_count:
            raise CheckError(f"{result}: snapshot at edge {cycle} has {len(state)} of {flop_count} bits")
        index = 0
        for chain, flops in enumerate(chains):
            for position, flop in enumerate(flops):
                expected = str(stream[chain][cycle - position] ^ polarity[chain][position])
                seen = state[flop_count - 1 - index]
                index += 1
                if seen != expected:
                    state_failures += 1
                    if state_failures <= 10:
                        failures.append(f"chain {chain} position {position}: {flop} holds {seen} after edge {cycle}, expected {expected}")
    if state_failures > 10:
        failures.append(f"{state_failures} flop states differ from the chain file in all")
    return failures, problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file: chain number and instance, one line per flop")
    parser.add_argument("--cell-dir", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--simulator", required=True, help="command; {files} is the file list and {top} the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--output-delay", default="0.01", help="clock-to-output delay given to register models, ns")
    parser.add_argument("--self-test", choices=("swap", "drop"),
                        help="run on a copy with two flops of chain 0 exchanged (swap) or one bypassed (drop); "
                             "pass only if the simulation fails it")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    label = f"scan self-test {args.self_test}" if args.self_test else "scan"
    try:
        if args.self_test:
            text, instances = read_netlist(netlist)
            chains = read_chains(args.chains)
            broken = work / f"{args.self_test}.v"
            print(f"{label}: {break_netlist(args.self_test, text, instances, chains, broken)}")
            netlist = broken
        failures, problems = run_scan(args, netlist, work, label)
    except CheckError as error:
        print(f"{label}: cannot run: {error}")
        print(f"CHECK-SCAN FAIL (cannot run)")
        return 2

    for line in problems:
        print(f"{label}: structure: {line}")
    for line in failures:
        print(f"{label}: {line}")
    if args.self_test:
        if failures:
            print(f"CHECK-SCAN SELF-TEST PASS: the simulation failed the broken copy ({len(failures)} findings)")
            return 0
        print("CHECK-SCAN SELF-TEST FAIL: the simulation passed the broken copy")
        return 1
    if failures or problems:
        print(f"CHECK-SCAN FAIL: {len(failures)} simulation findings, {len(problems)} structure findings")
        return 1
    print(f"CHECK-SCAN PASS: {CHAINS} chains shifted and compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
