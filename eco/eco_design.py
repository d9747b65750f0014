#!/usr/bin/env python3
"""Write the design file of the ECO from a grade's design file: the RTL,
bench, vectors and model come from the patched copy, every bench run reads
its vectors there (+cases), and the ECO's own bench runs, if any, are added.
Everything else is copied.

Usage: eco_design.py GRADE.json SOURCE_DIR RUN... > designs/NAME.json
       eco_design.py --check GRADE.json SOURCE_DIR RUN... designs/NAME.json
"""
import json
import sys


def patched(source, folder, runs):
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [folder + "/" + path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [folder + "/" + path for path in bench["files"]]
    bench["data"] = [folder + "/" + path for path in bench["data"]]
    runs = bench["plusargs"] + ["+test=" + run for run in runs]
    bench["plusargs"] = [run + " +cases=" + folder + "/tests/cases/" for run in runs]
    design["model"] = folder + "/" + design["model"]
    return json.dumps(design, indent=2) + "\n"


def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
        if len(arguments) < 3:
            sys.exit(__doc__)
        target = arguments.pop()
    if len(arguments) < 2:
        sys.exit(__doc__)
    text = patched(arguments[0], arguments[1], arguments[2:])
    if not check:
        sys.stdout.write(text)
        return
    with open(target) as handle:
        if handle.read() != text:
            sys.exit("eco_design: %s differs from %s with the patched copy: run make eco-designs" % (target, arguments[0]))
    print("eco_design: %s matches %s with the patched copy" % (target, arguments[0]))


if __name__ == "__main__":
    main()
