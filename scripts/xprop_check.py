#!/usr/bin/env python3
# Four-state reset check on the RTL or a netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import importlib
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"


def fail(message):
    print(f"xprop: FAIL: {message}", flush=True)
    sys.exit(1)


# Give the kit's cell models the names of every threshold flavour
def write_cell_models(work):
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    if len(sources) < 2:
        fail(f"no cell models in {KIT_MODELS}")

    # The kit ships the RVT names alone. The user-defined primitives are
    # guarded by defines, so the copies may share one compilation unit.
    text = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text()))
    path = work / "cells.v"
    path.write_text("\n".join(text))
    return path


# Take the first packets of a case and their records from the model
def write_traffic(work, cases, model, case, count):
    stim = cases / f"{case}.stim"
    lines = [line for line in stim.read_text().splitlines() if line[:2] in ("E ", "O ")][:count]
    if not lines:
        fail(f"{stim} has no packets")
    sys.path.insert(0, str(model))
    aon_model = importlib.import_module("aon_model")
    if Path(aon_model.__file__).resolve().parent != model.resolve():
        fail(f"the model was not taken from {model}")
    records = aon_model.replay(lines)
    traffic = work / "traffic.stim"
    expected = work / "traffic.exp"
    traffic.write_text("\n".join(lines) + "\n")
    expected.write_text("\n".join(records) + "\n")
    return traffic, expected, len(lines), len(records)


def main():
    parser = argparse.ArgumentParser(description="Simulate reset and a short traffic in four states "
                                                 "and fail on an unknown control output.")
    parser.add_argument("--netlist", type=Path, help="gate netlist to simulate instead of the RTL")
    parser.add_argument("--case", default="basic", help="case whose packets are sent")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases", help="folder of the cases")
    parser.add_argument("--model", type=Path, default=ROOT / "model",
                        help="folder of the reference model that gives the records")
    parser.add_argument("--packets", type=int, default=80, help="number of packets to send")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "xprop",
                        help="folder for the inputs and the log")
    arguments = parser.parse_args()

    # Find the simulator
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        fail("set FOUR_STATE_SIM to the four-state simulator's command (see tools/README.rst)")

    # Gather the sources
    design = json.loads((ROOT / "design.json").read_text())
    name = "gates" if arguments.netlist else "rtl"
    work = arguments.work / name
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        if not arguments.netlist.exists():
            fail(f"no netlist {arguments.netlist}")
        sources = [arguments.netlist.resolve()]
    else:
        sources = [ROOT / path for path in design["files"]]
    sources += sorted((ROOT / "tb" / "models").glob("*.v"))
    sources.append(write_cell_models(work))
    sources.append(ROOT / "tests" / "xprop" / "xprop_tb.sv")

    traffic, expected, packets, records = write_traffic(work, arguments.cases, arguments.model, arguments.case,
                                                    arguments.packets)
    print(f"xprop: {name}, {packets} packets of {arguments.case} with {records} records from the model",
          flush=True)

    # Run without timing checks, from the simulator's unknown start
    file_list = work / "files.f"
    file_list.write_text("\n".join(["-top xprop_tb", "-timescale 1ns/1ps", "-nospecify"] +
                                   [str(path) for path in sources]) + "\n")
    command = simulator + ["-f", str(file_list), f"+stim={traffic}", f"+exp={expected}",
                           f"+packets={packets}"]
    log = work / "xprop.log"
    print(f"xprop: simulating, log in {log}", flush=True)
    start = time.time()
    with log.open("w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    # Report the bench's own lines and judge the run
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("cycle ", "xprop_tb:", "XPROP ")):
            print(f"  {line}")
    passed = result.returncode == 0 and "XPROP PASS" in text and "XPROP FAIL" not in text
    if not passed:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"{name} run ended with exit code {result.returncode} after {seconds:.0f} s")
    print(f"xprop: PASS: {name} in {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
