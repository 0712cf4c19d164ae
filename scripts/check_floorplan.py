#!/usr/bin/env python3
"""Holds the placed lander_pucch and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

SIDES = {
    "west": ["re_*", "slot_*"],
    "east": ["rpt_*"],
    "north": ["ring_*", "clk_ring", "rst_ring_n"],
    "south": ["clk_core", "rst_core_n", "scan_*"],
}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUFFER_SRAM = "fakeram_256x64"
STATE_SRAM = "fakeram7_64x28"
CORE_CHAINS = 16
UTILIZATION_TOLERANCE = 0.015
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")


class InputError(Exception):
    pass


def read_settings(paths):
    """Reads the settings files in order, so that a footprint's file overrides."""
    if isinstance(paths, str):
        paths = [paths]
    settings = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    path = " ".join(paths)
    for name in ("start_utilization", "max_start_utilization", "macro_halo", "pin_channel", "buffer_column_x",
                 "row_height", "site_width", "macro_step_y", "signal_layer_top", "signal_layer_bottom",
                 "clock_layer_bottom", "pin_layer_horizontal", "pin_layer_vertical",
                 "synchronizer_first_stages"):
        if name not in settings:
            raise InputError(f"{path}: no setting {name}")
    return settings


def read_lefs(folder):
    masters = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {folder}")
    for path in paths:
        master = None
        pin = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(lines, start, section):
    """Statements of a DEF section, from its header to END, split at ';'."""
    text = []
    index = start + 1
    while index < len(lines):
        if lines[index].split()[:2] == ["END", section]:
            break
        text.append(lines[index])
        index += 1
    else:
        raise InputError(f"section {section} has no END")
    parts = " ".join(text).split(";")
    return [part.split() for part in parts if part.strip()], index


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    with open(path, encoding="utf-8") as handle:
        lines = [line for line in handle.read().splitlines() if line.strip() and not line.lstrip().startswith("#")]

    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    skipped = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS"}
    plain = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID"}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        keyword = words[0]
        if keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif keyword == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif keyword == "COMPONENTS":
            entries, index = statements(lines, index, "COMPONENTS")
            for entry in entries:
                if entry[0] != "-" or len(entry) < 3:
                    raise InputError(f"unparsed component: {' '.join(entry[:8])}")
                component = {"master": entry[2], "x": None, "y": None, "orient": None}
                place = [position for position, word in enumerate(entry) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
                if place:
                    at = place[0]
                    if entry[at + 1] != "(" or entry[at + 4] != ")":
                        raise InputError(f"unparsed component: {' '.join(entry[:8])}")
                    component.update(x=int(entry[at + 2]), y=int(entry[at + 3]), orient=entry[at + 5])
                design["components"][unescape(entry[1])] = component
        elif keyword == "PINS":
            entries, index = statements(lines, index, "PINS")
            for entry in entries:
                if entry[0] != "-" or "NET" not in entry:
                    raise InputError(f"unparsed pin: {' '.join(entry[:8])}")
                pin = {"net": unescape(entry[entry.index("NET") + 1]), "use": "SIGNAL"}
                if "USE" in entry:
                    pin["use"] = entry[entry.index("USE") + 1]
                if "DIRECTION" in entry:
                    pin["direction"] = entry[entry.index("DIRECTION") + 1]
                if "LAYER" in entry:
                    pin["layer"] = entry[entry.index("LAYER") + 1]
                for word in ("PLACED", "FIXED"):
                    if word in entry:
                        at = entry.index(word)
                        pin["x"], pin["y"] = int(entry[at + 2]), int(entry[at + 3])
                design["pins"][unescape(entry[1])] = pin
        elif keyword == "BLOCKAGES":
            entries, index = statements(lines, index, "BLOCKAGES")
            for entry in entries:
                numbers = [int(word) for word in entry if re.fullmatch(r"-?\d+", word)]
                if entry[0] != "-" or len(numbers) != 4:
                    raise InputError(f"unparsed blockage: {' '.join(entry)}")
                design["blockages"].append({"kind": entry[1], "soft": "SOFT" in entry, "rect": tuple(numbers)})
        elif keyword == "NETS":
            entries, index = statements(lines, index, "NETS")
            for entry in entries:
                if entry[0] != "-":
                    raise InputError(f"unparsed net: {' '.join(entry[:8])}")
                end = entry.index("+") if "+" in entry else len(entry)
                terms = []
                position = 2
                while position < end:
                    if entry[position] != "(" or entry[position + 3] != ")":
                        raise InputError(f"unparsed net: {' '.join(entry[:8])}")
                    terms.append((unescape(entry[position + 1]), entry[position + 2]))
                    position += 4
                design["nets"][unescape(entry[1])] = terms
        elif keyword in skipped:
            _, index = statements(lines, index, keyword)
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            break
        elif keyword not in plain:
            raise InputError(f"{path}: unparsed line {index + 1}: {lines[index][:80]}")
        index += 1
    for key in ("units", "die"):
        if key not in design:
            raise InputError(f"{path}: no {key}")
    if not design["rows"] or not design["components"] or not design["pins"]:
        raise InputError(f"{path}: no rows, components or pins")
    return design


class Checker:
    def __init__(self, settings, masters, floorplan, placed):
        self.settings = settings
        self.masters = masters
        self.floorplan = floorplan
        self.placed = placed
        self.units = placed["units"]
        self.results = []
        for design in (floorplan, placed):
            for name, component in design["components"].items():
                if component["master"] not in masters:
                    raise InputError(f"no LEF for {component['master']} of {name}")
        rows = floorplan["rows"]
        self.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                     max(row[2] for row in rows), max(row[1] for row in rows) + self.microns_to_units(settings["row_height"]))

    def microns_to_units(self, value):
        return int(round(float(value) * self.units))

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def box(self, component):
        width, height = self.masters[component["master"]]["size"]
        return (component["x"], component["y"],
                component["x"] + self.microns_to_units(width), component["y"] + self.microns_to_units(height))

    def macros(self, design, master=None):
        return {name: component for name, component in design["components"].items()
                if self.masters[component["master"]]["class"].startswith("BLOCK")
                and (master is None or component["master"] == master)}

    def is_cell(self, component):
        kind = self.masters[component["master"]]["class"]
        return kind.startswith("CORE") and "WELLTAP" not in kind and "ENDCAP" not in kind

    def check_utilization(self):
        area = 0.0
        for component in self.floorplan["components"].values():
            if self.is_cell(component) or self.masters[component["master"]]["class"].startswith("BLOCK"):
                width, height = self.masters[component["master"]]["size"]
                area += width * height
        left, bottom, right, top = (value / self.units for value in self.core)
        utilization = area / ((right - left) * (top - bottom))
        target = float(self.settings["start_utilization"])
        ceiling = float(self.settings["max_start_utilization"])
        self.record("utilization", target - UTILIZATION_TOLERANCE <= utilization <= ceiling,
                    f"{100 * utilization:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core at the start, "
                    f"outline frozen at {100 * target:.0f}%, at most {100 * ceiling:.1f}%, "
                    f"width over height {(right - left) / (top - bottom):.2f}")

    def check_keepouts(self):
        halo = self.microns_to_units(self.settings["macro_halo"]) - 1
        boxes = [self.box(component) for component in self.macros(self.placed).values()]
        inside = []
        unplaced = [name for name, component in self.placed["components"].items() if component["x"] is None]
        self.record("placed", not unplaced, f"{len(unplaced)} unplaced instances" +
                    (f", such as {unplaced[0]}" if unplaced else ""))
        for name, component in self.placed["components"].items():
            if not self.is_cell(component) or component["x"] is None:
                continue
            left, bottom, right, top = self.box(component)
            for macro in boxes:
                if left < macro[2] + halo and right > macro[0] - halo and bottom < macro[3] + halo and top > macro[1] - halo:
                    inside.append(name)
        self.record("keep-outs", not inside,
                    f"{len(inside)} cells within {self.settings['macro_halo']} um of a macro" +
                    (f", such as {inside[0]}" if inside else ""))

        channel = self.microns_to_units(self.settings["pin_channel"])
        soft = [blockage["rect"] for blockage in self.floorplan["blockages"] if blockage["kind"] == "PLACEMENT" and blockage["soft"]]
        open_channels = []
        for name, component in self.macros(self.floorplan, BUFFER_SRAM).items():
            left, bottom, right, top = self.box(component)
            covered = any(rect[0] >= right and rect[2] <= right + channel and rect[1] <= bottom and rect[3] >= top
                          for rect in soft)
            if not covered:
                open_channels.append(name)
        self.record("pin channels", not open_channels and soft,
                    f"{len(soft)} soft blockages, {len(open_channels)} buffer SRAM pin channels without one" +
                    (f", such as {open_channels[0]}" if open_channels else ""))

    def pin_side(self, pin):
        left, bottom, right, top = self.placed["die"]
        distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
        return min(distances, key=distances.get)

    def check_pins(self):
        wrong = []
        layers = []
        signal_pins = {name: pin for name, pin in self.placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signal_pins.items():
            if "x" not in pin:
                wrong.append(f"{name} unplaced")
                continue
            sides = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            side = self.pin_side(pin)
            if side not in sides:
                wrong.append(f"{name} on the {side}")
            if pin.get("layer") not in SIGNAL_LAYERS:
                layers.append(f"{name} on {pin.get('layer')}")
        self.record("pin sides", not wrong, f"{len(signal_pins)} pins, {len(wrong)} on a wrong side" +
                    (f": {', '.join(wrong[:4])}" if wrong else ""))
        self.record("pin layers", not layers, f"{len(layers)} signal pins off M1 to M7" +
                    (f": {', '.join(layers[:4])}" if layers else ""))

        west = sorted((pin["y"], name) for name, pin in signal_pins.items() if "x" in pin and self.pin_side(pin) == "west")
        order = [name for _, name in west]
        adjacent = "re_tlast" in order and "re_tready" in order and abs(order.index("re_tlast") - order.index("re_tready")) == 1
        self.record("re_tlast beside re_tready", adjacent, "adjacent on the west edge" if adjacent else "not adjacent")

        buffer_right = max((self.box(component)[2] for component in self.macros(self.placed, BUFFER_SRAM).values()), default=0)
        ring = [name for name, pin in signal_pins.items()
                if self.pin_side(pin) == "north" and pin["x"] < buffer_right]
        self.record("ring pins east of the buffer", not ring,
                    f"{len(ring)} north pins over the buffer SRAMs" + (f", such as {ring[0]}" if ring else ""))

    def bank_of(self, name):
        indices = re.findall(r"\d+", name)
        if not indices:
            raise InputError(f"no index in buffer SRAM name {name}")
        letter = re.search(r"bank_?([ab])\b", name, re.IGNORECASE)
        if letter:
            return letter.group(1).upper(), int(indices[-1])
        index = int(indices[-1])
        return ("A" if index < 4 else "B"), index % 4

    def check_macros(self):
        faults = []
        macros = self.macros(self.placed)
        site = self.microns_to_units(self.settings["site_width"])
        row = self.microns_to_units(self.settings["row_height"])
        for name, component in macros.items():
            if component["orient"] not in ("N", "FN"):
                faults.append(f"{name} in {component['orient']}")
            if (component["x"] - self.core[0]) % site or (component["y"] - self.core[1]) % row:
                faults.append(f"{name} off the placement grid")
            if component["master"] in (BUFFER_SRAM, STATE_SRAM) and component["orient"] != "FN":
                faults.append(f"{name} has its pins away from the lane")

        buffers = self.macros(self.placed, BUFFER_SRAM)
        columns = {}
        for name, component in buffers.items():
            bank, column = self.bank_of(name)
            left, bottom, right, top = self.box(component)
            if bank == "A" and self.core[3] - top >= self.microns_to_units(self.settings["macro_step_y"]):
                faults.append(f"{name} of bank A not at the north edge")
            if bank == "B" and bottom != self.core[1]:
                faults.append(f"{name} of bank B not at the south edge")
            columns.setdefault(column, set()).add((bank, left))
        if len(buffers) != 8 or sorted(columns) != [0, 1, 2, 3] or any(len({x for _, x in entries}) != 1 or len(entries) != 2
                                                                      for entries in columns.values()):
            faults.append("buffer SRAMs do not form four columns of one bank A and one bank B SRAM")
        else:
            lefts = [next(iter(columns[column]))[1] for column in range(4)]
            width = self.microns_to_units(self.masters[BUFFER_SRAM]["size"][0])
            pitch = width + self.microns_to_units(self.settings["pin_channel"])
            if any(abs(lefts[column + 1] - lefts[column] - pitch) > site for column in range(3)):
                faults.append("buffer SRAM columns are not one pin channel apart")
            start = (lefts[0] - self.core[0]) / self.units
            if abs(start - float(self.settings["buffer_column_x"])) > 1.0:
                faults.append(f"first buffer SRAM column at {start:.2f} um from the core edge")
        if len(self.macros(self.placed, STATE_SRAM)) != 2:
            faults.append("not two state SRAMs")
        self.record("macros", not faults, f"{len(macros)} macros, R0 or MY, on grid, banks north and south" if not faults
                    else "; ".join(faults[:4]))

    def check_layers(self):
        top = self.settings["signal_layer_top"]
        used = [self.settings[name] for name in ("signal_layer_bottom", "signal_layer_top", "clock_layer_bottom",
                                                   "pin_layer_horizontal", "pin_layer_vertical")]
        passed = top == "M7" and all(layer in SIGNAL_LAYERS for layer in used)
        self.record("routing layers", passed, f"signals {self.settings['signal_layer_bottom']} to {top}, "
                    f"clocks from {self.settings['clock_layer_bottom']}, pins on "
                    f"{self.settings['pin_layer_horizontal']} and {self.settings['pin_layer_vertical']}")

    def check_chains(self):
        nets = self.placed["nets"]
        components = self.placed["components"]
        net_of = {}
        for net, terms in nets.items():
            for term in terms:
                net_of[term] = net

        def driver(net):
            for component, pin in nets.get(net, []):
                if component == "PIN":
                    if self.placed["pins"].get(pin, {}).get("direction") == "INPUT":
                        return ("PIN", pin)
                elif self.masters[components[component]["master"]]["pins"].get(pin) == "OUTPUT":
                    return (component, pin)
            return None

        def through_buffers(net):
            while True:
                source = driver(net)
                if source is None or source[0] == "PIN":
                    return source
                if not PASS_THROUGH.match(components[source[0]]["master"]):
                    return source
                net = net_of.get((source[0], "A"))
                if net is None:
                    return None

        clock_cache = {}

        def clock_port(flop):
            net = net_of.get((flop, "CLK"))
            seen = []
            while net is not None:
                if net in clock_cache:
                    break
                seen.append(net)
                source = driver(net)
                if source is None:
                    net = None
                    break
                if source[0] == "PIN":
                    clock_cache[net] = source[1]
                    break
                master = components[source[0]]["master"]
                if GATE.match(master):
                    net = net_of.get((source[0], "CLK"))
                elif PASS_THROUGH.match(master):
                    net = net_of.get((source[0], "A"))
                else:
                    net = None
            port = clock_cache.get(net) if net is not None else None
            for visited in seen:
                clock_cache[visited] = port
            return port

        flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
        patterns = self.settings["synchronizer_first_stages"].split()
        chains = {}
        faults = []
        for chain in range(CORE_CHAINS + 1):
            output = self.placed["pins"].get(f"scan_out[{chain}]")
            if output is None:
                faults.append(f"no port scan_out[{chain}]")
                continue
            members = []
            source = through_buffers(output["net"])
            while source is not None and source[0] != "PIN":
                flop = source[0]
                if flop not in flops or source[1] != "QN" or flop in members:
                    faults.append(f"chain {chain} runs into {flop}/{source[1]}")
                    break
                members.append(flop)
                scan_net = net_of.get((flop, "SI"))
                source = through_buffers(scan_net) if scan_net else None
            else:
                if source is None or source[1] != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} does not start at scan_in[{chain}]")
            members.reverse()
            chains[chain] = members

        covered = [flop for members in chains.values() for flop in members]
        if len(covered) != len(set(covered)) or set(covered) != flops:
            faults.append(f"{len(flops)} scan flops, {len(set(covered))} on chains")
        for chain, members in chains.items():
            if not members:
                faults.append(f"chain {chain} is empty")
                continue
            domains = {clock_port(flop) for flop in members}
            expected = "clk_ring" if chain == CORE_CHAINS else "clk_core"
            if domains != {expected}:
                faults.append(f"chain {chain} holds flops of {sorted(str(domain) for domain in domains)}")
            for end in (members[0], members[-1]):
                if any(fnmatch.fnmatchcase(end, pattern) for pattern in patterns):
                    faults.append(f"chain {chain} ends on the synchronizer stage {end}")
        lengths = [len(chains.get(chain, [])) for chain in range(CORE_CHAINS)]
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"core chains from {min(lengths)} to {max(lengths)} flops")

        enables = [flop for flop in flops if (through_buffers(net_of.get((flop, "SE"))) or (None, None))[1] != "scan_en"]
        if enables:
            faults.append(f"{len(enables)} scan enables off scan_en, such as {enables[0]}")
        ring = len(chains.get(CORE_CHAINS, []))
        self.record("scan chains", not faults,
                    f"{CORE_CHAINS} core chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                    f"ring chain of {ring}" if not faults else "; ".join(faults[:4]))

    def report_regions(self):
        buffers = [self.box(component) for component in self.macros(self.placed, BUFFER_SRAM).values()]
        if not any(box[1] == self.core[1] for box in buffers) or all(box[1] == self.core[1] for box in buffers):
            self.record("regions", False, "no band between north and south buffer SRAMs")
            return
        block_left = min(box[0] for box in buffers)
        block_right = max(box[2] for box in buffers) + self.microns_to_units(self.settings["pin_channel"])
        band_bottom = max(box[3] for box in buffers if box[1] == self.core[1])
        band_top = min(box[1] for box in buffers if box[1] != self.core[1])
        regions = {
            "west": (self.core[0], self.core[1], block_left, self.core[3]),
            "band": (block_left, band_bottom, block_right, band_top),
            "east": (block_right, self.core[1], self.core[2], self.core[3]),
        }
        lines = []
        for region, (left, bottom, right, top) in regions.items():
            area = 0.0
            for component in self.placed["components"].values():
                if not self.is_cell(component) or component["x"] is None:
                    continue
                x = component["x"]
                y = component["y"]
                if left <= x < right and bottom <= y < top:
                    width, height = self.masters[component["master"]]["size"]
                    area += width * height
            size = (right - left) * (top - bottom) / self.units ** 2
            lines.append(f"{region} {100 * area / size:.0f}% of {size:.0f} um2" if size > 0 else f"{region} empty")
        self.record("regions", True, ", ".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef-dir", default=None)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise InputError("FLOW_HOME is not set")
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        settings = read_settings(arguments.settings)
        checker = Checker(settings, read_lefs(lef_dir), read_def(arguments.floorplan), read_def(arguments.placed))
        checker.check_utilization()
        checker.check_keepouts()
        checker.check_pins()
        checker.check_macros()
        checker.check_layers()
        checker.check_chains()
        checker.report_regions()
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {error}")
        sys.exit(1)

    lines = [f"{'PASS' if passed else 'FAIL'} {name}: {detail}" for name, passed, detail in checker.results]
    failed = any(not passed for _, passed, _ in checker.results)
    lines.append("check_floorplan: FAIL" if failed else "check_floorplan: PASS")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
