#!/usr/bin/env python3
# Summary of the sign-off rebuild

import json
import re
import subprocess
import sys
from pathlib import Path

STEPS = ("synthesis", "fix-synthesis", "fast-synthesis", "quad-synthesis", "base-layout", "eco-layout",
         "fix-layout", "eco-fix-layout", "fast-layout", "fast-eco-layout", "wide-layout", "quad-layout",
         "quad-eco-layout", "signoff-base", "signoff-fast", "signoff-eco", "signoff-fix",
         "signoff-eco-fix", "signoff-wide", "signoff-quad", "signoff-fast-eco", "signoff-quad-eco", "base-checks",
         "eco-checks", "fast-checks", "fast-eco-checks", "fix-checks", "eco-fix-checks", "wide-checks",
         "quad-checks", "quad-eco-checks", "handoff", "quad-outline", "eco-outlines")
VERDICTS = {"signoff-base": "aon_matcher-base", "signoff-eco": "aon_matcher-eco",
            "signoff-fix": "aon_matcher-fix", "signoff-eco-fix": "aon_matcher-eco_fix",
            "signoff-fast": "aon_matcher_fast", "signoff-wide": "aon_matcher_wide",
            "signoff-quad": "aon_matcher_quad", "signoff-fast-eco": "aon_matcher_fast-eco",
            "signoff-quad-eco": "aon_matcher_quad-eco"}
REPORTS = {"signoff-base": "build/signoff_full/report.json", "signoff-eco": "build/signoff_eco/report.json",
           "signoff-fix": "build/signoff_fix/report.json", "signoff-eco-fix": "build/signoff_eco_fix/report.json",
           "signoff-fast": "build/signoff_fast/report.json", "signoff-wide": "build/signoff_wide/report.json",
           "signoff-quad": "build/signoff_quad/report.json",
           "signoff-fast-eco": "build/signoff_fast_eco/report.json",
           "signoff-quad-eco": "build/signoff_quad_eco/report.json"}
CHECK_LINES = re.compile(r"^(Every item passed|\d+ items failed|scan: (PASS|FAIL).*|xprop: (PASS|FAIL).*"
                         r"|slvt_share .*|hold_cells .*|standard_cells .*|spare_area_pct .*|spare_groups .*|equiv-layouts?: PASS.*|check_views: (PASS|FAIL).*"
                         r"|equiv: PASS.*|check_outline: (PASS|FAIL).*|Checking .*)$")


def main():
    steps_dir = Path(sys.argv[1])
    problems = []

    # Read each step's time and exit status
    times = {}
    steps_file = steps_dir / "steps.txt"
    if steps_file.exists():
        for line in steps_file.read_text().splitlines():
            label, seconds, status = line.split()
            times[label] = (int(seconds), int(status))
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    print(f"signoff-summary: commit {commit}{' with uncommitted changes' if dirty else ''}")
    for label in STEPS:
        if label not in times:
            problems.append(f"step {label} did not run")
            print(f"  {label:15} not run")
            continue
        seconds, status = times[label]
        print(f"  {label:15} {seconds:6d} s  {'passed' if status == 0 else f'FAILED, exit {status}'}")
        if status != 0:
            problems.append(f"step {label} failed")

    # Give the verdict of each sign-off run
    for label, name in VERDICTS.items():
        log = steps_dir / f"{label}.log"
        verdicts = [line for line in log.read_text().splitlines()
                    if line.startswith("SIGNOFF ")] if log.exists() else []
        if not verdicts:
            problems.append(f"{label} gave no verdict")
            print(f"  {label}: no verdict line")
            continue
        report = Path(REPORTS[label])
        release = json.loads(report.read_text()).get("release") if report.exists() else None
        print(f"  {verdicts[-1]} (release run: {'yes' if release else 'no'})")
        if not verdicts[-1].startswith(f"SIGNOFF PASS {name}:"):
            problems.append(f"{name} is not signed off")

    # Give the own checks' summary lines
    for label in ("base-checks", "eco-checks", "fix-checks", "eco-fix-checks", "fast-checks", "fast-eco-checks",
                  "wide-checks", "quad-checks", "quad-eco-checks", "quad-outline", "eco-outlines"):
        log = steps_dir / f"{label}.log"
        if log.exists():
            print(f"  {label}:")
            for line in log.read_text().splitlines():
                if CHECK_LINES.match(line.strip()):
                    print(f"    {line.strip()}")

    if problems:
        print("signoff-summary: NOT SIGNED OFF: " + "; ".join(problems))
        return 1
    print("signoff-summary: all four revisions, the 900 MHz grade and its late change, the turned slot and"
          " the four-bank derivative and its late change SIGNOFF PASS, every own check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
