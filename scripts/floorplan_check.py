#!/usr/bin/env python3
"""Hold a placed arp_beam to its floorplan and scan targets."""
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_WINDOW = (0.52, 0.64)
ASPECT_WINDOW = (1.40, 1.60)
CENTRE_TOLERANCE = 1.2
BAND_LEAST = 12.0
STRIP_TOLERANCE = 0.1
CHAIN_SPREAD = 0.01
LAYER_ADJUSTMENT = 0.25
ORIENTATIONS = ["FN", "N", "FN", "FN"]
TOP_LAYER = 6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    found = {}
    current = None
    header = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    current, header, body = words[0], line, []
                elif words[0] == "DIEAREA":
                    found["DIEAREA"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "UNITS":
                    found["UNITS"] = int(words[3])
                elif words[0] == "ROW":
                    found.setdefault("ROWS", []).append(words)
            elif words[:2] == ["END", current]:
                found[current] = " ".join(body).split(";")
                current = None
            else:
                body.append(line.strip())
    return found


class Design:
    def __init__(self, path, sizes):
        raw = sections(path)
        for needed in ("DIEAREA", "UNITS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "ROWS"):
            if needed not in raw:
                raise ValueError(f"{path}: no {needed} section")
        self.dbu = raw["UNITS"]
        x0, y0, x1, y1 = raw["DIEAREA"][:4]
        self.die = tuple(value / self.dbu for value in (x0, y0, x1, y1))
        rows = raw["ROWS"]
        self.core = self.core_from_rows(rows)

        self.cells = {}
        for record in raw["COMPONENTS"]:
            words = record.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
            if not placed:
                raise ValueError(f"component {name} is not placed")
            x, y = int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            width, height = sizes[master]
            if placed.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells[name] = {"master": master, "box": (x, y, x + width, y + height),
                                "orient": placed.group(4), "status": placed.group(1)}

        self.pins = {}
        for record in raw["PINS"]:
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                continue
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            layers = re.findall(r"\+ LAYER (\w+)", record)
            self.pins[words[1]] = {
                "place": None if not placed else (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu),
                "layers": layers, "special": "+ SPECIAL" in record}

        self.nets = {}
        self.routed_layers = set()
        for record in raw["NETS"]:
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                continue
            head = record.split("+", 1)[0]
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", record))

        self.straps = []
        self.special_layers = set()
        for record in raw["SPECIALNETS"]:
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)", record):
                self.special_layers.add(layer)
                coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
                self.straps.append((layer, int(width) / self.dbu, coords))
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", record))

        self.regions = {}
        for record in raw.get("REGIONS", []):
            words = record.split()
            if len(words) >= 2 and words[0] == "-":
                boxes = [tuple(int(value) / self.dbu for value in box)
                         for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)]
                kind = re.search(r"\+ TYPE (\w+)", record)
                self.regions[words[1]] = {"boxes": boxes, "type": kind.group(1) if kind else None}
        self.groups = {}
        for record in raw.get("GROUPS", []):
            words = record.split()
            if len(words) >= 2 and words[0] == "-":
                members = []
                for word in words[2:]:
                    if word == "+":
                        break
                    members.append(word)
                region = re.search(r"\+ REGION (\S+)", record)
                self.groups[words[1]] = {"members": members, "region": region.group(1) if region else None}

        self.pin_of = defaultdict(dict)
        self.net_of_pin = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.pin_of[owner][pin] = net
                if owner == "PIN":
                    self.net_of_pin[pin] = net

    def core_from_rows(self, rows):
        left = bottom = float("inf")
        right = top = float("-inf")
        for words in rows:
            x, y = int(words[3]) / self.dbu, int(words[4]) / self.dbu
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) / self.dbu
            left, bottom = min(left, x), min(bottom, y)
            right = max(right, x + count_x * step_x)
            top = max(top, y + count_y * 0.27)
        return left, bottom, right, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    design = Design(arguments.design, sizes)
    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    sram = settings["sram_master"]
    macros = sorted((cell["box"][0], name) for name, cell in design.cells.items() if cell["master"] == sram)
    left, bottom, right, top = design.core
    core_area = (right - left) * (top - bottom)

    # utilization and shape
    used = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1])
               for cell in design.cells.values()
               if not re.match(r"(FILLER|DECAP)", cell["master"]))
    utilization = used / core_area
    check("utilization", UTILIZATION_WINDOW[0] <= utilization <= UTILIZATION_WINDOW[1],
          f"{100 * utilization:.1f}% of the core, window {100 * UTILIZATION_WINDOW[0]:.0f} to {100 * UTILIZATION_WINDOW[1]:.0f}%")
    check("start utilization", float(settings["core_utilization"]) == 0.52,
          f"floorplan set for {settings['core_utilization']}")
    # the outline frozen with the RTL: the 850 MHz core, kept by the floorplan's growth rule
    kept_width = int(settings["kept_sites"]) * float(settings["site_width"])
    kept_height = int(settings["kept_rows"]) * float(settings["row_height"])
    check("outline", abs(right - left - kept_width) < 0.001 and abs(top - bottom - kept_height) < 0.001,
          f"core {right - left:.3f} x {top - bottom:.3f} um, frozen at {kept_width:.3f} x {kept_height:.3f} um")
    aspect = (right - left) / (top - bottom)
    check("aspect", ASPECT_WINDOW[0] <= aspect <= ASPECT_WINDOW[1],
          f"core {right - left:.2f} x {top - bottom:.2f} um, {aspect:.2f}:1 with the short edges east and west")

    # macros
    check("sram count", len(macros) == 4, f"{len(macros)} srams")
    orientations = [design.cells[name]["orient"] for _, name in macros]
    check("sram orientation", orientations == ORIENTATIONS,
          f"west to east {' '.join(orientations)}, wanted {' '.join(ORIENTATIONS)} (MY R0 MY MY)")
    halo = float(settings["macro_halo"])
    overlaps = []
    for _, name in macros:
        x0, y0, x1, y1 = design.cells[name]["box"]
        if x0 < left - 1e-6 or y0 < bottom - 1e-6 or x1 > right + 1e-6 or y1 > top + 1e-6:
            overlaps.append(f"{name} outside the core")
        if design.cells[name]["status"] != "FIXED":
            overlaps.append(f"{name} not fixed")
        for value, step in ((x0, float(settings["macro_x_grid"])), (y0, float(settings["macro_y_grid"]))):
            if abs(value / step - round(value / step)) > 1e-6:
                overlaps.append(f"{name} off the {step} um macro grid")
        for other_x, other in macros:
            if other != name:
                ox0, oy0, ox1, oy1 = design.cells[other]["box"]
                if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                    overlaps.append(f"{name} overlaps {other}")
        for cell_name, cell in design.cells.items():
            if cell["master"] == sram:
                continue
            cx0, cy0, cx1, cy1 = cell["box"]
            if cx0 < x1 + halo - 1e-6 and x0 - halo + 1e-6 < cx1 and cy0 < y1 + halo - 1e-6 and y0 - halo + 1e-6 < cy1:
                overlaps.append(f"{cell_name} inside the halo of {name}")
    check("macro keep-outs", not overlaps,
          f"{len(overlaps)} faults, halo {halo} um" + (": " + "; ".join(overlaps[:5]) if overlaps else ""))

    # sram column
    column_bottom = min(design.cells[name]["box"][1] for _, name in macros)
    column_top = max(design.cells[name]["box"][3] for _, name in macros)
    offset = (column_bottom + column_top) / 2 - (bottom + top) / 2
    bands = (column_bottom - bottom, top - column_top)
    check("sram column centred", abs(offset) <= CENTRE_TOLERANCE and min(bands) >= BAND_LEAST,
          f"centre {offset:+.2f} um from the core's, bands {bands[0]:.2f} and {bands[1]:.2f} um")

    # pins
    wrong = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["place"][0]
        west = abs(x - design.die[0]) < 0.5
        east = abs(x - design.die[2]) < 0.5
        if name.startswith("ft_in[") and not west:
            wrong.append(f"{name} not on the west edge")
        if not name.startswith("ft_in[") and not east:
            wrong.append(f"{name} not on the east edge")
    check("pin sides", not wrong, f"{len(wrong)} faults" + (": " + "; ".join(wrong[:5]) if wrong else ""))

    # feedthrough strip
    strip_width = float(settings["strip_width"])
    region = design.regions.get("feedthrough_strip")
    faults = []
    if region is None or len(region["boxes"]) != 1 or region["type"] != "FENCE":
        faults.append("no single-box fence feedthrough_strip")
    else:
        x0, y0, x1, y1 = region["boxes"][0]
        if abs(x0 - left) > STRIP_TOLERANCE or abs((x1 - x0) - strip_width) > STRIP_TOLERANCE:
            faults.append(f"strip at {x0:.2f} to {x1:.2f} um")
        if abs(y0 - bottom) > STRIP_TOLERANCE or abs(y1 - top) > STRIP_TOLERANCE:
            faults.append("strip does not span the core")
        stations = 0
        for name, pin in design.pins.items():
            if not name.startswith("ft_in["):
                continue
            seen = set()
            net = design.net_of_pin.get(name)
            frontier = [net] if net else []
            while frontier:
                current = frontier.pop()
                for owner, pin_name in design.nets.get(current, []):
                    if owner == "PIN" or owner in seen:
                        continue
                    seen.add(owner)
                    master = design.cells[owner]["master"]
                    if master.startswith(("BUF", "HB")) and pin_name == "A":
                        frontier.append(design.pin_of[owner]["Y"])
                    elif master.startswith("SDFH") and pin_name == "D":
                        stations += 1
                        cx0, cy0, cx1, cy1 = design.cells[owner]["box"]
                        if not (x0 - 1e-6 <= cx0 and cx1 <= x1 + 1e-6):
                            faults.append(f"{owner} outside the strip")
        if stations != 512:
            faults.append(f"{stations} feedthrough registers behind ft_in, wanted 512")
    check("feedthrough strip", not faults, f"{strip_width} um fence" + (": " + "; ".join(faults[:5]) if faults else ""))

    # scan chains
    chains = int(settings["scan_chains"])
    lengths = []
    faults = []
    net_of_pin = design.net_of_pin
    scan_flops = {name for name, cell in design.cells.items() if cell["master"].startswith("SDFH")}
    visited = set()
    def reached(net):
        """Scan inputs and scan ports reached from a net through buffers and inverters."""
        inputs, ports, seen, frontier = [], [], set(), [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design.nets.get(current, []):
                if owner == "PIN":
                    ports.append(pin)
                elif owner in design.cells:
                    master = design.cells[owner]["master"]
                    if master.startswith("SDFH") and pin == "SI":
                        inputs.append(owner)
                    elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                        frontier.append(design.pin_of[owner].get("Y"))
        return inputs, ports

    for chain in range(chains):
        net = net_of_pin.get(f"scan_in[{chain}]")
        length = 0
        ended = False
        while net:
            inputs, ports = reached(net)
            if any(re.fullmatch(rf"scan_out\\?\[{chain}\\?\]", port) for port in ports):
                ended = True
            if len(inputs) > 1:
                faults.append(f"chain {chain} forks into {len(inputs)} scan inputs")
                break
            if not inputs:
                break
            owner = inputs[0]
            if owner in visited:
                faults.append(f"chain {chain} loops at {owner}")
                break
            visited.add(owner)
            length += 1
            net = design.pin_of[owner].get("QN")
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    missing = len(scan_flops - visited)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
    if spread > CHAIN_SPREAD:
        faults.append(f"lengths spread {100 * spread:.1f}%")
    check("scan chains", len(lengths) == chains and not faults,
          f"{chains} chains of {min(lengths)} to {max(lengths)} flops, spread within {100 * CHAIN_SPREAD:.0f}%"
          + (": " + "; ".join(faults[:5]) if faults else ""))

    # routing layers
    top_signal = max(layer_number(layer) for layer in re.findall(r"M\d+", settings["signal_layers"] + " " + settings["clock_layers"]))
    used_layers = set(design.routed_layers) | set(design.special_layers)
    for pin in design.pins.values():
        used_layers.update(pin["layers"])
    highest = max(layer_number(layer) for layer in used_layers)
    check("routing layers", top_signal <= TOP_LAYER and highest <= TOP_LAYER,
          f"flow routes to M{top_signal}, design uses up to M{highest}, limit M{TOP_LAYER}")

    # nets over the east sram against its free M6 tracks, the channel's among them
    east = [design.cells[name]["box"] for _, name in macros[3:]]
    column_west = min(box[0] for box in east)
    column_east = max(box[2] for box in east)

    def place_of(owner):
        if owner == "PIN":
            return None
        x0, y0, x1, y1 = design.cells[owner]["box"]
        return (x0 + x1) / 2, (y0 + y1) / 2

    # a pin west of the sram in the bands above or below the column routes through the band
    def over_column(x, y):
        return x > column_east or column_bottom <= y <= column_top

    # a net and the repeaters that layout put on it cross as one
    parent = {net: net for net in design.nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for owner, pins in design.pin_of.items():
        if owner in design.cells and design.cells[owner]["master"].startswith(("BUF", "INV", "HB")):
            if "A" in pins and "Y" in pins:
                parent[root(pins["A"])] = root(pins["Y"])
    spans = {}
    for net, items in design.nets.items():
        for owner, pin in items:
            if owner == "PIN":
                place = design.pins.get(pin, {}).get("place")
                x, y = place[:2] if place else (None, None)
            elif owner in design.cells and not design.cells[owner]["master"].startswith(("BUF", "INV", "HB")):
                x, y = place_of(owner)
            else:
                x = None
            if x is not None and over_column(x, y):
                low, high = spans.get(root(net), (x, x))
                spans[root(net)] = (min(low, x), max(high, x))
    crossing = sum(1 for low, high in spans.values() if low < column_west and high > column_east)
    pitch = 0.064
    blocked = 0
    for layer, width, coords in design.straps:
        if layer != "M6":
            continue
        y = int(coords[0][1]) / design.dbu
        if column_bottom <= y <= column_top:
            blocked += int((width + 2 * 0.032) / pitch + 0.999)
    tracks = int((column_top - column_bottom) / pitch)
    usable = int((tracks - blocked) * (1 - LAYER_ADJUSTMENT))
    check("east sram crossing", crossing <= usable,
          f"{crossing} nets cross the east sram against {usable} usable M6 tracks "
          f"({tracks} tracks, {blocked} under straps, {100 * LAYER_ADJUSTMENT:.0f}% kept back by the router)")

    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
