#!/usr/bin/env python3
# Scan shift check of every chain of a stitched netlist

import argparse
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(Path(__file__).resolve().parent))

from xprop_check import FLOW_HOME, write_cell_models  # noqa: E402

CHAINS = 8
PLATFORM_LEF = FLOW_HOME / "platforms" / "asap7" / "lef"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
LEFS += [f"{macro}.lef" for macro in os.environ.get("SYNTH_MACROS", "").split()
         or ["fakeram_256x128", "fakeram7_256x32"]]
PLACED_DEF = ROOT / "build" / "flow" / "results" / "asap7" / "aon_matcher" / "base" / "3_place.def"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def fail(message):
    print(f"scan: FAIL: {message}", flush=True)
    sys.exit(1)


# Write the netlist of a placed DEF
def write_netlist(placed, work):
    netlist = work / "placed.v"
    environment = dict(os.environ,
                       SCAN_LEFS=" ".join(str(PLATFORM_LEF / name) for name in LEFS),
                       SCAN_DEF=str(placed.resolve()), SCAN_NETLIST=str(netlist))
    log = work / "netlist.log"
    with log.open("w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_splash",
                                 str(ROOT / "scripts" / "scan_shift_netlist.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        fail(f"no netlist from {placed}, see {log}")
    return netlist


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Read the drivers of every net and the scan inputs of every flop
def read_netlist(netlist):
    text = netlist.read_text()
    drivers = {}
    scan_inputs = {}
    cells = {}
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        aliases[net_name(left)] = net_name(right)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, instance, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instance = net_name(instance)
        cells[instance] = cell
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (instance, pin, pins)
        if cell.startswith("SDF"):
            scan_inputs[instance] = pins.get("SI", "")
    return drivers, aliases, cells, scan_inputs


# Trace a chain back from its scan output to the scan input that feeds it
def trace_chain(chain, drivers, aliases, cells):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(100_000):
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return int(match.group(1)), list(reversed(flops)), inversions % 2
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            fail(f"chain {chain} is cut: net {net} after {len(flops)} flops has no driver")
        instance, pin, pins = drivers[net]
        cell = cells[instance]
        if cell.startswith("SDF") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(CK)?(BUF|INV|HB)", cell) and pin == "Y":
            inversions += "INV" in cell
            net = pins["A"]
        else:
            fail(f"chain {chain} is cut: net {net} after {len(flops)} flops comes from "
                 f"pin {pin} of {instance} ({cell})")
    fail(f"chain {chain} does not end")


# Give the cycles from a bit on scan_in to the same bit on scan_out
def chain_latency(edges):
    # The bench drives scan_in a quarter cycle after a rising edge and reads
    # scan_out three quarters into the cycle. A falling-edge flop takes its
    # bit half a cycle after the rising edge.
    moment = 0.25
    for edge in edges:
        if edge == "rise":
            moment = math.floor(moment) + 1.0
        else:
            moment = math.floor(moment - 0.5) + 1.5
    cycle = 0
    while cycle + 0.75 <= moment:
        cycle += 1
    return cycle


# Read the chain lengths that the stitching reported
def reported_lengths(logs):
    lengths = {}
    if logs and logs.is_dir():
        for log in sorted(logs.glob("*.log")):
            for chain, count in re.findall(r"Scan: chain (\d+) has (\d+) flops", log.read_text()):
                lengths[int(chain)] = int(count)
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a "
                                                 "stitched netlist and check what leaves.")
    parser.add_argument("--def", dest="placed", type=Path, default=PLACED_DEF,
                        help="placed and stitched DEF")
    parser.add_argument("--netlist", type=Path, help="stitched Verilog netlist, instead of the DEF")
    parser.add_argument("--logs", type=Path,
                        help="flow logs with the stitching report (default: beside the DEF)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift",
                        help="folder for the inputs and the log")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        fail("set FOUR_STATE_SIM to the four-state simulator's command (see tools/README.rst)")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Get the netlist
    if arguments.netlist:
        netlist = arguments.netlist
        if not netlist.exists():
            fail(f"no netlist {netlist}")
    else:
        if not arguments.placed.exists():
            fail(f"no placed DEF {arguments.placed}")
        print(f"scan: writing the netlist of {arguments.placed}", flush=True)
        netlist = write_netlist(arguments.placed, work)
    print(f"scan: tracing the chains of {netlist}", flush=True)

    # Trace every chain
    drivers, aliases, cells, scan_inputs = read_netlist(netlist)
    logs = arguments.logs
    if logs is None and not arguments.netlist:
        parts = arguments.placed.resolve().parts
        if "results" in parts:
            index = len(parts) - 1 - parts[::-1].index("results")
            logs = Path(*parts[:index], "logs", *parts[index + 1:-1])
    reported = reported_lengths(logs)
    if not reported:
        print("scan: no stitching report found, so the lengths come from the netlist alone", flush=True)
    chains = []
    for chain in range(CHAINS):
        start, flops, invert = trace_chain(chain, drivers, aliases, cells)
        edges = ["fall" if cells[flop].startswith("SDFL") else "rise" for flop in flops]
        latency = chain_latency(edges)
        chains.append((start, flops, invert, latency))
        note = "" if chain not in reported else f", {reported[chain]} in the stitching report"
        print(f"scan: chain {chain} from scan_in[{start}], {len(flops)} flops, "
              f"{'inverting' if invert else 'not inverting'}, {latency} cycles{note}", flush=True)
        if chain in reported and reported[chain] != len(flops):
            fail(f"chain {chain} has {len(flops)} flops, the stitching reported {reported[chain]}")
    in_chains = sum(len(flops) for _, flops, _, _ in chains)
    if in_chains != len(scan_inputs):
        fail(f"{in_chains} flops in the chains, but the netlist has {len(scan_inputs)} scan flops")

    # Write a random pattern longer than twice the longest chain
    cycles = 2 * max(latency for *_, latency in chains) + 64
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{value:02x}\n" for value in pattern))

    # Shift it through the netlist with scan_en high
    file_list = work / "files.f"
    sources = [netlist.resolve()] + sorted((ROOT / "tb" / "models").glob("*.v"))
    sources += [write_cell_models(work), ROOT / "scripts" / "scan_shift_tb.sv"]
    file_list.write_text("\n".join(["-top scan_shift_tb", "-timescale 1ns/1ps", "-nospecify"] +
                                   [str(path) for path in sources]) + "\n")
    command = simulator + ["-f", str(file_list), f"+pattern={pattern_file}"]
    log = work / "shift.log"
    print(f"scan: shifting {cycles} cycles, log in {log}", flush=True)
    start_time = time.time()
    with log.open("w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    samples = {int(cycle): bits for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]{8})$", text, re.M)}
    if result.returncode != 0 or len(samples) != cycles:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"the shift ended with exit code {result.returncode} after {len(samples)} of {cycles} cycles")
    print(f"scan: shift took {time.time() - start_time:.0f} s", flush=True)

    # Compare each scan output with its own scan input, delayed by the chain
    failures = 0
    for chain, (start, flops, invert, latency) in enumerate(chains):
        wrong = []
        for cycle in range(latency, cycles):
            bit = samples[cycle][CHAINS - 1 - chain]
            want = str(((pattern[cycle - latency] >> chain) & 1) ^ invert)
            if bit != want:
                wrong.append((cycle, bit, want))
        compared = cycles - latency
        if wrong:
            failures += 1
            cycle, bit, want = wrong[0]
            print(f"scan: chain {chain}: {len(wrong)} of {compared} bits wrong, first at cycle {cycle}: "
                  f"{bit} where scan_in[{chain}] gives {want}", flush=True)
        else:
            print(f"scan: chain {chain}: {compared} bits arrived after {latency} cycles", flush=True)
        if start != chain:
            failures += 1
            print(f"scan: chain {chain} starts at scan_in[{start}]", flush=True)
    if failures:
        fail(f"{failures} faults in {CHAINS} chains")
    print(f"scan: PASS: {CHAINS} chains, {in_chains} flops", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
