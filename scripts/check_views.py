# Hand-off view check

import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
TOP = "aon_matcher"
LINK_BUDGET_PS = 500.0
SHIFT_PERIOD_PS = 10000.0
FIGURE_PORTS = ("ev_valid", "ev_data[0]", "leg_valid", "leg_data[0]")


class Report:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)
        print(f"  FAIL {text}")

    def check(self, title, faults_before):
        found = len(self.faults) - faults_before
        print(f"check_views: {title}: {'PASS' if found == 0 else f'FAIL, {found} faults'}")


# Read the final DEF
def read_def(path):
    die = None
    units = 1000
    pins = {}
    layers = set()
    section = None
    current = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(number / units for number in numbers)
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"direction": re.search(r"DIRECTION (\w+)", line).group(1),
                               "special": "SPECIAL" in words, "shapes": set()}
                    pins[words[1]] = current
                    shapes = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line.split(words[2], 1)[1])]
                    shapes.append((words[2], numbers))
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    x, y = (int(word) for word in re.findall(r"-?\d+", line)[:2])
                    if words[-2] != "N":
                        raise SystemExit(f"check_views: pin placed {words[-2]}, only N is handled")
                    for layer, (x0, y0, x1, y1) in shapes:
                        current["shapes"].add((layer, tuple(round((value) / units, 3) for value in
                                                          (x + x0, y + y0, x + x1, y + y1))))
                    shapes = []
            elif section in ("NETS", "SPECIALNETS"):
                layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD|COVER) (M\d+)\b", line))
    return die, pins, layers


# Read the abstract LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    current = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = {"direction": None, "shapes": set()}
                pins[words[1]] = current
            elif words[0] == "DIRECTION" and current is not None:
                current["direction"] = words[1]
            elif words[0] == "END" and current is not None and len(words) > 1 and words[1] in pins:
                current = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.add(layer)
            elif words[0] == "RECT" and current is not None:
                box = tuple(round(float(word), 3) for word in words[1:5])
                current["shapes"].add((layer, box))
    return size, pins, obstructions


# Parse Liberty into nested groups
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value, None))
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                body = group()
                position += 1
                items.append((name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, arguments, None))
        return items

    return group()


def children(items, kind):
    return [(arguments, body) for name, arguments, body in items if name == kind and body is not None]


def attribute(items, key):
    for name, value, body in items:
        if name == key and body is None:
            return value
    return None


def first_value(body, table):
    for arguments, content in children(body, table):
        for name, value, inner in content:
            if name == "values":
                return float(value[0].split(",")[0])
    return None


# Collect pins and arcs of the model cell
def read_model(path):
    library = parse_liberty(path)
    _, top = library[0][0], library[0][2]
    cells = {arguments[0]: body for arguments, body in children(top, "cell")}
    if TOP not in cells:
        raise ValueError(f"{path} has no cell {TOP}")
    cell = cells[TOP]
    pins = {}
    pg_pins = {arguments[0] for arguments, _ in children(cell, "pg_pin")}
    groups = list(children(cell, "pin"))
    for _, bus in children(cell, "bus"):
        groups += children(bus, "pin")
    for arguments, body in groups:
        arcs = []
        for _, timing in children(body, "timing"):
            arcs.append({
                "related": attribute(timing, "related_pin"),
                "type": attribute(timing, "timing_type"),
                "early": attribute(timing, "sdf_cond") is not None,
                "rise": first_value(timing, "cell_rise"),
                "fall": first_value(timing, "cell_fall"),
                "rise_constraint": first_value(timing, "rise_constraint"),
                "fall_constraint": first_value(timing, "fall_constraint"),
            })
        pins[arguments[0]] = {"direction": attribute(body, "direction"),
                              "clock": attribute(body, "clock"), "arcs": arcs}
    return pins, pg_pins


def read_in_sta(sta, path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {path}\n")
        script.write(f'puts "lib_pins [llength [get_lib_pins */{TOP}/*]]"\n')
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(script.name)
    found = re.search(r"lib_pins (\d+)", run.stdout)
    return run.returncode, (int(found.group(1)) if found else None), run.stdout + run.stderr


def clock_to_output(pin, early=False):
    values = [value for arc in pin["arcs"] if arc["related"] == "clk" and arc["type"] == "rising_edge"
              and arc["early"] == early for value in (arc["rise"], arc["fall"]) if value is not None]
    return max(values) if values else None


def constraint(pin, kind):
    values = [value for arc in pin["arcs"] if arc["related"] == "clk" and arc["type"] == kind
              for value in (arc["rise_constraint"], arc["fall_constraint"]) if value is not None]
    return max(values) if values else None


def port_max_delays(sdc_path):
    delays = {}
    with open(sdc_path) as handle:
        for line in handle:
            found = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s.*\s-max\s.*\[get_ports \{([^}]+)\}\]", line)
            if found:
                for name in found.group(3).split():
                    delays[(found.group(1), name)] = float(found.group(2))
    return delays


def clock_period(text):
    """Period of the clock clk that a constraints file creates, or None."""
    found = re.findall(r"create_clock -name clk -period (-?[\d.]+) \[get_ports \{?clk\}?\]", text)
    return float(found[0]) if len(found) == 1 else None


def views_period(text):
    """Functional period that the timing views' constraints take: the value
    that they set, else the default of the constraints' own setting."""
    found = re.findall(r"^set ::AON_PERIOD_PS (\S+)$", text, re.M)
    if not found:
        found = re.findall(r"aon_setting AON_PERIOD_PS (\S+)\]", text)
    return float(found[-1]) if found else None


def check_periods(report, func_text, shift_text, views_text, expected_ps):
    """Hold the constraints of both modes and of the timing views to the
    revision's functional period, and shift to 10 ns."""
    for label, found, wanted in (("func constraints", clock_period(func_text), expected_ps),
                                 ("shift constraints", clock_period(shift_text), SHIFT_PERIOD_PS),
                                 ("timing views' constraints", views_period(views_text), expected_ps)):
        print(f"  {label}: clk period {found} ps, expected {wanted:g} ps")
        if found is None:
            report.fail(f"{label} give no period of clk")
        elif abs(found - wanted) > 0.01:
            report.fail(f"{label} give clk a period of {found:g} ps, expected {wanted:g} ps")


def held_ports(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read()
    return set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", text))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final DEF")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the timing views")
    parser.add_argument("--lef", help="abstract to check, default in the views folder")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--name", default=TOP, help="file name stem of the views")
    parser.add_argument("--budgets", nargs=2, type=float, metavar=("EVENT_PS", "LEG_PS"),
                        help="maximum delays expected on the event inputs and the leg outputs")
    parser.add_argument("--period", type=float, required=True, metavar="PS",
                        help="functional clock period of the revision")
    args = parser.parse_args()
    report = Report()
    lef_path = args.lef or os.path.join(args.views, f"{args.name}.lef")

    print(f"check_views: reading {args.def_path}")
    die, def_pins, wire_layers = read_def(args.def_path)
    signals = {name: pin for name, pin in def_pins.items() if not pin["special"]}
    print(f"check_views: {len(def_pins)} ports, {len(signals)} signal ports, wiring on "
          f"{' '.join(sorted(wire_layers, key=lambda name: int(name[1:])))}")

    # Compare the abstract with the DEF
    before = len(report.faults)
    print(f"check_views: reading {lef_path}")
    size, lef_pins, obstructions = read_lef(lef_path)
    if size != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
        report.fail(f"LEF size {size} is not the die {die}")
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            report.fail(f"LEF has no pin {name}")
            continue
        if lef_pins[name]["direction"] != pin["direction"]:
            report.fail(f"LEF pin {name} is {lef_pins[name]['direction']}, DEF {pin['direction']}")
        if lef_pins[name]["shapes"] != pin["shapes"]:
            missing = sorted(pin["shapes"] - lef_pins[name]["shapes"])[:2]
            extra = sorted(lef_pins[name]["shapes"] - pin["shapes"])[:2]
            report.fail(f"LEF pin {name} shapes differ from the DEF: missing {missing}, extra {extra}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        report.fail(f"LEF pin {name} is not a port of the DEF")
    for layer in sorted(wire_layers - obstructions):
        report.fail(f"LEF has no obstruction on {layer}, which the DEF wires")
    print(f"  {len(lef_pins)} pins, obstructions on {len(obstructions)} layers")
    report.check("abstract against the DEF", before)

    # Compare the pin order with the DEF
    before = len(report.faults)
    order = {}
    with open(os.path.join(args.views, f"{args.name}_pins.txt")) as handle:
        next(handle)
        for line in handle:
            edge, layer, name, position = line.split()
            order[name] = (edge, layer, float(position))
    for name, pin in sorted(signals.items()):
        if name not in order:
            report.fail(f"pin order has no {name}")
            continue
        layer, (x0, y0, x1, y1) = next(iter(pin["shapes"]))
        edge, order_layer, position = order[name]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        if order_layer != layer or abs(position - along) > 0.001:
            report.fail(f"pin order gives {name} on {order_layer} at {position}, DEF {layer} at {along}")
    for name in sorted(set(order) - set(signals)):
        report.fail(f"pin order names {name}, which is no signal port")
    print(f"  {len(order)} pins in order")
    report.check("pin order against the DEF", before)

    # Compare the netlist's ports with the DEF
    before = len(report.faults)
    with open(os.path.join(args.views, f"{args.name}.v")) as handle:
        text = handle.read()
    module = re.search(rf"module {TOP}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    declared = {}
    if module is None:
        report.fail(f"netlist has no module {TOP}")
    else:
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                                  module.group(2)):
            for name in (word.strip() for word in names.split(",")):
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        declared[f"{name}[{bit}]"] = direction.upper()
                else:
                    declared[name] = direction.upper()
    for name, pin in sorted(signals.items()):
        if declared.get(name) != pin["direction"]:
            report.fail(f"netlist port {name} is {declared.get(name)}, DEF {pin['direction']}")
    for name in sorted(set(declared) - set(signals)):
        report.fail(f"netlist port {name} is not a signal port of the DEF")
    print(f"  {len(declared)} ports in the netlist")
    report.check("netlist ports against the DEF", before)

    # Check the stream of the layout
    before = len(report.faults)
    path = os.path.join(args.views, f"{args.name}.gds")
    with open(path, "rb") as handle:
        header = handle.read(4)
    if header != bytes((0, 6, 0, 2)):
        report.fail(f"{path} does not begin as a GDS stream")
    report.check("layout stream", before)

    # Check each corner's parasitics
    before = len(report.faults)
    for corner in CORNERS:
        path = os.path.join(args.views, f"{args.name}_{corner}.spef")
        design = nets = False
        with open(path) as handle:
            for line in handle:
                design = design or line.startswith(f'*DESIGN "{TOP}"')
                if line.startswith("*D_NET"):
                    nets = True
                    break
        if not (design and nets):
            report.fail(f"{path} is no SPEF of {TOP} with nets")
    report.check("parasitics of each corner", before)

    # Check the constraints of both modes
    before = len(report.faults)
    for mode, level in (("func", "0"), ("shift", "1")):
        path = os.path.join(args.views, f"{args.name}_{mode}.sdc")
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"create_clock -name clk .*\[get_ports \{clk\}\]", text):
            report.fail(f"{path} creates no clock clk")
        if f"set_case_analysis {level} [get_ports {{scan_en}}]" not in text:
            report.fail(f"{path} does not hold scan_en at {level}")
    report.check("constraints of both modes", before)

    # Check the clock period of both modes and of the timing views
    before = len(report.faults)
    texts = []
    for path in (os.path.join(args.views, f"{args.name}_func.sdc"), os.path.join(args.views, f"{args.name}_shift.sdc"),
                 args.sdc):
        with open(path) as handle:
            texts.append(handle.read())
    check_periods(report, *texts, args.period)
    report.check(f"clock period {args.period:g} ps", before)

    # Check the port budgets of both modes
    if args.budgets:
        before = len(report.faults)
        event_budget, leg_budget = args.budgets
        wanted = {"ev_": ("input", event_budget), "ord_": ("input", LINK_BUDGET_PS),
                  "leg_": ("output", leg_budget)}
        for mode in ("func", "shift"):
            path = os.path.join(args.views, f"{args.name}_{mode}.sdc")
            delays = port_max_delays(path)
            for name, pin in sorted(signals.items()):
                prefix = next((key for key in wanted if name.startswith(key)), None)
                if prefix is None or name in ("ev_ready", "ord_ready", "leg_ready"):
                    continue
                direction, budget = wanted[prefix]
                found = delays.get((direction, name))
                if found is None or abs(found - budget) > 0.01:
                    report.fail(f"{mode} max {direction} delay of {name} is {found}, expected {budget}")
        print(f"  event inputs {event_budget} ps, order inputs {LINK_BUDGET_PS} ps, leg outputs {leg_budget} ps")
        report.check("port budgets of both modes", before)

    # Check each Liberty view
    held = held_ports(args.sdc)
    models = {}
    for corner in CORNERS:
        before = len(report.faults)
        path = os.path.join(args.views, f"{args.name}_{corner}.lib")
        code, lib_pins, output = read_in_sta(args.sta, path)
        if code != 0 or "Error" in output:
            report.fail(f"{path} does not read in OpenSTA: {output.strip()[-300:]}")
        pins, pg_pins = read_model(path)
        models[corner] = pins
        for name in sorted(set(def_pins) - set(signals) - pg_pins):
            report.fail(f"{corner} view has no supply pin {name}")
        for name, pin in sorted(signals.items()):
            model = pins.get(name)
            if model is None:
                report.fail(f"{corner} view has no pin {name}")
                continue
            if (model["direction"] or "").upper() != pin["direction"]:
                report.fail(f"{corner} pin {name} is {model['direction']}, DEF {pin['direction']}")
            if name == "clk":
                if model["clock"] != "true":
                    report.fail(f"{corner} pin clk is no clock")
                continue
            if name in held:
                continue
            kinds = {arc["type"] for arc in model["arcs"] if arc["related"] == "clk"}
            wanted = {"setup_rising", "hold_rising"} if pin["direction"] == "INPUT" else {"rising_edge"}
            if not kinds & wanted:
                report.fail(f"{corner} pin {name} has no arc to or from clk")
        for name in sorted(set(pins) - set(signals)):
            report.fail(f"{corner} pin {name} is not a signal port of the DEF")
        print(f"  {len(pins)} pins, {lib_pins} library pins in OpenSTA, "
              f"held by the mode without arcs: {' '.join(sorted(held)) or 'none'}")
        report.check(f"{corner} Liberty view", before)

    # Order clock-to-output by corner
    before = len(report.faults)
    outputs = [name for name, pin in sorted(signals.items()) if pin["direction"] == "OUTPUT"]
    for name in outputs:
        delays = [clock_to_output(models[corner].get(name, {"arcs": []})) for corner in CORNERS]
        if None in delays:
            report.fail(f"{name} lacks a clock-to-output arc in a view")
        elif not delays[0] > delays[1] > delays[2]:
            report.fail(f"{name} clock-to-output SS {delays[0]}, TT {delays[1]}, FF {delays[2]} "
                        "is not falling from the slow to the fast view")
    periods = [constraint(models[corner].get("clk", {"arcs": []}), "minimum_period") for corner in CORNERS]
    if None in periods:
        report.fail("clk lacks a minimum period in a view")
    elif not periods[0] > periods[1] > periods[2]:
        report.fail(f"clk minimum period SS {periods[0]}, TT {periods[1]}, FF {periods[2]} "
                    "is not falling from the slow to the fast view")
    print(f"  {len(outputs)} outputs compared, minimum period "
          + ", ".join(f"{corner} {period}" for corner, period in zip(CORNERS, periods)))
    report.check("clock-to-output and period fall from SS to TT to FF", before)

    # Report the figures
    print("check_views: figures in ps, worst edge at zero slew and the lightest load")
    print(f"  {'port':12} {'corner':6} {'clk-to-out':>10} {'min':>8} {'setup':>8} {'hold':>8}")
    for name in FIGURE_PORTS:
        for corner in CORNERS:
            pin = models[corner].get(name)
            if pin is None:
                continue
            cells = [clock_to_output(pin), clock_to_output(pin, early=True),
                     constraint(pin, "setup_rising"), constraint(pin, "hold_rising")]
            text = " ".join(f"{value:>8.1f}" if value is not None else f"{'.':>8}" for value in cells)
            print(f"  {name:12} {corner:6}   {text}")

    if report.faults:
        print(f"check_views: FAIL, {len(report.faults)} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
