#!/usr/bin/env python3
# Timing, clock and scan tables from the hand-off views and checks

import argparse
import math
import os
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CORNERS = (("slow", "SS"), ("fast", "FF"))
CLOCKS = ("core_clk", "fabric_clk")

# Port groups, their budgets and loads as constraints/sezana_mmse.sdc sets
# them in func mode
CORE_PERIOD = 1176
FAST_CORE_PERIOD = 1111
FABRIC_PERIOD = 2500
SETUP_UNCERTAINTY = {"core_clk": 35, "fabric_clk": 75}
INPUT_GROUPS = (
    (("s_axis_tdata",), "core_clk", 470),
    (("s_axis_tuser", "s_axis_tvalid", "s_axis_tlast"), "core_clk", 470),
    (("m_axis_tready",), "core_clk", 590),
    (("hsel", "hwrite", "hready", "haddr", "htrans", "hwdata"), "fabric_clk", 1125),
)
OUTPUT_GROUPS = (
    (("s_axis_tready",), "core_clk", 4, 470),
    (("m_axis_tdata",), "core_clk", 10, 590),
    (("m_axis_tuser", "m_axis_tvalid", "m_axis_tlast"), "core_clk", 10, 590),
    (("hrdata", "hreadyout"), "fabric_clk", 5, 1125),
)
INTERFACES = (
    ("Input stream", ("s_axis_tdata", "s_axis_tuser", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready")),
    ("Output stream", ("m_axis_tdata", "m_axis_tuser", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready")),
    ("Register port", ("hsel", "hwrite", "hready", "haddr", "htrans", "hsize", "hwdata", "hrdata",
                       "hreadyout", "hresp")),
)


def fail(message):
    sys.exit(f"view_tables: FAIL: {message}")


def progress(message):
    print(f"view_tables: {message}", file=sys.stderr)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def inside_repository(path):
    relative = os.path.relpath(os.path.abspath(path), REPOSITORY)
    if relative.startswith(".."):
        fail(f"{path} lies outside the repository; name it by a path inside it, such as build/")
    return relative


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def in_group(port, bases):
    return base_name(port) in bases


def code_list(bases):
    return ", ".join(f"``{base}``" for base in bases)


def ps(value):
    return f"{value:,.1f}"


def bus_ranges(names):
    bits = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[name] = None
    labels = []
    for base in sorted(bits):
        if bits[base] is None:
            labels.append(base)
            continue
        indices = sorted(bits[base], reverse=True)
        runs = []
        for index in indices:
            if runs and runs[-1][1] == index + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for high, low in runs:
            labels.append(f"{base}[{high}]" if high == low else f"{base}[{high}:{low}]")
    return labels


# Sources

def read_manifest(root):
    text = read_text(root / "views" / "manifest.txt")
    match = re.search(r"^sezana_mmse\.lef\s+all\s+(\S+)$", text, re.M)
    if not match:
        fail(f"{root}/views/manifest.txt names no database for the LEF")
    return match.group(1)


def same_database(label, found, expected):
    if found != expected:
        fail(f"{label} is from {found}, the views from {expected}")


def read_liberty(path):
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    for line in read_text(path).splitlines():
        text = line.strip()
        group = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", text)
        if group:
            kind, argument = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = {"direction": None, "capacitance": None, "clock": False, "arcs": []}
                pins[argument] = pin
            elif kind == "timing":
                arc = {"type": None, "related": None, "tables": {}}
            elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = kind
            continue
        if text == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing" and pin is not None:
                pin["arcs"].append(arc)
                arc = None
            elif kind == table:
                table = None
            continue
        attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?$", text)
        values = re.match(r"^values\(\"([^\"]*)\"\)", text)
        if values and arc is not None and table:
            arc["tables"][table] = [float(value) for value in values.group(1).split(",")]
        elif attribute and pin is not None:
            name, value = attribute.groups()
            if arc is not None and name in ("timing_type", "related_pin"):
                arc["type" if name == "timing_type" else "related"] = value.strip()
            elif arc is None and name == "direction":
                pin["direction"] = value.strip()
            elif arc is None and name == "capacitance":
                pin["capacitance"] = float(value)
            elif arc is None and name == "clock":
                pin["clock"] = value.strip() == "true"
    if not pins:
        fail(f"{path} has no pins")
    return pins


def clock_tree_paths(pins, path):
    paths = {}
    for clock in CLOCKS:
        if clock not in pins or not pins[clock]["clock"]:
            fail(f"{path} has no clock pin {clock}")
        for arc in pins[clock]["arcs"]:
            kind = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(arc["type"])
            if kind and "cell_rise" in arc["tables"]:
                paths[(clock, kind)] = arc["tables"]["cell_rise"][0]
        if (clock, "min") not in paths or (clock, "max") not in paths:
            fail(f"{path} has no rising clock-tree path on {clock}")
    return paths


def read_ports_report(path):
    lines = read_text(path).splitlines()
    match = re.match(r"^Port timing of \S+ against (\S+) at (SS|FF)", lines[0]) if lines else None
    if not match:
        fail(f"{path} does not begin with the header of scripts/views_ports.tcl")
    rows = []
    earliest = []
    section = None
    for line in lines[1:]:
        if line.startswith("port ") and "status" in line:
            section = "rows"
        elif line.startswith("group ") and "earliest" in line:
            section = "earliest"
        elif not line.strip():
            section = None
        elif section == "rows":
            fields = line.split()
            if len(fields) != 10:
                fail(f"{path}: row not understood: {line}")
            name, direction, clock, check, edge, block, model, difference, wire, status = fields
            if status == "FAIL":
                fail(f"{path}: {name} {check} {edge} fails the port check")
            number = lambda text: None if text == "-" else float(text)
            rows.append({"port": name, "direction": direction, "clock": clock, "check": check, "edge": edge,
                         "block": number(block), "model": number(model), "difference": number(difference),
                         "status": status})
        elif section == "earliest":
            fields = line.split()
            if len(fields) == 9 and fields[4] != "-":
                earliest.append({"group": fields[0], "ports": int(fields[1]), "timed": int(fields[2]),
                                 "constant": int(fields[3]), "clock": fields[4], "arrival": float(fields[5]),
                                 "port": fields[6]})
    if not rows:
        fail(f"{path} has no port rows")
    return match.group(1), rows, earliest


def read_clock_log(path, corner):
    text = read_text(path)
    database = re.search(r"^Database (\S+)$", text, re.M)
    if not database:
        fail(f"{path} names no database")
    if f"CLOCK TREE CHECK PASS ({corner})" not in text:
        fail(f"{path} has no CLOCK TREE CHECK PASS, so its figures are not published")
    func = re.search(r"^Mode func$(.*?)(?=^Mode |\Z)", text, re.M | re.S)
    if not func:
        fail(f"{path} has no func mode")
    section = func.group(1)
    result = {"database": database.group(1), "clocks": {}, "groups": {}, "macros": []}
    for match in re.finditer(r"^  (\w+)\s+(\d+) sinks \((\d+) macro pins\), insertion min ([\d.]+) mean ([\d.]+) "
                             r"max ([\d.]+) ps, skew ([\d.]+) ps$", section, re.M):
        clock, sinks, macros, low, mean, high, skew = match.groups()
        result["clocks"][clock] = {"sinks": int(sinks), "macros": int(macros), "min": float(low),
                                   "mean": float(mean), "max": float(high), "skew": float(skew)}
    for match in re.finditer(r"^  GROUP (\w+)\s+(\w+)\s+(\d+) pins, insertion min ([\d.]+) mean ([\d.]+) "
                             r"max ([\d.]+) ps$", section, re.M):
        group, clock, count, low, mean, high = match.groups()
        result["groups"][(group, clock)] = {"count": int(count), "min": float(low), "mean": float(mean),
                                            "max": float(high)}
    for match in re.finditer(r"^ {8}(\S+/(?:clk|rclk|wclk))\s+core_clk\s+([\d.]+) ps$", section, re.M):
        result["macros"].append(float(match.group(2)))
    for clock in CLOCKS:
        if clock not in result["clocks"]:
            fail(f"{path} has no insertion line for {clock}")
    for key in (("registers", "core_clk"), ("registers", "fabric_clk"), ("input_stream", "core_clk"),
                ("output_stream", "core_clk"), ("register_port", "fabric_clk")):
        if key not in result["groups"]:
            fail(f"{path} has no GROUP line for {key[0]} on {key[1]}")
    if len(result["macros"]) != result["clocks"]["core_clk"]["macros"]:
        fail(f"{path} lists {len(result['macros'])} macro pins, not {result['clocks']['core_clk']['macros']}")
    return result


def read_hand_off_sdc(path):
    lines = read_text(path).splitlines()
    match = re.match(r"^# Generated by scripts/views_sdc\.tcl from .* on (\S+)$", lines[0]) if lines else None
    if not match:
        fail(f"{path} does not begin with the header of scripts/views_sdc.tcl")
    registers = {}
    case = None
    distances = {}
    for line in lines:
        opening = re.match(r"^  (func|shift),(slow|fast|both) \{$", line)
        comment = re.match(r"^    # (\w+), (.*)$", line)
        setting = re.match(r"^    set reference_pin\((\w+)\) \{?([^}]*?)\}?$", line)
        if opening:
            case = opening.groups()
        elif comment and case:
            distances = {label: (float(offset), float(mean)) for offset, label, mean in
                         re.findall(r"([+-][\d.]+) ps from the (SS|FF) mean of ([\d.]+) ps", comment.group(2))}
        elif setting and case:
            registers[case + (setting.group(1),)] = {"pin": setting.group(2).strip(), "distances": distances}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast", "both"):
            for clock in CLOCKS:
                if (mode, corner, clock) not in registers:
                    fail(f"{path} names no {clock} register for {mode} at {corner}")
    return match.group(1), registers


def read_reference_latest(path, clock):
    for line in read_text(path).splitlines():
        fields = dict(zip(*[iter(split_list(line))] * 2))
        if fields.get("clock") == clock and fields.get("role") == "latest":
            return fields["odb"], float(fields["offset"]), float(fields["mean"])
    fail(f"{path} has no latest register of {clock}")


def split_list(line):
    # A Tcl dict written by puts: words, with braces around those that hold
    # brackets or spaces
    return [word[1:-1] if word.startswith("{") else word for word in re.findall(r"\{[^}]*\}|\S+", line)]


def read_compare(path):
    text = read_text(path)
    match = re.search(r"^VIEWS SDC COMPARE PASS: (\d+) slacks of (\d+) runs agree within ([\d.]+) ps, "
                      r"largest difference ([\d.]+) ps", text, re.M)
    if not match:
        fail(f"{path} has no VIEWS SDC COMPARE PASS line")
    return int(match.group(1)), float(match.group(4))


def read_spread(path):
    spread = {}
    for match in re.finditer(r"^Largest difference at (SS|FF), (\d+) ps: ([\d.]+) ps", read_text(path), re.M):
        spread[match.group(1)] = float(match.group(3))
    if set(spread) != {"SS", "FF"}:
        fail(f"{path} does not give the largest difference at SS and FF")
    return spread


def read_slacks(directory):
    slacks = {}
    for corner, label in CORNERS:
        for period in (CORE_PERIOD, FAST_CORE_PERIOD):
            path = directory / f"handoff_{corner}_{period}.tsv"
            table = {}
            for line in read_text(path).splitlines():
                name, setup, hold = line.split("\t")
                table[name] = (float(setup), float(hold))
            slacks[(label, period)] = table
    return slacks


def read_vt_log(path):
    text = read_text(path)
    database = re.search(r"^Vt share on (\S+)$", text, re.M)
    cells = re.search(r"^Placed standard cells: (\d+)$", text, re.M)
    share = re.search(r"^VT CHECK PASS: SLVT share ([\d.]+)%", text, re.M)
    if not (database and cells and share):
        fail(f"{path} has no VT CHECK PASS with its cell count")
    return database.group(1), int(cells.group(1)), float(share.group(1))


def read_layout_log(root, database):
    candidates = []
    for path in sorted((root / "flow" / "logs").glob("asap7/sezana_mmse/*/views_layout.log")):
        text = path.read_text()
        if f"Layout views of {database}" in text:
            candidates.append((path.stat().st_mtime, path, text))
    if not candidates:
        fail(f"no views_layout.log under {root}/flow/logs is from {database}")
    _, path, text = max(candidates)
    match = re.search(r"^Outline: die ([\d.]+) x ([\d.]+) um, core ([\d.]+) x ([\d.]+) um at \(([\d.]+), ([\d.]+)\)$",
                      text, re.M)
    if not match:
        fail(f"{path} has no outline line; run make views again with the current scripts/write_views.tcl")
    return [float(value) for value in match.groups()]


def read_scan(root, database):
    directory = root / "scan"
    found = read_text(directory / "database.txt").strip()
    same_database(f"{directory}/database.txt", found, database)
    if not re.search(r"^FLUSH PASS$", read_text(directory / "flush.log"), re.M):
        fail(f"{directory}/flush.log has no FLUSH PASS")
    chains = []
    for line in read_text(directory / "chains.txt").splitlines():
        index, length, inverting = (int(word) for word in line.split())
        chains.append((index, length, inverting))
    if not chains:
        fail(f"{directory}/chains.txt lists no chain")
    return chains


def read_config(name):
    match = re.search(rf"^(?:export\s+)?{name}\s*\??=\s*(\S+)", read_text(REPOSITORY / "flow" / "config.mk"), re.M)
    if not match:
        fail(f"flow/config.mk does not set {name}")
    return match.group(1)


# One run's figures

class Run:
    def __init__(self, name, root):
        self.name = name
        self.root = Path(root)
        views = self.root / "views"
        self.database = read_manifest(self.root)
        self.models = {}
        self.tree_paths = {}
        for corner, label in CORNERS:
            path = views / f"sezana_mmse_{label.lower()}.lib"
            self.models[label] = read_liberty(path)
            self.tree_paths[label] = clock_tree_paths(self.models[label], path)
        self.ports = {}
        self.earliest = {}
        for corner, label in CORNERS:
            path = self.root / "views_ports" / f"views_ports_{label.lower()}.rpt"
            database, rows, earliest = read_ports_report(path)
            same_database(str(path), database, self.database)
            self.ports[label] = rows
            self.earliest[label] = earliest
        self.clock = {}
        for corner, label in CORNERS:
            path = self.root / "clockcheck" / "logs" / f"clock_tree_{corner}.log"
            self.clock[label] = read_clock_log(path, corner)
            same_database(str(path), self.clock[label]["database"], self.database)
        database, self.cells, self.slvt = read_vt_log(self.root / "clockcheck" / "logs" / "vt_share.log")
        same_database("the Vt check", database, self.database)
        database, self.registers = read_hand_off_sdc(views / "sezana_mmse.sdc")
        same_database(f"{views}/sezana_mmse.sdc", database, self.database)
        database, self.latest_offset, self.latest_mean = read_reference_latest(
            self.root / "views_sdc" / "reference" / "func_slow.txt", "core_clk")
        same_database("the reference tables", database, self.database)
        self.compared, self.largest_difference = read_compare(self.root / "views_sdc" / "compare.txt")
        self.slacks = read_slacks(self.root / "views_sdc" / "slacks")
        progress(f"run {name}: views, port check, clock check and hand-off SDC of {self.database}")

    def model_values(self, label, bases, check):
        return [row for row in self.ports[label]
                if in_group(row["port"], bases) and row["check"] == check and row["model"] is not None]

    def output_range(self, label, bases):
        values = [row["model"] for row in self.model_values(label, bases, "max")]
        if not values:
            fail(f"run {self.name}: no clock-to-output of {', '.join(bases)} at {label}")
        return min(values), max(values)

    def worst_slack(self, label, period, bases, index):
        values = [slacks[index] for port, slacks in self.slacks[(label, period)].items()
                  if in_group(port, bases) and not math.isinf(slacks[index])]
        return min(values) if values else None


# Sections

def list_table(header, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines


def paragraph(text):
    # Keep each number on the line of its unit
    text = re.sub(r"(\d) (ps|fF|mV|mW|um)\b", "\\1\u00a0\\2", text)
    lines = textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\u00a0", " ") for line in lines]


def note(run, sources):
    return [f".. Generated by scripts/view_tables.py from {', '.join(sources)} of run {run}. Do not edit by hand.", ""]


def outline_section(run, label):
    die_width, die_height, core_width, core_height, core_x, core_y = read_layout_log(run.root, run.database)
    width, height, margin = (float(read_config(name)) for name in ("CORE_WIDTH", "CORE_HEIGHT", "CORE_MARGIN_UM"))
    rows = [
        ["``flow/config.mk``", f"{width:.3f} x {height:.3f}", f"({margin:.2f}, {margin:.2f})",
         f"{width + 2 * margin:.3f} x {height + 2 * margin:.3f}"],
        [f"{run.name} (its database)", f"{core_width:.3f} x {core_height:.3f}", f"({core_x:.2f}, {core_y:.2f})",
         f"{die_width:.3f} x {die_height:.3f}"],
    ]
    text = note(run.name, [f"{label}/flow/logs/.../views_layout.log"])
    return text + list_table(["Source", "Core (um)", "Core origin (um)", "Die (um)"], rows)


def reference_section(run, label):
    rows = []
    for clock in CLOCKS:
        for corner, setting in (("slow", "``slow``"), ("fast", "``fast``"), ("both", "not set")):
            entry = run.registers[("func", corner, clock)]
            cells = []
            for corner_label in ("SS", "FF"):
                if corner_label not in entry["distances"]:
                    cells.append("")
                    continue
                offset, mean = entry["distances"][corner_label]
                cells.append(f"{offset:+.3f} (mean {mean:.3f})" if corner != "both" else f"{offset:+.3f}")
            rows.append([f"``{clock}``", setting, f"``{entry['pin']}``"] + cells)
    text = note(run.name, [f"{label}/views/sezana_mmse.sdc"])
    text += list_table(["Clock", "``SEZANA_CORNER``", "Register clock pin", "From the SS mean (ps)",
                        "From the FF mean (ps)"], rows, f"Reference registers in func mode, {run.name}")

    # Means and the shift registers
    core_slow = run.registers[("func", "slow", "core_clk")]["distances"]["SS"][1]
    core_fast = run.registers[("func", "fast", "core_clk")]["distances"]["FF"][1]
    shift_one = max(abs(offset) for (mode, corner, clock), entry in run.registers.items()
                    if mode == "shift" and corner != "both" for offset, _ in entry["distances"].values())
    shift_both = max(abs(offset) for (mode, corner, clock), entry in run.registers.items()
                     if mode == "shift" and corner == "both" for offset, _ in entry["distances"].values())
    sentence = (f"In {run.name} the mean arrival on ``core_clk`` moves from {core_slow:.1f} ps at SS to "
                f"{core_fast:.1f} ps at FF. The shift-mode registers, which the file also names, lie within "
                f"{shift_one:.2f} ps of their corner's mean, and the shift registers for both corners within "
                f"{shift_both:.2f} ps of either.")
    text += [""] + paragraph(sentence)
    return text


def handoff_section(run, label):
    spread = read_spread(run.root / "views_sdc" / "both" / "compare.txt")
    text = note(run.name, [f"{label}/views_sdc/compare.txt", f"{label}/views_sdc/both/compare.txt",
                           f"{label}/views_sdc/reference"])
    sentence = (f"For {run.name} all {run.compared:,} timed port slacks agree to {run.largest_difference:.3f} "
                f"ps. Without ``SEZANA_CORNER`` the registers for both corners move the port slacks of a "
                f"one-corner session by up to {spread['SS']:.2f} ps at SS and {spread['FF']:.2f} ps at FF "
                f"against the project SDC (``make views-handoff-both``). ``make views-handoff-bad`` shows that "
                f"the check rejects an SDC that counts from the latest register of each clock, "
                f"{run.latest_offset:.1f} ps after the mean of ``core_clk`` at SS.")
    text += paragraph(sentence)
    return text


def port_slack_section(run, label):
    groups = [(bases, clock) for bases, clock, _ in INPUT_GROUPS] + \
             [(bases, clock) for bases, clock, _, _ in OUTPUT_GROUPS] + \
             [(("core_rst_n", "fabric_rst_n"), "")]
    rows = []
    for bases, clock in groups:
        cells = []
        for corner in ("SS", "FF"):
            setups = [run.worst_slack(corner, period, bases, 0) for period in (CORE_PERIOD, FAST_CORE_PERIOD)]
            holds = [run.worst_slack(corner, period, bases, 1) for period in (CORE_PERIOD, FAST_CORE_PERIOD)]
            if clock == "fabric_clk":
                setup_text = "-" if setups[0] is None else ps(setups[0])
            else:
                setup_text = "-" if setups[0] is None else f"{ps(setups[0])}, {ps(setups[1])}"
            hold = [value for value in holds if value is not None]
            cells += [setup_text, ps(min(hold)) if hold else "-"]
        rows.append([code_list(bases)] + cells)
    text = note(run.name, [f"{label}/views_sdc/slacks"])
    return text + list_table(["Ports", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows,
                             f"Worst port slack (ps), {run.name}, hand-off SDC, func mode")


def insertion_section(run, label):
    def cells(entry):
        return [f"{entry[key]:.1f}" for key in ("min", "mean", "max")]

    def row(title, pick):
        return [title] + cells(pick("SS")) + cells(pick("FF"))

    def macros(corner):
        values = run.clock[corner]["macros"]
        return {"min": min(values), "mean": sum(values) / len(values), "max": max(values)}

    slow = run.clock["SS"]
    core = slow["clocks"]["core_clk"]
    registers = slow["groups"][("registers", "core_clk")]["count"]
    groups = slow["groups"]
    rows = [
        row(f"All ``core_clk`` sinks ({registers:,} register and {core['macros']} macro clock pins)",
            lambda corner: run.clock[corner]["clocks"]["core_clk"]),
        row(f"Macro clock pins ({core['macros']})", macros),
        row(f"Register clock pins ({registers:,})",
            lambda corner: run.clock[corner]["groups"][("registers", "core_clk")]),
        row(f"Input stream port registers ({groups[('input_stream', 'core_clk')]['count']})",
            lambda corner: run.clock[corner]["groups"][("input_stream", "core_clk")]),
        row(f"Output stream port registers ({groups[('output_stream', 'core_clk')]['count']})",
            lambda corner: run.clock[corner]["groups"][("output_stream", "core_clk")]),
        row(f"``fabric_clk`` sinks ({slow['clocks']['fabric_clk']['sinks']} register clock pins)",
            lambda corner: run.clock[corner]["clocks"]["fabric_clk"]),
        row(f"Register port registers ({groups[('register_port', 'fabric_clk')]['count']}, ``fabric_clk``)",
            lambda corner: run.clock[corner]["groups"][("register_port", "fabric_clk")]),
    ]
    text = note(run.name, [f"{label}/clockcheck/logs"])
    text += list_table(["Sinks", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max"], rows,
                       f"Insertion delay (ps), {run.name}, ``make check-clock-tree``")
    skews = {corner: {clock: run.clock[corner]["clocks"][clock]["skew"] for clock in CLOCKS} for corner in ("SS", "FF")}
    sentence = (f"The skew, latest less earliest sink, is {skews['SS']['core_clk']:.1f} ps on ``core_clk`` and "
                f"{skews['SS']['fabric_clk']:.1f} ps on ``fabric_clk`` at SS, and {skews['FF']['core_clk']:.1f} "
                f"ps and {skews['FF']['fabric_clk']:.1f} ps at FF.")
    text += [""] + paragraph(sentence)
    return text


def tree_path_section(run, label):
    rows = []
    for clock in CLOCKS:
        rows.append([f"``{clock}``"] + [f"{run.tree_paths[corner][(clock, kind)]:.1f}"
                                        for corner in ("SS", "FF") for kind in ("min", "max")])
    text = note(run.name, [f"{label}/views/sezana_mmse_ss.lib", f"{label}/views/sezana_mmse_ff.lib"])
    text += list_table(["Clock", "SS min", "SS max", "FF min", "FF max"], rows,
                       f"Clock-tree paths in the Liberty models (ps, rising edge), {run.name}")
    load = {(clock, corner): run.models[corner][clock]["capacitance"] for clock in CLOCKS for corner in ("SS", "FF")}
    sentence = (f"In the {run.name} models the ``core_clk`` pin loads your tree with "
                f"{load[('core_clk', 'SS')]:.1f} fF at SS and {load[('core_clk', 'FF')]:.1f} fF at FF, and "
                f"``fabric_clk`` with {load[('fabric_clk', 'SS')]:.1f} fF and {load[('fabric_clk', 'FF')]:.1f} "
                f"fF.")
    text += [""] + paragraph(sentence)
    return text


def model_check_section(run, label):
    worst = {}
    for corner in ("SS", "FF"):
        judged = [row for row in run.ports[corner] if row["check"] in ("setup", "hold", "max")
                  and row["difference"] is not None]
        worst[corner] = max(judged, key=lambda row: abs(row["difference"]))
    text = note(run.name, [f"{label}/views_ports/views_ports_ss.rpt", f"{label}/views_ports/views_ports_ff.rpt"])
    sentence = (f"In {run.name} every setup, hold and late clock-to-output arc of both models is within 5 ps of "
                f"the block, the worst by {abs(worst['SS']['difference']):.1f} ps at SS "
                f"(``{worst['SS']['port']}``) and {abs(worst['FF']['difference']):.1f} ps at FF "
                f"(``{worst['FF']['port']}``).")
    text += paragraph(sentence)
    return text


def periods(clock):
    return CORE_PERIOD if clock == "core_clk" else FABRIC_PERIOD


def input_section(run, label):
    rows = []
    for bases, clock, share in INPUT_GROUPS:
        cells = []
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                values = [row["model"] for row in run.model_values(corner, bases, check) if row["clock"] == clock]
                if not values:
                    fail(f"run {run.name}: no {check} arc of {', '.join(bases)} at {corner}")
                cells.append(ps(max(values)))
        bounds = [periods(clock) - SETUP_UNCERTAINTY[clock] - share - run.tree_paths[corner][(clock, "max")]
                  for corner in ("SS", "FF")]
        rows.append([code_list(bases), f"``{clock}``", f"{share:,}"] + cells +
                    [f"{ps(bounds[0])}, {ps(bounds[1])}"])
    text = note(run.name, [f"{label}/views_ports", f"{label}/views/sezana_mmse_ss.lib",
                           f"{label}/views/sezana_mmse_ff.lib"])
    return text + list_table(["Ports", "Clock", "External share", "Setup SS", "Hold SS", "Setup FF", "Hold FF",
                              "Setup bound SS, FF"], rows, f"Inputs (ps), {run.name} models")


def output_section(run, label):
    rows = []
    for bases, clock, load, share in OUTPUT_GROUPS:
        ranges = [run.output_range(corner, bases) for corner in ("SS", "FF")]
        bounds = [periods(clock) - SETUP_UNCERTAINTY[clock] - share + run.tree_paths[corner][(clock, "min")]
                  for corner in ("SS", "FF")]
        rows.append([code_list(bases), f"``{clock}``", str(load), f"{share:,}"] +
                    [f"{ps(low)} to {ps(high)}" for low, high in ranges] + [f"{ps(bounds[0])}, {ps(bounds[1])}"])
    text = note(run.name, [f"{label}/views_ports", f"{label}/views/sezana_mmse_ss.lib",
                           f"{label}/views/sezana_mmse_ff.lib"])
    text += list_table(["Ports", "Clock", "Load (fF)", "External share", "Clock-to-output SS", "Clock-to-output FF",
                        "Bound SS, FF"], rows, f"Outputs (ps), {run.name} models, at the SDC's loads")
    sentence = (f"At 900 MHz every ``core_clk`` bound is {CORE_PERIOD - FAST_CORE_PERIOD} ps lower.")
    text += [""] + paragraph(sentence)
    return text


def input_hold_section(run, label):
    holds = {}
    for corner in ("SS", "FF"):
        rows = [row for row in run.ports[corner] if row["check"] == "hold" and row["clock"] == "core_clk"
                and row["model"] is not None]
        holds[corner] = max(rows, key=lambda row: row["model"])
    text = note(run.name, [f"{label}/views_ports", f"{label}/views/sezana_mmse_ss.lib",
                           f"{label}/views/sezana_mmse_ff.lib"])
    sentence = (f"The hold figures of the inputs are how long after the edge at ``core_clk`` the data must "
                f"stay, up to {holds['SS']['model']:.1f} ps at SS on ``{holds['SS']['port']}`` and "
                f"{holds['FF']['model']:.1f} ps at FF on ``{holds['FF']['port']}`` in {run.name}. Clocked "
                f"together with the block's port registers, which the models place no earlier than "
                f"{run.tree_paths['SS'][('core_clk', 'min')]:.1f} ps at SS and "
                f"{run.tree_paths['FF'][('core_clk', 'min')]:.1f} ps at FF, the tracker's registers change "
                f"their outputs after that.")
    text += paragraph(sentence)
    return text


def earliest_section(run, label):
    names = {"m_axis_*": "``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``",
             "s_axis_tready": "``s_axis_tready``", "hrdata/hresp/hreadyout": "``hrdata``, ``hreadyout``"}
    rows = []
    for group, title in names.items():
        entries = {corner: [entry for entry in run.earliest[corner] if entry["group"] == group]
                   for corner in ("SS", "FF")}
        if not entries["SS"] or not entries["FF"]:
            fail(f"run {run.name}: no earliest clock-to-output of {group}")
        slow, fast = entries["SS"][0], entries["FF"][0]
        ports = f"``{slow['port']}``" if slow["port"] == fast["port"] else f"``{slow['port']}``, ``{fast['port']}``"
        rows.append([title, f"``{slow['clock']}``", ps(slow["arrival"]), ps(fast["arrival"]), ports])
    later = max((row for row in run.ports["SS"] + run.ports["FF"] if row["check"] == "min"
                 and row["difference"] is not None), key=lambda row: row["difference"])
    corner = "SS" if later in run.ports["SS"] else "FF"
    text = note(run.name, [f"{label}/views_ports/views_ports_ss.rpt", f"{label}/views_ports/views_ports_ff.rpt"])
    text += list_table(["Ports", "Clock", "SS", "FF", "Earliest port (SS, FF)"], rows,
                       f"Earliest clock-to-output (ps), {run.name}, ``make views-ports``")
    sentence = (f"The models' single delay is up to {later['difference']:.1f} ps later than these arrivals "
                f"(``{later['port']}`` at {corner}).")
    text += [""] + paragraph(sentence)
    return text


def untimed_section(run, label):
    model = run.models["SS"]
    inputs = [name for name, pin in model.items() if pin["direction"] == "input" and not pin["clock"]
              and not pin["arcs"] and name not in ("VDD", "VSS")]
    outputs = [name for name, pin in model.items() if pin["direction"] == "output" and not pin["arcs"]]
    resets = {}
    for row in run.ports["SS"]:
        if row["port"] in ("core_rst_n", "fabric_rst_n") and row["check"] == "setup":
            resets[row["port"]] = max(resets.get(row["port"], -math.inf), row["model"])
    if set(resets) != {"core_rst_n", "fabric_rst_n"}:
        fail(f"run {run.name}: the SS model has no setup arc on a reset pin")
    largest = max((pin["capacitance"], name) for name, pin in run.models["FF"].items()
                  if pin["direction"] == "input" and not pin["clock"] and pin["capacitance"] is not None
                  and name not in ("VDD", "VSS"))
    text = note(run.name, [f"{label}/views/sezana_mmse_ss.lib", f"{label}/views/sezana_mmse_ff.lib",
                           f"{label}/views_ports"])
    sentence = (f"In the {run.name} models these inputs have no arc: "
                f"{', '.join(f'``{name}``' for name in bus_ranges(inputs))}. These outputs have none: "
                f"{', '.join(f'``{name}``' for name in bus_ranges(outputs))}. The reset pins are stated as "
                f"setups of {resets['core_rst_n']:.1f} ps (``core_rst_n``) and {resets['fabric_rst_n']:.1f} ps "
                f"(``fabric_rst_n``) at SS. Apart from the clock pins, the largest input pin is "
                f"``{largest[1]}`` at {largest[0]:.1f} fF (FF model).")
    text += paragraph(sentence)
    return text


def scan_section(run, label):
    chains = read_scan(run.root, run.database)
    core_chains = int(read_config("SCAN_CORE_CHAINS"))
    groups = defaultdict(list)
    for index, length, inverting in chains:
        clock = "core_clk" if index < core_chains else "fabric_clk"
        groups[(clock, length, inverting)].append(index)
    rows = []
    for (clock, length, inverting), indices in sorted(groups.items(), key=lambda item: item[1][0]):
        ports = "``scan_in[n]`` to ``scan_out[n]``" if len(indices) > 1 else \
            f"``scan_in[{indices[0]}]`` to ``scan_out[{indices[0]}]``"
        flops = f"{length:,} each" if len(indices) > 1 else f"{length:,}"
        rows.append([", ".join(str(index) for index in indices), ports, f"``{clock}``", flops,
                     "Inverting" if inverting else "Non-inverting"])
    registers = sum(run.clock["SS"]["groups"][("registers", clock)]["count"] for clock in CLOCKS)
    stitched = sum(length for _, length, _ in chains)
    text = note(run.name, [f"{label}/scan", f"{label}/clockcheck/logs"])
    text += list_table(["Chains", "Ports", "Clock", "Flops", "Polarity"], rows,
                       f"Scan chains, {run.name}, ``make scan-flush``")
    sentence = (f"The chains hold {stitched:,} of the {registers:,} registers, so {registers - stitched:,} are "
                f"on no chain. A full load takes {max(length for _, length, _ in chains):,} shift cycles.")
    text += [""] + paragraph(sentence)
    return text


def compare_section(before, after, labels):
    def slack_cells(run, bases):
        cells = []
        for index in (0, 1):
            parts = []
            for corner in ("SS", "FF"):
                value = run.worst_slack(corner, CORE_PERIOD, bases, index)
                parts.append(f"{corner} {ps(value)}" if value is not None else f"{corner} -")
            cells.append(", ".join(parts))
        return cells

    rows = [
        ["Placed standard cells, ``make check-vt``"] + [f"{run.cells:,}" for run in (before, after)],
        ["SLVT share, ``make check-vt``"] + [f"{run.slvt:.1f}%" for run in (before, after)],
        ["Register clock pins, ``core_clk`` and ``fabric_clk``"] +
        [", ".join(f"{run.clock['SS']['groups'][('registers', clock)]['count']:,}" for clock in CLOCKS)
         for run in (before, after)],
    ]
    for title, bases in INTERFACES:
        setups = [slack_cells(run, bases) for run in (before, after)]
        rows.append([f"{title}, worst setup slack at 850 MHz (ps)", setups[0][0], setups[1][0]])
        rows.append([f"{title}, worst hold slack (ps)", setups[0][1], setups[1][1]])
    for clock in CLOCKS:
        cells = []
        for run in (before, after):
            parts = []
            for corner in ("SS", "FF"):
                entry = run.clock[corner]["clocks"][clock]
                parts.append(f"{corner} {entry['min']:.1f} to {entry['max']:.1f} (skew {entry['skew']:.1f})")
            cells.append(", ".join(parts))
        rows.append([f"``{clock}`` insertion delay (ps)"] + cells)
    for clock in CLOCKS:
        cells = []
        for run in (before, after):
            cells.append(", ".join(f"{corner} {run.tree_paths[corner][(clock, 'min')]:.1f} to "
                                   f"{run.tree_paths[corner][(clock, 'max')]:.1f}" for corner in ("SS", "FF")))
        rows.append([f"``{clock}`` clock-tree paths in the models (ps)"] + cells)
    for bases, clock, _, _ in OUTPUT_GROUPS:
        cells = []
        for run in (before, after):
            cells.append(", ".join(f"{corner} {ps(low)} to {ps(high)}" for corner in ("SS", "FF")
                                   for low, high in [run.output_range(corner, bases)]))
        rows.append([f"Clock-to-output of {code_list(bases)} (ps)"] + cells)
    for clock in CLOCKS:
        for corner, setting in (("slow", "``slow``"), ("fast", "``fast``"), ("both", "not set")):
            cells = [f"``{run.registers[('func', corner, clock)]['pin']}``" for run in (before, after)]
            rows.append([f"``{clock}`` func reference, ``SEZANA_CORNER`` {setting}"] + cells)
    text = [f".. Generated by scripts/view_tables.py from {labels[0]} of run {before.name} and {labels[1]} of run "
            f"{after.name}. Do not edit by hand.", ""]
    return text + list_table(["Figure", f"{before.name}", f"{after.name}"], rows)


# Sign-off figures

def read_signoff(path):
    import json
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        fail(f"{path} is not a sign-off report: {error}")
    for key in ("figures", "checks"):
        if key not in report:
            fail(f"{path} has no {key}")
    return report


def signoff_source(reports, checks):
    for name, path, report in reports:
        if all(report["checks"].get(check, {}).get("status") == "pass" for check in checks):
            return name, path, report
    fail(f"no sign-off report given passes {', '.join(checks)}")


def signoff_item(report, check, item):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == item:
            return entry["text"]
    fail(f"the sign-off report has no item {check} {item}")


def signoff_registers_section(reports):
    name, path, report = signoff_source(reports, ("clocks",))
    figures = report["figures"]
    rows = []
    for clock in CLOCKS:
        means = []
        distances = []
        count = None
        for corner in ("SS", "TT", "FF"):
            means.append(f"{figures[f'clock_arrival_{clock}_func_{corner}_ns'] * 1000:.1f}")
            text = signoff_item(report, "clocks", f"port_skew/func/{corner}/{clock}")
            match = re.match(r"^([\d.eE+-]+) ns .* of (\d+) port registers over$", text)
            if not match:
                fail(f"{path}: port_skew/func/{corner}/{clock} not understood: {text}")
            distances.append(f"{float(match.group(1)) * 1000:.1f}")
            count = int(match.group(2))
        rows.append([f"``{clock}``", str(count)] + means + [", ".join(distances)])
    text = [f".. Generated by scripts/view_tables.py from {path} of run {name}. Do not edit by hand.", ""]
    return text + list_table(["Clock", "Port registers", "Mean arrival SS", "Mean arrival TT", "Mean arrival FF",
                              "Largest distance of a port register from the mean (SS, TT, FF)"], rows,
                             f"Port registers (ps), {name}, mode func")


def signoff_shift_section(reports):
    name, path, report = signoff_source(reports, ("slack",))
    figures = report["figures"]
    setup = figures["setup_slack_shift_SS_ns"] * 1000
    hold, corner = min((figures[f"hold_slack_shift_{corner}_ns"] * 1000, corner) for corner in ("SS", "TT", "FF"))
    text = [f".. Generated by scripts/view_tables.py from {path} of run {name}. Do not edit by hand.", ""]
    sentence = (f"In {name} shift meets setup by {setup:.1f} ps at SS and hold by {hold:.1f} ps at {corner}.")
    text += paragraph(sentence)
    return text


def signoff_power_section(reports):
    name, path, report = signoff_source(reports, ("power", "ir"))
    figures = report["figures"]
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    rows = [["Whole block", f"{total:.1f}"], ["SRAM macros, an estimate", f"{macros:.1f}"],
            ["Standard cells", f"{total - macros:.1f}"], ["Leakage, included above", f"{figures['leakage_power_mw']:.1f}"]]
    text = [f".. Generated by scripts/view_tables.py from {path} of run {name}. Do not edit by hand.", ""]
    text += list_table(["Part", "mW"], rows, f"Power, {name}")
    drops = []
    for net in ("VDD", "VSS"):
        item = signoff_item(report, "ir", f"drop/{net}")
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", item)
        if not match:
            fail(f"{path}: drop/{net} not understood: {item}")
        percent, limit, millivolts, where, x, y = match.groups()
        drops.append((net, float(percent), float(limit), float(millivolts), where, x, y))
    rows = [[net, f"{millivolts:.2f} mV ({percent:.2f}%)", f"({x}, {y}), ``{where}``"]
            for net, percent, _, millivolts, where, x, y in drops]
    sentence = (f"The static IR drop of {name} assumes ideal supplies at the M9 straps of each rail. The SRAM "
                f"macros' current in it is the estimate above.")
    text += [""] + paragraph(sentence) + [""]
    text += list_table(["Rail", "Worst drop", "Where (um)"], rows, f"Static IR drop, {name}, against 3% of 0.7 V")
    room = [f"{0.7 * 1000 * limit / 100 - millivolts:.1f} mV on {net}" for net, _, limit, millivolts, _, _, _ in drops]
    sentence = (f"Your grid's own drop to the M9 straps adds to these figures. If the chip holds the cells to "
                f"3% in all, your grid may lose at most {' and '.join(room)} up to the block's straps at this "
                f"power.")
    text += [""] + paragraph(sentence)
    return text


SIGNOFF_SECTIONS = {
    "signoff-port-registers": signoff_registers_section,
    "signoff-shift": signoff_shift_section,
    "signoff-power": signoff_power_section,
}


SECTIONS = {
    "outline": outline_section,
    "reference-registers": reference_section,
    "handoff-check": handoff_section,
    "port-slacks": port_slack_section,
    "insertion-delay": insertion_section,
    "model-clock-paths": tree_path_section,
    "model-check": model_check_section,
    "model-inputs": input_section,
    "model-outputs": output_section,
    "input-hold": input_hold_section,
    "earliest-outputs": earliest_section,
    "untimed-ports": untimed_section,
    "scan-chains": scan_section,
}


def update_document(path, sections):
    text = read_text(path)
    for name, lines in sections.items():
        begin = f".. begin generated: {name}"
        end = f".. end generated: {name}"
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{path} needs exactly one pair of '{begin}' and '{end}'")
        block = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda match: block, text)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Timing, clock and scan tables from the hand-off views and checks")
    parser.add_argument("--run", required=True, help="run that made the views, named in the tables")
    parser.add_argument("--root", default="build", help="folder that holds views, views_ports, views_sdc, "
                        "clockcheck and scan (default build)")
    parser.add_argument("--before", metavar="ROOT", help="the same folders of the previous release's run")
    parser.add_argument("--before-run", help="run that made the folders in --before")
    parser.add_argument("--signoff", metavar="RUN=REPORT", action="append", default=[],
                        help="a sign-off report.json and its run; each sign-off table takes the first that passes "
                        "the checks it needs")
    parser.add_argument("--update", metavar="RST", help="replace the generated sections of this document")
    args = parser.parse_args()
    if bool(args.before) != bool(args.before_run):
        fail("--before and --before-run go together")

    # Read the runs
    label = inside_repository(args.root)
    run = Run(args.run, args.root)
    sections = {name: builder(run, label) for name, builder in SECTIONS.items()}
    reports = []
    for entry in args.signoff:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"--signoff takes RUN=REPORT, not '{entry}'")
        reports.append((name, inside_repository(path), read_signoff(path)))
    if reports:
        sections.update({name: builder(reports) for name, builder in SIGNOFF_SECTIONS.items()})
    if args.before:
        before_label = inside_repository(args.before)
        before = Run(args.before_run, args.before)
        sections["release-compare"] = compare_section(before, run, (before_label, label))

    # Write the tables
    if args.update:
        document = read_text(args.update)
        if "release-compare" not in sections and ".. begin generated: release-compare" in document:
            fail(f"{args.update} has a release-compare section, which needs --before and --before-run")
        if "signoff-shift" not in sections and ".. begin generated: signoff-" in document:
            fail(f"{args.update} has sign-off sections, which need --signoff")
        update_document(args.update, sections)
        progress(f"updated {', '.join(sections)} in {args.update}")
    else:
        for name, lines in sections.items():
            print("\n".join([f".. begin generated: {name}", ""] + lines + ["", f".. end generated: {name}", ""]))
    progress("done")


if __name__ == "__main__":
    main()
