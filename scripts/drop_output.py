#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port of its top turned into a wire."""

import argparse
import re
import sys


def drop_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        raise ValueError("no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"port {port} is not in the module header")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise ValueError(f"found {count} output declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            text = drop_output(handle.read(), args.port)
    except (OSError, ValueError) as error:
        print(f"drop_output: {args.netlist}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
