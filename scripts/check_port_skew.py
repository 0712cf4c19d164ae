#!/usr/bin/env python3
"""Hold the port registers of a final layout within a bound of the mean clock arrival."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

NAME = re.compile(r"9_port_skew_(\w+)_(\w+)\.rpt$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
HEADER = re.compile(r"^port skew (\w+) (\w+)$")
CLOCK = re.compile(rf"^clock (\S+) sinks (\d+) mean {NUMBER}$")
REGISTER = re.compile(rf"^(register|gated|gate) (\w+) (\S+) (\S+) {NUMBER} {NUMBER}$")
GROUP = re.compile(r"^group (\w+) registers (\d+) gates (\d+)$")

# Printed figures carry three decimals
ROUNDING_PS = 0.002
SHOWN = 20


class ReportError(Exception):
    pass


@dataclass
class Register:
    kind: str
    group: str
    pin: str
    clock: str
    latency: float
    skew: float


@dataclass
class Report:
    path: Path
    mode: str
    corner: str
    means: dict = field(default_factory=dict)
    registers: list = field(default_factory=list)
    groups: dict = field(default_factory=dict)


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}:1: no header line")
    report = Report(path, header.group(1), header.group(2))
    named = NAME.search(path.name)
    if named and named.groups() != (report.mode, report.corner):
        raise ReportError(f"{path}: header names {report.mode} {report.corner}")
    counted = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: text after the end line")
        if line == "end":
            ended = True
        elif match := CLOCK.match(line):
            report.means[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif match := REGISTER.match(line):
            kind, group, pin, clock = match.group(1, 2, 3, 4)
            latency, skew = float(match.group(5)), float(match.group(6))
            if clock not in report.means:
                raise ReportError(f"{where}: {clock} has no mean before this line")
            if abs(abs(latency - report.means[clock][1]) - skew) > ROUNDING_PS:
                raise ReportError(f"{where}: skew {skew} does not follow from latency {latency} "
                                  f"and mean {report.means[clock][1]}")
            report.registers.append(Register(kind, group, pin, clock, latency, skew))
            side = "gates" if kind == "gate" else "registers"
            counted.setdefault(group, {"registers": 0, "gates": 0})[side] += 1
        elif match := GROUP.match(line):
            group = match.group(1)
            report.groups[group] = {"registers": int(match.group(2)), "gates": int(match.group(3))}
            if counted.get(group, {"registers": 0, "gates": 0}) != report.groups[group]:
                raise ReportError(f"{where}: group {group} lists {counted.get(group)}, not {report.groups[group]}")
        else:
            raise ReportError(f"{where}: unparsed line: {line}")
    if not ended:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    if not report.means:
        raise ReportError(f"{path}: no clock mean")
    if not report.groups:
        raise ReportError(f"{path}: no port group")
    for group, counts in report.groups.items():
        if counts["registers"] == 0:
            raise ReportError(f"{path}: port group {group} reaches no register")
    listed = {register.group for register in report.registers}
    if listed - set(report.groups):
        raise ReportError(f"{path}: registers of groups without a count: {sorted(listed - set(report.groups))}")
    return report


def worst(registers):
    return max(registers, key=lambda register: register.skew, default=None)


def judge(reports, limit_ps):
    """Print a table of the worst register per group and return the registers over the limit."""
    over = []
    for report in reports:
        print(f"{report.path}: {report.mode} at {report.corner}, means "
              + ", ".join(f"{clock} {mean:.1f} ps over {sinks} registers"
                          for clock, (sinks, mean) in report.means.items()))
        print(f"  {'group':<10} {'registers':>9} {'worst ps':>9}  register")
        for group in report.groups:
            judged = [r for r in report.registers if r.group == group and r.kind != "gate"]
            top = worst(judged)
            print(f"  {group:<10} {len(judged):>9} {top.skew:>9.1f}  {top.pin} ({top.clock}, {top.kind})")
            gate = worst([r for r in report.registers if r.group == group and r.kind == "gate"])
            if gate:
                print(f"  {'':<10} {'':>9} {gate.skew:>9.1f}  {gate.pin} (clock gate, not judged)")
        over += [(report, r) for r in report.registers if r.kind != "gate" and r.skew > limit_ps]
    return over


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="9_port_skew_MODE_CORNER.rpt files of one layout")
    parser.add_argument("--limit-ps", type=float, default=30.0)
    args = parser.parse_args(argv)

    try:
        reports = [read_report(path) for path in args.reports]
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    over = judge(reports, args.limit_ps)
    top_report, top = max(((report, register) for report in reports for register in report.registers
                           if register.kind != "gate"), key=lambda pair: pair[1].skew)
    for report, register in sorted(over, key=lambda pair: -pair[1].skew)[:SHOWN]:
        print(f"FAIL: {register.pin} is {register.skew:.1f} ps from the mean of {register.clock} "
              f"({report.mode}, {report.corner}, {register.group}), over {args.limit_ps:g} ps")
    if len(over) > SHOWN:
        print(f"FAIL: {len(over) - SHOWN} more registers over {args.limit_ps:g} ps")
    verdict = "FAIL" if over else "PASS"
    print(f"PORT SKEW {verdict}: worst {top.skew:.1f} ps at {top.pin} ({top_report.mode}, {top_report.corner}), "
          f"limit {args.limit_ps:g} ps, {len(reports)} reports")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
