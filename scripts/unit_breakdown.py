#!/usr/bin/env python3
# Cells and cell area by unit

import argparse
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "sezana_mmse"
VARIANT = "units"
NUM_CORES = 2
WORK = ROOT / "build" / "flow"
FLAT_STAT = WORK / "reports" / "asap7" / DESIGN / "r1" / "synth_stat.txt"

# Keeping every module stops synthesis from optimising across unit boundaries,
# which costs about 10% in cells on this design (10,082 cells in units-1). A
# larger difference means that the two runs did not synthesise the same design.
FLAT_TOLERANCE = 12000

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SECTION = re.compile(r"^=== (.+) ===$")
CELLS_LINE = re.compile(r"^\s*(\d+)\s+(\S+)\s+cells$")
TYPE_LINE = re.compile(r"^\s*(\d+)\s+(\d\S*)\s+(\S+)$")
COUNT_LINE = re.compile(r"^\s*(\d+)\s+-\s+(\S.*)$")
AREA_LINE = re.compile(r"^\s*Chip area for (top )?module '\\(.+)': ([0-9.]+)$")


def fail(message):
    print(f"UNIT BREAKDOWN FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"unit_breakdown: {message}", flush=True)


# Synthesis with every module kept

def dont_use_cells():
    text = (ROOT / "Makefile").read_text()
    match = re.search(r"^DONT_USE_CELLS\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match or not match.group(1).strip():
        fail("no DONT_USE_CELLS in the Makefile")
    return match.group(1).strip()


def synthesise(flow_home):
    for stage in ("results", "logs", "reports", "objects"):
        shutil.rmtree(WORK / stage / "asap7" / DESIGN / VARIANT, ignore_errors=True)
    log_dir = WORK / "logs" / "asap7" / DESIGN / VARIANT
    log_dir.mkdir(parents=True)

    command = [
        "make", "--no-print-directory", "-C", flow_home,
        f"DESIGN_CONFIG={ROOT}/flow/config.mk",
        f"FLOW_HOME={flow_home}",
        f"WORK_HOME={WORK}",
        f"NUM_CORES={NUM_CORES}",
        f"FLOW_VARIANT={VARIANT}",
        f"DONT_USE_CELLS={dont_use_cells()}",
        "SYNTH_HIERARCHICAL=1",
        "SYNTH_MINIMUM_KEEP_SIZE=0",
        "synth",
    ]

    # Drop the calling make's flags, because a variable given to 'make
    # unit-breakdown' would otherwise reach the ORFS make through MAKEFLAGS.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}

    progress(f"synthesising with the hierarchy kept (FLOW_VARIANT {VARIANT}, {NUM_CORES} threads)")
    progress(f"log in {log_dir / 'unit_breakdown.log'}")
    with open(log_dir / "unit_breakdown.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        fail(f"ORFS synthesis exited with {result.returncode}, see {log_dir / 'unit_breakdown.log'}")
    return WORK / "reports" / "asap7" / DESIGN / VARIANT / "synth_stat.txt"


# Reading the Yosys statistics

def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: cannot read '{text}' as a number")


def read_stat(path):
    if not path.is_file():
        fail(f"no statistics file {path}")
    modules = {}
    hierarchy = {}
    current = None
    in_submodules = False

    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = SECTION.match(line)
        if match:
            name = match.group(1)
            if name == "design hierarchy":
                current = hierarchy
            else:
                current = {"name": name, "cells": None, "types": {}, "submodules": {}, "area": None}
                modules[name] = current
            in_submodules = False
            continue
        if current is None:
            continue

        match = AREA_LINE.match(line)
        if match:
            key = "total_area" if match.group(1) else "area"
            current[key] = number(match.group(3), path, line_number)
            continue

        match = CELLS_LINE.match(line)
        if match:
            current["total_cells" if current is hierarchy else "cells"] = int(match.group(1))
            in_submodules = False
            continue
        if current is hierarchy:
            continue

        match = COUNT_LINE.match(line)
        if match:
            label = match.group(2).strip()
            if label == "submodules":
                in_submodules = True
            elif in_submodules:
                current["submodules"][label] = current["submodules"].get(label, 0) + int(match.group(1))
            continue
        in_submodules = False

        match = TYPE_LINE.match(line)
        if match:
            number(match.group(2), path, line_number)
            current["types"][match.group(3)] = current["types"].get(match.group(3), 0) + int(match.group(1))

    if DESIGN not in modules:
        fail(f"{path}: no section for {DESIGN}")
    for module in modules.values():
        # Yosys leaves out the cell line of a module that only instantiates others
        if module["cells"] is None and not module["types"]:
            module["cells"] = 0
        if module["cells"] is None or module["area"] is None:
            fail(f"{path}: no cell count or chip area for {module['name']}")
        if sum(module["types"].values()) != module["cells"]:
            fail(f"{path}: the cell types of {module['name']} add up to "
                 f"{sum(module['types'].values())}, not {module['cells']}")
        for submodule in module["submodules"]:
            if submodule not in modules:
                fail(f"{path}: {module['name']} instantiates {submodule}, which has no section")
    return modules, hierarchy


MACRO_AREAS = {}


def macro_area(cell, flow_home):
    if cell not in MACRO_AREAS:
        library = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM" / f"{cell}.lib"
        if not library.is_file():
            fail(f"cell {cell} is neither a standard cell nor a macro with a Liberty file")
        match = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)\s*\{\s*area\s*:\s*([0-9.]+)",
                          library.read_text())
        if not match:
            fail(f"no area for {cell} in {library}")
        MACRO_AREAS[cell] = float(match.group(1))
    return MACRO_AREAS[cell]


@dataclass
class Tally:
    cells: int = 0
    area: float = 0.0
    flops: int = 0
    macros: int = 0
    macro_area: float = 0.0


def tally(modules, name, flow_home, below=True):
    module = modules[name]
    total = Tally()

    # Split the module's own cells into standard cells and macros
    for cell, count in module["types"].items():
        if STANDARD_CELL.search(cell):
            total.cells += count
            total.flops += count if cell.startswith("DFF") else 0
        else:
            total.macros += count
            total.macro_area += count * macro_area(cell, flow_home)
    total.area = module["area"] - total.macro_area

    # Add the submodules
    for submodule, count in module["submodules"].items() if below else ():
        part = tally(modules, submodule, flow_home)
        for field in ("cells", "area", "flops", "macros", "macro_area"):
            setattr(total, field, getattr(total, field) + count * getattr(part, field))
    return total


# Units of the top level

def units(modules, hierarchy, path, flow_home):
    rows = []
    for submodule, count in modules[DESIGN]["submodules"].items():
        match = re.fullmatch(r"(\w+)\$" + DESIGN + r"\.(\w+)", submodule)
        if not match or count != 1:
            fail(f"{path}: cannot name the instance of top-level module {submodule}")
        rows.append((match.group(2), tally(modules, submodule, flow_home)))
    if not rows:
        fail(f"{path}: the top level has no units, so the hierarchy was not kept")
    rows.append(("top level", tally(modules, DESIGN, flow_home, below=False)))

    # Check the sums against the design totals
    total = tally(modules, DESIGN, flow_home)
    if "total_cells" not in hierarchy or "total_area" not in hierarchy:
        fail(f"{path}: no design total (cells and chip area of the top module)")
    if hierarchy["total_cells"] != total.cells + total.macros:
        fail(f"{path}: the modules add up to {total.cells + total.macros:,} cells with macros, "
             f"the design total is {hierarchy['total_cells']:,}")
    if abs(hierarchy["total_area"] - total.area - total.macro_area) > 0.01:
        fail(f"{path}: the modules add up to {total.area + total.macro_area:.3f} um2, "
             f"the design total is {hierarchy['total_area']:.3f} um2")
    return sorted(rows, key=lambda row: -row[1].cells), total


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area by unit from a hierarchical synthesis")
    parser.add_argument("--stat", type=Path, help="read this hierarchical synth_stat.txt instead of synthesising")
    parser.add_argument("--flat-stat", type=Path, default=FLAT_STAT, help="synth_stat.txt of the flat netlist")
    parser.add_argument("--tolerance", type=int, default=FLAT_TOLERANCE,
                        help="allowed difference from the flat cell count")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Read the flat netlist first, so that a missing reference fails before synthesis
    progress(f"flat netlist from {arguments.flat_stat}")
    flat_modules, _ = read_stat(arguments.flat_stat)
    if flat_modules[DESIGN]["submodules"]:
        fail(f"{arguments.flat_stat} is not a flat netlist")
    flat = tally(flat_modules, DESIGN, flow_home)

    stat = arguments.stat or synthesise(flow_home)
    progress(f"hierarchical statistics from {stat}")
    modules, hierarchy = read_stat(stat)
    rows, total = units(modules, hierarchy, stat, flow_home)

    # Print the table
    print()
    print("Standard cells by unit, without macros")
    print(f"{'Unit':<22}{'Cells':>9}{'Area (um2)':>12}{'Cells %':>9}{'Area %':>9}{'Flops':>8}{'Macros':>8}")
    for name, unit in rows + [("Total, hierarchical", total)]:
        print(f"{name:<22}{unit.cells:>9,}{unit.area:>12,.1f}{100 * unit.cells / total.cells:>8.1f}%"
              f"{100 * unit.area / total.area:>8.1f}%{unit.flops:>8,}{unit.macros:>8}")
    print(f"{'Flat netlist':<22}{flat.cells:>9,}{flat.area:>12,.1f}{'':>18}{flat.flops:>8,}{flat.macros:>8}")
    difference = total.cells - flat.cells
    print(f"{'Difference':<22}{difference:>+9,}{total.area - flat.area:>+12,.1f}"
          f"{100 * difference / flat.cells:>+8.1f}%{100 * (total.area - flat.area) / flat.area:>+8.1f}%"
          f"{total.flops - flat.flops:>+8,}")
    print()

    if total.macros != flat.macros:
        fail(f"{total.macros} macros with the hierarchy kept, {flat.macros} in the flat netlist")
    if abs(difference) > arguments.tolerance:
        fail(f"hierarchical total {total.cells:,} differs from the flat {flat.cells:,} by {difference:+,} cells, "
             f"more than {arguments.tolerance:,}")
    print(f"UNIT BREAKDOWN PASS: {total.cells:,} cells with the hierarchy kept, flat {flat.cells:,} "
          f"({difference:+,}, allowed {arguments.tolerance:,})")


if __name__ == "__main__":
    main()
