#!/usr/bin/env python3
"""Hold slack of the flow's estimates against sign-off's, endpoint by endpoint."""

import argparse
import hashlib
import json
import statistics
import sys
from pathlib import Path


def read_flow(path):
    slacks = {}
    for line in path.read_text().splitlines():
        name, slack = line.split("\t")
        slacks[name] = float(slack)
    return slacks


def read_signoff(paths):
    slacks = {}
    for path in paths:
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            name, slack = fields[5], float(fields[4]) * 1000.0
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, nargs="+", required=True, help="endpoint slack tables of the flow, in ps")
    parser.add_argument("--signoff", type=Path, nargs="+", required=True,
                        help="sign-off's timing facts of each mode at the fast corner")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of that run")
    parser.add_argument("--def", dest="layout", required=True,
                        help="the layout's DEF, as the report names it, which must be the one sign-off read")
    parser.add_argument("--below", type=float, default=50.0, help="endpoints whose sign-off slack is under this, in ps")
    args = parser.parse_args()

    # Refuse a sign-off run of another layout
    inputs = json.loads(args.report.read_text()).get("inputs", {})
    digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
    if inputs.get(args.layout) != digest:
        print(f"hold_compare: FAIL sign-off's run in {args.report.parent} did not read this {args.layout}",
              file=sys.stderr)
        return 1

    signoff = read_signoff(args.signoff)
    if not signoff:
        print("hold_compare: FAIL no hold slack in the sign-off tables", file=sys.stderr)
        return 1
    print(f"hold_compare: {len(signoff)} endpoints from sign-off, those under {args.below:.0f} ps compared")
    print(f"{'estimate':14s} {'endpoints':>9s} {'mean':>7s} {'median':>7s} {'p99':>7s} {'worst':>7s} {'flow worst':>10s}")
    for path in args.flow:
        flow = read_flow(path)
        names = [name for name, slack in signoff.items() if slack < args.below and name in flow]
        if not names:
            print(f"hold_compare: FAIL no endpoint of {path} matches sign-off's", file=sys.stderr)
            return 1
        gaps = sorted(flow[name] - signoff[name] for name in names)
        p99 = gaps[min(len(gaps) - 1, int(0.99 * len(gaps)))]
        print(f"{path.stem:14s} {len(names):9d} {statistics.mean(gaps):+7.1f} {statistics.median(gaps):+7.1f} "
              f"{p99:+7.1f} {gaps[-1]:+7.1f} {min(flow[name] for name in names):10.1f}")
    print("hold_compare: a positive gap is a flow estimate more hopeful than sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
