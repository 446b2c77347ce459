#!/usr/bin/env python3
"""Pin table of a LEF macro: its outline, and every pin's direction, use and port shapes with the
edge each shape touches. With --compare, a LEF is checked against a committed table instead."""
import argparse
import csv
import decimal
import hashlib
import io
import re
import shlex
import sys

GENERATOR = "flow/handoff/pin_table.py"
COLUMNS = ["record", "name", "direction", "use", "port", "layer", "x1", "y1", "x2", "y2", "side"]

# Statements that are read and left out of the table
MACRO_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "MUSTJOIN", "NETEXPR", "PROPERTY", "TAPERRULE", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY"}
OBS_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA", "PATH", "WIDTH", "DESIGNRULEWIDTH", "SPACING"}


class LefError(ValueError):
    pass


def statements(path):
    """(line, words) of each LEF statement, with comments dropped. Block openers and END
    carry no semicolon, so they end at their line."""
    pending = []
    start = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                if not pending:
                    start = line_number
                if word == ";" and not pending:
                    raise LefError(f"{path}:{line_number}: a semicolon without a statement")
                if word == ";":
                    yield start, pending
                    pending = []
                else:
                    pending.append(word)
            if pending and pending[0] in ("MACRO", "PIN", "PORT", "OBS", "END"):
                yield start, pending
                pending = []
    if pending:
        raise LefError(f"{path}:{start}: statement without its semicolon: {' '.join(pending)}")


def number(text, where):
    try:
        return decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: {text} is not a number") from None


def text_of(value):
    value = value.normalize()
    return "0" if value.is_zero() else f"{value:f}"


def read_macro(path, macro):
    """Outline and pins of one macro: {"origin", "size", "pins": {name: {direction, use, ports}}},
    each port a sorted tuple of (layer, x1, y1, x2, y2) in the LEF's um."""
    found = None
    pin = None
    port = None
    layer = None
    inside = None
    for line, words in statements(path):
        where = f"{path}:{line}"
        key = words[0]
        if found is None:
            if words[:2] == ["MACRO", macro]:
                found = {"origin": (decimal.Decimal(0), decimal.Decimal(0)), "size": None, "pins": {}}
                inside = "macro"
            continue

        if inside == "macro":
            if words == ["END", macro]:
                break
            if key == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in found["pins"]:
                    raise LefError(f"{where}: pin {pin} appears twice")
                found["pins"][pin] = {"direction": "", "use": "SIGNAL", "ports": []}
                inside = "pin"
            elif key == "OBS" and len(words) == 1:
                inside = "obs"
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                found["size"] = (number(words[1], where), number(words[3], where))
            elif key == "ORIGIN" and len(words) == 3:
                found["origin"] = (number(words[1], where), number(words[2], where))
            elif key not in MACRO_IGNORED:
                raise LefError(f"{where}: cannot read in macro {macro}: {' '.join(words)}")

        elif inside == "pin":
            entry = found["pins"][pin]
            if words == ["END", pin]:
                inside = "macro"
            elif key == "PORT" and len(words) == 1:
                port = []
                layer = None
                inside = "port"
            elif key == "DIRECTION" and len(words) in (2, 3):
                entry["direction"] = " ".join(words[1:])
            elif key == "USE" and len(words) == 2:
                entry["use"] = words[1]
            elif key not in PIN_IGNORED and not key.startswith("ANTENNA"):
                raise LefError(f"{where}: cannot read in pin {pin}: {' '.join(words)}")

        elif inside == "port":
            if words == ["END"]:
                if not port:
                    raise LefError(f"{where}: a port of pin {pin} has no shape")
                found["pins"][pin]["ports"].append(tuple(sorted(port)))
                inside = "pin"
            elif key == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif key == "RECT" and len(words) in (5, 7):
                if layer is None:
                    raise LefError(f"{where}: a shape of pin {pin} before its layer")
                corners = [number(word, where) for word in words[-4:]]
                port.append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                             max(corners[0], corners[2]), max(corners[1], corners[3])))
            elif key == "CLASS" and len(words) == 2:
                continue
            else:
                # Polygons, vias and paths would need their own columns
                raise LefError(f"{where}: cannot tabulate in pin {pin}: {' '.join(words)}")

        elif inside == "obs":
            if words == ["END"]:
                inside = "macro"
            elif key not in OBS_STATEMENTS:
                raise LefError(f"{where}: cannot read in the obstruction: {' '.join(words)}")
    else:
        if found is None:
            raise LefError(f"{path} has no macro {macro}")
        raise LefError(f"{path} ends inside macro {macro}")

    if found["size"] is None:
        raise LefError(f"macro {macro} in {path} has no SIZE")
    if not found["pins"]:
        raise LefError(f"macro {macro} in {path} has no pin")
    for name, entry in found["pins"].items():
        if not entry["direction"]:
            raise LefError(f"pin {name} of {macro} has no direction")
        if not entry["ports"]:
            raise LefError(f"pin {name} of {macro} has no port")
        entry["ports"].sort()
    return found


def side(shape, origin, size):
    """Edges of the outline that a shape touches, N, S, E and W, or 'inside'."""
    _, x1, y1, x2, y2 = shape
    x1, x2 = x1 + origin[0], x2 + origin[0]
    y1, y2 = y1 + origin[1], y2 + origin[1]
    edges = [edge for edge, touches in (("N", y2 >= size[1]), ("S", y1 <= 0), ("E", x2 >= size[0]), ("W", x1 <= 0))
             if touches]
    return "".join(edges) or "inside"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rows(macro, found):
    width, height = found["size"]
    origin = found["origin"]
    table = [["size", macro, "", "", "", "", text_of(-origin[0]), text_of(-origin[1]),
              text_of(width - origin[0]), text_of(height - origin[1]), ""]]
    for name in sorted(found["pins"], key=natural):
        entry = found["pins"][name]
        for index, port in enumerate(entry["ports"], 1):
            for shape in port:
                table.append(["pin", name, entry["direction"], entry["use"], str(index), shape[0]]
                             + [text_of(value) for value in shape[1:]] + [side(shape, origin, found["size"])])
    return table


def csv_text(table):
    stream = io.StringIO()
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(table)
    return stream.getvalue()


def read_table(path):
    """Rows of a committed table, with its numbers as written; any line out of form fails."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or GENERATOR not in lines[0]:
        raise LefError(f"{path} was not written by {GENERATOR}")
    body = [line for line in lines if not line.startswith("#")]
    if not body or next(csv.reader([body[0]])) != COLUMNS:
        raise LefError(f"{path} lacks the column line {','.join(COLUMNS)}")
    table = []
    for line in body[1:]:
        fields = next(csv.reader([line]), [])
        if len(fields) != len(COLUMNS) or fields[0] not in ("size", "pin"):
            raise LefError(f"{path}: cannot read the line: {line}")
        for index in range(6, 10):
            fields[index] = text_of(number(fields[index], path))
        table.append(fields)
    if sum(1 for fields in table if fields[0] == "size") != 1:
        raise LefError(f"{path} has no single size line")
    return table


def compare(reference, current):
    """Differences between two tables, by pin: a missing or new pin, and a changed pin with its
    rows on either side."""
    problems = []
    reference_size = next(fields for fields in reference if fields[0] == "size")
    current_size = next(fields for fields in current if fields[0] == "size")
    if reference_size != current_size:
        problems.append(f"outline {','.join(current_size[6:10])} of {current_size[1]}, "
                        f"was {','.join(reference_size[6:10])} of {reference_size[1]}")

    def by_pin(table):
        pins = {}
        for fields in table:
            if fields[0] == "pin":
                pins.setdefault(fields[1], []).append(fields[2:])
        return pins

    before, after = by_pin(reference), by_pin(current)
    for name in sorted(set(before) | set(after), key=natural):
        if name not in after:
            problems.append(f"pin {name} is missing")
        elif name not in before:
            problems.append(f"pin {name} is new: {' '.join(','.join(row) for row in after[name])}")
        elif sorted(before[name]) != sorted(after[name]):
            removed = [row for row in before[name] if row not in after[name]]
            added = [row for row in after[name] if row not in before[name]]
            problems.append(f"pin {name} differs: was {' '.join(','.join(row) for row in removed) or '(same rows)'}, "
                            f"now {' '.join(','.join(row) for row in added) or '(same rows)'}")
    return problems


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="ftr_top")
    parser.add_argument("--source", help="what the LEF is, for the table's header")
    parser.add_argument("--out", help="the table to write")
    parser.add_argument("--compare", help="a committed table that the LEF must match")
    args = parser.parse_args()
    if bool(args.out) == bool(args.compare):
        parser.error("give either --out or --compare")

    found = read_macro(args.lef, args.macro)
    table = rows(args.macro, found)
    pins = len(found["pins"])

    if args.compare:
        problems = compare(read_table(args.compare), table)
        for problem in problems:
            print(f"FAIL: pin table: {problem}")
        if problems:
            print(f"FAIL: pin table: {args.lef} differs from {args.compare} ({len(problems)} differences)")
            return 1
        print(f"{args.lef}: outline and {pins} pins as in {args.compare}")
        return 0

    header = [f"# Pins of macro {args.macro}, generated by {GENERATOR} from {args.source or args.lef}",
              f"# LEF {args.lef}, sha256 {sha256(args.lef)}",
              f"# Command: {shlex.join(['python3'] + sys.argv)}",
              "# Coordinates are in um as in the LEF, and the size line gives the outline. The side column names",
              "# the edges that a shape touches, and each pin's ports are numbered in the order of their shapes."]
    with open(args.out, "w") as stream:
        stream.write("\n".join(header) + "\n" + csv_text(table))
    print(f"{args.out}: outline and {pins} pins of {args.macro}, {len(table) - 1} shapes")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, LefError, csv.Error) as error:
        print(f"FAIL: pin table: {error}")
        status = 1
    sys.exit(status)
