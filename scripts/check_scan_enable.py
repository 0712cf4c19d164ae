#!/usr/bin/env python3
"""Holds every scan flop's SE to scan_en and every clock gate's test enable to scan_mode, through buffers alone."""

import argparse
import gzip
import re
import sys

SHOWN_FAILURES = 20


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


# Liberty
# Only the cell, pin and bus groups and a few of their attributes are read, so
# lines without a brace or a colon (the tables) are skipped.
GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\((.*?)\)\s*\{$")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gate_test_pin|clock_gating_integrated_cell)"
                       r"\s*:\s*\"?([^\";]*)\"?\s*;$")
STATEMENT = re.compile(r"[^{};]*[{};]")


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                for statement in STATEMENT.findall(line):
                    if statement.endswith("}"):
                        depth -= 1
                        if pin is not None and depth < pin_depth:
                            pin = None
                        if cell is not None and depth < cell_depth:
                            cell = None
                        continue
                    if statement.endswith("{"):
                        depth += 1
                        group = GROUP.match(statement)
                        if not group:
                            continue
                        kind, name = group.group(1), group.group(2).strip().strip('"')
                        if kind == "cell":
                            cell = {"pins": {}, "functions": {}, "sequential": False, "clock_gate": False,
                                    "test_pin": None}
                            cells[name] = cell
                            cell_depth = depth
                        elif cell is not None and kind in ("pin", "bus") and pin is None:
                            pin = name
                            pin_depth = depth
                            cell["pins"].setdefault(name, None)
                        elif cell is not None and kind in ("ff", "latch", "statetable"):
                            cell["sequential"] = True
                        continue
                    attribute = ATTRIBUTE.match(statement)
                    if not attribute or cell is None:
                        continue
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                    elif pin is not None and depth == pin_depth:
                        if key == "direction":
                            cell["pins"][pin] = value
                        elif key == "function":
                            cell["functions"][pin] = value
                        elif key == "clock_gate_test_pin" and value == "true":
                            cell["test_pin"] = pin
        if depth != 0:
            raise InputError(f"{path}: unbalanced braces")
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


def signal_pins(cell, direction):
    return [name for name, pin_direction in cell["pins"].items() if pin_direction == direction]


def is_buffer(cell):
    inputs = signal_pins(cell, "input")
    outputs = signal_pins(cell, "output")
    return len(inputs) == 1 and len(outputs) == 1 and cell["functions"].get(outputs[0]) == inputs[0]


def is_inverter(cell):
    inputs = signal_pins(cell, "input")
    outputs = signal_pins(cell, "output")
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    return function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'")


def is_scan_flop(cell):
    return cell["sequential"] and not cell["clock_gate"] and cell["pins"].get("SE") == "input" \
        and cell["pins"].get("SI") == "input"


# Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise InputError("netlist ends early")
        if expected is not None and token != expected:
            raise InputError(f"unparsed netlist: expected '{expected}' at '{token}' "
                             f"(token {self.position})")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not NAME.match(token):
            raise InputError(f"unparsed netlist: expected a name at '{token}'")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise InputError(f"unparsed netlist: expected a number at '{token}'")
        return int(token)

    def bus_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # A net, a bit of a bus, a constant or a concatenation, as a list of bits
    def expression(self, widths):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(widths)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(widths)
            self.take("}")
            return bits
        if re.match(r"\d", token):
            self.take()
            return [f"constant {token}"]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    with open_text(path) as handle:
        parser = Parser(tokens_of(handle.read()))
    modules = {}
    while parser.peek() is not None:
        parser.take("module")
        module_name = parser.name()
        module = {"inputs": set(), "outputs": set(), "instances": [], "assigns": []}
        modules[module_name] = module
        widths = {}
        parser.take("(")
        while parser.peek() != ")":
            parser.take()
        parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.take()
            if keyword in ("input", "output", "inout", "wire"):
                bus = parser.bus_range()
                names = [parser.name()]
                while parser.peek() == ",":
                    parser.take(",")
                    names.append(parser.name())
                parser.take(";")
                for name in names:
                    widths[name] = bus
                    bits = [name] if bus is None else \
                        [f"{name}[{index}]" for index in range(min(bus), max(bus) + 1)]
                    if keyword == "input":
                        module["inputs"].update(bits)
                    elif keyword == "output":
                        module["outputs"].update(bits)
                    elif keyword == "inout":
                        raise InputError(f"inout port {name} is not supported")
            elif keyword == "assign":
                target = parser.expression(widths)
                parser.take("=")
                source = parser.expression(widths)
                parser.take(";")
                if len(target) != len(source):
                    raise InputError(f"assign of {len(source)} bits to {len(target)}")
                module["assigns"].extend(zip(target, source))
            elif NAME.match(keyword):
                cell = keyword[1:] if keyword.startswith("\\") else keyword
                instance = parser.name()
                connections = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.name()
                    parser.take("(")
                    connections[pin] = [] if parser.peek() == ")" else parser.expression(widths)
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module["instances"].append((cell, instance, connections))
            else:
                raise InputError(f"unparsed netlist: '{keyword}' in module {module_name}")
        parser.take("endmodule")
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, but a flat netlist of one is expected")
    return next(iter(modules.items()))


class Checker:
    def __init__(self, cells, module):
        self.cells = cells
        self.module = module
        self.failures = []
        self.drivers = {}
        for target, source in module["assigns"]:
            self.add_driver(target, ("assign", source))
        for cell_name, instance, connections in module["instances"]:
            cell = self.cell(cell_name, instance)
            for pin, bits in connections.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise InputError(f"{instance}: {cell_name} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        self.add_driver(bit, (cell_name, instance, connections))

    def cell(self, name, instance):
        if name not in self.cells:
            raise InputError(f"{instance}: cell {name} is in no Liberty file")
        return self.cells[name]

    def add_driver(self, net, driver):
        if net in self.drivers:
            self.failures.append(f"net {net} has more than one driver")
        self.drivers[net] = driver

    # Follows a pin's net back to the port through buffers, and gives the
    # number of buffers or the reason why it does not reach the port
    def trace(self, net, port):
        buffers = 0
        seen = set()
        while True:
            if net == port:
                return buffers, None
            if net in seen:
                return buffers, f"net {net} is on a loop"
            seen.add(net)
            if net.startswith("constant "):
                return buffers, f"tied to {net.split()[1]}"
            driver = self.drivers.get(net)
            if driver is None:
                if net in self.module["inputs"]:
                    return buffers, f"comes from port {net}"
                return buffers, f"net {net} has no driver"
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell_name, instance, connections = driver
            cell = self.cells[cell_name]
            if not is_buffer(cell):
                kind = "an inverter" if is_inverter(cell) else "a cell other than a buffer"
                return buffers, f"net {net} is driven by {kind}, {cell_name} {instance}"
            net = connections.get(signal_pins(cell, "input")[0], [None])[0]
            if net is None:
                return buffers, f"buffer {instance} has no input"
            buffers += 1

    def check(self, scan_enable, test_mode):
        for port in (scan_enable, test_mode):
            if port not in self.module["inputs"]:
                raise InputError(f"no input port {port}")
        counts = {"scan flop": [0, 0, []], "clock gate": [0, 0, []]}
        other = []
        for cell_name, instance, connections in self.module["instances"]:
            cell = self.cells[cell_name]
            if cell["clock_gate"]:
                kind, pin, port = "clock gate", cell["test_pin"], test_mode
                if pin is None:
                    raise InputError(f"{cell_name} names no test pin")
            elif is_scan_flop(cell):
                kind, pin, port = "scan flop", "SE", scan_enable
            elif cell["sequential"]:
                other.append(f"{cell_name} {instance}")
                continue
            else:
                continue
            entry = counts[kind]
            entry[0] += 1
            bits = connections.get(pin, [])
            if len(bits) != 1:
                entry[2].append(f"{kind} {instance}: {pin} is not connected")
                continue
            buffers, reason = self.trace(bits[0], port)
            entry[1] = max(entry[1], buffers)
            if reason is not None:
                entry[2].append(f"{kind} {instance}: {pin} does not reach {port} through buffers, {reason}")

        results = []
        flops, flop_depth, flop_failures = counts["scan flop"]
        gates, gate_depth, gate_failures = counts["clock gate"]
        if flops == 0:
            flop_failures.append("no scan flop in the netlist")
        results.append(("scan enable", not flop_failures,
                        f"{flops} scan flops with SE on {scan_enable}, through at most {flop_depth} buffers"))
        results.append(("test enable", not gate_failures,
                        f"{gates} clock gates with their test enable on {test_mode}, "
                        f"through at most {gate_depth} buffers"))
        results.append(("other flops", not other,
                        f"{len(other)} sequential cells that are neither scan flops nor clock gates"))
        details = flop_failures + gate_failures + [f"sequential cell without scan: {name}" for name in other]
        details += self.failures
        if self.failures:
            results.append(("nets", False, f"{len(self.failures)} nets with more than one driver"))
        return results, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="scan_mode")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        top, module = read_netlist(arguments.netlist)
        checker = Checker(cells, module)
        results, details = checker.check(arguments.scan_enable, arguments.test_mode)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR {error}")
        sys.exit(1)

    lines = [f"{'PASS' if passed else 'FAIL'} {name}: {detail}" for name, passed, detail in results]
    lines += details[:SHOWN_FAILURES]
    if len(details) > SHOWN_FAILURES:
        lines.append(f"... and {len(details) - SHOWN_FAILURES} more")
    failed = any(not passed for _, passed, _ in results)
    lines.append(f"check_scan_enable {top}: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
