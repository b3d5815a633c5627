#!/usr/bin/env python3
"""Flow log check through global placement."""

import re
import sys
from pathlib import Path

STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
          "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp"]

FAULTS = [
    ("unconstrained endpoint", re.compile(r"Scan: open endpoint")),
    ("unclocked register", re.compile(r"unclocked register", re.I)),
    ("constraint matching nothing",
     re.compile(r"\b(not found|does nothing|matched no|matches nothing|no objects? match)", re.I)),
    ("illegal macro", re.compile(r"Floorplan check: illegal macro|MPL-0041")),
    ("unconnected supply", re.compile(r"PSM-00(3[0-9]|6[0-9])|unconnected (instance|shape|node)", re.I)),
    ("error", re.compile(r"\[ERROR|^Error:")),
]


def main():
    log_dir = Path(sys.argv[1])
    macros = int(sys.argv[2]) if len(sys.argv) > 2 else 12
    found = 0
    logs = {}
    for stage in STAGES:
        path = log_dir / f"{stage}.log"
        if not path.exists():
            print(f"FAIL  {stage}: no log at {path}")
            found += 1
            continue
        logs[stage] = path.read_text(errors="replace")
        print(f"reading {path}", flush=True)

    # Faults in any stage
    for stage, text in logs.items():
        for number, line in enumerate(text.splitlines(), 1):
            for name, pattern in FAULTS:
                if pattern.search(line):
                    print(f"FAIL  {name}: {stage}.log:{number}: {line.strip()}")
                    found += 1

    # Reports that each stage must have printed
    expected = [
        ("2_4_floorplan_pdn", rf"Floorplan check: {macros} macros, 0 illegal", f"{macros} legal macros"),
        ("2_4_floorplan_pdn", r"All shapes on net VDD are connected", "VDD grid"),
        ("2_4_floorplan_pdn", r"All shapes on net VSS are connected", "VSS grid"),
        ("3_3_place_gp", r"Scan: 0 open endpoints", "endpoints after stitching"),
    ]
    for stage, pattern, name in expected:
        text = logs.get(stage, "")
        if re.search(pattern, text):
            print(f"PASS  {name}")
        else:
            print(f"FAIL  {name}: not reported in {stage}.log")
            found += 1

    print(f"{found} faults in the flow logs" if found else "The flow logs are clean")
    sys.exit(1 if found else 0)


main()
