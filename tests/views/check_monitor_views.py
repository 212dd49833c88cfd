#!/usr/bin/env python3
# Thermal monitor views check

import argparse
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TRACKS = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")
KIT_LIB = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")

SIZE = (24.0, 30.0)
SIGNALS = {"clk": "input", "enable": "input", "start": "input", "ready": "output"}
SIGNALS.update({"temperature[%d]" % i: "output" for i in range(10)})
SETUP_PS = 250.0
HOLD_PS = 50.0
CLOCK_TO_OUTPUT_PS = 600.0
MONITOR_CURRENT_MA = 1.2
EPSILON = 1e-6

faults = []


def check(condition, text):
    print("  %s %s" % ("ok  " if condition else "FAIL", text))
    if not condition:
        faults.append(text)
    return condition


def read(path):
    if not os.path.exists(path):
        check(False, "file exists: %s" % path)
        return ""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-4


# technology and track grid of the kit

def read_tech():
    text = read(TECH_LEF)
    layers = {}
    for match in re.finditer(r"^LAYER (M\d)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        direction = re.search(r"DIRECTION (\w+)", body)
        layers[match.group(1)] = {
            "pitch": float(pitch.group(1)) if pitch else None,
            "width": float(width.group(1)) if width else None,
            "direction": direction.group(1) if direction else None,
        }
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    offsets = {}
    for match in re.finditer(r"make_tracks (M\d) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)", read(TRACKS)):
        offsets[match.group(1)] = tuple(float(v) for v in match.group(2, 3, 4, 5))
    return layers, int(units.group(1)) if units else None, offsets


# LEF of the macro

def parse_lef(text):
    macro = {"pins": {}, "obs": {}}
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro["units"] = int(units.group(1)) if units else None
    macro["class"] = re.search(r"CLASS (\w+)", text).group(1) if re.search(r"CLASS (\w+)", text) else None
    macro["foreign"] = "FOREIGN thermal_monitor" in text
    symmetry = re.search(r"SYMMETRY ([^;]+);", text)
    macro["symmetry"] = symmetry.group(1).split() if symmetry else []
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            token = line.split()
            if token[:1] == ["LAYER"]:
                layer = token[1]
            if token[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(v) for v in token[1:5])))
        macro["pins"][match.group(1)] = {"direction": direction.group(1).lower() if direction else None, "shapes": shapes}
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            token = line.split()
            if token[:1] == ["LAYER"]:
                layer = token[1]
            if token[:1] == ["RECT"]:
                macro["obs"].setdefault(layer, []).append(tuple(float(v) for v in token[1:5]))
    return macro


def check_lef(path, layers, tech_units, offsets):
    print("LEF %s" % path)
    macro = parse_lef(read(path))
    check(macro["size"] == SIZE, "SIZE %s BY %s" % SIZE)
    check(macro["class"] == "BLOCK", "CLASS BLOCK")
    check(macro["foreign"], "FOREIGN thermal_monitor")
    check(set(macro["symmetry"]) == {"X", "Y"}, "SYMMETRY X Y")
    check(tech_units is not None and macro["units"] == tech_units, "DATABASE MICRONS %s as in the technology LEF" % tech_units)
    width, height = SIZE
    for name in sorted(SIGNALS):
        pin = macro["pins"].get(name)
        if not check(pin is not None and len(pin["shapes"]) > 0, "pin %s present" % name):
            continue
        check(pin["direction"] == SIGNALS[name], "pin %s direction %s" % (name, SIGNALS[name]))
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            check(layer in ("M5", "M6"), "pin %s on M5 or M6 (%s)" % (name, layer))
            check(abs(y1 - height) < EPSILON, "pin %s reaches the north edge" % name)
            if layer in offsets and layer in layers:
                x_offset, x_pitch, y_offset, y_pitch = offsets[layer]
                check(abs(x_pitch - layers[layer]["pitch"]) < EPSILON or abs(y_pitch - layers[layer]["pitch"]) < EPSILON,
                      "%s track pitch %.3f matches the technology LEF" % (layer, layers[layer]["pitch"]))
                if layers[layer]["direction"] == "VERTICAL":
                    centre = (x0 + x1) / 2
                    check(on_grid(centre, x_offset, x_pitch), "pin %s centre x %.3f on the %s grid (%.3f + n * %.3f)" % (name, centre, layer, x_offset, x_pitch))
                    check(abs((x1 - x0) - layers[layer]["width"]) < EPSILON, "pin %s width %.3f" % (name, layers[layer]["width"]))
                else:
                    centre = (y0 + y1) / 2
                    check(on_grid(centre, y_offset, y_pitch), "pin %s centre y %.3f on the %s grid" % (name, centre, layer))
    for name in ("VDD", "VSS"):
        pin = macro["pins"].get(name)
        if not check(pin is not None and len(pin["shapes"]) > 0, "supply pin %s present" % name):
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            check(layer == "M7" and abs(y0) < EPSILON and abs(y1 - height) < EPSILON, "%s stripe at x %.3f on M7 across the box" % (name, x0))
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        rects = macro["obs"].get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        check(area >= 0.95 * width * height, "OBS on %s covers the box (%.0f%%)" % (layer, 100 * area / (width * height)))
    return {name: pin["direction"] for name, pin in macro["pins"].items() if name in SIGNALS}


# Liberty

def liberty_header(text):
    header = {}
    for key in ("time_unit", "current_unit", "leakage_power_unit", "voltage_unit"):
        match = re.search(r"\b%s\s*:\s*\"?([\w.]+)\"?\s*;" % key, text)
        header[key] = match.group(1) if match else None
    match = re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text)
    header["capacitive_load_unit"] = match.group(1).replace(" ", "").lower() if match else None
    match = re.search(r"operating_conditions\s*\((\w+)\)\s*\{(.*?)\}", text, re.S)
    header["conditions"] = match.group(1) if match else None
    if match:
        header["voltage"] = float(re.search(r"voltage\s*:\s*([\d.]+)", match.group(2)).group(1))
        header["temperature"] = float(re.search(r"temperature\s*:\s*(-?[\d.]+)", match.group(2)).group(1))
    return header


def groups(text, kind):
    # name and body of every group of one kind, with balanced braces
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1).strip(), text[match.end():index - 1]))
    return found


def table_values(body, kind):
    values = []
    for _, table in groups(body, kind):
        numbers = re.search(r"values\s*\(([^;]*)\)", table, re.S)
        values += [float(v) for v in re.findall(r"-?[\d.]+", numbers.group(1))] if numbers else []
    return values


def check_liberty(path, corner):
    print("Liberty %s" % path)
    text = read(path)
    kit = liberty_header(read(KIT_LIB.format(corner=corner.upper())))
    own = liberty_header(text)
    for key in ("time_unit", "capacitive_load_unit", "current_unit", "leakage_power_unit", "voltage_unit", "conditions", "voltage", "temperature"):
        check(own.get(key) is not None and own.get(key) == kit.get(key), "%s %s as in the kit (%s)" % (key, own.get(key), kit.get(key)))
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(own["time_unit"])
    if not check(scale is not None, "time unit understood"):
        return {}
    cells = groups(text, "cell")
    if not check(len(cells) == 1 and cells[0][0] == "thermal_monitor", "one cell thermal_monitor"):
        return {}
    cell = cells[0][1]
    pg = dict(groups(cell, "pg_pin"))
    check("VDD" in pg and "primary_power" in pg["VDD"], "pg_pin VDD primary_power")
    check("VSS" in pg and "primary_ground" in pg["VSS"], "pg_pin VSS primary_ground")
    directions = {}
    pins = groups(cell, "pin") + [("temperature[%d]" % i, body) for name, body in groups(cell, "bus") if name == "temperature" for i in range(10)]
    for name, body in pins:
        match = re.search(r"direction\s*:\s*(\w+)", body)
        directions[name] = match.group(1) if match else None
    for name, body in groups(cell, "pin") + groups(cell, "bus"):
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
        if directions.get(name) == "input":
            check(capacitance is not None and float(capacitance.group(1)) <= 2.0, "pin %s input capacitance small (%s)" % (name, capacitance.group(1) if capacitance else None))
        if name == "clk":
            check(re.search(r"clock\s*:\s*true", body) is not None, "clk has clock : true")
            continue
        arcs = groups(body, "timing")
        if directions.get(name) == "input":
            for kind, expected in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
                arc = [a for _, a in arcs if re.search(r"timing_type\s*:\s*%s" % kind, a) and re.search(r"related_pin\s*:\s*\"clk\"", a)]
                values = [v * scale for a in arc for v in table_values(a, "rise_constraint") + table_values(a, "fall_constraint")]
                check(values and all(abs(v - expected) < EPSILON for v in values), "pin %s %s %.0f ps to clk" % (name, kind, expected))
        else:
            arc = [a for _, a in arcs if re.search(r"timing_type\s*:\s*rising_edge", a) and re.search(r"related_pin\s*:\s*\"clk\"", a)]
            values = [v * scale for a in arc for v in table_values(a, "cell_rise") + table_values(a, "cell_fall")]
            check(values and all(abs(v - CLOCK_TO_OUTPUT_PS) < EPSILON for v in values), "pin %s %.0f ps after clk rise" % (name, CLOCK_TO_OUTPUT_PS))
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", cell)
    unit = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}.get(own["leakage_power_unit"])
    if check(leakage is not None and unit is not None, "cell_leakage_power present"):
        watts = float(leakage.group(1)) * unit
        expected = MONITOR_CURRENT_MA * 1e-3 * own["voltage"]
        check(abs(watts - expected) < 0.01 * expected, "leakage %.3f mW = %.1f mA at %.2f V" % (watts * 1e3, MONITOR_CURRENT_MA, own["voltage"]))
    return directions


# Verilog model and synthesis stub

def verilog_ports(path):
    text = re.sub(r"//.*", "", read(path))
    match = re.search(r"module\s+thermal_monitor\s*\((.*?)\);", text, re.S)
    if not check(match is not None, "module thermal_monitor in %s" % path):
        return {}
    ports = {}
    for direction, width, name in re.findall(r"(input|output)\s+(?:wire|reg)?\s*(\[\d+:\d+\])?\s*(\w+)", match.group(1)):
        if width:
            high, low = (int(v) for v in width[1:-1].split(":"))
            for i in range(low, high + 1):
                ports["%s[%d]" % (name, i)] = direction
        else:
            ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "views"))
    parser.add_argument("--stub", default=os.path.join(ROOT, "rtl", "top", "thermal_monitor.v"))
    arguments = parser.parse_args()

    print("Technology %s" % TECH_LEF)
    layers, tech_units, offsets = read_tech()
    check(all(layer in layers and layer in offsets for layer in ("M5", "M6")), "M5 and M6 pitch and track offsets read from the kit")

    lef = check_lef(os.path.join(arguments.views, "thermal_monitor.lef"), layers, tech_units, offsets)
    views = {"LEF": lef}
    for corner in ("ss", "tt", "ff"):
        views["Liberty %s" % corner] = check_liberty(os.path.join(arguments.views, "thermal_monitor_%s.lib" % corner), corner)
    print("Verilog")
    views["model"] = verilog_ports(os.path.join(arguments.views, "thermal_monitor_model.v"))
    views["stub"] = verilog_ports(arguments.stub)

    print("Directions")
    for view, directions in views.items():
        check(directions == SIGNALS, "%s has the monitor's pins and directions" % view)

    if faults:
        print("FAIL: %d faults" % len(faults))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
