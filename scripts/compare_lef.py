#!/usr/bin/env python3
"""Compare the abstracts of two revisions: outline, pins and obstructions must match."""
import argparse
import re
import sys
from collections import Counter

DATE = re.compile(r"\b\d{4}-\d{2}-\d{2}\b|\b\d{1,2}:\d{2}:\d{2}\b")
SHOWN = 5


def tokens(path):
    words = []
    dates = 0
    with open(path) as lines:
        for line in lines:
            line = line.split("#", 1)[0]
            if DATE.search(line):
                dates += 1
                continue
            for word in line.split():
                try:
                    word = f"{float(word):.4f}"
                except ValueError:
                    pass
                words.append(word)
    if dates:
        print(f"{path}: {dates} date lines left out")
    return words


def sections(words):
    """Split the token list into named sections, each a list of statements."""
    found = {}
    order = []
    macro = None
    index = 0

    def statements(start, end):
        result = []
        current = []
        for word in words[start:end]:
            current.append(word)
            if word == ";" or word in ("PORT", "END"):
                result.append(" ".join(current))
                current = []
        if current:
            result.append(" ".join(current))
        return result

    def add(name, start, end):
        if name in found:
            raise SystemExit(f"compare_lef: {name} appears twice")
        found[name] = statements(start, end)
        order.append(name)

    header_start = 0
    while index < len(words):
        word = words[index]
        if macro is None and word == "MACRO":
            add("header", header_start, index)
            macro = words[index + 1]
            outline = []
            index += 2
        elif macro is not None and word == "PIN":
            name = words[index + 1]
            end = index + 2
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
            add(f"{macro} pin {name}", index + 2, end)
            index = end + 2
        elif macro is not None and word == "OBS":
            end = words.index("END", index + 1)
            layer = None
            start = index + 1
            for position in range(index + 1, end + 1):
                if position == end or words[position] == "LAYER":
                    if layer is not None:
                        add(f"{macro} obstruction {layer}", start, position)
                    if position < end:
                        layer = words[position + 1]
                        start = position
            index = end + 1
        elif macro is not None and word == "END" and index + 1 < len(words) and words[index + 1] == macro:
            found[f"{macro} outline"] = [" ".join(statement) for statement in outline]
            order.append(f"{macro} outline")
            macro = None
            index += 2
            header_start = index
        elif macro is not None:
            end = words.index(";", index)
            outline.append(words[index:end + 1])
            index = end + 1
        else:
            index += 1
    if macro is not None:
        raise SystemExit(f"compare_lef: MACRO {macro} has no END")
    found["trailer"] = statements(header_start, len(words))
    order.append("trailer")
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("revision")
    args = parser.parse_args()

    reference, order = sections(tokens(args.reference))
    revision, revision_order = sections(tokens(args.revision))
    pins = [name for name in order if " pin " in name]
    layers = [name for name in order if " obstruction " in name]
    if not pins or not any(name.endswith(" outline") for name in order):
        raise SystemExit(f"compare_lef: no macro with pins in {args.reference}")

    failed = []
    for name in order + [name for name in revision_order if name not in reference]:
        if name not in revision:
            failed.append(f"{name}: only in {args.reference}")
        elif name not in reference:
            failed.append(f"{name}: only in {args.revision}")
        elif reference[name] != revision[name]:
            missing = list((Counter(reference[name]) - Counter(revision[name])).elements())
            extra = list((Counter(revision[name]) - Counter(reference[name])).elements())
            if not missing and not extra:
                failed.append(f"{name}: same statements in another order")
                continue
            failed.append(f"{name}: {len(missing)} only in the reference, {len(extra)} only in the revision")
            failed.extend(f"    - {line}" for line in missing[:SHOWN])
            failed.extend(f"    + {line}" for line in extra[:SHOWN])
    if order != [name for name in revision_order if name in reference] and not failed:
        failed.append("sections in another order")

    if failed:
        print("\n".join(failed))
        print(f"FAIL abstracts differ: {args.reference} against {args.revision}")
        sys.exit(1)
    print(f"PASS abstracts match apart from comments and dates: outline, {len(pins)} pins, "
          f"obstructions on {len(layers)} layers")


if __name__ == "__main__":
    main()
