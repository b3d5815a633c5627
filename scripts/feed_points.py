# Power feed points of a layout, for sign-off's power sources
#
# Run it in the layout tool's Python:
#   openroad -python -exit scripts/feed_points.py LAYOUT.def OUTPUT.toml --title TEXT
#
# The macro views read are those named in AON_MACROS, by default the 256x128
# and the 256x32.
#
# The chip runs each rail on M9 every 43.2 um, twice the block's M8 strap
# pitch, VSS half a pitch from VDD, VDD from 10.8 um of the die's west edge.
# A feed point stands on the middle line of each M8 strap wherever such an M9
# strap would cross it. The files signoff/feed_tall.toml and
# signoff/feed_wide.toml are written by this script.

import argparse
import glob
import os
import sys

import odb

FEED_LAYER = "M8"
CHIP_PITCH_UM = 43.2
FIRST_X_UM = {"VDD": 10.8, "VSS": 32.4}


def load(def_path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for lef in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))):
        odb.read_lef(database, lef)
    for name in os.environ.get("AON_MACROS", "").split() or ("fakeram_256x128", "fakeram7_256x32"):
        odb.read_lef(database, os.path.join(platform, "lef", f"{name}.lef"))
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None:
        raise SystemExit(f"feed_points: cannot read {def_path}")
    return chip.getBlock()


def straps(block, net_name):
    """Return the M8 straps of a supply net as (x_min, x_max, y_centre), in dbu."""
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"feed_points: no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != FEED_LAYER:
                continue
            if box.getDX() <= box.getDY():
                raise SystemExit(f"feed_points: an {FEED_LAYER} shape of {net_name} does not run east to west")
            found.append((box.xMin(), box.xMax(), (box.yMin() + box.yMax()) // 2))
    return sorted(set(found), key=lambda strap: strap[2])


def main():
    parser = argparse.ArgumentParser(description="Power feed points where the chip's M9 straps cross M8")
    parser.add_argument("layout_def")
    parser.add_argument("output")
    parser.add_argument("--title", required=True, help="first comment line of the file")
    arguments = parser.parse_args(sys.argv[1:])
    block = load(arguments.layout_def)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = [f"# {arguments.title}",
             "# Written by scripts/feed_points.py from the layout's M8 straps: a point",
             f"# on each strap wherever the chip's M9 straps, every {CHIP_PITCH_UM} um for each",
             "# rail, VSS half a pitch from VDD, would cross it.",
             "[power]"]
    counts = {}
    for net_name in ("VDD", "VSS"):
        points = []
        for x_min, x_max, y_centre in straps(block, net_name):
            x = die.xMin() + round(FIRST_X_UM[net_name] * dbu)
            row = []
            while x <= x_max:
                if x >= x_min:
                    row.append(f'["{FEED_LAYER}", {x / dbu:g}, {y_centre / dbu:g}]')
                x += round(CHIP_PITCH_UM * dbu)
            if not row:
                raise SystemExit(f"feed_points: a {net_name} strap at {y_centre / dbu:g} um has no crossing")
            points.append(row)
        if len(points) < 2:
            raise SystemExit(f"feed_points: {net_name} has {len(points)} {FEED_LAYER} straps")
        counts[net_name] = sum(len(row) for row in points)
        lines.append(f"sources.{net_name} = [")
        lines.extend("  " + ", ".join(row) + "," for row in points)
        lines.append("]")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"feed_points: {counts['VDD']} VDD and {counts['VSS']} VSS points written to {arguments.output}")


main()
