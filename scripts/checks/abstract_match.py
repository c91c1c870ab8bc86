#!/usr/bin/env python3

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNIT_STATEMENTS = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY"}
SHAPE_STATEMENTS = {"RECT", "POLYGON", "PATH", "VIA"}
SUPPLY_USES = {"POWER", "GROUND"}


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        self.failed += not passed


def number_text(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else value


def values_text(values):
    return " ".join(number_text(value) for value in values)


def shape_text(layer, shape):
    return f"{layer} {values_text(shape)}".strip()


def listed(texts, most=3):
    texts = sorted(texts)
    return ", ".join(texts[:most]) + (f" and {len(texts) - most} more" if len(texts) > most else "")


# ABSTRACT LEF
def statements(path):
    """Statements as (words, line); block openings and END lines carry no semicolon."""
    found, pending, first = [], [], None
    for number, text in enumerate(open(path), start=1):
        words = text.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and ";" not in words and (words[0] in ("UNITS", "PROPERTYDEFINITIONS", "MACRO", "PIN", "OBS",
                                                              "PORT", "END")):
            found.append((words, number))
            continue
        for word in words:
            if not pending:
                first = number
            if word == ";":
                if not pending:
                    raise Failure(f"{path}:{number}: line not understood: a lone ';'")
                found.append((pending, first))
                pending = []
            else:
                pending.append(word)
    if pending:
        raise Failure(f"{path}:{first}: line not understood: {' '.join(pending)[:80]}")
    return found


def shape_of(words, path, line):
    """A geometry statement as a tuple of words and exact numbers, with a rectangle's corners in order."""
    values = []
    for word in words:
        try:
            values.append(Decimal(word))
        except InvalidOperation:
            values.append(word)
    if values[0] == "RECT":
        numbers = values[3:] if len(values) > 1 and values[1] == "MASK" else values[1:]
        if len(numbers) != 4 or not all(isinstance(value, Decimal) for value in numbers):
            raise Failure(f"{path}:{line}: line not understood: {' '.join(words)[:80]}")
        left, right = sorted(numbers[0::2])
        bottom, top = sorted(numbers[1::2])
        values = values[:len(values) - 4] + [left, bottom, right, top]
    return tuple(values)


def read_abstract(path):
    macro, size, origin, foreign = None, None, None, None
    supplies, obstructions, names = {}, [], set()
    context, pin, use, ports, port, layer = ["library"], None, None, [], None, None
    for words, line in statements(path):
        keyword, where = words[0], context[-1]

        def refuse():
            raise Failure(f"{path}:{line}: line not understood: {' '.join(words)[:80]}")

        if keyword == "END":
            closing = words[1] if len(words) == 2 else None
            if len(words) > 2:
                refuse()
            elif where == "library" and closing == "LIBRARY":
                context.append("done")
            elif where in ("units", "properties") and closing in ("UNITS", "PROPERTYDEFINITIONS"):
                context.pop()
            elif where == "macro" and closing == macro:
                context.pop()
            elif where == "pin" and closing == pin:
                if use in SUPPLY_USES:
                    supplies[pin] = (use, ports)
                context.pop()
            elif where == "port" and closing is None:
                ports.append(tuple(sorted(port)))
                context.pop()
            elif where == "obs" and closing is None:
                context.pop()
            else:
                refuse()
        elif where == "library" and keyword in HEADER_STATEMENTS:
            pass
        elif where == "library" and words == ["UNITS"]:
            context.append("units")
        elif where == "library" and words == ["PROPERTYDEFINITIONS"]:
            context.append("properties")
        elif where == "library" and keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                raise Failure(f"{path}:{line}: a second macro ({words[1]}), where the abstract holds one")
            macro = words[1]
            context.append("macro")
        elif where == "units" and keyword in UNIT_STATEMENTS:
            pass
        elif where == "properties":
            pass
        elif where == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = shape_of(words[1:2] + words[3:4], path, line)
        elif where == "macro" and keyword == "ORIGIN" and len(words) == 3:
            origin = shape_of(words[1:], path, line)
        elif where == "macro" and keyword == "FOREIGN" and len(words) in (2, 4, 5):
            foreign = shape_of(words[1:], path, line)
        elif where == "macro" and keyword in MACRO_STATEMENTS:
            pass
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            pin, use, ports = words[1], "SIGNAL", []
            if pin in names:
                raise Failure(f"{path}:{line}: pin {pin} given twice")
            names.add(pin)
            context.append("pin")
        elif where == "macro" and words == ["OBS"]:
            layer = None
            context.append("obs")
        elif where == "pin" and keyword == "USE" and len(words) == 2:
            use = words[1]
        elif where == "pin" and (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")):
            pass
        elif where == "pin" and words == ["PORT"]:
            port, layer = [], None
            context.append("port")
        elif where in ("port", "obs") and keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif where in ("port", "obs") and keyword in SHAPE_STATEMENTS:
            if layer is None and keyword != "VIA":
                refuse()
            shape = (layer if keyword != "VIA" else "", shape_of(words, path, line))
            (port if where == "port" else obstructions).append(shape)
        elif where in ("port", "obs") and keyword in ("WIDTH", "CLASS", "DESIGNRULEWIDTH"):
            pass
        else:
            refuse()
    if context != ["library", "done"]:
        raise Failure(f"{path}: ends without END LIBRARY, in the {context[-1]} block")
    if macro is None or size is None:
        raise Failure(f"{path}: no MACRO with a SIZE")
    return {"macro": macro, "size": size, "origin": origin, "foreign": foreign, "supplies": supplies,
            "obstructions": obstructions}


# KEEP-OUT
def open_corner(abstract, side, report, expected=None):
    """The die area that the OVERLAP rectangles leave open, which must be one rectangle at the north-east
    corner."""
    width, height = abstract["size"]
    origin = abstract["origin"] or (Decimal(0), Decimal(0))
    die = (-origin[0], -origin[1], width - origin[0], height - origin[1])
    boxes = [shape[-4:] for layer, shape in abstract["obstructions"] if layer == "OVERLAP" and shape[0] == "RECT"]
    if not boxes:
        report.check(False, f"keep-out in the {side}: no OVERLAP rectangles")
        return None
    xs = sorted({die[0], die[2]} | {min(max(box[i], die[0]), die[2]) for box in boxes for i in (0, 2)})
    ys = sorted({die[1], die[3]} | {min(max(box[i], die[1]), die[3]) for box in boxes for i in (1, 3)})
    cells = [(left, bottom, right, top) for left, right in zip(xs, xs[1:]) for bottom, top in zip(ys, ys[1:])
             if not any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes)]
    if not cells:
        report.check(False, f"keep-out in the {side}: {len(boxes)} OVERLAP "
                     f"rectangle{'s cover' if len(boxes) > 1 else ' covers'} the whole die")
        return None
    corner = (min(cell[0] for cell in cells), min(cell[1] for cell in cells),
              max(cell[2] for cell in cells), max(cell[3] for cell in cells))
    area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells)
    single = area == (corner[2] - corner[0]) * (corner[3] - corner[1])
    north_east = corner[2:] == die[2:]
    moved = expected is not None and corner != expected
    report.check(single and north_east and not moved,
                 f"keep-out in the {side}: OVERLAP leaves {values_text(corner)} open"
                 + ("" if single else ", which is not one rectangle")
                 + ("" if north_east else ", away from the north-east corner")
                 + (f", not {values_text(expected)}" if moved else ""))
    return corner if single and north_east else None


# Polygons, paths and vias are compared wherever they lie, because only rectangles are tested against the corner.
def over(shape, corner):
    box = shape[-4:]
    if shape[0] != "RECT":
        return True
    return box[0] < corner[2] and corner[0] < box[2] and box[1] < corner[3] and corner[1] < box[3]


# COMPARISON
def compare_supply(report, name, reference, candidate):
    if reference is None or candidate is None:
        report.check(False, f"supply pin {name}: absent from the {'reference' if reference is None else 'candidate'}")
        return
    (reference_use, reference_ports), (candidate_use, candidate_ports) = reference, candidate
    reference_shapes = Counter(shape for port in reference_ports for shape in port)
    candidate_shapes = Counter(shape for port in candidate_ports for shape in port)
    lacking = [shape_text(*shape) for shape in (reference_shapes - candidate_shapes).elements()]
    added = [shape_text(*shape) for shape in (candidate_shapes - reference_shapes).elements()]
    regrouped = not lacking and not added and Counter(reference_ports) != Counter(candidate_ports)
    layers = Counter(layer for layer, _ in reference_shapes.elements())
    summary = ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())) or "no shapes"
    plural = "s" if len(reference_ports) > 1 else ""
    problems = ([f"USE {candidate_use} in the candidate"] if candidate_use != reference_use else []) \
        + ([f"candidate lacks {listed(lacking)}"] if lacking else []) \
        + ([f"candidate adds {listed(added)}"] if added else []) \
        + ([f"same shapes in {len(candidate_ports)} ports against {len(reference_ports)}"] if regrouped else [])
    report.check(not problems and reference_shapes, f"supply pin {name} (USE {reference_use}): "
                 + ("; ".join(problems) if problems else f"{len(reference_ports)} port{plural} with {summary}"))


def compare(reference, candidate, report):
    # OUTLINE
    report.check(reference["macro"] == candidate["macro"], f"MACRO {reference['macro']}"
                 + ("" if reference["macro"] == candidate["macro"] else f" (candidate {candidate['macro']})"))
    sizes = [" BY ".join(values_text(abstract["size"]).split()) for abstract in (reference, candidate)]
    report.check(reference["size"] == candidate["size"],
                 f"SIZE {sizes[0]}" + ("" if sizes[0] == sizes[1] else f" (candidate {sizes[1]})"))
    zero = (Decimal(0), Decimal(0))
    origins = [abstract["origin"] or zero for abstract in (reference, candidate)]
    unstated = [side for side, abstract in zip(("reference", "candidate"), (reference, candidate))
                if abstract["origin"] is None]
    report.check(origins[0] == origins[1],
                 (f"ORIGIN {values_text(origins[0])}" if origins[0] == origins[1] else
                  f"ORIGIN {values_text(origins[0])} in the reference, {values_text(origins[1])} in the candidate")
                 + (" (the LEF default, stated in neither file)" if len(unstated) == 2 else
                    f" (the LEF default in the {unstated[0]}, which states none)" if unstated else ""))
    report.check(reference["foreign"] == candidate["foreign"],
                 f"FOREIGN {values_text(reference['foreign'] or ('none',))}"
                 + ("" if reference["foreign"] == candidate["foreign"] else
                    f" (candidate {values_text(candidate['foreign'] or ('none',))})"))

    # SUPPLY PINS
    names = sorted(set(reference["supplies"]) | set(candidate["supplies"]))
    if not reference["supplies"]:
        report.check(False, "supply pins: the reference has none")
    for name in names:
        compare_supply(report, name, reference["supplies"].get(name), candidate["supplies"].get(name))

    # KEEP-OUT
    corners = [open_corner(reference, "reference", report)]
    corners.append(open_corner(candidate, "candidate", report, corners[0]))
    overlaps = [Counter(shape for layer, shape in abstract["obstructions"] if layer == "OVERLAP")
                for abstract in (reference, candidate)]
    report.check(overlaps[0] == overlaps[1] and overlaps[0],
                 f"OVERLAP rectangles equal ({sum(overlaps[0].values())}"
                 + ("" if overlaps[0] == overlaps[1] else
                    f" in the reference, {sum(overlaps[1].values())} in the candidate") + ")")
    corner = corners[0] or corners[1]
    if corner is None:
        return
    covering = [Counter((layer, shape) for layer, shape in abstract["obstructions"]
                        if layer != "OVERLAP" and over(shape, corner)) for abstract in (reference, candidate)]
    lacking = [shape_text(*shape) for shape in (covering[0] - covering[1]).elements()]
    added = [shape_text(*shape) for shape in (covering[1] - covering[0]).elements()]
    layers = sorted({layer for layer, _ in covering[0]})
    report.check(not lacking and not added, "obstructions over the keep-out equal ("
                 + (f"{sum(covering[0].values())} on {', '.join(layers)}" if layers else "none on any layer")
                 + (f"; candidate lacks {listed(lacking)}" if lacking else "")
                 + (f"; candidate adds {listed(added)}" if added else "") + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract LEF of the released grade")
    parser.add_argument("candidate", help="abstract LEF that must present the same outline, supplies and keep-out")
    arguments = parser.parse_args()

    report = Report()
    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
        compare(reference, candidate, report)
    except (Failure, OSError, UnicodeDecodeError) as failure:
        report.check(False, str(failure))
    print(f"FIGURE abstract_failed {report.failed}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
