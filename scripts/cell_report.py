#!/usr/bin/env python3
"""Cell count, threshold-voltage share and area of a gate netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CELL_AREA = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*?\barea\s*:\s*([0-9.eE+-]+)", re.S)


def read_areas(paths):
    areas = {}
    for path in paths:
        print(f"cell_report: reading {path}", flush=True)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, area in CELL_AREA.findall(text):
            areas.setdefault(name, float(area))
    return areas


def read_instances(netlist):
    print(f"cell_report: reading {netlist}", flush=True)
    counts = Counter()
    names = Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
                names[match.group(2).lstrip("\\")] = match.group(1)
    return counts, names


PHYSICAL = r"(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_"
SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
SPARE_KINDS = {"inv0": "INVx1_ASAP7_75t_L", "inv1": "INVx1_ASAP7_75t_L", "buf0": "BUFx2_ASAP7_75t_L",
               "nand0": "NAND2x1_ASAP7_75t_L", "nand1": "NAND2x1_ASAP7_75t_L",
               "nor0": "NOR2x1_ASAP7_75t_L", "nor1": "NOR2x1_ASAP7_75t_L", "aoi0": "AOI21x1_ASAP7_75t_L",
               "oai0": "OAI21x1_ASAP7_75t_L", "xor0": "XOR2x1_ASAP7_75t_L", "flop0": "SDFHx1_ASAP7_75t_L",
               "tie": "TIELOx1_ASAP7_75t_L"}


def flavour(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return FLAVOURS.get(match.group(1), match.group(1)) if match else None


def kind(cell):
    for prefix, name in (("SDF", "flip-flop"), ("DFF", "flip-flop"), ("ICG", "clock gate"), ("TIE", "tie"),
                         ("BUF", "buffer"), ("INV", "inverter"), ("HB", "buffer")):
        if cell.startswith(prefix):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cell areas")
    parser.add_argument("--planned", type=int, default=50000, help="planned standard-cell count")
    parser.add_argument("--slvt-limit", type=float, default=0.35, help="largest share of SLVT standard cells")
    parser.add_argument("--hold-limit", type=int,
                        help="largest number of hold-repair cells, the instances named hold*")
    parser.add_argument("--spare-area-limit-pct", type=float,
                        help="largest share of the standard-cell area in spare cells, the instances named spare_*,"
                             " in percent; also fails when the netlist holds no spare cell")
    parser.add_argument("--out", help="file for the report as well as standard output")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    counts, names = read_instances(args.netlist)

    # Set aside fill, decap and tap cells, which have no timing view
    physical = {cell: count for cell, count in counts.items() if re.match(PHYSICAL, cell)}
    counts = {cell: count for cell, count in counts.items() if cell not in physical}
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        print(f"cell_report: FAIL no Liberty area for {', '.join(missing)}", file=sys.stderr)
        return 1

    # Split standard cells from macros
    standard = {cell: count for cell, count in counts.items() if flavour(cell)}
    macros = {cell: count for cell, count in counts.items() if not flavour(cell)}
    total = sum(standard.values())
    if total == 0:
        print("cell_report: FAIL the netlist holds no standard cell", file=sys.stderr)
        return 1

    # Count by flavour and by kind
    by_flavour = Counter()
    by_kind = Counter()
    for cell, count in standard.items():
        by_flavour[flavour(cell)] += count
        by_kind[kind(cell)] += count
    standard_area = sum(areas[cell] * count for cell, count in standard.items())
    macro_area = sum(areas[cell] * count for cell, count in macros.items())
    slvt_share = by_flavour["SLVT"] / total

    lines = [f"netlist {args.netlist}",
             f"standard_cells {total}",
             f"planned_cells {args.planned}",
             f"ratio_to_planned {total / args.planned:.3f}",
             f"standard_cell_area_um2 {standard_area:.1f}",
             f"macros {sum(macros.values())}",
             f"physical_cells {sum(physical.values())}",
             f"macro_area_um2 {macro_area:.1f}"]
    lines += [f"flavour_{name} {by_flavour[name]} {by_flavour[name] / total:.3f}" for name in sorted(by_flavour)]
    lines += [f"kind_{name.replace(' ', '_')} {by_kind[name]}" for name in sorted(by_kind)]
    lines += [f"macro_{cell} {count}" for cell, count in sorted(macros.items())]
    verdict = "PASS" if slvt_share <= args.slvt_limit else "FAIL"
    lines.append(f"slvt_share {slvt_share:.3f} limit {args.slvt_limit:.2f} {verdict}")

    # Count the cells that hold repair inserted
    hold_cells = [cell for name, cell in names.items() if name.startswith("hold")]
    lines.append(f"hold_cell_area_um2 {sum(areas[cell] for cell in hold_cells):.1f}")
    if args.hold_limit is None:
        lines.append(f"hold_cells {len(hold_cells)}")
    else:
        hold_verdict = "PASS" if len(hold_cells) <= args.hold_limit else "FAIL"
        lines.append(f"hold_cells {len(hold_cells)} limit {args.hold_limit} {hold_verdict}")
        if hold_verdict == "FAIL":
            verdict = "FAIL"

    # Count the spare cells and their groups
    spares = {name: cell for name, cell in names.items() if name.startswith("spare_")}
    spare_mix = Counter(spares.values())
    spare_area = sum(areas[cell] for cell in spares.values())
    spare_pct = 100 * spare_area / standard_area if standard_area else 0.0
    groups = {}
    strays = []
    for name, cell in spares.items():
        match = SPARE.match(name)
        if match and SPARE_KINDS.get(match.group(2)) == cell:
            groups.setdefault(match.group(1), set()).add(match.group(2))
        else:
            strays.append(name)
    lines.append(f"spare_cells {len(spares)}")
    lines.append(f"spare_cell_area_um2 {spare_area:.1f}")
    if args.spare_area_limit_pct is None:
        lines.append(f"spare_area_pct {spare_pct:.3f}")
    else:
        spare_verdict = "PASS" if spares and spare_pct <= args.spare_area_limit_pct else "FAIL"
        lines.append(f"spare_area_pct {spare_pct:.3f} limit {args.spare_area_limit_pct:.2f} {spare_verdict}")
        if not spares:
            print("cell_report: FAIL the netlist holds no spare cell", file=sys.stderr)
        if spare_verdict == "FAIL":
            verdict = "FAIL"
    lines += [f"spare_{cell} {count}" for cell, count in sorted(spare_mix.items())]

    # Check that every group holds each kind of spare
    incomplete = [f"g{group} lacks {','.join(sorted(set(SPARE_KINDS) - kinds))}"
                  for group, kinds in sorted(groups.items()) if kinds != set(SPARE_KINDS)]
    group_verdict = "PASS" if not incomplete and not strays else "FAIL"
    lines.append(f"spare_groups {len(groups)} incomplete {len(incomplete)} unexpected {len(strays)} {group_verdict}")
    for problem in incomplete[:5] + [f"{name} {spares[name]} fits no group" for name in sorted(strays)[:5]]:
        print(f"cell_report: FAIL spare group {problem}", file=sys.stderr)
    if group_verdict == "FAIL":
        verdict = "FAIL"

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).write_text(report)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
