#!/usr/bin/env python3
# Hand-off SDC port slacks

import math
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.1
LABELS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"VIEWS SDC COMPARE FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number} not understood: {line}")
        try:
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            fail(f"{path} line {number} has no slack numbers: {line}")
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def port_class(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def worst(values):
    finite = [value for value in values if not math.isinf(value)]
    return f"{min(finite):.2f}" if finite else "-"


def spread(runs):
    for (period, corner), (project, handoff) in sorted(runs.items()):
        largest = (0.0, "-", "-")
        for port, slacks in project.items():
            for check, project_slack, handoff_slack in zip(("setup", "hold"), slacks, handoff[port]):
                if math.isinf(project_slack) or math.isinf(handoff_slack):
                    continue
                largest = max(largest, (abs(handoff_slack - project_slack), port, check))
        where = f" ({largest[1]} {largest[2]})" if largest[0] > 0 else ""
        print(f"Largest difference at {LABELS[corner]}, {period} ps: {largest[0]:.3f} ps{where}")


def main():
    arguments = sys.argv[1:]
    report_only = arguments[:1] == ["--spread"]
    if report_only:
        arguments = arguments[1:]
    if len(arguments) != 1:
        print("usage: views_sdc_compare.py [--spread] SLACK_DIR")
        sys.exit(2)
    slack_dir = Path(arguments[0])

    # Pair the slack tables
    runs = {}
    for path in sorted(slack_dir.glob("project_*.tsv")):
        corner, period = path.stem.split("_")[1:]
        handoff = slack_dir / f"handoff_{corner}_{period}.tsv"
        if not handoff.exists():
            fail(f"{handoff} is missing beside {path}")
        runs[(period, corner)] = (read_slacks(path), read_slacks(handoff))
    if not runs:
        fail(f"no slack tables in {slack_dir}")
    extra = {path.name for path in slack_dir.glob("handoff_*.tsv")} - {
        f"handoff_{corner}_{period}.tsv" for period, corner in runs}
    if extra:
        fail(f"no project slacks beside {', '.join(sorted(extra))}")

    # Report the differences without a limit
    if report_only:
        for (period, corner), (project, handoff) in runs.items():
            if project.keys() != handoff.keys():
                fail(f"the ports differ at {LABELS[corner]}, {period} ps")
        spread(runs)
        return

    # Compare every port
    differences = []
    compared = 0
    for (period, corner), (project, handoff) in sorted(runs.items()):
        if project.keys() != handoff.keys():
            fail(f"the ports differ at {LABELS[corner]}, {period} ps: "
                 f"{sorted(project.keys() ^ handoff.keys())[:10]}")
        for port, slacks in project.items():
            for check, project_slack, handoff_slack in zip(("setup", "hold"), slacks, handoff[port]):
                if math.isinf(project_slack) and math.isinf(handoff_slack):
                    continue
                compared += 1
                difference = handoff_slack - project_slack
                if math.isinf(project_slack) or math.isinf(handoff_slack) or abs(difference) > TOLERANCE_PS:
                    differences.append((abs(difference), port, check, corner, period, project_slack, handoff_slack))
    if compared == 0:
        fail("no port has a finite slack")

    # Print the worst slack of each port class
    for period in sorted({period for period, _ in runs}, reverse=True):
        corners = [corner for corner in ("slow", "fast") if (period, corner) in runs]
        print(f"\nWorst port slack (ps), func mode, core period {period} ps")
        header = f"{'ports':20} {'check':6}"
        for corner in corners:
            header += f" {LABELS[corner] + ' project':>12} {LABELS[corner] + ' hand-off':>12}"
        print(header)
        project = runs[(period, corners[0])][0]
        for name in sorted({port_class(port) for port in project}):
            ports = [port for port in project if port_class(port) == name]
            for index, check in enumerate(("setup", "hold")):
                line = f"{name:20} {check:6}"
                for corner in corners:
                    for table in runs[(period, corner)]:
                        line += f" {worst(table[port][index] for port in ports):>12}"
                print(line)

    # Name every port that differs, at its largest difference
    if differences:
        largest = {}
        for item in sorted(differences, reverse=True):
            largest.setdefault(item[1], item)
        print(f"\nPorts whose slacks differ by more than {TOLERANCE_PS} ps")
        for difference, port, check, corner, period, project_slack, handoff_slack in sorted(largest.values(), reverse=True):
            print(f"  {port} {check} at {LABELS[corner]}, {period} ps: project {project_slack:.3f} ps, hand-off {handoff_slack:.3f} ps")
        worst_port = max(largest.values())
        fail(f"{len(differences)} slacks on {len(largest)} ports differ by more than {TOLERANCE_PS} ps, "
             f"the most on {worst_port[1]} ({worst_port[0]:.3f} ps)")
    largest = max((abs(handoff_slack - project_slack), port)
                  for project, handoff in runs.values()
                  for port in project
                  for project_slack, handoff_slack in zip(project[port], handoff[port])
                  if not math.isinf(project_slack) and not math.isinf(handoff_slack))
    where = f" ({largest[1]})" if largest[0] > 0 else ""
    print(f"\nVIEWS SDC COMPARE PASS: {compared} slacks of {len(runs)} runs agree within {TOLERANCE_PS} ps, "
          f"largest difference {largest[0]:.4f} ps{where}")


if __name__ == "__main__":
    main()
