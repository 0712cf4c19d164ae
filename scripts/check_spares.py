#!/usr/bin/env python3
"""Holds the spare cell groups of a placed or routed lander_pucch to their composition, spread and connections."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

# Spare group
SPARE_GROUP = {
    "flop": ("SDFHx1_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 4),
    "nor2": ("NOR2x1_ASAP7_75t_L", 4),
    "inv": ("INVx1_ASAP7_75t_L", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 2),
    "oai22": ("OAI22x1_ASAP7_75t_L", 2),
    "buf": ("BUFx2_ASAP7_75t_L", 2),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
# Groups near the ring node add a flop on clk_ring
OPTIONAL_KINDS = {
    "ring_flop": ("SDFHx1_ASAP7_75t_L", 1),
}
FLOP_CLOCKS = {"flop": "clk_core", "ring_flop": "clk_ring"}
SPARE_NAME = re.compile(r"^spare_g(\d{2})_(" + "|".join(list(SPARE_GROUP) + list(OPTIONAL_KINDS)) + r")_(0|[1-9]\d*)$")
TIE_KINDS = ("tiehi", "tielo")

# Ports and cell families
SCAN_ENABLE = "scan_en"
CLOCK = "clk_core"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)")

SWAPPED = {"E", "W", "FE", "FW"}
SITE_CHUNK = 65536
SHOWN = 12


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            block = None
            master = None
            site = None
            pin = None
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if block is not None:
                    if keyword == "END" and words[1:2] == [block]:
                        block = None
                    continue
                if keyword in ("PROPERTYDEFINITIONS", "UNITS") and master is None:
                    block = keyword
                elif keyword == "MACRO" and len(words) > 1:
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                    master_name = words[1]
                    pin = None
                elif keyword == "SITE" and master is None and len(words) > 1:
                    site = words[1]
                elif site is not None:
                    if keyword == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif keyword == "END" and words[1:2] == [site]:
                        site = None
                elif master is None:
                    continue
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master_name:
                        master = None
                elif pin is not None:
                    if keyword == "DIRECTION":
                        master["pins"][pin] = words[1]
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    master["pins"][pin] = None
                elif keyword == "CLASS":
                    master["class"] = words[1].rstrip(";")
                elif keyword == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters, sites


# DEF
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS",
                    "BLOCKAGES", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "BEGINEXT"}
PLAIN_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
                    "HISTORY", "COMPONENTMASKSHIFT", "DIEAREA"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT",
                  "UNPLACED", "GENERATE", "FOREIGN"}
PLACEMENT_KEYS = {"PLACED", "FIXED", "COVER", "FIRM"}
NET_KEYS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
            "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "ESTCAP", "PROPERTY",
            "FIXEDBUMP", "SHIELD"}
NET_LINE_STARTS = {"-", "(", "+", "NEW", ";"}
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


class DefReader:
    def __init__(self, path):
        self.path = path
        self.handle = open(path, encoding="utf-8", errors="replace")
        self.number = 0

    def fail(self, number, text):
        raise InputError(f"{self.path}: unparsed line {number}: {text[:100]}")

    def lines(self):
        for line in self.handle:
            self.number += 1
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if words and not words[0].startswith("#"):
                yield self.number, words

    # A statement runs to its ';'. In NETS the routing after the first '+'
    # is not kept, because it holds most of a routed DEF.
    def statements(self, source, section, routing=False):
        tokens = []
        start = None
        properties = False
        for number, words in source:
            if start is None:
                if words[:2] == ["END", section]:
                    return
                if words[0] != "-":
                    self.fail(number, " ".join(words))
                start = number
            elif words[0] == "-" or words[:2] == ["END", section]:
                raise InputError(f"{self.path}: the statement at line {start} has no ';'")
            if ";" in words[:-1]:
                self.fail(number, " ".join(words))
            if routing:
                if words[0] not in NET_LINE_STARTS:
                    self.fail(number, " ".join(words))
                if "+" in words:
                    for position, word in enumerate(words[:-1]):
                        if word == "+" and words[position + 1] not in NET_KEYS:
                            self.fail(number, " ".join(words))
                    if not properties:
                        properties = True
                        tokens.extend(words[:words.index("+")])
                elif not properties:
                    tokens.extend(words)
            else:
                tokens.extend(words)
            if words[-1] == ";":
                yield start, tokens[:-1] if tokens[-1:] == [";"] else tokens
                tokens = []
                start = None
                properties = False
        raise InputError(f"{self.path}: section {section} has no END")

    def skip(self, source, section):
        for _, words in source:
            if words[:2] == ["END", section]:
                return
        raise InputError(f"{self.path}: section {section} has no END")

    def statement(self, source, number, words):
        tokens = list(words)
        while tokens[-1] != ";":
            try:
                tokens.extend(next(source)[1])
            except StopIteration:
                raise InputError(f"{self.path}: statement at line {number} has no ';'") from None
        if tokens.count(";") != 1:
            self.fail(number, " ".join(tokens))
        return tokens[:-1]


def integer(reader, number, word, text):
    try:
        return int(word)
    except ValueError:
        reader.fail(number, text)


def read_component(reader, number, tokens, components):
    if len(tokens) < 3:
        reader.fail(number, " ".join(tokens))
    component = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            reader.fail(number, " ".join(tokens))
        key = tokens[position + 1]
        position += 2
        if key in PLACEMENT_KEYS:
            place = tokens[position:position + 5]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                reader.fail(number, " ".join(tokens))
            component.update(status=key, x=integer(reader, number, place[1], " ".join(tokens)),
                             y=integer(reader, number, place[2], " ".join(tokens)), orient=place[4])
            position += 5
        elif key in COMPONENT_KEYS:
            while position < len(tokens) and tokens[position] != "+":
                position += 1
        else:
            reader.fail(number, " ".join(tokens))
    components[unescape(tokens[1])] = component


def read_pin(reader, number, tokens, pins):
    if len(tokens) < 2:
        reader.fail(number, " ".join(tokens))
    pin = {"net": None, "direction": None, "use": "SIGNAL"}
    for position in range(2, len(tokens) - 1):
        if tokens[position] != "+":
            continue
        key, value = tokens[position + 1], tokens[position + 2] if position + 2 < len(tokens) else None
        if key in ("NET", "DIRECTION", "USE"):
            if value is None:
                reader.fail(number, " ".join(tokens))
            pin[key.lower()] = unescape(value) if key == "NET" else value
    if pin["net"] is None:
        reader.fail(number, " ".join(tokens))
    pins[unescape(tokens[1])] = pin


def read_net(reader, number, tokens, nets):
    if len(tokens) < 2:
        reader.fail(number, " ".join(tokens))
    terms = []
    position = 2
    while position < len(tokens):
        if position + 3 >= len(tokens) or tokens[position] != "(" or tokens[position + 3] != ")":
            reader.fail(number, " ".join(tokens[:12]))
        terms.append((unescape(tokens[position + 1]), unescape(tokens[position + 2])))
        position += 4
    nets[unescape(tokens[1])] = terms


def read_row(reader, number, tokens):
    text = " ".join(tokens)
    if len(tokens) < 7:
        reader.fail(number, text)
    row = {"site": tokens[2], "x": integer(reader, number, tokens[3], text),
           "y": integer(reader, number, tokens[4], text), "columns": 1, "rows": 1, "step_x": 0, "step_y": 0}
    rest = tokens[6:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            reader.fail(number, text)
        row["columns"] = integer(reader, number, rest[1], text)
        row["rows"] = integer(reader, number, rest[3], text)
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                reader.fail(number, text)
            row["step_x"] = integer(reader, number, rest[1], text)
            row["step_y"] = integer(reader, number, rest[2], text)
            rest = rest[3:]
        elif row["columns"] > 1 or row["rows"] > 1:
            reader.fail(number, text)
    if rest and rest[0] != "+":
        reader.fail(number, text)
    return row


def read_def(path):
    try:
        reader = DefReader(path)
    except OSError as error:
        raise InputError(f"missing DEF {path}: {error.strerror}") from None
    design = {"units": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "sections": set()}
    with reader.handle:
        source = reader.lines()
        ended = False
        for number, words in source:
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if keyword == "UNITS":
                tokens = reader.statement(source, number, words)
                if tokens[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(tokens) != 4:
                    reader.fail(number, " ".join(tokens))
                design["units"] = integer(reader, number, tokens[3], " ".join(tokens))
            elif keyword == "ROW":
                design["rows"].append(read_row(reader, number, reader.statement(source, number, words)))
            elif keyword == "COMPONENTS":
                for start, tokens in reader.statements(source, keyword):
                    read_component(reader, start, tokens, design["components"])
            elif keyword == "PINS":
                for start, tokens in reader.statements(source, keyword):
                    read_pin(reader, start, tokens, design["pins"])
            elif keyword == "NETS":
                for start, tokens in reader.statements(source, keyword, routing=True):
                    read_net(reader, start, tokens, design["nets"])
            elif keyword in SKIPPED_SECTIONS:
                reader.skip(source, keyword)
            elif keyword in PLAIN_STATEMENTS:
                reader.statement(source, number, words)
            else:
                reader.fail(number, " ".join(words))
            design["sections"].add(keyword)
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    for section in ("UNITS", "ROW", "COMPONENTS", "PINS", "NETS"):
        if section not in design["sections"]:
            raise InputError(f"{path}: no {section}")
    return design


class Checker:
    def __init__(self, design, masters, sites):
        self.design = design
        self.masters = masters
        self.sites = sites
        self.units = design["units"]
        self.components = design["components"]
        self.pins = design["pins"]
        self.nets = design["nets"]
        self.results = []
        self.details = []
        for name, component in self.components.items():
            if component["master"] not in masters:
                raise InputError(f"no LEF for {component['master']} of {name}")
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net
        self.split_cache = {}

    def record(self, name, failures, detail):
        self.results.append((name, not failures, detail))
        shown = failures[:SHOWN]
        if len(failures) > SHOWN:
            shown.append(f"... and {len(failures) - SHOWN} more")
        self.details += [f"  {name}: {failure}" for failure in shown]

    def direction(self, instance, pin):
        master = self.components[instance]["master"]
        pins = self.masters[master]["pins"]
        if pin not in pins:
            raise InputError(f"{instance}: {master} has no pin {pin}")
        return pins[pin]

    def pins_of(self, instance, direction):
        master = self.masters[self.components[instance]["master"]]
        return [pin for pin, pin_direction in master["pins"].items() if pin_direction == direction]

    # Drivers and loads of a net
    def split(self, net):
        if net in self.split_cache:
            return self.split_cache[net]
        drivers = []
        loads = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                port = self.pins.get(pin)
                if port is None:
                    raise InputError(f"net {net} names a missing port {pin}")
                direction = port["direction"]
                if direction in ("INPUT", "INOUT"):
                    drivers.append(("PIN", pin))
                if direction in ("OUTPUT", "INOUT"):
                    loads.append(("PIN", pin))
                continue
            if instance not in self.components:
                raise InputError(f"net {net} names a missing instance {instance}")
            direction = self.direction(instance, pin)
            if direction in ("OUTPUT", "INOUT"):
                drivers.append((instance, pin))
            if direction in ("INPUT", "INOUT"):
                loads.append((instance, pin))
        self.split_cache[net] = (drivers, loads)
        return drivers, loads

    def master(self, instance):
        return self.components[instance]["master"]

    def is_tie_net(self, net):
        if net is None:
            return False
        drivers, _ = self.split(net)
        return len(drivers) == 1 and drivers[0][0] != "PIN" and bool(TIE.match(self.master(drivers[0][0])))

    # Follows a net back through cells whose master matches the pattern, and
    # gives the first other driver or the reason why there is none
    def trace_back(self, net, through):
        seen = set()
        while True:
            if net is None:
                return None, "not connected"
            if net in seen:
                return None, f"net {net} is on a loop"
            seen.add(net)
            drivers, _ = self.split(net)
            if not drivers:
                return None, f"net {net} has no driver"
            if len(drivers) > 1:
                return None, f"net {net} has {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "PIN" or not through.match(self.master(driver[0])):
                return driver, None
            inputs = self.pins_of(driver[0], "INPUT")
            if len(inputs) != 1:
                return driver, None
            net = self.net_of.get((driver[0], inputs[0]))

    def describe(self, driver):
        if driver[0] == "PIN":
            return f"port {driver[1]}"
        return f"{self.master(driver[0])} {driver[0]}/{driver[1]}"

    def connection(self, net):
        if net is None:
            return "open"
        drivers = self.split(net)[0]
        if not drivers:
            return f"on net {net} without a driver"
        if len(drivers) > 1:
            return f"on net {net} with {len(drivers)} drivers"
        return f"on net {net} driven by {self.describe(drivers[0])}"

    def spares(self):
        groups = defaultdict(lambda: defaultdict(dict))
        unnamed = []
        for name, component in self.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                unnamed.append(name)
                continue
            group, kind, index = match.group(1), match.group(2), int(match.group(3))
            groups[group][kind][index] = name
        return groups, unnamed

    def check_groups(self, groups, unnamed, minimum):
        failures = [f"{name} does not read as spare_g<NN>_<kind><index>" for name in unnamed]
        cells = 0
        for group in sorted(groups):
            for kind, (master, count) in list(SPARE_GROUP.items()) + list(OPTIONAL_KINDS.items()):
                members = groups[group].get(kind, {})
                cells += len(members)
                expected = set(range(count)) if kind in SPARE_GROUP or members else set()
                missing = sorted(expected - set(members))
                extra = sorted(set(members) - expected)
                if missing:
                    failures.append(f"group {group} lacks {', '.join(f'{kind}{index}' for index in missing)}")
                if extra:
                    failures.append(f"group {group} has an extra {', '.join(f'{kind}{index}' for index in extra)}")
                for name in members.values():
                    if self.master(name) != master:
                        failures.append(f"{name} is {self.master(name)}, not {master}")
        numbers = sorted(int(group) for group in groups)
        gaps = sorted(set(range(len(numbers))) - set(numbers))
        if gaps:
            failures.append(f"groups are not numbered from 00 without gaps: no {', '.join(f'{n:02d}' for n in gaps)}")
        if len(groups) < minimum:
            failures.append(f"{len(groups)} groups, at least {minimum} are required")
        per_group = sum(count for _, count in SPARE_GROUP.values())
        self.record("groups", failures, f"{len(groups)} groups, {cells} spare cells, {per_group} in a full group, "
                    f"at least {minimum} groups required")

    def check_placement(self, names):
        failures = [f"{name} is {self.components[name]['status'] or 'unplaced'}" for name in names
                    if self.components[name]["status"] != "FIXED"]
        self.record("placement", failures, f"{len(names) - len(failures)} of {len(names)} spare cells FIXED")

    def box(self, name):
        component = self.components[name]
        size = self.masters[component["master"]]["size"]
        if size is None:
            raise InputError(f"no SIZE for {component['master']}")
        width, height = (round(value * self.units) for value in size)
        if component["orient"] in SWAPPED:
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # Free and used spares
    def classify(self, groups):
        free = {}
        tie_failures = []
        for kinds in groups.values():
            for kind, members in kinds.items():
                for name in members.values():
                    output_pins = self.pins_of(name, "OUTPUT")
                    if kind in FLOP_CLOCKS:
                        net = self.net_of.get((name, "D"))
                        drivers = self.split(net)[0] if net else []
                        free[name] = not drivers or self.is_tie_net(net)
                    elif kind in TIE_KINDS:
                        net = self.net_of.get((name, output_pins[0])) if output_pins else None
                        loads = self.split(net)[1] if net else []
                        free[name] = all(load[0] != "PIN" and load[0].startswith("spare_") for load in loads)
                        if net and len(self.split(net)[0]) > 1:
                            tie_failures.append(f"{name} shares net {net} with another driver")
                    else:
                        loads = []
                        for pin in output_pins:
                            net = self.net_of.get((name, pin))
                            if net:
                                loads += self.split(net)[1]
                        free[name] = not loads
        return free, tie_failures

    def check_connections(self, groups, free, tie_failures):
        failures = list(tie_failures)
        counts = defaultdict(lambda: [0, 0])
        for group in sorted(groups):
            for kind, members in sorted(groups[group].items()):
                for name in members.values():
                    family = "flops" if kind in FLOP_CLOCKS else "tie cells" if kind in TIE_KINDS else "gates"
                    counts[family][0 if free[name] else 1] += 1
                    if kind in TIE_KINDS:
                        continue
                    if kind in FLOP_CLOCKS:
                        net = self.net_of.get((name, "D"))
                        if free[name] and not self.is_tie_net(net):
                            failures.append(f"free flop {name}: D is {self.connection(net)}, not tied")
                        continue
                    for pin in self.pins_of(name, "INPUT"):
                        net = self.net_of.get((name, pin))
                        if free[name]:
                            if not self.is_tie_net(net):
                                failures.append(f"free {name}: input {pin} is {self.connection(net)}, not tied")
                        elif net is None or len(self.split(net)[0]) != 1:
                            failures.append(f"used {name}: input {pin} is {self.connection(net)}")
                    for pin in self.pins_of(name, "OUTPUT"):
                        net = self.net_of.get((name, pin))
                        if net and len(self.split(net)[0]) > 1:
                            failures.append(f"{name}: output {pin} shares net {net} with another driver")
        summary = ", ".join(f"{family} {counts[family][0]} free and {counts[family][1]} used"
                            for family in ("gates", "flops", "tie cells"))
        self.record("tied inputs", failures, f"{summary}, {len(failures)} connection faults")

    def reaches_chain(self, flop):
        start = self.net_of.get((flop, "QN"))
        pending = [start] if start else []
        seen = set(pending)
        while pending:
            net = pending.pop()
            for instance, pin in self.split(net)[1]:
                if instance == "PIN":
                    if pin.startswith(SCAN_OUT):
                        return True
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI" and instance != flop:
                    return True
                if BUFFER_OR_INVERTER.match(master):
                    for output in self.pins_of(instance, "OUTPUT"):
                        onward = self.net_of.get((instance, output))
                        if onward and onward not in seen:
                            seen.add(onward)
                            pending.append(onward)
        return False

    def check_flops(self, flops, free):
        failures = []
        for flop, clock in sorted(flops.items()):
            driver, reason = self.trace_back(self.net_of.get((flop, "SI")), BUFFER_OR_INVERTER)
            if driver is None:
                failures.append(f"{flop}: SI off the chain, {reason}")
            elif driver[0] == "PIN":
                if not driver[1].startswith(SCAN_IN):
                    failures.append(f"{flop}: SI comes from {self.describe(driver)}")
            elif not (SCAN_FLOP.match(self.master(driver[0])) and driver[1] == "QN" and driver[0] != flop):
                failures.append(f"{flop}: SI off the chain, driven by {self.describe(driver)}")
            if not self.reaches_chain(flop):
                failures.append(f"{flop}: QN reaches no scan flop SI and no {SCAN_OUT} port")

            driver, reason = self.trace_back(self.net_of.get((flop, "SE")), BUFFER)
            if driver != ("PIN", SCAN_ENABLE):
                failures.append(f"{flop}: SE does not reach {SCAN_ENABLE} through buffers, "
                                f"{reason or 'driven by ' + self.describe(driver)}")

            driver, reason = self.trace_back(self.net_of.get((flop, "CLK")), BUFFER_OR_INVERTER)
            if driver != ("PIN", clock):
                if driver is not None and driver[0] != "PIN" and CLOCK_GATE.match(self.master(driver[0])):
                    reason = f"on a gated leaf behind {self.describe(driver)}"
                failures.append(f"{flop}: CLK is not an ungated {clock} leaf, "
                                f"{reason or 'driven by ' + self.describe(driver)}")
        used = sum(1 for flop in flops if not free[flop])
        faulty = len({failure.split(":")[0] for failure in failures})
        ring = sum(1 for clock in flops.values() if clock != CLOCK)
        self.record("spare flops", failures, f"{len(flops)} flops ({ring} on clk_ring, {used} used), {faulty} off a "
                    f"scan chain, {SCAN_ENABLE} or an ungated leaf of their clock")

    # Placement sites, less those under a macro and its halo
    def site_centres(self, halo_um):
        halo = round(halo_um * self.units)
        macros = []
        for name, component in self.components.items():
            if self.masters[component["master"]]["class"] == "BLOCK":
                if component["x"] is None:
                    raise InputError(f"macro {name} is not placed")
                left, bottom, right, top = self.box(name)
                macros.append((left - halo, bottom - halo, right + halo, top + halo))
        xs = []
        ys = []
        for row in self.design["rows"]:
            if row["site"] not in self.sites:
                raise InputError(f"site {row['site']} is in no LEF")
            width, height = (round(value * self.units) for value in self.sites[row["site"]])
            left = row["x"] + row["step_x"] * numpy.arange(row["columns"], dtype=numpy.int64)
            for line in range(row["rows"]):
                bottom = row["y"] + line * row["step_y"]
                keep = numpy.ones(len(left), dtype=bool)
                for macro in macros:
                    if bottom < macro[3] and bottom + height > macro[1]:
                        keep &= ~((left < macro[2]) & (left + width > macro[0]))
                xs.append(left[keep] + width / 2)
                ys.append(numpy.full(int(keep.sum()), bottom + height / 2))
        if not xs:
            return numpy.zeros(0), numpy.zeros(0)
        return numpy.concatenate(xs), numpy.concatenate(ys)

    def check_distance(self, groups, free, bound_um, halo_um):
        names = []
        centres = []
        for group in sorted(groups):
            if not any(free[name] for name in groups[group].get("flop", {}).values()):
                continue
            boxes = [self.box(name) for members in groups[group].values() for name in members.values()
                     if self.components[name]["x"] is not None]
            if not boxes:
                continue
            names.append(group)
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
        site_x, site_y = self.site_centres(halo_um)
        if not len(site_x):
            self.record("distance", ["no placement sites in the rows"], "no sites")
            return
        if not centres:
            self.record("distance", ["no group has a free flop"], f"{len(site_x)} placement sites, no group")
            return
        centre_x = numpy.array([centre[0] for centre in centres])
        centre_y = numpy.array([centre[1] for centre in centres])
        nearest = numpy.empty(len(site_x))
        group_of = numpy.empty(len(site_x), dtype=numpy.int64)
        for start in range(0, len(site_x), SITE_CHUNK):
            stop = start + SITE_CHUNK
            squares = (site_x[start:stop, None] - centre_x[None, :]) ** 2 + \
                (site_y[start:stop, None] - centre_y[None, :]) ** 2
            group_of[start:stop] = numpy.argmin(squares, axis=1)
            nearest[start:stop] = squares[numpy.arange(len(squares)), group_of[start:stop]]
        nearest = numpy.sqrt(nearest) / self.units
        worst = int(numpy.argmax(nearest))
        beyond = int(numpy.count_nonzero(nearest > bound_um + 1e-9))
        failures = []
        if beyond:
            failures.append(f"{beyond} placement sites are farther than {bound_um:g} um from a group with a free flop")
        self.record("distance", failures,
                    f"{len(site_x)} placement sites, {len(names)} of {len(groups)} groups with a free flop, "
                    f"worst site at ({site_x[worst] / self.units:.3f}, {site_y[worst] / self.units:.3f}) um is "
                    f"{nearest[worst]:.2f} um from group {names[group_of[worst]]}, {beyond} beyond {bound_um:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-groups", type=int, default=1)
    parser.add_argument("--max-distance-um", type=float, default=20.0)
    parser.add_argument("--macro-halo-um", type=float, default=2.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    try:
        masters, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        checker = Checker(design, masters, sites)
        groups, unnamed = checker.spares()
        if not groups and not unnamed:
            checker.record("groups", ["no instance is named spare_*"], f"no spare cells in {arguments.def_file}")
        else:
            checker.check_groups(groups, unnamed, arguments.min_groups)
            names = [name for kinds in groups.values() for members in kinds.values() for name in members.values()]
            checker.check_placement(names + unnamed)
            free, tie_failures = checker.classify(groups)
            checker.check_distance(groups, free, arguments.max_distance_um, arguments.macro_halo_um)
            checker.check_connections(groups, free, tie_failures)
            flops = {name: FLOP_CLOCKS[kind] for kinds in groups.values() for kind, members in kinds.items()
                     if kind in FLOP_CLOCKS for name in members.values()}
            checker.check_flops(flops, free)
        lines += [f"{'PASS' if passed else 'FAIL'} {name}: {detail}" for name, passed, detail in checker.results]
        lines += checker.details
        failed = any(not passed for _, passed, _ in checker.results)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        lines.append(f"ERROR {error}")
        failed = True
    lines.append(f"spare cells: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
