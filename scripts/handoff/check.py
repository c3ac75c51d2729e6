#!/usr/bin/env python3
import argparse
import functools
import math
import os
import re
import sys

from views import ViewError, Table, liberty_cell, read_def, read_lef, read_lines

SUPPLIES = ("POWER", "GROUND")


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def result(self, view, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL {self.level} {view}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:6]:
                print(f"     {problem}")
        else:
            self.passed += 1
            print(f"ok   {self.level} {view}: {summary}")

    def run(self, view, check, *arguments):
        try:
            problems, summary = check(*arguments)
        except Exception as error:
            problems, summary = [f"could not be read: {error}"], ""
        self.result(view, problems, summary)


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLIES}


# LEF against the DEF's pins

def check_lef(path, level, die, def_pins, supply_layers):
    macro, size, pins, obstructions = read_lef(path)
    problems = []
    if macro != level:
        problems.append(f"macro {macro}, not {level}")
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        problems.append(f"size {size[0]} by {size[1]}, die {die[0]} by {die[1]}")
    for name in sorted(set(def_pins) - set(pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(def_pins)):
        problems.append(f"pin {name} is not in the DEF")
    for name, pin in sorted(def_pins.items()):
        lef = pins.get(name)
        if lef is None:
            continue
        if lef["direction"] != pin["direction"]:
            problems.append(f"pin {name} is {lef['direction']}, {pin['direction']} in the DEF")
        if pin["use"] in SUPPLIES:
            wanted = set(supply_layers) if supply_layers else pin["layers"]
            if lef["use"] != pin["use"]:
                problems.append(f"pin {name} has use {lef['use']}, {pin['use']} in the DEF")
        else:
            wanted = pin["layers"]
        if lef["layers"] != wanted:
            problems.append(f"pin {name} on {' '.join(sorted(lef['layers']))}, wanted {' '.join(sorted(wanted))}")
    routing = sorted({layer for pin in def_pins.values() for layer in pin["layers"]} | set(supply_layers))
    for layer in routing:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")
    overhang = 0.0
    for boxes in obstructions.values():
        for x0, y0, x1, y1 in boxes:
            overhang = max(overhang, -x0, -y0, x1 - size[0], y1 - size[1])
    supplies = [name for name, pin in pins.items() if pin["use"] in SUPPLIES]
    summary = (f"{len(pins)} pins ({len(supplies)} supply) match the DEF in direction and layer, "
               f"obstructions on {len(obstructions)} layers, reaching {overhang * 1000:.0f} nm past the outline")
    return problems, summary


# Liberty against the DEF's pins

def check_liberty(path, level, def_pins, no_hold, netlist):
    library, templates, cell, pins = liberty_cell(path)
    unloaded = unloaded_inputs(netlist, level)
    problems = []
    if cell.name() != level:
        problems.append(f"cell {cell.name()}, not {level}")
    signals = signal_pins(def_pins)
    for name in sorted(set(signals) - set(pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(signals)):
        problems.append(f"pin {name} is not in the DEF")
    arcs = 0
    for name, pin in sorted(signals.items()):
        model = pins.get(name)
        if model is None:
            continue
        direction = model.attributes.get("direction", "").upper()
        if direction != pin["direction"]:
            problems.append(f"pin {name} is {direction or 'without direction'}, {pin['direction']} in the DEF")
        kinds = [timing.attributes.get("timing_type") for timing in model.each("timing")
                 if timing.attributes.get("related_pin") == "clk"]
        if name == "clk":
            if model.attributes.get("clock") != "true":
                problems.append("clk is not a clock pin")
            continue
        if pin["direction"] == "INPUT" and name in unloaded:
            if kinds:
                problems.append(f"pin {name} has arcs but no load in the netlist")
            wanted = []
        elif pin["direction"] == "INPUT":
            wanted = ["setup_rising"] + ([] if name in no_hold else ["hold_rising"])
        else:
            wanted = ["rising_edge"]
        for kind in wanted:
            if kind not in kinds:
                problems.append(f"pin {name} has no {kind} arc")
        arcs += len(kinds)
        for timing in model.each("timing"):
            for table in timing.groups:
                for value in Table(table, templates).rows:
                    if not all(math.isfinite(number) for number in value):
                        problems.append(f"pin {name} has a table that is not finite")
    summary = f"{len(pins)} pins match the DEF in direction, {arcs} arcs to clk"
    if unloaded:
        summary += f", no arcs on {len(unloaded)} inputs without load ({' '.join(sorted(unloaded))})"
    return problems, summary


def output_delays(path, side):
    # the late arcs, or the early ones that carry an sdf_cond, at no clock slew and the pin's own load
    library, templates, cell, pins = liberty_cell(path)
    delays = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.each("timing"):
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            if ("sdf_cond" in timing.attributes) != (side == "early"):
                continue
            load = float(pin.attributes.get("capacitance", 0))
            values = [Table(group, templates).lookup(input_net_transition=0.0, total_output_net_capacitance=load)
                      for group in timing.each("cell_rise") + timing.each("cell_fall")]
            delays[name] = sum(values) / len(values)
    return delays


def check_corners(paths):
    # each corner's own clock-to-output: slow above typical above fast at every output
    corners = [(os.path.basename(path), output_delays(path, "late")) for path in paths]
    problems = []
    names = sorted(set.intersection(*(set(delays) for _, delays in corners)))
    if not names:
        return ["no output arcs to compare"], ""
    for name in names:
        values = [delays[name] for _, delays in corners]
        if not all(a > b for a, b in zip(values, values[1:])):
            problems.append(f"{name}: clock to output " + ", ".join(f"{value:.1f}" for value in values) + " ps")
    means = [sum(delays[name] for name in names) / len(names) for _, delays in corners]
    summary = (f"clock to output falls from corner to corner at all {len(names)} outputs, mean "
               + ", ".join(f"{corner} {mean:.1f} ps" for (corner, _), mean in zip(corners, means)))
    return problems, summary


# the timing model against flat timing at the ports

def check_timing(path, table_path, tolerance, untimed):
    library, templates, cell, pins = liberty_cell(path)
    load = None
    flat = {}
    for line in read_lines(table_path):
        words = line.split()
        if line.startswith("#"):
            load = float(words[words.index("load") + 1])
            continue
        if len(words) != 5:
            raise ViewError(f"{table_path}: unreadable line {line.strip()!r}")
        name, direction, kind, rise, fall = words
        flat[name, kind] = (rise, fall)
    if load is None or not flat:
        raise ViewError(f"{table_path}: no load or no ports")
    problems = []
    worst = {"setup": (0.0, ""), "hold": (0.0, ""), "late": (0.0, ""), "early": (0.0, "")}
    compared = 0
    for (name, kind), (rise, fall) in sorted(flat.items()):
        if name in untimed:
            continue
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name} is not in the model")
            continue
        if kind in ("setup", "hold"):
            arcs = [timing for timing in pin.each("timing") if timing.attributes.get("timing_type") == kind + "_rising"]
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            groups = ("rise_constraint", "fall_constraint")
        else:
            arcs = [timing for timing in pin.each("timing") if timing.attributes.get("timing_type") == "rising_edge"
                    and ("sdf_cond" in timing.attributes) == (kind == "early")]
            point = {"input_net_transition": 0.0,
                     "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0))}
            groups = ("cell_rise", "cell_fall")
        if len(arcs) != 1:
            problems.append(f"{name} has {len(arcs)} {kind} arcs in the model")
            continue
        for edge, group_kind, value in zip(("rise", "fall"), groups, (rise, fall)):
            tables = arcs[0].each(group_kind)
            if value == "INF":
                problems.append(f"{name} {kind} {edge}: no path in flat timing")
                continue
            if len(tables) != 1:
                problems.append(f"{name} {kind} {edge}: no {group_kind} table")
                continue
            model = Table(tables[0], templates).lookup(**point)
            difference = model - float(value)
            compared += 1
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, f"{name} {edge}")
            if abs(difference) > tolerance:
                problems.append(f"{name} {kind} {edge}: model {model:.1f} ps, flat {float(value):.1f} ps")
    timed = {name for name, _ in flat}
    for name in sorted(set(pins) - timed - set(untimed) - {"clk"}):
        problems.append(f"{name} is not in the flat timing")
    if compared == 0:
        problems.append("nothing was compared")
    summary = (f"{compared} values within {tolerance:g} ps of flat timing; worst "
               + ", ".join(f"{kind} {value:+.2f} ps ({where})" for kind, (value, where) in worst.items()))
    return problems, summary


# netlist ports and instances

@functools.lru_cache
def read_netlist(path):
    modules = {}
    module = None
    statement = ""
    for line in read_lines(path):
        line = line.split("//")[0]
        statement += " " + line
        if ";" not in line:
            continue
        for part in statement.split(";")[:-1]:
            words = part.split()
            if not words:
                continue
            if words[0] == "module":
                module = {"ports": {}, "cells": {}, "instances": {}, "nets": set()}
                modules[words[1].split("(")[0]] = module
            elif module is None:
                continue
            elif words[0] in ("input", "output", "inout"):
                width = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", part)
                for name in width.group(5).split(","):
                    name = name.strip()
                    if width.group(2):
                        high, low = int(width.group(3)), int(width.group(4))
                        for bit in range(min(low, high), max(low, high) + 1):
                            module["ports"][f"{name}[{bit}]"] = width.group(1).upper()
                    else:
                        module["ports"][name] = width.group(1).upper()
            elif words[0] == "assign":
                module["nets"].update(re.findall(r"[\\A-Za-z_][^\s,(){}=]*", part.split("=", 1)[1]))
            elif words[0] in ("wire", "endmodule"):
                pass
            elif len(words) >= 2 and re.match(r"[A-Za-z_\\]", words[0]):
                module["cells"][words[0]] = module["cells"].get(words[0], 0) + 1
                module["instances"][words[1].split("(")[0].lstrip("\\")] = words[0]
                for connection in re.findall(r"\.\s*[^\s(]+\s*\(([^()]*)\)", part):
                    module["nets"].update(re.findall(r"[\\A-Za-z_][^\s,(){}]*", connection))
        statement = statement.split(";")[-1]
    return modules


def unloaded_inputs(path, level):
    module = read_netlist(path).get(level)
    if module is None:
        raise ViewError(f"{path}: no module {level}")
    return {name for name, direction in module["ports"].items() if direction == "INPUT" and name not in module["nets"]}


def check_netlist(path, level, def_pins, instances):
    modules = read_netlist(path)
    problems = []
    top = modules.get(level)
    if top is None:
        return [f"no module {level}"], ""
    signals = signal_pins(def_pins)
    for name in sorted(set(signals) - set(top["ports"])):
        problems.append(f"port {name} is missing")
    for name in sorted(set(top["ports"]) - set(signals)):
        problems.append(f"port {name} is not in the DEF")
    for name, direction in top["ports"].items():
        if name in signals and signals[name]["direction"] != direction:
            problems.append(f"port {name} is {direction}, {signals[name]['direction']} in the DEF")
    scan = sum(count for cell, count in top["cells"].items() if cell.startswith("SDF"))
    if scan == 0:
        problems.append("no scan flop")
    for name in ("scan_in", "scan_out"):
        if not any(port.startswith(name + "[") for port in top["ports"]):
            problems.append(f"no {name} port")
    for item in instances:
        instance, master = item.split(":")
        if top["instances"].get(instance) != master:
            problems.append(f"no instance {instance} of {master}")
    summary = (f"{len(top['ports'])} ports match the DEF, {sum(top['cells'].values())} instances, "
               f"{scan} scan flops" + (f", {len(instances)} partitions as instances" if instances else ""))
    return problems, summary


# parasitics

def check_spef(path, level, def_pins):
    design = None
    ports = {}
    nets = 0
    section = None
    for line in read_lines(path):
        if line.startswith("*DESIGN "):
            design = line.split('"')[1]
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = None
            nets += 1
        elif section == "ports":
            words = line.split()
            if len(words) == 2:
                ports[words[0]] = words[1]
            elif words:
                section = None
    problems = []
    if design != level:
        problems.append(f"design {design}, not {level}")
    signals = signal_pins(def_pins)
    if set(ports) != set(signals):
        missing = sorted(set(signals) - set(ports))
        problems.append(f"ports differ from the DEF's, first missing {missing[:1]}")
    if nets == 0:
        problems.append("no nets")
    return problems, f"{len(ports)} ports match the DEF, {nets} nets"


# constraints

def check_sdc(path, def_pins, netlist_path):
    text = "".join(read_lines(path))
    problems = []
    mode = "shift" if "_shift" in os.path.basename(path) else "func"
    clocks = re.findall(r"^create_clock .*-period (\S+) .*get_ports \{(\S+)\}", text, re.M)
    if len(clocks) != 1 or clocks[0][1] != "clk":
        problems.append(f"{len(clocks)} clocks, wanted one on clk")
    case = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text, re.M)
    if case != ["0" if mode == "func" else "1"]:
        problems.append(f"scan_en held at {case}, not as {mode} mode holds it")
    if not text.startswith("set_units "):
        problems.append("no units")
    names = set(re.findall(r"get_ports \{([^}]*)\}", text))
    for name in sorted(names - set(def_pins)):
        problems.append(f"port {name} is not in the DEF")
    instances = {name for module in read_netlist(netlist_path).values() for name in module["instances"]}
    pins = set(re.findall(r"get_pins \{([^}]*)\}", text))
    for pin in sorted(pins):
        if pin.rsplit("/", 1)[0] not in instances:
            problems.append(f"pin {pin} is not in the netlist")
    delays = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
    if delays == 0:
        problems.append("no port delays")
    # a budget resolved to a number holds the clock arrival of the corner it was written at
    loose = len(re.findall(r"^set_(?:input|output)_delay (?!.*-reference_pin ).*", text, re.M))
    if loose:
        problems.append(f"{loose} port delays name no reference pin, so they hold at one corner only")
    period = clocks[0][0] if clocks else "?"
    return problems, f"{mode} mode, clk {period} ps, {delays} port delays, {len(names)} ports and {len(pins)} pins found"


def check_budgets(paths):
    # the kept version 1 must differ from version 2 in its port delays
    problems = []
    for current, kept in paths:
        delays = [sorted(re.findall(r"^set_(?:input|output)_delay .*", "".join(read_lines(path)), re.M))
                  for path in (current, kept)]
        if delays[0] == delays[1]:
            problems.append(f"{os.path.basename(kept)} has the port delays of {os.path.basename(current)}")
    return problems, f"{len(paths)} modes keep version 1 budgets apart from version 2"


# layout

def check_gds(path, level, die, instances, allowed_empty):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(str(error))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}, not {level}"], ""
    top = layout.cell(level)
    box = top.dbbox()
    if box.width() < die[0] - 0.001 or box.height() < die[1] - 0.001:
        problems.append(f"extent {box.width():.3f} by {box.height():.3f} um, smaller than the die")
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    merged = ""
    for master, count in instances.items():
        if placed.get(master, 0) != count:
            problems.append(f"{placed.get(master, 0)} instances of {master}, not {count}")
            continue
        cell = layout.cell(master)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 or cell.child_cells() == 0:
            problems.append(f"{master} is empty, not merged")
        merged = f", {count} of {master} merged ({cell.child_cells()} cells inside)"
    empty = sorted(layout.cell(index).name for index in range(layout.cells()) if layout.cell(index).is_empty())
    for name in empty:
        if name not in allowed_empty:
            problems.append(f"cell {name} is empty")
    summary = f"top cell {level}, {box.width():.3f} by {box.height():.3f} um{merged}"
    if empty:
        summary += f", empty cells {' '.join(empty)}"
    return problems, summary


def check_manifest(path, files):
    listed = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) >= 6 and not line.startswith("#") and words[0] != "file":
            listed[words[0]] = words
    problems = []
    root = os.path.dirname(path)
    for file in files:
        name = os.path.relpath(file, root)
        row = listed.get(name)
        if row is None:
            problems.append(f"{name} is not listed")
        elif not re.fullmatch(r"[0-9a-f]{40}", row[3]):
            problems.append(f"{name} has no commit")
        elif int(row[5]) != os.path.getsize(file):
            problems.append(f"{name} is listed at {row[5]} bytes, not {os.path.getsize(file)}")
    return problems, f"{len(files)} files listed with commit and size"


def main():
    parser = argparse.ArgumentParser(description="checks one level's hand-off views against its layout")
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layers", nargs="*", default=[])
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--no-hold", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--empty-cells", nargs="*", default=[])
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--ports")
    parser.add_argument("--tolerance", type=float, default=10.0)
    parser.add_argument("--untimed", nargs="*", default=[])
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        die, def_pins = read_def(arguments.def_path)
    except ViewError as error:
        report.result("DEF", [str(error)], "")
        print(f"handoff check {arguments.level}: {report.passed} passed, {report.failed} failed")
        return 1

    report.run("LEF", check_lef, arguments.lef, arguments.level, die, def_pins, arguments.supply_layers)
    for path in arguments.liberty:
        report.run(f"Liberty {os.path.basename(path)}", check_liberty, path, arguments.level, def_pins,
                   arguments.no_hold, arguments.netlist)
    report.run("Liberty corners", check_corners, arguments.liberty)
    if arguments.ports:
        report.run(f"timing {os.path.basename(arguments.liberty[0])}", check_timing, arguments.liberty[0],
                   arguments.ports, arguments.tolerance, arguments.untimed)
    report.run("netlist", check_netlist, arguments.netlist, arguments.level, def_pins, arguments.instances)
    for path in arguments.spef:
        report.run(f"SPEF {os.path.basename(path)}", check_spef, path, arguments.level, def_pins)
    for path in arguments.sdc:
        report.run(f"SDC {os.path.basename(path)}", check_sdc, path, def_pins, arguments.netlist)
    kept = [(path.replace("_budgets_v1", "_budgets_v2"), path) for path in arguments.sdc if "_budgets_v1" in path]
    if kept:
        report.run("SDC budgets", check_budgets, kept)
    masters = {}
    for instance in arguments.instances:
        masters[instance.split(":")[1]] = masters.get(instance.split(":")[1], 0) + 1
    report.run("GDS", check_gds, arguments.gds, arguments.level, die, masters, arguments.empty_cells)
    views = ([arguments.lef, arguments.netlist, arguments.gds] + arguments.liberty + arguments.spef + arguments.sdc)
    report.run("manifest", check_manifest, arguments.manifest, views)

    print(f"handoff check {arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
