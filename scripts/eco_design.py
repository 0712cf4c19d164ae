#!/usr/bin/env python3
"""Check that the change order's design.json is the patched copy's, moved into its folder."""

import argparse
import json
import sys


def moved(design, folder):
    expected = json.loads(json.dumps(design))
    expected["files"] = [f"{folder}/{path}" for path in design["files"]]
    expected["inc"] = [f"{folder}/{path}" for path in design["inc"]]
    expected["model"] = f"{folder}/{design['model']}"
    bench = expected["bench"]
    bench["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
    bench["inc"] = [f"{folder}/{path}" for path in design["bench"]["inc"]]
    bench["data"] = [f"{folder}/{path}" for path in design["bench"]["data"]]

    # Each run reads its case file from the copy
    plusargs = []
    for words in design["bench"]["plusargs"]:
        cases = [word.split("=", 1)[1] for word in words.split() if word.startswith("+case=")]
        if len(cases) != 1 or "+case_path=" in words:
            raise ValueError(f"run '{words}' does not name exactly one case")
        plusargs.append(f"{words} +case_path={folder}/tests/cases/{cases[0]}.case")
    bench["plusargs"] = plusargs
    return expected


def differences(expected, actual, where=""):
    if isinstance(expected, dict) and isinstance(actual, dict):
        found = []
        for key in sorted(set(expected) | set(actual)):
            if key not in actual:
                found.append(f"{where}{key}: missing")
            elif key not in expected:
                found.append(f"{where}{key}: not in the patched copy")
            else:
                found += differences(expected[key], actual[key], f"{where}{key}.")
        return found
    if expected != actual:
        return [f"{where.rstrip('.')}: {json.dumps(actual)}, expected {json.dumps(expected)}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the change order's design.json")
    parser.add_argument("folder", help="the patched copy, holding its own design files")
    parser.add_argument("--source", default="design.json", help="the design file in the copy to compare with")
    arguments = parser.parse_args()

    try:
        with open(f"{arguments.folder}/{arguments.source}", encoding="utf-8") as handle:
            expected = moved(json.load(handle), arguments.folder)
        with open(arguments.design, encoding="utf-8") as handle:
            actual = json.load(handle)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_design: {error}", file=sys.stderr)
        return 1

    found = differences(expected, actual)
    for line in found:
        print(f"eco_design: {arguments.design}: {line}", file=sys.stderr)
    if found:
        return 1
    print(f"eco_design: {arguments.design} matches {arguments.folder}/{arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
