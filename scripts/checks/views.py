#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
DELAY_TABLES = ("cell_rise", "cell_fall")


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        self.failed += not passed


def listed(names, most=4):
    names = sorted(names)
    return ", ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'[ \t\r\n]+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[A-Za-z0-9_.+\-\[\]\'!$]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens, position, line = [], 0, 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise Failure(f"{path}:{line}: line not understood: {text[position:].splitlines()[0][:80]}")
        word = found.group()
        if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
            tokens.append((word, line))
        line += word.count("\n")
        position = found.end()
    return tokens


def read_liberty(path):
    """The library as nested groups: (kind, arguments, attributes, groups, line)."""
    tokens = liberty_tokens(path)
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            raise Failure(f"{path}: ends inside a group")
        word, line = tokens[at]
        if expected is not None and word != expected:
            raise Failure(f"{path}:{line}: line not understood: '{expected}' expected, '{word}' found")
        at += 1
        return word, line

    def value(line):
        word, _ = take()
        if word in "(){}:;,":
            raise Failure(f"{path}:{line}: line not understood: a value expected, '{word}' found")
        return word.strip('"')

    def statement():
        name, line = take()
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise Failure(f"{path}:{line}: line not understood: '{name}'")
        following, _ = take()
        if following == ":":
            attribute = value(line)
            take(";")
            return ("attribute", name, attribute, line)
        if following != "(":
            raise Failure(f"{path}:{line}: line not understood: '{name} {following}'")
        arguments = []
        while at < len(tokens) and tokens[at][0] != ")":
            arguments.append(value(line))
            if at < len(tokens) and tokens[at][0] == ",":
                take(",")
        take(")")
        closing, _ = take()
        if closing == ";":
            return ("attribute", name, arguments, line)
        if closing != "{":
            raise Failure(f"{path}:{line}: line not understood: '{{' or ';' expected after {name}(...)")
        attributes, groups = defaultdict(list), []
        while at < len(tokens) and tokens[at][0] != "}":
            kind, inner, content, inner_line = statement()
            if kind == "attribute":
                attributes[inner].append(content)
            else:
                groups.append(content)
        take("}")
        return ("group", name, (name, arguments, attributes, groups, line), line)

    kind, name, library, _ = statement()
    if kind != "group" or name != "library":
        raise Failure(f"{path}: does not start with a library group")
    if at != len(tokens):
        raise Failure(f"{path}:{tokens[at][1]}: line not understood after the library group")
    return library


def single(attributes, name, path, line, default=None):
    values = attributes.get(name, [])
    if len(values) > 1:
        raise Failure(f"{path}:{line}: {name} given {len(values)} times")
    if not values:
        return default
    if isinstance(values[0], list):
        raise Failure(f"{path}:{line}: {name} is not a simple attribute")
    return values[0]


class Table(list):
    """The rows of a table, with the indices of its template or its own, where they can be read."""
    index = None


def indices(attributes, path, line, default=None):
    found = []
    for name in ("index_1", "index_2"):
        values = attributes.get(name, [])
        if not values:
            return default
        try:
            found.append([float(number) for number in values[0][0].split(",")])
        except (ValueError, IndexError, TypeError):
            raise Failure(f"{path}:{line}: line not understood: {name}")
    return tuple(found)


def table(group, path, templates):
    kind, arguments, attributes, _, line = group
    rows = attributes.get("values", [])
    if len(rows) != 1:
        raise Failure(f"{path}:{line}: {kind} has {len(rows)} values attributes")
    numbers = Table()
    for row in rows[0]:
        try:
            numbers.append([float(number) for number in row.split(",")])
        except ValueError:
            raise Failure(f"{path}:{line}: line not understood: values of {kind} ({row[:60]})")
    if len({len(row) for row in numbers}) != 1:
        raise Failure(f"{path}:{line}: {kind} has rows of different lengths")
    numbers.index = indices(attributes, path, line, templates.get(arguments[0] if arguments else None))
    return numbers


def liberty_view(path):
    """Library and cell name, pins with direction, supply pins, and arcs by (pin, related pin, type, condition,
    sense)."""
    _, library, _, groups, _ = read_liberty(path)
    templates = {}
    for kind, arguments, attributes, _, line in groups:
        if kind == "lu_table_template" and arguments:
            variables = (single(attributes, "variable_1", path, line), single(attributes, "variable_2", path, line))
            if variables == ("input_net_transition", "total_output_net_capacitance"):
                templates[arguments[0]] = indices(attributes, path, line)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: holds {len(cells)} cells, not one")
    _, arguments, _, members, _ = cells[0]
    pin_groups = []
    for member in members:
        if member[0] == "pin":
            pin_groups.append(member)
        elif member[0] == "bus":
            bits = [inner for inner in member[3] if inner[0] == "pin"]
            if not bits:
                raise Failure(f"{path}:{member[4]}: bus {member[1][0]} lists no pins")
            pin_groups += bits
    pins, arcs = {}, defaultdict(list)
    for _, names, attributes, inner, line in pin_groups:
        name = names[0]
        if name in pins:
            raise Failure(f"{path}:{line}: pin {name} given twice")
        pins[name] = single(attributes, "direction", path, line)
        for _, _, timing, tables, timing_line in (group for group in inner if group[0] == "timing"):
            key = (name, single(timing, "related_pin", path, timing_line, ""),
                   single(timing, "timing_type", path, timing_line, "combinational"),
                   single(timing, "sdf_cond", path, timing_line, ""),
                   single(timing, "timing_sense", path, timing_line, ""))
            arcs[key].append({group[0]: table(group, path, templates) for group in tables})
    supplies = {member[1][0] for member in members if member[0] == "pg_pin"}
    return library[0], arguments[0], pins, supplies, arcs


# ABSTRACT LEF
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNIT_STATEMENTS = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
GEOMETRY_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH"}
BLOCK_WORDS = {"UNITS", "MACRO", "PIN", "PORT", "OBS", "END"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_lef(path):
    """Macro name, size, signal pins with direction, supply pins, every rectangle as (owner, layer, box), and
    database units per micron."""
    statements, pending, first = [], [], None
    for number, text in enumerate(open(path), start=1):
        words = text.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in BLOCK_WORDS and ";" not in words:
            statements.append((words, number))
            continue
        for word in words:
            if not pending:
                first = number
            if word == ";":
                if not pending:
                    raise Failure(f"{path}:{number}: line not understood: a lone ';'")
                statements.append((pending, first))
                pending = []
            else:
                pending.append(word)
    if pending:
        raise Failure(f"{path}:{first}: line not understood: {' '.join(pending)[:80]}")

    macro, size, pins, supplies, shapes, units = None, None, {}, set(), [], None
    context, pin, use, direction, layer = ["top"], None, None, None, None
    for words, line in statements:
        keyword, where = words[0], context[-1]

        def refuse():
            raise Failure(f"{path}:{line}: line not understood: {' '.join(words)[:80]}")

        if keyword == "END":
            closing = words[1] if len(words) > 1 else None
            if where == "top" and closing == "LIBRARY":
                context.append("done")
            elif where == "units" and closing == "UNITS":
                context.pop()
            elif where == "macro" and closing == macro:
                context.pop()
            elif where == "pin" and closing == pin:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    pins[pin] = LEF_DIRECTIONS.get(direction, direction)
                context.pop()
            elif where in ("port", "obs") and closing is None:
                context.pop()
            else:
                refuse()
        elif where == "top" and keyword in TOP_STATEMENTS:
            pass
        elif where == "top" and words == ["UNITS"]:
            context.append("units")
        elif where == "top" and keyword == "MACRO" and len(words) == 2 and macro is None:
            macro = words[1]
            context.append("macro")
        elif where == "units" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            units = int(words[2])
        elif where == "units" and keyword in UNIT_STATEMENTS:
            pass
        elif where == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif where == "macro" and keyword in MACRO_STATEMENTS:
            pass
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            pin, use, direction = words[1], "SIGNAL", None
            if pin in pins or pin in supplies:
                refuse()
            context.append("pin")
        elif where == "macro" and words == ["OBS"]:
            context.append("obs")
        elif where == "pin" and keyword == "DIRECTION" and len(words) == 2:
            direction = words[1]
        elif where == "pin" and keyword == "USE" and len(words) == 2:
            use = words[1]
        elif where == "pin" and (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")):
            pass
        elif where == "pin" and words == ["PORT"]:
            context.append("port")
        elif where in ("port", "obs") and keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif where in ("port", "obs") and keyword == "RECT":
            numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            try:
                box = tuple(float(number) for number in numbers)
            except ValueError:
                refuse()
            if len(box) != 4 or layer is None:
                refuse()
            shapes.append((pin if where == "port" else "OBS", layer, box))
        elif where in ("port", "obs") and keyword in GEOMETRY_STATEMENTS:
            pass
        else:
            refuse()
    if context != ["top", "done"]:
        raise Failure(f"{path}: ends inside {context[-1]} (no END LIBRARY)")
    if macro is None or size is None:
        raise Failure(f"{path}: no MACRO with a SIZE")
    if units is None:
        raise Failure(f"{path}: no DATABASE MICRONS in UNITS")
    return macro, size, pins, supplies, shapes, units


# NETLIST PORTS
def netlist_ports(path, top):
    text = open(path).read()
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        raise Failure(f"{path}: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    named = {name.strip() for name in header.group(1).split(",") if name.strip()}
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if name not in named:
                raise Failure(f"{path}: {kind} {name} is not in the port list of {top}")
            named.discard(name)
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if named:
        raise Failure(f"{path}: ports without a direction: {listed(named)}")
    return ports


# KEEP-OUT
def keepout_share(path):
    shares = {}
    for line in open(path):
        found = re.match(r"\s*set (keepout_[xy]) (\S.*?)\s*(;#.*)?$", line)
        if found:
            value = found.group(2)
            computed = re.fullmatch(r"\[expr \{([0-9.+\-*/() ]+)\}\]", value)
            shares[found.group(1)] = float(eval(computed.group(1), {"__builtins__": {}}) if computed else value)
    if set(shares) != {"keepout_x", "keepout_y"}:
        raise Failure(f"{path}: keepout_x and keepout_y not both set")
    return shares["keepout_x"], shares["keepout_y"]


def compare_pins(report, name, pins, reference, reference_name):
    missing, extra = set(reference) - set(pins), set(pins) - set(reference)
    turned = {pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin]}
    report.check(not missing and not extra and not turned,
                 f"{name} pins equal the {reference_name} ({len(pins)} pins"
                 + (f"; lacks {listed(missing)}" if missing else "")
                 + (f"; adds {listed(extra)}" if extra else "")
                 + (f"; other direction: {listed(turned)}" if turned else "") + ")")


# The model writer may add the clock pin's own slew of a corner to the slew index, so the two corners' tables of
# one arc can differ in size. The slow table is then read at each point of the fast one, linear between its
# points and beyond its ends.
def fits(values):
    return values.index is not None and len(values.index[0]) == len(values) and \
        all(len(row) == len(values.index[1]) for row in values) and all(len(axis) > 1 for axis in values.index)


def segment(axis, value):
    at = 0
    while at < len(axis) - 2 and value > axis[at + 1]:
        at += 1
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def interpolate(values, slew, load):
    row, row_share = segment(values.index[0], slew)
    column, column_share = segment(values.index[1], load)
    near = [values[row + step][column] * (1 - column_share) + values[row + step][column + 1] * column_share
            for step in (0, 1)]
    return near[0] * (1 - row_share) + near[1] * row_share


def clock_to_output(report, mode, outputs, slow_arcs, fast_arcs):
    slower, compared = [], 0
    for key in outputs:
        for slow_tables, fast_tables in zip(slow_arcs[key], fast_arcs.get(key, [])):
            for kind in DELAY_TABLES:
                slow_values, fast_values = slow_tables.get(kind), fast_tables.get(kind)
                if slow_values is None or fast_values is None:
                    slower.append(f"{key[0]} {kind} missing")
                    continue
                if [len(row) for row in slow_values] == [len(row) for row in fast_values]:
                    pairs = [(s, f) for slow_row, fast_row in zip(slow_values, fast_values) for s, f in zip(slow_row, fast_row)]
                elif fits(slow_values) and fits(fast_values):
                    pairs = [(interpolate(slow_values, slew, load), value)
                             for slew, fast_row in zip(fast_values.index[0], fast_values)
                             for load, value in zip(fast_values.index[1], fast_row)]
                else:
                    slower.append(f"{key[0]} {kind} of another size")
                    continue
                compared += len(pairs)
                if any(f >= s for s, f in pairs):
                    worst = max(pairs, key=lambda pair: pair[1] - pair[0])
                    slower.append(f"{key[0]} {kind}{' early' if key[3] else ''} {worst[1]:.3f} against {worst[0]:.3f} ns")
    report.check(compared and not slower, f"{mode}: every fast clock-to-output value below the slow one's "
                 f"({compared} values" + (f"; not at {len(slower)} tables: {listed(slower, 3)}" if slower else "") + ")")
    for corner, arcs in (("slow", slow_arcs), ("fast", fast_arcs)):
        values = [value for key in outputs for tables in arcs.get(key, []) for kind in DELAY_TABLES
                  for row in tables.get(kind, []) for value in row]
        if values:
            print(f"FIGURE clock_to_output_{mode}_{corner}_ns {min(values):.3f} {max(values):.3f}")


# Scan shift must give every scan input a setup and a hold check and every scan output its clock-to-output.
SCAN_ARCS = (("scan_in", "input", ("setup_rising", "hold_rising")), ("scan_out", "output", ("rising_edge",)))


def scan_arcs(report, corner, pins, arcs):
    missing, bits = [], 0
    for name, direction, kinds in SCAN_ARCS:
        for pin in (pin for pin in pins if pin.split("[")[0] == name):
            bits += 1
            if pins[pin] != direction:
                missing.append(f"{pin} is an {pins[pin]}")
            found = {key[2] for key in arcs if key[0] == pin and key[1] == "clk"}
            missing += [f"{pin} {kind}" for kind in kinds if kind not in found]
    report.check(bits and not missing, f"shift {corner}: setup, hold and clock-to-output arcs on {bits} scan pins"
                 + (f" (lacks {listed(missing)})" if missing else ""))


def outline(report, size, units, keepout, shapes):
    """The overlap rectangles must cover the die without the keep-out, no more and no less."""
    die = (0, 0, round(size[0] * units), round(size[1] * units))
    corner = tuple(round(value * units) for value in keepout)
    boxes = [tuple(round(value * units) for value in box) for owner, layer, box in shapes
             if owner == "OBS" and layer == "OVERLAP"]
    xs = sorted({die[0], die[2], corner[0], corner[2]} | {box[i] for box in boxes for i in (0, 2)})
    ys = sorted({die[1], die[3], corner[1], corner[3]} | {box[i] for box in boxes for i in (1, 3)})
    extra = lacking = shape = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            covered = any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes)
            inside = die[0] <= left and right <= die[2] and die[1] <= bottom and top <= die[3]
            kept_out = corner[0] <= left and right <= corner[2] and corner[1] <= bottom and top <= corner[3]
            area = (right - left) * (top - bottom) / units / units
            if covered and not (inside and not kept_out):
                extra += area
            if not covered and inside and not kept_out:
                lacking += area
            if inside and not kept_out:
                shape += area
    report.check(boxes and not extra and not lacking,
                 f"{len(boxes)} overlap rectangles cover the die without the keep-out"
                 + (f" (beyond it {extra:.0f} um2" if extra else "")
                 + (f"{'; ' if extra else ' ('}leave {lacking:.0f} um2 of it open" if lacking else "")
                 + (")" if extra or lacking else f" ({shape:.0f} um2)"))


def run(arguments, report):
    macro, size, lef_pins, lef_supplies, shapes, units = read_lef(arguments.lef)
    ports = netlist_ports(arguments.netlist, macro)
    models = {}
    for mode, corner, path in arguments.model:
        if mode not in MODES or corner not in CORNERS:
            raise Failure(f"a model for {mode} at {corner}: the modes are {listed(MODES)}, the corners {listed(CORNERS)}")
        if (mode, corner) in models:
            raise Failure(f"two models given for {mode} at the {corner} corner")
        models[mode, corner] = liberty_view(path)
    absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in models]
    if absent:
        raise Failure(f"no model for {listed(absent)}")

    # NAMES AND PINS
    compare_pins(report, "LEF", lef_pins, ports, "netlist ports")
    for mode, corner in ((mode, corner) for mode in MODES for corner in CORNERS):
        library, cell, pins, supplies, _ = models[mode, corner]
        report.check(cell == macro and library == f"{macro}_{mode}_{corner}",
                     f"{mode} {corner}: library {library}, cell {cell}, LEF {macro}")
        compare_pins(report, f"{mode} {corner} Liberty", pins, lef_pins, "LEF pins")
        report.check(supplies == lef_supplies and supplies,
                     f"{mode} {corner} supply pins: {listed(supplies)}, LEF {listed(lef_supplies)}")

    # ARCS
    def arc_kinds(arcs):
        return Counter((key, tuple(sorted(tables))) for key, found in arcs.items() for tables in found)

    for mode in MODES:
        _, _, slow_pins, _, slow_arcs = models[mode, "slow"]
        fast_arcs = models[mode, "fast"][4]
        slow_kinds, fast_kinds = arc_kinds(slow_arcs), arc_kinds(fast_arcs)
        different = (slow_kinds - fast_kinds) + (fast_kinds - slow_kinds)
        report.check(not different and slow_arcs, f"{mode}: both corners have the same arcs "
                     f"({sum(map(len, slow_arcs.values()))}"
                     + (f"; differ at {listed(f'{key[0][0]} {key[0][2]}' for key in different)}" if different else "")
                     + ")")
        outputs = [key for key in slow_arcs if key[2] in CLOCK_TO_OUTPUT and slow_pins.get(key[0]) == "output"]
        report.check(outputs, f"{mode}: {len(outputs)} clock-to-output arcs on {len({key[0] for key in outputs})} outputs")
        clock_to_output(report, mode, outputs, slow_arcs, fast_arcs)
    for corner in CORNERS:
        _, _, pins, _, arcs = models["shift", corner]
        scan_arcs(report, corner, pins, arcs)

    # KEEP-OUT AND OUTLINE
    share_x, share_y = keepout_share(arguments.settings)
    keepout = (round(share_x * size[0] * units) / units, round(share_y * size[1] * units) / units, size[0], size[1])
    inside = {f"{owner} {layer}" for owner, layer, box in shapes
              if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]}
    report.check(not inside, f"no pin or obstruction in the keep-out"
                 + (f" ({listed(inside)})" if inside else f" ({len(shapes)} shapes)"))
    outline(report, size, units, keepout, shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "LIBERTY"),
                        help="timing model of one mode at one corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the keep-out shares")
    arguments = parser.parse_args()

    report = Report()
    try:
        run(arguments, report)
    except (Failure, OSError, ValueError) as failure:
        report.check(False, str(failure))
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
