#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_scan import REPO, CheckError, cell_models, netlist_masters, plain, simulate, INSTANCE


def tie_core_reset(text, out_path):
    # Tie the asynchronous reset pins of the core reset synchronizer high, as if rst_n
    # had never reached it.
    tied = []

    def replace(match):
        name = plain(match.group(2))
        if not name.startswith("u_core_reset.") or "RESETN" not in match.group(3):
            return match.group(0)
        tied.append(name)
        body = re.sub(r"\.RESETN\(\s*(\\\S+\s|[^()]*?)\s*\)", ".RESETN(1'b1)", match.group(3))
        return f" {match.group(1)} {match.group(2)} ({body});"

    broken = INSTANCE.sub(replace, text)
    if not tied:
        raise CheckError("no reset pin of u_core_reset found to tie off")
    Path(out_path).write_text(broken)
    return tied


def run_xreset(args, netlist, work, label):
    text = Path(netlist).read_text()
    cells = work / "cells.v"
    cell_models(args.cell_dir, netlist_masters(text), cells, args.output_delay)
    if args.self_test:
        broken = work / "tied.v"
        tied = tie_core_reset(text, broken)
        print(f"{label}: RESETN tied high on {len(tied)} registers: {', '.join(tied)}")
        netlist = broken

    result = work / "xreset_result.txt"
    if result.exists():
        result.unlink()
    files = [cells, REPO / "models/fakeram_256x64.sv", netlist, REPO / "tests/xreset/xreset_tb.sv"]
    log = work / "simulation.log"
    status = simulate(args.simulator + f" +result={result}", files, "xreset_tb", work, log, args.timeout)
    if not result.exists() or "done" not in result.read_text().split():
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"simulation ended with status {status} before its end (see {log}):\n  " + "\n  ".join(tail))

    findings = []
    counts = {}
    first_unknown = None
    for line in result.read_text().splitlines():
        fields = line.split(maxsplit=2)
        if not fields:
            continue
        if fields[0] == "finding":
            findings.append(f"at {fields[1]} ps: {fields[2]}")
        elif fields[0] == "first_unknown":
            first_unknown = f"at {fields[1]} ps: {fields[2]}"
        elif fields[0] in ("samples", "findings"):
            counts[fields[0]] = int(fields[1])
        elif fields[0] in ("release", "write", "read"):
            print(f"{label}: {line}")
        elif fields[0] != "done":
            raise CheckError(f"{result}: cannot parse '{line[:80]}'")
    if "samples" not in counts or "findings" not in counts:
        raise CheckError(f"{result}: no sample or finding count")
    if status != 0:
        findings.append(f"simulation exited with status {status} (see {log})")
    print(f"{label}: {counts['samples']} samples, {counts['findings']} findings")
    if first_unknown:
        print(f"{label}: first unknown control output after reset {first_unknown}")
    return findings, counts["findings"]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist.")
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--cell-dir", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--simulator", required=True, help="command; {files} is the file list and {top} the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--report", type=int, default=5, help="findings printed per netlist")
    parser.add_argument("--output-delay", default="0.01", help="clock-to-output delay given to register models, ns")
    parser.add_argument("--self-test", action="store_true",
                        help="tie off the core reset synchronizer in a copy; pass only if the check fails")
    args = parser.parse_args()

    failed = []
    for path in args.netlist:
        netlist = Path(path).resolve()
        label = f"xreset {netlist.name}" + (" self-test" if args.self_test else "")
        work = Path(args.work).resolve() / netlist.stem
        work.mkdir(parents=True, exist_ok=True)
        try:
            if not netlist.exists():
                raise CheckError(f"{netlist} does not exist")
            findings, total = run_xreset(args, netlist, work, label)
        except CheckError as error:
            print(f"{label}: cannot run: {error}")
            failed.append(f"{netlist.name} (cannot run)")
            continue
        for line in findings[:args.report]:
            print(f"{label}: {line}")
        if args.self_test:
            if findings:
                print(f"{label}: caught, first finding {findings[0]}")
            else:
                failed.append(f"{netlist.name} (tied reset passed)")
        elif findings:
            print(f"{label}: first finding {findings[0]}")
            failed.append(f"{netlist.name} ({total} findings)")

    name = "CHECK-XRESET SELF-TEST" if args.self_test else "CHECK-XRESET"
    if failed:
        print(f"{name} FAIL: " + ", ".join(failed))
        return 1
    print(f"{name} PASS: {len(args.netlist)} netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
