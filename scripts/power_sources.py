#!/usr/bin/env python3
"""Feed points of the supply nets, where the chip's M9 straps cross the block's M8 straps."""
import argparse
import re
import sys
import tomllib

# Each rail has an M9 strap every 25 um, and VSS sits midway between VDD's
M9_PITCH = 25.0
M9_OFFSET = {"VDD": 6.25, "VSS": 18.75}


def m8_straps(path):
    straps = {"VDD": [], "VSS": []}
    net = None
    units = 1000
    in_special = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps and "M8" in words and "STRIPE" in words:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points[:2]]
                if y0 == y1:
                    straps[net].append((min(x0, x1) / units, max(x0, x1) / units, y0 / units))
    return straps


def feed_points(straps, net):
    points = []
    for left, right, y in sorted(straps, key=lambda strap: strap[2]):
        x = M9_OFFSET[net]
        while x <= right:
            if x >= left:
                points.append(["M8", round(x, 2), round(y, 3)])
            x += M9_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML", help="compare with the [power] sources of this configuration")
    args = parser.parse_args()

    points = {}
    for net, straps in m8_straps(args.def_file).items():
        if not straps:
            raise SystemExit(f"power_sources: no M8 straps on {net}")
        points[net] = feed_points(straps, net)

    if args.check:
        with open(args.check, "rb") as config:
            listed = tomllib.load(config).get("power", {}).get("sources", {})
        failed = False
        for net, expected in points.items():
            found = [[layer, round(x, 2), round(y, 3)] for layer, x, y in listed.get(net, [])]
            state = "PASS" if found == expected else "FAIL"
            failed |= state == "FAIL"
            print(f"{state} power sources {net}: {len(found)} listed, {len(expected)} crossings in the DEF")
        sys.exit(1 if failed else 0)

    for net, net_points in points.items():
        print(f"sources.{net} = [")
        for start in range(0, len(net_points), 4):
            row = [f'["{layer}", {x:.2f}, {y:.3f}]' for layer, x, y in net_points[start:start + 4]]
            print("    " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
