#!/usr/bin/env python3
"""Detailed-route markers by layer and by distance from the macros' pin edges."""

import argparse
import collections
import re
import sys

MACRO_SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0),
               "fakeram7_256x32": (8.36, 42.0)}
BANDS = [(1.0, "within 1 um of a pin edge"), (5.0, "1 to 5 um from a pin edge"),
         (None, "elsewhere")]


def read_macros(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        sys.exit(f"route_markers: FAIL, no units in {def_path}")
    units = int(units.group(1))
    edges = []
    pattern = r"-\s+(\S+)\s+(fakeram\w+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        width, height = MACRO_SIZES[master]
        x0, y0 = int(x) / units, int(y) / units
        # The kit's macros have their signal pins on the west edge in R0
        edge_x = x0 + width if orient in ("MY", "FN", "S", "R180") else x0
        edges.append((name, master, edge_x, x0, x0 + width, y0, y0 + height))
    if not edges:
        sys.exit(f"route_markers: FAIL, no macro in {def_path}")
    return edges


def read_markers(report_path):
    markers = []
    kind = None
    for line in open(report_path):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = re.search(r"bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) on Layer (\S+)", line)
        if match:
            if kind is None:
                sys.exit(f"route_markers: FAIL, a box without a type in {report_path}")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
    return markers


def place(marker, edges):
    _, _, x, y = marker
    best = None
    for name, master, edge_x, left, right, bottom, top in edges:
        if bottom - 1.0 <= y <= top + 1.0:
            distance = abs(x - edge_x)
            if best is None or distance < best[0]:
                best = (distance, master)
    if best is None:
        return BANDS[-1][1], None
    for limit, label in BANDS:
        if limit is None or best[0] <= limit:
            return label, best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    edges = read_macros(arguments.def_path)
    print(f"route_markers: {len(edges)} macros in {arguments.def_path}")
    for report in arguments.reports:
        markers = read_markers(report)
        lines = sum(1 for line in open(report) if line.strip())
        if lines != 3 * len(markers):
            sys.exit(f"route_markers: FAIL, {lines} lines but {len(markers)} markers in {report}")
        print(f"\n{report}: {len(markers)} markers")
        by_layer = collections.Counter(layer for _, layer, _, _ in markers)
        print("  by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
        by_kind = collections.Counter(kind for kind, _, _, _ in markers)
        print("  by type: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.most_common()))
        by_band = collections.Counter()
        for marker in markers:
            label, master = place(marker, edges)
            by_band[(label, master)] += 1
        for (label, master), count in sorted(by_band.items(), key=lambda item: -item[1]):
            print(f"  {label}{' of ' + master if master else ''}: {count}")


main()
