#!/usr/bin/env python3
"""Sort the failing setup endpoints that scripts/failing_endpoints.tcl wrote
into the path classes of a speed-grade analysis, and print one row a class
with its count of endpoints, worst slack and worst path.

Usage: path_classes.py ENDPOINTS.tsv
"""
import csv
import re
import sys

LOOP_REGISTER = re.compile(
    r"(u_offdiagonal/rotator\[\d\]\.[xy]_held\[\d+\]|u_diagonal/[xy]\[\d+\])")
MACRO = re.compile(r"u_ram/")


def unit(name):
    """The top-level unit of a pin, or 'port'."""
    if "/" not in name:
        return "port"
    return name.split("/")[0]


def cell(name):
    """The rotation-array cell of a pin, or ''."""
    found = re.match(r"(u_rotation_array/column\[\d\](\.row\[\d\]\.below\.u_offdiagonal|\.u_diagonal))/", name)
    return found.group(1) if found else ""


def classify(start, end):
    if LOOP_REGISTER.search(end):
        if LOOP_REGISTER.search(start) and cell(start) == cell(end):
            return "rotator loop (register to register in one cell)"
        return "into a rotator loop register"
    if "direction_late" in end or "direction_late" in start:
        return "direction-bit copies"
    if unit(start) == "port" and unit(end) == "u_stream_in" and end.endswith("/ENA"):
        return "port into a u_stream_in clock-gate enable"
    if unit(start) == "port":
        return "port to %s" % unit(end)
    if unit(end) == "port":
        return "%s to port" % unit(start)
    if MACRO.search(start) or MACRO.search(end):
        return "SRAM macro (%s to %s)" % (unit(start), unit(end))
    if unit(end) in ("u_forward_subst", "u_back_subst"):
        return "substitution lane (%s to %s)" % (unit(start), unit(end))
    return "%s to %s" % (unit(start), unit(end))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1], newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("path_classes: %s holds no failing endpoint rows" % sys.argv[1])
    classes = {}
    for row in rows:
        slack = float(row["slack_ps"])
        name = classify(row["startpoint"], row["endpoint"])
        entry = classes.setdefault(name, [0, slack, row])
        entry[0] += 1
        if slack < entry[1]:
            entry[1] = slack
            entry[2] = row
    print("%-60s %6s %8s  worst path (launch / capture clock arrival, ps)" % ("class", "count", "worst"))
    for name, (count, worst, row) in sorted(classes.items(), key=lambda item: item[1][1]):
        print("%-60s %6d %8.1f  %s -> %s (%s / %s)" % (
            name, count, worst, row["startpoint"], row["endpoint"],
            row["launch_ps"] or "port", row["capture_ps"] or "port"))
    print("total %d failing endpoints" % len(rows))


if __name__ == "__main__":
    main()
