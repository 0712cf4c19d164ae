#!/usr/bin/env python3
"""Copy a flat gate netlist with its free spare flops' outputs tied low, for the equivalence proof with scan_en at 0."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SPARE_FLOP = re.compile(r"^spare_g\d+_(?:ring_)?flop_\d+$")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDFH")
CHAIN_CELL = re.compile(r"^(BUF|INV|HB)")


def statements(text):
    """Each statement with its span, comments left in place."""
    start = 0
    for match in re.finditer(r";", text):
        yield start, match.end(), text[start:match.start()]
        start = match.end()


def drop_spares(text):
    instances = []
    for start, end, body in statements(text):
        match = INSTANCE.match(body)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        connections = dict(CONNECTION.findall(pins))
        instances.append((start, end, master, name.lstrip("\\"), connections))

    tie_nets = set()
    loads = {}
    outputs = {}
    for _, _, master, name, connections in instances:
        if CHAIN_CELL.match(master) and "Y" in connections:
            outputs[name] = connections["Y"]
        if TIE.match(master):
            tie_nets.update(connections.values())
        for pin, net in connections.items():
            loads.setdefault(net, []).append((master, name, pin))

    dropped = []
    for start, end, master, name, connections in instances:
        if not SPARE_FLOP.match(name):
            continue
        if not SCAN_FLOP.match(master):
            raise ValueError(f"spare flop {name} is a {master}")
        if connections.get("D") not in tie_nets:
            continue
        # Its output may reach scan inputs alone, through the chain's
        # buffers and inverters, or the scan output port that the proof
        # has already turned into a wire
        pending = [(connections.get("QN"), name)]
        seen = set()
        while pending:
            net, source = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load_master, load_name, pin in loads.get(net, []):
                if load_name == source:
                    continue
                if SCAN_FLOP.match(load_master) and pin == "SI":
                    continue
                if CHAIN_CELL.match(load_master) and pin == "A":
                    pending.append((outputs.get(load_name), load_name))
                    continue
                raise ValueError(f"free spare flop {name} reaches {load_name}/{pin}, not only scan inputs")
        dropped.append((start, end, connections.get("QN")))

    # The scan input that each one fed is tied low in its place, since the
    # proof refuses an undriven net
    kept = []
    position = 0
    for start, end, output in dropped:
        kept.append(text[position:start])
        if output is not None:
            kept.append(f"\n  assign {output} = 1'b0;")
        position = end
    kept.append(text[position:])
    return "".join(kept), len(dropped)


def rename(text, names):
    """Gives spare flops that a change uses the names of the registers they hold."""
    for spare, register in names:
        pattern = re.compile(r"(^\s*SDFH\w*\s+)" + re.escape(spare) + r"(\s*\()", re.MULTILINE)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            raise ValueError(f"{count} instances of {spare} to name {register}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", help="lines of a used spare flop and the register it holds")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            text, count = drop_spares(handle.read())
        if args.registers:
            with open(args.registers, encoding="utf-8") as handle:
                names = [line.split() for line in handle if line.strip()]
            if any(len(pair) != 2 for pair in names):
                raise ValueError(f"{args.registers}: a line is not a spare and a register")
            text = rename(text, names)
    except (OSError, ValueError) as error:
        print(f"drop_spares: {args.netlist}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"drop_spares: {count} free spare flops left out of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
