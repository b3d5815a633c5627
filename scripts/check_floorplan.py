# Floorplan and scan check
#
# Run it in the layout tool's Python:
#   openroad -python -exit scripts/check_floorplan.py PLACED.def NETLIST.v flow/config.mk
#
# The late change moves the leg link 60 um south, so its layout passes
# --leg-free-um 10, the corner keep-out alone, in place of the base's 70 um.
# The block in the turned slot passes --outline wide with flow/config_wide.mk,
# and the four-bank derivative --outline quad with flow/config_quad.mk. The
# macro views read are those named in AON_MACROS, or else the 256x128 and
# 256x32, with the 256x256 added for the four-bank derivative.

import argparse
import glob
import math
import os
import re
import sys

import odb

UTILIZATION = 0.53
ASPECT_RATIO = 2.0
WEST_LAYER = "M4"
NORTH_LAYER = "M5"
EAST_LAYER = "M4"
CORNER_KEEPOUT_UM = 10.0
LEG_MOVE_UM = 60.0
CHAIN_COUNT = 8
TOP_SIGNAL_LAYER = "M7"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SPARE_REACH_UM = 25.0
MACROS = ["fakeram_256x128", "fakeram7_256x32"]
QUAD_MACRO = "fakeram7_256x256"
ROW_STEP_UM = 2.16

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(def_path, macros):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for lef in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))):
        odb.read_lef(database, lef)
    for name in macros:
        odb.read_lef(database, os.path.join(platform, "lef", f"{name}.lef"))
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"cannot read {def_path}")
    return database, chip.getBlock()


def area(master):
    return master.getWidth() * master.getHeight()


def link_ports(block, link):
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{link}_data\[(\d+)\]", bterm.getName())
        if match:
            bits.append(int(match.group(1)))
    return [f"{link}_valid", f"{link}_ready"] + [f"{link}_data[{bit}]" for bit in sorted(bits)]


def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def pin_layer(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box.getTechLayer().getName()
    return None


def netlist_area(database, netlist):
    total, unknown = 0, set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = database.findMaster(match.group(1))
        if master is None:
            unknown.add(match.group(1))
        else:
            total += area(master)
    if unknown:
        raise SystemExit(f"unknown cells in {netlist}: {sorted(unknown)[:5]}")
    return total


def check_outline(block, database, netlist, dbu, outline):
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    cells = netlist_area(database, netlist) / dbu**2
    utilization = cells / (width * height)
    report("utilization", abs(utilization - UTILIZATION) <= 0.005,
           f"{100 * utilization:.2f}% of the {width:.3f} x {height:.3f} um core by the synthesized netlist,"
           " target 53%")
    if outline == "wide":
        ratio = width / height
        report("aspect ratio", abs(ratio - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO,
               f"width {ratio:.3f} times the height, target 2")
        return
    ratio = height / width
    report("aspect ratio", abs(ratio - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO,
           f"height {ratio:.3f} times the width, target 2")


def check_config(settings, config, outline):
    size = settings.get("AON_CORE_SIZE_UM", "")
    pins = settings.get("IO_CONSTRAINTS", "")
    macros = settings.get("MACRO_PLACEMENT_TCL", "")
    try:
        width, height = (float(value) for value in size.split())
        by_size = "wide" if width > height else "tall"
    except ValueError:
        by_size = None
    by_pins = ("wide" if pins.endswith("pins_wide.tcl") else "tall") if pins else None
    by_macros = "quad" if macros.endswith("macros_quad.tcl") else \
        "wide" if macros.endswith("macros_wide.tcl") else "tall"
    shape = "tall" if outline == "quad" else outline
    if by_size == by_pins == shape and by_macros == outline:
        return
    report("outline", False, f"--outline {outline}, but {config} sets a core of {size or 'no size'} um,"
           f" pins from {os.path.basename(pins) or 'no script'}"
           f" and macros from {os.path.basename(macros) or 'no script'}")


def all_links(block):
    return link_ports(block, "ev") + link_ports(block, "ord") + link_ports(block, "leg")


def check_pins(block, dbu, outline, leg_free_um):
    die = block.getDieArea()
    tech = block.getDataBase().getTech()
    keepout = round(CORNER_KEEPOUT_UM * dbu)

    # Links on the long edge, clock, reset and scan on the short one
    links = all_links(block)
    control = ["clk", "rst_n", "scan_en"] + [f"scan_in[{i}]" for i in range(CHAIN_COUNT)] \
        + [f"scan_out[{i}]" for i in range(CHAIN_COUNT)]
    named = set(links) | set(control)
    others = sorted(b.getName() for b in block.getBTerms()
                    if b.getName() not in named and b.getSigType() not in ("POWER", "GROUND"))
    control_edge = "east" if outline == "wide" else "north"
    report("port list", not others and len(links) == 2 * 98 + 130,
           f"{len(links)} link ports, {len(control)} {control_edge} ports, unexpected {others[:4]}")

    if outline != "wide":
        edges = (("west", links, WEST_LAYER), ("north", control, NORTH_LAYER))
    else:
        edges = (("north", links, NORTH_LAYER), ("east", control, EAST_LAYER))
    for edge, ports, layer_name in edges:
        missing, wrong_side, wrong_layer, off_track, in_corner = [], [], [], [], []
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        tracks = set(grid.getGridY() if edge in ("west", "east") else grid.getGridX())
        for name in ports:
            bterm = block.findBTerm(name)
            box = pin_box(bterm) if bterm else None
            if box is None:
                missing.append(name)
                continue
            if edge in ("west", "east"):
                on_side = box.xMin() == die.xMin() if edge == "west" else box.xMax() == die.xMax()
                centre = (box.yMin() + box.yMax()) // 2
                near_corner = box.yMin() < die.yMin() + keepout or box.yMax() > die.yMax() - keepout
            else:
                on_side = box.yMax() == die.yMax()
                centre = (box.xMin() + box.xMax()) // 2
                near_corner = box.xMin() < die.xMin() + keepout or box.xMax() > die.xMax() - keepout
            if not on_side:
                wrong_side.append(name)
            if pin_layer(bterm) != layer_name:
                wrong_layer.append(name)
            if centre not in tracks:
                off_track.append(name)
            if near_corner:
                in_corner.append(name)
        report(f"{edge} pins placed", not missing, f"{len(ports) - len(missing)} of {len(ports)}")
        report(f"{edge} pin side", not wrong_side, f"off the {edge} edge: {wrong_side[:4]}")
        report(f"{edge} pin layer", not wrong_layer, f"not on {layer_name}: {wrong_layer[:4]}")
        report(f"{edge} pin tracks", not off_track, f"off the {layer_name} tracks: {off_track[:4]}")
        report(f"{edge} corner keep-out", not in_corner,
               f"within {CORNER_KEEPOUT_UM} um of a corner: {in_corner[:4]}")

    # Order along each edge
    def position(name, index):
        box = pin_box(block.findBTerm(name))
        return (box.yMin() + box.yMax()) / 2 if index else (box.xMin() + box.xMax()) / 2

    link_text = "event, order and leg links {}, valid, ready, data from bit 0"
    control_text = "clk, rst_n, scan_en, scan_in, scan_out {}"
    if outline != "wide":
        orders = (("west", links, 1, -1, link_text.format("north to south")),
                  ("north", control, 0, 1, control_text.format("west to east")))
    else:
        orders = (("north", links, 0, -1, link_text.format("east to west")),
                  ("east", control, 1, -1, control_text.format("north to south")))
    for edge, ports, index, sign, text in orders:
        on_edge = placed_ports(block, ports)
        by_place = sorted(on_edge, key=lambda p: sign * position(p, index))
        wrong = [(a, b) for a, b in zip(ports, by_place) if a != b]
        report(f"{edge} pin order", not wrong and len(on_edge) == len(ports),
               text + (f"; first mismatch {wrong[0][1]} where {wrong[0][0]} belongs" if wrong else ""))

    if outline == "wide":
        check_band_pins(block, dbu, control)
        print("      no free span below the leg link is held on the wide outline, because its chip has"
              " no late change to the leg link", flush=True)
        return

    # Free span under the leg link
    lowest = min((pin_box(block.findBTerm(p)).yMin() for p in link_ports(block, "leg")
                  if block.findBTerm(p) and pin_box(block.findBTerm(p))), default=die.yMin())
    lowest_west = min((pin_box(b).yMin() for b in block.getBTerms()
                       if pin_box(b) and pin_box(b).xMin() == die.xMin()), default=die.yMin())
    free = (lowest_west - die.yMin()) / dbu
    report("free span below the leg link", lowest == lowest_west and free >= leg_free_um,
           f"{free:.3f} um, target {leg_free_um:g} um")


def check_band_pins(block, dbu, control):
    row = [find_macro(block, name) for _, west, east in macro_pairs() for name in (west, east)]
    if None in row:
        report("east pins beside the band", False, "macro missing")
        return
    row_top = max(m.getBBox().yMax() for m in row)
    boxes = [(name, pin_box(block.findBTerm(name))) for name in placed_ports(block, control)]
    low = [name for name, box in boxes if box.yMin() <= row_top]
    lowest = min((box.yMin() for _, box in boxes), default=None)
    report("east pins beside the band", not low and len(boxes) == len(control),
           f"lowest pin from {lowest / dbu if lowest is not None else float('nan'):.3f} um, macro row up to"
           f" {row_top / dbu:.3f} um, {len(boxes)} of {len(control)} placed, beside the macro row {low[:4]}")


def placed_ports(block, ports):
    return [p for p in ports if block.findBTerm(p) and pin_box(block.findBTerm(p))]


def macro_pairs(outline="tall"):
    banks = 4 if outline == "quad" else 8
    pairs = [(f"banks {2 * p} and {2 * p + 1}", f"g_bank[{2 * p}].u_slice.u_sram.u_macro",
              f"g_bank[{2 * p + 1}].u_slice.u_sram.u_macro") for p in range(banks // 2)]
    pairs.append(("entry pair", "u_list_mgr.u_entry_lo.u_macro", "u_list_mgr.u_entry_hi.u_macro"))
    return pairs


def find_macro(block, path):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and plain(inst.getName()) == path:
            return inst
    return None


def check_macros(block, dbu, settings, outline):
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite()
    m4_pitch = block.getDataBase().getTech().findLayer(WEST_LAYER).getPitch()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) == (8 if outline == "quad" else 12), f"{len(macros)} macros")

    # Legal places
    off_grid, unfixed, outside, overlaps = [], [], [], []
    for inst in macros:
        box = inst.getBBox()
        x, y = box.xMin(), box.yMin()
        if (x - core.xMin()) % site.getWidth() or (y - core.yMin()) % site.getHeight() or y % m4_pitch:
            off_grid.append(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            unfixed.append(inst.getName())
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
                or box.yMax() > core.yMax():
            outside.append(inst.getName())
        for other in macros:
            other_box = other.getBBox()
            if other.getName() > inst.getName() and box.xMin() < other_box.xMax() \
                    and other_box.xMin() < box.xMax() and box.yMin() < other_box.yMax() \
                    and other_box.yMin() < box.yMax():
                overlaps.append((inst.getName(), other.getName()))
    report("macro grid", not off_grid, f"off the site rows or M4 tracks: {off_grid[:3]}")
    report("macro status", not unfixed, f"not fixed: {unfixed[:3]}")
    report("macro bounds", not outside, f"outside the core: {outside[:3]}")
    report("macro overlap", not overlaps, f"overlapping pairs: {overlaps[:3]}")

    # Face-to-face pairs, west macro mirrored
    pairs = macro_pairs(outline)
    if outline == "wide":
        pairs.append(("narrow pair", "u_list_mgr.u_htc.u_macro", "u_list_mgr.u_free.u_macro"))
    for label, left_name, right_name in pairs:
        left, right = find_macro(block, left_name), find_macro(block, right_name)
        if left is None or right is None:
            report(f"pair of {label}", False, "macro missing")
            continue
        facing = left.getOrient() == "MY" and right.getOrient() == "R0" \
            and left.getBBox().xMax() < right.getBBox().xMin() \
            and left.getBBox().yMin() == right.getBBox().yMin()
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        report(f"pair of {label}", facing,
               f"west {left.getOrient()}, east {right.getOrient()}, pins facing across {channel:.3f} um")

    if outline == "wide":
        check_wide_row(block, dbu, settings, macros)
    elif outline == "quad":
        check_quad_rows(block, dbu)
        turned = [plain(m.getName()) for m in macros if m.getOrient() not in ("R0", "MY")]
        report("macro orientation", not turned, f"not R0 or MY: {turned[:3]}")
        check_pin_edges(block, dbu, settings, macros)
    else:
        check_tall_rows(block, dbu)
    check_keepouts(block, dbu, settings, macros)


def check_tall_rows(block, dbu):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()

    # Rows from the north: depth row A, depth row B, south row on the south edge
    height = 84 * dbu
    row_a = [find_macro(block, f"g_bank[{b}].u_slice.u_sram.u_macro") for b in range(4)]
    row_b = [find_macro(block, f"g_bank[{b}].u_slice.u_sram.u_macro") for b in range(4, 8)]
    south = [find_macro(block, f"u_list_mgr.u_{n}.u_macro") for n in ("entry_lo", "entry_hi", "htc", "free")]
    if None in row_a + row_b + south:
        report("macro rows", False, "macro missing")
        return
    top_gap = max(core.yMax() - m.getBBox().yMax() for m in row_a) / dbu
    report("depth row A", top_gap < 2 * site.getHeight() * 8 / dbu and
           len({m.getBBox().yMin() for m in row_a}) == 1,
           f"banks 0 to 3 in one row, {top_gap:.3f} um under the north core edge")
    upper = (min(m.getBBox().yMin() for m in row_a) - max(m.getBBox().yMax() for m in row_b)) / dbu
    lower = (min(m.getBBox().yMin() for m in row_b) - max(m.getBBox().yMax() for m in south[:2])) / dbu
    report("depth row B", len({m.getBBox().yMin() for m in row_b}) == 1 and upper > 0 and lower > 0
           and abs(upper - lower) <= 2 * 2.16, f"banks 4 to 7, channels {upper:.3f} and {lower:.3f} um")
    report("south row", all(m.getBBox().yMin() == core.yMin() for m in south[:2] + south[3:]),
           "entry pair and free list on the south core edge")
    east_gap = (core.xMax() - max(m.getBBox().xMax() for m in row_a + row_b + south)) / dbu
    west_column = (min(m.getBBox().xMin() for m in row_a + row_b + south) - core.xMin()) / dbu
    report("east side", east_gap < site.getWidth() / dbu and west_column > 0,
           f"{east_gap:.3f} um from the east core edge, west column {west_column:.3f} um")


def check_quad_rows(block, dbu):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    step = ROW_STEP_UM * dbu

    # Rows from the north: depth row A, depth row B, south row on the south edge
    row_a = [find_macro(block, f"g_bank[{b}].u_slice.u_sram.u_macro") for b in (0, 1)]
    row_b = [find_macro(block, f"g_bank[{b}].u_slice.u_sram.u_macro") for b in (2, 3)]
    south = [find_macro(block, f"u_list_mgr.u_{n}.u_macro") for n in ("entry_lo", "entry_hi", "htc", "free")]
    if None in row_a + row_b + south:
        report("macro rows", False, "macro missing")
        return
    top_gap = max(core.yMax() - m.getBBox().yMax() for m in row_a) / dbu
    report("depth row A", top_gap < 2 * ROW_STEP_UM and len({m.getBBox().yMin() for m in row_a}) == 1,
           f"banks 0 and 1 in one row, {top_gap:.3f} um under the north core edge")
    upper = (min(m.getBBox().yMin() for m in row_a) - max(m.getBBox().yMax() for m in row_b)) / dbu
    lower = (min(m.getBBox().yMin() for m in row_b) - max(m.getBBox().yMax() for m in south[:2])) / dbu
    report("depth row B", len({m.getBBox().yMin() for m in row_b}) == 1 and upper > 0 and lower > 0
           and abs(upper - lower) <= 2 * ROW_STEP_UM, f"banks 2 and 3, channels {upper:.3f} and {lower:.3f} um")

    # Head-tail-count stacked on the free list, west of the entry pair
    entry_lo, entry_hi, head_tail, free_list = (m.getBBox() for m in south)
    on_edge = entry_lo.yMin() == entry_hi.yMin() == free_list.yMin() == core.yMin()
    stacked = head_tail.xMin() == free_list.xMin() and 0 <= head_tail.yMin() - free_list.yMax() < step
    behind = max(head_tail.xMax(), free_list.xMax()) < entry_lo.xMin()
    report("south row", on_edge and stacked and behind,
           "entry pair and free list on the south core edge, head-tail-count on the free list, both"
           f" {(entry_lo.xMin() - free_list.xMax()) / dbu:.3f} um west of the entry pair")
    east_gap = (core.xMax() - max(m.getBBox().xMax() for m in row_a + row_b + south)) / dbu
    west_column = (min(m.getBBox().xMin() for m in row_a + row_b + south) - core.xMin()) / dbu
    report("east side", east_gap < site.getWidth() / dbu and west_column > 0,
           f"{east_gap:.3f} um from the east core edge, west column {west_column:.3f} um")


def span(macros):
    return min(m.getBBox().xMin() for m in macros), max(m.getBBox().xMax() for m in macros)


def check_wide_row(block, dbu, settings, macros):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    pairs = [(find_macro(block, west), find_macro(block, east)) for _, west, east in macro_pairs()]
    narrow = [find_macro(block, f"u_list_mgr.u_{n}.u_macro") for n in ("htc", "free")]
    row = [m for pair in pairs for m in pair]
    if None in row + narrow:
        report("macro row", False, "macro missing")
        return

    # One row on the south core edge
    row_top = max(m.getBBox().yMax() for m in row)
    report("macro row", all(m.getBBox().yMin() == core.yMin() for m in row),
           f"{len(row)} macros of 256x128 on the south core edge, up to {row_top / dbu:.3f} um")

    # Pairs from the east: banks 0 and 1 first, the entry pair last
    in_order = all(span(east)[0] >= span(west)[1] for east, west in zip(pairs, pairs[1:]))
    channels = [(east.getBBox().xMin() - west.getBBox().xMax()) / dbu for west, east in pairs]
    backs = [(span(east)[0] - span(west)[1]) / dbu for east, west in zip(pairs, pairs[1:])]
    report("row order", in_order,
           "banks 0 and 1, 2 and 3, 4 and 5, 6 and 7, then the entry pair, east to west; depth channels "
           + ", ".join(f"{c:.3f}" for c in channels[:4]) + f" um, walk channel {channels[4]:.3f} um, backs "
           + ", ".join(f"{b:.3f}" for b in backs) + " um apart")
    east_gap = core.xMax() - pairs[0][1].getBBox().xMax()
    west_gap = pairs[4][0].getBBox().xMin() - core.xMin()
    report("row ends", 0 <= east_gap < site.getWidth() and 0 <= west_gap < site.getWidth(),
           f"bank 1 {east_gap / dbu:.3f} um from the east core edge,"
           f" entry_lo {west_gap / dbu:.3f} um from the west")

    # Narrow pair above the entry pair and west of the links
    link_boxes = [pin_box(block.findBTerm(p)) for p in placed_ports(block, all_links(block))]
    link_west = min((box.xMin() for box in link_boxes), default=None)
    narrow_west, narrow_east = span(narrow)
    narrow_bottom = min(m.getBBox().yMin() for m in narrow)
    entry_west, entry_east = span(pairs[4])
    narrow_channel = (narrow[1].getBBox().xMin() - narrow[0].getBBox().xMax()) / dbu
    report("narrow pair place", link_west is not None and narrow_east < link_west and narrow_bottom > row_top
           and entry_west <= narrow_west and narrow_east <= entry_east,
           f"{narrow_west / dbu:.3f} to {narrow_east / dbu:.3f} um over the entry pair's {entry_west / dbu:.3f}"
           f" to {entry_east / dbu:.3f} um, {(narrow_bottom - row_top) / dbu:.3f} um above the row, westernmost"
           f" link pin at {link_west / dbu if link_west is not None else float('nan'):.3f} um,"
           f" narrow channel {narrow_channel:.3f} um")

    check_pin_edges(block, dbu, settings, macros)


def check_pin_edges(block, dbu, settings, macros):
    core = block.getCoreArea()

    # Free core in front of every pin edge. Find the edge from the placed pins,
    # because the orientation alone does not say which side the master has them on.
    halo = round(float(settings.get("MACRO_ROWS_HALO_X", "2")) * dbu)
    blocked, sides, narrowest = [], {"east": 0, "west": 0}, None
    for inst in macros:
        box = inst.getBBox()
        centres = [(t.getBBox().xMin() + t.getBBox().xMax()) / 2 for t in inst.getITerms()
                   if t.getMTerm().getSigType() == "SIGNAL"]
        middle = (box.xMin() + box.xMax()) / 2
        if not centres or sum(centres) / len(centres) == middle:
            blocked.append(plain(inst.getName()))
            continue
        side = "east" if sum(centres) / len(centres) > middle else "west"
        sides[side] += 1
        ahead = [m.getBBox() for m in macros if m is not inst and m.getBBox().yMin() < box.yMax()
                 and m.getBBox().yMax() > box.yMin()]
        if side == "east":
            free = min([core.xMax()] + [b.xMin() for b in ahead if b.xMax() > box.xMax()]) - box.xMax()
        else:
            free = box.xMin() - max([core.xMin()] + [b.xMax() for b in ahead if b.xMin() < box.xMin()])
        if free < halo:
            blocked.append(plain(inst.getName()))
        if narrowest is None or free < narrowest[0]:
            narrowest = (free, plain(inst.getName()))
    report("macro pin edges", not blocked and narrowest is not None,
           f"pins on the east edge of {sides['east']} macros and the west edge of {sides['west']}, at least"
           f" {halo / dbu:g} um of free core in front of each, narrowest"
           f" {narrowest[0] / dbu if narrowest else float('nan'):.3f} um at {narrowest[1] if narrowest else '-'},"
           f" blocked {blocked[:3]}")


def check_keepouts(block, dbu, settings, macros):
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "2")) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "2")) * dbu)
    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if box.xMax() > keep.xMin() - halo_x and box.xMin() < keep.xMax() + halo_x \
                    and box.yMax() > keep.yMin() - halo_y and box.yMin() < keep.yMax() + halo_y:
                blocked.append(inst.getName())
                break
    report("macro keep-outs", not blocked,
           f"{len(blocked)} cells within {halo_x / dbu} x {halo_y / dbu} um of a macro {blocked[:3]}")


def is_repeater(inst):
    """Tell buffers and inverters, the cells with one input and one output."""
    inputs = [t for t in inst.getITerms() if t.isInputSignal()]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock() \
        and not re.match(r"(DFF|SDF|ICG|DHL|DLL|TIE)", inst.getMaster().getName())


def drivers_through_buffers(net):
    """Follow a net's loads through buffers and inverters to the end pins."""
    ends = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if is_repeater(iterm.getInst()):
            output = next((t for t in iterm.getInst().getITerms() if t.isOutputSignal()), None)
            if output and output.getNet():
                ends.extend(drivers_through_buffers(output.getNet()))
        else:
            ends.append(iterm)
    for bterm in net.getBTerms():
        ends.append(bterm)
    return ends


def check_scan(block):
    flops = [i for i in block.getInsts() if re.match(r"SDF", i.getMaster().getName())]
    plain_flops = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    report("scan flops", flops and not plain_flops,
           f"{len(flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}")

    # Scan enables
    scan_en = block.findBTerm("scan_en")
    reached = set()
    if scan_en and scan_en.getNet():
        for end in drivers_through_buffers(scan_en.getNet()):
            if isinstance(end, odb.dbITerm):
                reached.add((end.getInst().getName(), end.getMTerm().getName()))
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    open_enables = [i.getName() for i in flops if (i.getName(), "SE") not in reached] \
        + [i.getName() for i in gates if (i.getName(), "SE") not in reached]
    report("scan enable", not open_enables,
           f"scan_en reaches {len(flops) + len(gates) - len(open_enables)} of "
           f"{len(flops) + len(gates)} scan and clock-gate enables {open_enables[:3]}")

    # Chains from scan_in[i] to scan_out[i]
    lengths, bad_chains, bad_ends, visited = [], [], [], set()
    for chain in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length, end_name = 0, None
        while net is not None:
            ends = drivers_through_buffers(net)
            scan_inputs = [e for e in ends if isinstance(e, odb.dbITerm) and e.getMTerm().getName() == "SI"]
            outputs = [e for e in ends if isinstance(e, odb.dbBTerm) and e.getName() == f"scan_out[{chain}]"]
            if len(scan_inputs) == 1 and not outputs:
                flop = scan_inputs[0].getInst()
                if flop.getName() in visited:
                    break
                visited.add(flop.getName())
                length += 1
                end_name = flop.getName()
                net = flop.findITerm("QN").getNet()
            elif outputs and not scan_inputs:
                break
            else:
                net = None
        lengths.append(length)
        if net is None:
            bad_chains.append(chain)
        if end_name and re.match(r"u_reset_sync[./]", plain(end_name)):
            bad_ends.append(chain)
        print(f"      chain {chain}: {length} flops, last {plain(end_name) if end_name else '-'}")
    report("scan chains", not bad_chains and len(visited) == len(flops),
           f"{CHAIN_COUNT} chains from scan_in to scan_out hold {len(visited)} of {len(flops)} scan flops"
           + (f", broken {bad_chains}" if bad_chains else ""))
    spread = max(lengths) - min(lengths)
    report("chain balance", spread <= max(1, 0.01 * sum(lengths) / CHAIN_COUNT),
           f"lengths {min(lengths)} to {max(lengths)}")
    report("chain ends", not bad_ends, f"chains ending on the reset synchronizer: {bad_ends}")


def check_spares(block, dbu, reach_um):
    # Bound each spare group and collect the standard cells
    groups = {}
    cells = []
    for inst in block.getInsts():
        box = inst.getBBox()
        match = re.match(r"spare_g(\d+)_", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(box)
        elif inst.getMaster().getType() == "CORE" and inst.isPlaced() and not inst.getName().startswith("spare_"):
            cells.append((inst.getName(), (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not groups or not cells:
        report("spare reach", False, f"{len(groups)} spare groups and {len(cells)} placed standard cells")
        return

    # Find the cell farthest from its nearest group centre
    centres = [((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2) for boxes in groups.values()]
    farthest, farthest_cell = -1.0, None
    for name, x, y in cells:
        nearest = min(math.hypot(x - centre_x, y - centre_y) for centre_x, centre_y in centres)
        if nearest > farthest:
            farthest, farthest_cell = nearest, (name, x, y)
    name, x, y = farthest_cell
    report("spare reach", farthest / dbu <= reach_um,
           f"{len(cells)} standard cells within {farthest / dbu:.3f} um of one of {len(groups)} spare group"
           f" centres, farthest {plain(name)} at ({x / dbu:.3f}, {y / dbu:.3f}) um, limit {reach_um:g} um")


def check_layers(block, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report("routing layers", low in ROUTING_LAYERS and high == TOP_SIGNAL_LAYER,
           f"signals on {low} to {high}, allowed M1 to {TOP_SIGNAL_LAYER}")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer and layer.getRoutingLevel() > top:
                high_wires.append(net.getName())
                break
    report("signal wires", not high_wires, f"nets above {TOP_SIGNAL_LAYER}: {high_wires[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("placed_def")
    parser.add_argument("netlist")
    parser.add_argument("config")
    parser.add_argument("--outline", choices=("tall", "wide", "quad"), default="tall",
                        help="tall as the base, wide for the block in the turned slot, or quad for the"
                             " four-bank derivative in the base's outline")
    parser.add_argument("--leg-free-um", type=float,
                        help="free span of the west edge below the leg link, tall outline only")
    parser.add_argument("--spare-reach-um", type=float, default=SPARE_REACH_UM,
                        help="largest distance from a standard cell to the centre of its nearest spare group")
    arguments = parser.parse_args(sys.argv[1:])
    placed_def, netlist, config = arguments.placed_def, arguments.netlist, arguments.config
    outline = arguments.outline
    if outline == "wide" and arguments.leg_free_um is not None:
        parser.error("--leg-free-um applies to the tall outline only")
    leg_free_um = LEG_MOVE_UM + CORNER_KEEPOUT_UM if arguments.leg_free_um is None else arguments.leg_free_um
    settings = read_settings(config)
    print(f"Checking {placed_def} against the floorplan and scan targets"
          + {"wide": " of the wide outline", "quad": " of the four-bank derivative"}.get(outline, ""), flush=True)
    check_config(settings, config, outline)
    macros = os.environ.get("AON_MACROS", "").split() or MACROS + ([QUAD_MACRO] if outline == "quad" else [])
    database, block = load(placed_def, macros)
    dbu = block.getDbUnitsPerMicron()

    check_outline(block, database, netlist, dbu, outline)
    check_pins(block, dbu, outline, leg_free_um)
    check_macros(block, dbu, settings, outline)
    check_scan(block)
    check_spares(block, dbu, arguments.spare_reach_um)
    check_layers(block, settings)

    print(f"{len(failures)} items failed" if failures else "Every item passed")
    sys.exit(1 if failures else 0)


main()
