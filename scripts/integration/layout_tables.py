#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

EDGES = ["west", "south", "east", "north"]
SUPPLY_LAYER = "TopMetal1"
NUMBER = r"-?\d+(?:\.\d+)?"
POINT = rf"\( ({NUMBER}) ({NUMBER}) \)"


class Failure(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value):
    return f"{value:,.2f}"


def ns(value):
    return f"{value:+.3f}"


# DEF
# Only the header, PINS and BLOCKAGES are read. Every line inside those two sections must be understood.
PIN_PATTERNS = [
    ("head", re.compile(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)$")),
    ("port", re.compile(r"\+ PORT$")),
    ("shape", re.compile(rf"\+ LAYER (\S+) {POINT} {POINT}$")),
    ("place", re.compile(rf"\+ (PLACED|FIXED) {POINT} (N|S|E|W|FN|FS|FE|FW) ;$")),
]
BLOCKAGE = re.compile(rf"- (PLACEMENT|LAYER (\S+)) RECT {POINT} {POINT} ;$")


def read_def(path):
    design = {"pins": {}, "blockages": []}
    section, pin = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) for value in re.findall(NUMBER, text)]
                    if len(values) != 4:
                        raise Failure(f"{where}: DIEAREA is not a rectangle")
                    design["die"] = values
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    design.setdefault("sections", set()).add(section)
                continue
            if text == f"END {section}":
                section, pin = None, None
                continue
            if section == "BLOCKAGES":
                found = BLOCKAGE.match(text)
                if not found:
                    raise Failure(f"{where}: line not understood in BLOCKAGES: {text}")
                kind = "placement" if found.group(1) == "PLACEMENT" else found.group(2)
                design["blockages"].append((kind, *[float(value) for value in found.groups()[2:]]))
                continue
            for kind, pattern in PIN_PATTERNS:
                found = pattern.match(text)
                if found:
                    break
            else:
                raise Failure(f"{where}: line not understood in PINS: {text}")
            if kind == "head":
                name, net, special, direction, use = found.groups()
                pin = {"net": net, "special": bool(special), "direction": direction.lower(), "use": use,
                       "shapes": [], "origin": None}
                design["pins"][name] = pin
            elif pin is None:
                raise Failure(f"{where}: pin data before a pin name: {text}")
            elif kind == "shape":
                pin["shapes"].append((found.group(1), *[float(value) for value in found.groups()[1:]]))
            elif kind == "place":
                if found.group(4) != "N":
                    raise Failure(f"{where}: pin orientation {found.group(4)} is not read")
                pin["origin"] = (float(found.group(2)), float(found.group(3)))
    for key, name in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            raise Failure(f"{path}: no {name} line")
    if section is not None:
        raise Failure(f"{path}: section {section} has no END")
    for wanted in ("PINS", "BLOCKAGES"):
        if wanted not in design.get("sections", ()):
            raise Failure(f"{path}: no {wanted} section")
    return design


def placed_shapes(design, name):
    pin = design["pins"][name]
    if pin["origin"] is None or not pin["shapes"]:
        raise Failure(f"pin {name} is not placed")
    x, y = pin["origin"]
    scale = design["dbu"]
    return [(layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)
            for layer, x1, y1, x2, y2 in pin["shapes"]]


# PINS
def edge_of(box, die):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    touching = [edge for edge, hit in
                (("west", x1 <= left), ("south", y1 <= bottom), ("east", x2 >= right), ("north", y2 >= top)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def pin_rows(design):
    die = [value / design["dbu"] for value in design["die"]]
    rows = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        shapes = placed_shapes(design, name)
        if len(shapes) != 1:
            raise Failure(f"pin {name} has {len(shapes)} shapes, one is expected")
        layer, x1, y1, x2, y2 = shapes[0]
        edge = edge_of((x1, y1, x2, y2), die)
        if edge is None:
            raise Failure(f"pin {name} does not lie on exactly one edge of the die")
        rows.append({"name": name, "direction": pin["direction"], "edge": edge, "layer": layer,
                     "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "size": (x2 - x1, y2 - y1)})
    if not rows:
        raise Failure("the DEF has no signal pin")
    along = {"west": "y", "east": "y", "south": "x", "north": "x"}
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row[along[row["edge"]]]))
    return rows


def simple_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pins_text(design):
    rows = pin_rows(design)
    lines = []
    counts = defaultdict(int)
    shapes = defaultdict(set)
    for row in rows:
        counts[row["edge"]] += 1
        shapes[row["layer"]].add("{:.2f} x {:.2f} um".format(*row["size"]))
    summary = ", ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGES if counts[edge])
    lines.append(f"The block has {len(rows)} signal pins: {summary}.")
    for layer in sorted(shapes):
        lines.append(f"Pins on {layer} are rectangles of {', '.join(sorted(shapes[layer]))} (width x height) "
                     f"that touch the die edge.")
    lines.append("Positions are the pin centres from the die's lower-left corner.")
    lines.append("")
    table = [[row["name"], row["direction"], row["edge"], row["layer"], um(row["x"]), um(row["y"])] for row in rows]
    lines += simple_table(["pin", "direction", "edge", "layer", "x (um)", "y (um)"], table)
    return lines


# SUPPLY STRIPES
def supply_text(design, keepout):
    die = [value / design["dbu"] for value in design["die"]]
    rows = []
    for net in ("VDD", "VSS"):
        if net not in design["pins"] or not design["pins"][net]["special"]:
            raise Failure(f"the DEF has no supply pin {net}")
        shapes = [shape for shape in placed_shapes(design, net) if shape[0] == SUPPLY_LAYER]
        if len(shapes) < 2:
            raise Failure(f"supply pin {net} has {len(shapes)} {SUPPLY_LAYER} shapes, no grid")
        if any(x2 - x1 > y2 - y1 for _, x1, y1, x2, y2 in shapes):
            raise Failure(f"supply pin {net} has a {SUPPLY_LAYER} shape that is not vertical")

        # The pitch is the most common spacing, and the stripes are the shapes on its grid.
        centres = sorted((x1 + x2) / 2 for _, x1, _, x2, _ in shapes)
        spacings = [round(right - left, 2) for left, right in zip(centres, centres[1:])]
        pitch = max(set(spacings), key=spacings.count)
        if spacings.count(pitch) * 2 < len(spacings):
            raise Failure(f"supply pin {net} has no regular pitch: {sorted(set(spacings))}")
        phases = [round(centre % pitch, 2) for centre in centres]
        phase = max(set(phases), key=phases.count)
        stripes, extra = [], []
        for shape in shapes:
            centre = (shape[1] + shape[3]) / 2
            (stripes if round(centre % pitch, 2) == phase else extra).append(shape)
        widths = {round(x2 - x1, 3) for _, x1, _, x2, _ in stripes}
        if len(widths) != 1:
            raise Failure(f"supply pin {net} has stripes of widths {sorted(widths)}")
        under = [shape for shape in stripes if shape[1] >= keepout[0]]
        beside = [shape for shape in stripes if shape[1] < keepout[0]]
        if any(shape[4] > keepout[1] for shape in under):
            raise Failure(f"supply pin {net} has a stripe in the keep-out")
        rows.append({"net": net, "width": widths.pop(), "pitch": pitch,
                     "first": min((x1 + x2) / 2 for _, x1, _, x2, _ in stripes) - die[0], "count": len(stripes),
                     "bottom": min(shape[2] for shape in beside), "top": max(shape[4] for shape in beside),
                     "under": under, "extra": extra})

    table = [[row["net"], SUPPLY_LAYER, um(row["width"]), um(row["pitch"]), um(row["first"]), row["count"],
              f"{um(row['bottom'])} to {um(row['top'])}"] for row in rows]
    lines = simple_table(["net", "layer", "width (um)", "pitch (um)", "offset (um)", "stripes", "y (um)"], table)
    vdd, vss = rows
    offset = (vss["first"] - vdd["first"]) % vdd["pitch"]
    if vss["pitch"] == vdd["pitch"] and abs(2 * offset - vdd["pitch"]) < 0.01:
        text = [f"The stripes run north to south, VDD and VSS alternating {um(offset)} um apart."]
    else:
        text = [f"The stripes run north to south, and every VSS stripe lies {um(offset)} um east of a VDD stripe."]
    text.append("The offset is the first stripe's centre from the die's west edge.")
    under = [shape for row in rows for shape in row["under"]]
    if under:
        text.append(f"In the keep-out's columns (x from {um(keepout[0])} um) the {len(vdd['under'])} VDD and "
                    f"{len(vss['under'])} VSS stripes end at y = {um(max(shape[4] for shape in under))} um, "
                    f"below the keep-out.")
    for row in rows:
        for _, x1, y1, x2, y2 in row["extra"]:
            text.append(f"{row['net']} has one more {SUPPLY_LAYER} shape off that grid, {um(x2 - x1)} um wide, "
                        f"at x = {um((x1 + x2) / 2)} um from y = {um(y1)} to {um(y2)} um.")
    lines += ["", " ".join(text)]
    return lines


# KEEP-OUT
def keepout_box(design):
    boxes = [blockage[1:] for blockage in design["blockages"] if blockage[0] == "placement"]
    if len(boxes) != 1:
        raise Failure(f"the DEF has {len(boxes)} placement blockages, one keep-out is expected")
    return [value / design["dbu"] for value in boxes[0]]


def keepout_text(design, box):
    die = [value / design["dbu"] for value in design["die"]]
    raw = [value * design["dbu"] for value in box]
    layers = [blockage[0] for blockage in design["blockages"]
              if blockage[0] != "placement" and list(blockage[1:]) == raw]
    width, height = die[2] - die[0], die[3] - die[1]
    lines = simple_table(["corner", "x (um)", "y (um)"],
                         [["lower left", um(box[0]), um(box[1])], ["upper right", um(box[2]), um(box[3])]])
    lines.append("")
    lines.append(f"The keep-out spans {(box[2] - box[0]) / width:.1%} of the die width and "
                 f"{(box[3] - box[1]) / height:.1%} of its height. It holds a placement blockage and routing "
                 f"blockages on {', '.join(layers) if layers else 'no layer'}.")
    return lines


# SCAN CHAINS
SCAN_LINE = re.compile(r"scan: chain (\d+), (\d+) flops, from (\S+) to (\S+)$")
SHIFT_CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$")


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("scan:"):
                continue
            found = SCAN_LINE.match(line.strip())
            if not found:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            chains[int(found.group(1))] = int(found.group(2))
    if not chains:
        raise Failure(f"{path}: no scan chain")
    if sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    return chains


def read_shift_period(path):
    periods = []
    with open(path) as stream:
        for line in stream:
            found = SHIFT_CLOCK.match(line.strip())
            if found:
                periods.append(float(found.group(2)))
    if len(periods) != 1:
        raise Failure(f"{path}: {len(periods)} clock definitions, one is expected")
    return periods[0]


def scan_text(chains, period_ns):
    longest = max(chains.values())
    table = [[f"scan_in[{chain}] to scan_out[{chain}]", chains[chain]] for chain in sorted(chains)]
    table.append(["all chains", sum(chains.values())])
    lines = simple_table(["chain", "flops"], table)
    lines.append("")
    lines.append(f"At {1000.0 / period_ns:g} MHz, one load or unload of the longest chain takes {longest} cycles, "
                 f"{longest * period_ns / 1000.0:.1f} us.")
    return lines


# CLOCK ARRIVALS
CLOCK_PATTERNS = {
    "corner": re.compile(r"corner (\w+)$"),
    "registers": re.compile(rf"registers (\d+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER})$"),
    "srams": re.compile(rf"srams (\d+) min ({NUMBER}) max ({NUMBER})$"),
    "port": re.compile(rf"port (\S+) (input|output) (\d+) min ({NUMBER}) max ({NUMBER})$"),
    "unread": re.compile(r"unread (\S+)$"),
}


def read_clock(path):
    figures = {"ports": {}, "unread": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            for kind, pattern in CLOCK_PATTERNS.items():
                found = pattern.match(text)
                if found:
                    break
            else:
                raise Failure(f"{path}:{number}: line not understood: {text}")
            if kind == "port":
                name, direction, count, low, high = found.groups()
                figures["ports"][(name, direction)] = (int(count), float(low), float(high))
            elif kind == "corner":
                figures["corner"] = found.group(1)
            elif kind == "unread":
                figures["unread"].append(found.group(1))
            else:
                figures[kind] = [float(value) for value in found.groups()]
    for key in ("corner", "registers", "srams"):
        if key not in figures:
            raise Failure(f"{path}: no {key} line")
    if not figures["ports"]:
        raise Failure(f"{path}: no port line")
    return figures


def clock_text(corners):
    names = [figures["corner"] for figures in corners]
    lines = []
    table = []
    for label, pick in (("earliest register", lambda f: f["registers"][1]),
                        ("mean over the registers", lambda f: f["registers"][2]),
                        ("latest register", lambda f: f["registers"][3]),
                        ("SRAM clock pins", lambda f: f"{f['srams'][1]:.3f} to {f['srams'][2]:.3f}")):
        table.append([label] + [value if isinstance(value, str) else f"{value:.3f}"
                                for value in (pick(figures) for figures in corners)])
    lines += simple_table(["insertion delay from clk (ns)"] + [f"{name} corner" for name in names], table)
    lines.append("")
    counts = {int(figures["registers"][0]) for figures in corners}
    lines.append(f"The registers are the {' / '.join(str(count) for count in sorted(counts))} flops that the tree "
                 f"clocks, without the clock gates and the SRAMs.")
    lines.append("")
    keys = sorted(corners[0]["ports"])
    for figures in corners[1:]:
        if sorted(figures["ports"]) != keys:
            raise Failure("the corners list different ports")
    table = []
    for key in keys:
        row = [key[0], key[1], corners[0]["ports"][key][0]]
        for figures in corners:
            count, low, high = figures["ports"][key]
            row.append(f"{ns(low)} to {ns(high)}")
        table.append(row)
    lines += simple_table(["ports", "direction", "registers"] + [f"{name}, from the mean (ns)" for name in names],
                          table)
    lines.append("")
    if corners[0]["unread"]:
        lines.append(f"Input bits that reach no register: {', '.join(f'``{name}``' for name in sorted(corners[0]['unread'], key=natural))}.")
        lines.append("")
    skews = []
    for figures in corners:
        worst = max(max(abs(low), abs(high)) for _, low, high in figures["ports"].values())
        skews.append(f"{worst:.3f} ns at the {figures['corner']} corner")
    lines.append(f"The port skew, the largest distance of a port register's clock arrival from the mean, is "
                 f"{' and '.join(skews)}.")
    return lines


# OUTPUT
def write(folder, name, sources, body):
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(f".. Generated by scripts/integration/layout_tables.py from {sources}. Do not edit.\n\n")
        stream.write("\n".join(body) + "\n")
    print(f"wrote {path}")


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock arrivals of one corner")
    parser.add_argument("--run", required=True, help="run name that the figures are quoted under")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        design = read_def(options.def_file)
        keepout = keepout_box(design)
        chains = read_chains(options.scan_log)
        period = read_shift_period(options.shift_sdc)
        corners = [read_clock(path) for path in options.clock]
        pins = pins_text(design)
        supply = supply_text(design, keepout)
        region = keepout_text(design, keepout)
        scan = scan_text(chains, period)
        clock = clock_text(corners)
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    sha = digest(options.def_file)
    layout = f"{options.def_file} (sha256 {sha})"
    for body in (pins, supply, region, clock):
        body += ["", f"Run {options.run}, layout ``{os.path.basename(options.def_file)}`` (sha256 {sha})."]
    scan += ["", f"Run {options.run}."]
    os.makedirs(options.out, exist_ok=True)
    write(options.out, "pins.rst", layout, pins)
    write(options.out, "supply.rst", layout, supply)
    write(options.out, "keepout.rst", layout, region)
    write(options.out, "scan.rst", f"{options.scan_log} and {options.shift_sdc}", scan)
    write(options.out, "clock.rst", f"the clock arrivals that scripts/integration/clock_arrival.tcl measured on {layout}", clock)
    return 0


if __name__ == "__main__":
    sys.exit(main())
