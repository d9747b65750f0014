#!/usr/bin/env python3
# Port tables from the block LEF

import argparse
import os
import re
import sys
from collections import defaultdict

SECTIONS = ("pin-summary", "supply-straps", "obstructions", "port-positions")
EDGE_ORDER = ("west", "north", "east", "south")


def fail(message):
    sys.exit(f"port_table: FAIL: {message}")


def progress(message):
    print(f"port_table: {message}", file=sys.stderr)


# LEF reading

def coordinates(words, path, number):
    try:
        if len(words) != 5:
            raise ValueError
        return tuple(float(word) for word in words[1:5])
    except ValueError:
        fail(f"{path}:{number}: cannot read '{' '.join(words)}' as a rectangle")


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_port = False
    in_obs = False
    closed = False

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            continue

        if pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "END" and len(words) == 1:
                in_port = False
            elif keyword == "PORT":
                in_port = True
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                pin["rects"].append((layer, *coordinates(words, path, number)))
            elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                pass
            else:
                fail(f"{path}:{number}: unexpected '{line}' in pin {pin['name']}")
            continue

        if in_obs:
            if keyword == "END":
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                obstructions.append((layer, *coordinates(words, path, number)))
            else:
                fail(f"{path}:{number}: unexpected '{line}' in OBS")
            continue

        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and words[1:] == [macro]:
            closed = True
            break
        elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            fail(f"{path}:{number}: unexpected '{line}' in macro {macro}")

    if macro is None:
        fail(f"{path} has no MACRO")
    if size is None:
        fail(f"{path}: macro {macro} has no SIZE")
    if pin is not None:
        fail(f"{path}: pin {pin['name']} is not closed")
    if not closed:
        fail(f"{path}: macro {macro} is not closed")
    for name, entry in pins.items():
        if not entry["rects"]:
            fail(f"{path}: pin {name} has no shape")
        if entry["direction"] is None:
            fail(f"{path}: pin {name} has no DIRECTION")
    return macro, size, pins, obstructions


# Geometry

def edge_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    touched = [edge for edge, hit in (
        ("west", abs(x0) < 1e-6),
        ("east", abs(x1 - width) < 1e-6),
        ("south", abs(y0) < 1e-6),
        ("north", abs(y1 - height) < 1e-6),
    ) if hit]
    if len(touched) != 1:
        return None
    return touched[0]


def along(edge, x, y):
    return y if edge in ("west", "east") else x


def read_tracks(path):
    tracks = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the track file {path}: {error.strerror}")
    for match in re.finditer(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                             r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", text):
        layer = match.group(1)
        if layer not in tracks:
            tracks[layer] = tuple(float(value) for value in match.group(2, 3, 4, 5))
    if not tracks:
        fail(f"no make_tracks lines in {path}")
    return tracks


def off_track(edge, layer, x, y, tracks):
    if layer not in tracks:
        fail(f"no tracks for {layer} in the track file")
    x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
    value, offset, pitch = (y, y_offset, y_pitch) if edge in ("west", "east") else (x, x_offset, x_pitch)
    steps = (value - offset) / pitch
    error = abs(steps - round(steps)) * pitch
    return error if error > 1e-4 else 0.0


# Port grouping

def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_label(names):
    bits = defaultdict(list)
    for name in names:
        base, index = split_name(name)
        bits[base].append(index)
    labels = []
    for base in sorted(bits):
        indices = bits[base]
        if None in indices:
            labels.append(base)
        elif len(indices) == 1:
            labels.append(f"{base}[{indices[0]}]")
        else:
            labels.append(f"{base}[{max(indices)}:{min(indices)}]")
    return ", ".join(labels)


def natural_key(name):
    base, index = split_name(name)
    return (base, -1 if index is None else index)


# RST output

def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def note(run, lef):
    return [f".. Generated by scripts/port_table.py from {lef} of run {run}. Do not edit by hand.", ""]


def repository_path(path):
    # Name the LEF as the repository sees it, through build/ and not where
    # build/ points, so that no folder outside the repository is written down
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), repository)
    if relative.startswith(".."):
        fail(f"{path} lies outside the repository; name it by a path inside it, such as build/views/sezana_mmse.lef")
    return relative


def build_sections(run, lef_label, size, ports, straps, obstructions, tracks_label):
    sections = {}

    # Edge summary
    groups = defaultdict(list)
    for port in ports:
        groups[(port["edge"], port["layer"])].append(port)
    rows = []
    for edge in EDGE_ORDER:
        for (group_edge, layer), members in sorted(groups.items()):
            if group_edge != edge:
                continue
            positions = [along(edge, port["x"], port["y"]) for port in members]
            rows.append([edge.capitalize(), layer, str(len(members)),
                         f"{min(positions):.3f} to {max(positions):.3f}",
                         bus_label(port["name"] for port in members)])
    off = [port for port in ports if port["off_track"] > 0]
    text = note(run, lef_label)
    text += [f"Run {run}: outline {size[0]:.3f} x {size[1]:.3f} um, {len(ports)} signal ports.", ""]
    text += list_table(["Edge", "Layer", "Ports", "Position along the edge (um)", "Ports on it"], rows)
    text.append("")
    if off:
        names = ", ".join(f"``{port['name']}`` ({port['off_track'] * 1000:.0f} nm)" for port in off)
        text.append(f"Off the routing tracks of {tracks_label}: {names}.")
    else:
        text.append(f"Every pin centre lies on a routing track of {tracks_label}.")
    sections["pin-summary"] = text

    # Supply straps
    rows = []
    for net, layer, x0, y0, x1, y1 in straps:
        rows.append([net, layer, f"{x0:.3f}", f"{x1:.3f}", f"{y0:.3f}", f"{y1:.3f}"])
    text = note(run, lef_label)
    text += simple_table(["Net", "Layer", "x from", "x to", "y from", "y to"], rows)
    sections["supply-straps"] = text

    # Obstructions
    by_rect = defaultdict(list)
    for layer, *rect in obstructions:
        by_rect[tuple(rect)].append(layer)
    rows = []
    for rect, layers in sorted(by_rect.items()):
        rows.append([", ".join(layers), f"({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f})"])
    if not rows:
        rows.append(["None", "The LEF has no OBS"])
    text = note(run, lef_label)
    text += list_table(["Layers", "Obstruction (um)"], rows)
    sections["obstructions"] = text

    # Every port
    rows = []
    for port in sorted(ports, key=lambda port: natural_key(port["name"])):
        rows.append([port["name"], port["direction"].lower(), port["edge"], port["layer"],
                     f"{port['x']:.3f}", f"{port['y']:.3f}", f"{port['width']:.3f} x {port['height']:.3f}"])
    text = note(run, lef_label)
    text += simple_table(["Port", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Size (um)"], rows)
    sections["port-positions"] = text
    return sections


def update_document(path, sections):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for name, lines in sections.items():
        begin = f".. begin generated: {name}"
        end = f".. end generated: {name}"
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{path} needs exactly one pair of '{begin}' and '{end}'")
        block = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda match: block, text)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Port, supply and obstruction tables from the block LEF")
    parser.add_argument("lef")
    parser.add_argument("--run", required=True, help="run that made the LEF, named in the tables")
    parser.add_argument("--tracks", help="make_tracks.tcl of the platform")
    parser.add_argument("--update", metavar="RST", help="replace the generated sections of this document")
    args = parser.parse_args()
    lef_label = repository_path(args.lef)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    tracks_path = args.tracks or os.path.join(flow_home, "platforms/asap7/openRoad/make_tracks.tcl")

    # Read the views
    progress(f"reading {args.lef}")
    macro, size, pins, obstructions = read_lef(args.lef)
    tracks = read_tracks(tracks_path)
    progress(f"macro {macro}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins, {len(obstructions)} obstructions")

    # Place each signal port on its edge
    ports = []
    straps = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["rects"]:
                straps.append((name, layer, x0, y0, x1, y1))
            continue
        if len(pin["rects"]) != 1:
            fail(f"signal pin {name} has {len(pin['rects'])} shapes, the table expects one")
        rect = pin["rects"][0]
        edge = edge_of(rect, size)
        if edge is None:
            fail(f"signal pin {name} at {rect[1:]} does not sit on exactly one edge of the outline")
        layer, x0, y0, x1, y1 = rect
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        ports.append({"name": name, "direction": pin["direction"], "edge": edge, "layer": layer,
                      "x": x, "y": y, "width": x1 - x0, "height": y1 - y0,
                      "off_track": off_track(edge, layer, x, y, tracks)})
    if not ports:
        fail(f"{args.lef} has no signal pins")

    # Keep each supply strap once, dropping the stubs that lie inside it
    kept = []
    for strap in sorted(straps, key=lambda strap: (strap[0], strap[1], strap[2], -(strap[5] - strap[3]))):
        inside = any(other[0] == strap[0] and other[1] == strap[1] and other[2] <= strap[2] and other[3] <= strap[3]
                     and other[4] >= strap[4] and other[5] >= strap[5] for other in kept)
        if not inside:
            kept.append(strap)
    nets = sorted({strap[0] for strap in kept})
    if not {"VDD", "VSS"} <= set(nets):
        fail(f"{args.lef} lacks a VDD or VSS pin (found {', '.join(nets) or 'none'})")
    for net in nets:
        count = sum(1 for strap in kept if strap[0] == net)
        progress(f"{net}: {count} straps from {sum(1 for strap in straps if strap[0] == net)} shapes")

    edges = defaultdict(int)
    for port in ports:
        edges[port["edge"]] += 1
    progress("signal ports by edge: " + ", ".join(f"{edge} {edges[edge]}" for edge in EDGE_ORDER))
    progress(f"{sum(1 for port in ports if port['off_track'] > 0)} ports off the tracks of {tracks_path}")

    # Write the tables
    sections = build_sections(args.run, lef_label, size, ports, kept, obstructions, "the platform's make_tracks.tcl")
    if args.update:
        update_document(args.update, sections)
        progress(f"updated {', '.join(SECTIONS)} in {args.update}")
    else:
        for name in SECTIONS:
            print("\n".join([f".. begin generated: {name}", ""] + sections[name] + ["", f".. end generated: {name}", ""]))
    progress("done")


if __name__ == "__main__":
    main()
