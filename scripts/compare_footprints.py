#!/usr/bin/env python3
"""Holds a derivative's abstract to the released one: same height, every pin on
the same edge in the same order, west and east pins at the same heights, and
north and south pins at the same spacing (each edge's pins moved together by
one offset)."""

import argparse
import re
import sys

TOLERANCE = 0.001


class InputError(Exception):
    pass


def read_abstract(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise InputError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not rects:
            raise InputError(f"{path}: pin {name} has no shape")
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise InputError(f"{path}: no signal pins")
    return width, height, pins


def edge(width, height, point):
    x, y = point
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def edge_order(width, height, pins, name_edge):
    order = {}
    for name, point in pins.items():
        along = point[1] if name_edge[name] in ("west", "east") else point[0]
        order.setdefault(name_edge[name], []).append((along, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in order.items()}


def compare(reference_path, derivative_path):
    failed = []
    ref_width, ref_height, ref_pins = read_abstract(reference_path)
    width, height, pins = read_abstract(derivative_path)
    if abs(height - ref_height) > TOLERANCE:
        failed.append(f"height {height:.3f} um, released {ref_height:.3f} um")
    if set(pins) != set(ref_pins):
        failed.append(f"pins differ: {sorted(set(ref_pins) ^ set(pins))[:5]}")
    common = sorted(set(pins) & set(ref_pins))
    ref_edges = {name: edge(ref_width, ref_height, ref_pins[name]) for name in common}
    edges = {name: edge(width, height, pins[name]) for name in common}
    moved_edge = [name for name in common if edges[name] != ref_edges[name]]
    if moved_edge:
        failed.append(f"{len(moved_edge)} pins on another edge, such as {moved_edge[0]}")
    moved_height = [name for name in common if ref_edges[name] in ("west", "east")
                    and abs(pins[name][1] - ref_pins[name][1]) > TOLERANCE]
    if moved_height:
        failed.append(f"{len(moved_height)} west or east pins at another height, such as {moved_height[0]}")
    ref_order = edge_order(ref_width, ref_height, {name: ref_pins[name] for name in common}, ref_edges)
    order = edge_order(width, height, {name: pins[name] for name in common}, ref_edges)
    for side in sorted(ref_order):
        if ref_order[side] != order.get(side):
            failed.append(f"{side} edge: pins in another order")
    offsets = {}
    for side in ("north", "south"):
        moves = [pins[name][0] - ref_pins[name][0] for name in common if ref_edges[name] == side]
        if not moves:
            continue
        offsets[side] = moves[0]
        if max(moves) - min(moves) > TOLERANCE:
            failed.append(f"{side} edge: pins at another spacing, moved by {min(moves):+.3f} to {max(moves):+.3f} um")
    counts = ", ".join(f"{side} {len(names)}" for side, names in sorted(ref_order.items()))
    moved = ", ".join(f"{side} moved {offset:+.3f} um" for side, offset in sorted(offsets.items()))
    summary = (f"{width:.3f} x {height:.3f} um against {ref_width:.3f} x {ref_height:.3f} um, "
               f"{len(common)} pins ({counts}; {moved})")
    return failed, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("derivative")
    arguments = parser.parse_args()
    try:
        failed, summary = compare(arguments.released, arguments.derivative)
    except (InputError, OSError) as error:
        print(f"compare_footprints: ERROR {error}")
        sys.exit(1)
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print(f"compare_footprints: FAIL {summary}")
        sys.exit(1)
    print(f"compare_footprints: PASS {summary}: same height, edges and order, west and east pins at the released heights, north and south pins at the released spacing")


if __name__ == "__main__":
    main()
