#!/usr/bin/env python3
"""Write the design file of a speed grade from design.json (the 850 MHz
grade's), with core_clk's period_ns and target_ns set to the grade's period
and the bench at a time precision of 100 fs. Everything else is copied, so
that both grades build the same RTL, bench and macros.

Usage: grade_design.py DESIGN.json PERIOD_NS > designs/NAME.json
       grade_design.py --check DESIGN.json PERIOD_NS designs/NAME.json
"""
import json
import sys


def graded(source, period):
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: %s has %d core_clk entries, not 1" % (source, len(clocks)))
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    # A half period of 0.5555 ns rounds to 0.556 at 1 ps, and the bench's
    # core edges then drift 1 ps a cycle from the times it computes
    design["bench"]["timescale"] = "1ns/100fs"
    return json.dumps(design, indent=2) + "\n"


def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
    if len(arguments) != (3 if check else 2):
        sys.exit(__doc__)
    text = graded(arguments[0], float(arguments[1]))
    if not check:
        sys.stdout.write(text)
        return
    with open(arguments[2]) as handle:
        if handle.read() != text:
            sys.exit("grade_design: %s differs from %s at %s ns: run make designs" % (arguments[2], arguments[0], arguments[1]))
    print("grade_design: %s matches %s at %s ns" % (arguments[2], arguments[0], arguments[1]))


if __name__ == "__main__":
    main()
