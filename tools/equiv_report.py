#!/usr/bin/env python3
"""Require a complete proof in an eqcheck report.json."""

import json
import sys


def fail(message):
    print(f"FAIL: equivalence: {message}")
    sys.exit(1)


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no readable report ({error})")

    verdict = report.get("verdict")
    if verdict != "EQUIVALENT" or report.get("exit_code") != 0:
        fail(f"verdict {verdict}, exit {report.get('exit_code')}: {report.get('why') or 'no reason given'}")

    comparison = report.get("comparison") or {}
    compared = comparison.get("compare_points_compared")
    comparable = comparison.get("compare_points_comparable")
    if not isinstance(compared, int) or compared == 0 or compared != comparable:
        fail(f"{compared} of {comparable} compare points compared")
    if comparison.get("differences_found") != 0:
        fail(f"{comparison.get('differences_found')} differences")

    designs = report.get("designs") or []
    if len(designs) != 2:
        fail(f"{len(designs)} designs in the report")
    for design in designs:
        points = design.get("compare_points") or {}
        open_points = {key: points.get(key) for key in ("one_sided", "agreed_open", "open", "broken")}
        if any(value != 0 for value in open_points.values()):
            fail(f"{design.get('role')}: compare points left {open_points}")
        skipped = points.get("skipped") or {}
        if any(value != 0 for value in skipped.values()):
            fail(f"{design.get('role')}: compare points skipped {skipped}")

    print(f"equivalence: proved, {compared} compare points, {report.get('claim')}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: equiv_report.py REPORT_JSON")
    main(sys.argv[1])
