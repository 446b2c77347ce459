#!/usr/bin/env python3
"""How far the clocked arcs move between two Liberty views of one cell."""
import argparse
import re
import sys

# write_timing_model prints five decimals, so two views of the same arc can differ by one unit
# in the last place from rounding alone
ROUNDING = 0.00002
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "min_clock_tree_path": "min_clock_tree_path", "max_clock_tree_path": "max_clock_tree_path",
}
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
SLEW_TABLES = ("rise_transition", "fall_transition")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    """The library group, with every group and attribute under it."""
    words = tokens(path)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "the end of the file"
            raise ValueError(f"{path}: expected '{word}' at token {position}, found {found}")
        position += 1

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if position < len(words) and words[position] == ":":
                position += 1
                value = []
                while position < len(words) and words[position] != ";":
                    value.append(words[position])
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value).strip('"')
                continue
            expect("(")
            args = []
            while position < len(words) and words[position] != ")":
                if words[position] != ",":
                    args.append(words[position].strip('"'))
                position += 1
            expect(")")
            if position < len(words) and words[position] == "{":
                position += 1
                child = Group(name, args)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if position < len(words) and words[position] == ";":
                    position += 1

    root = Group("file", [])
    body(root)
    if position != len(words):
        raise ValueError(f"{path}: unbalanced '}}' at token {position}")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(values):
    return [float(number) for text in values for number in text.split(",") if number.strip()]


def arcs(library, cell_name):
    """{(pin, clock, timing_type, timing_sense, n): {table: [values]}} of the clocked arcs, and
    {pin: capacitance}."""
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library {library.args[0]} has no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [child for child in group.groups if child.kind == "pin"]

    found = {}
    capacitance = {}
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = pin.attributes.get("capacitance")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in KINDS:
                continue
            clock = timing.attributes.get("related_pin", name if "clock_tree_path" in kind else "")
            key = [name, clock, kind, timing.attributes.get("timing_sense", ""), 0]
            while tuple(key) in found:
                key[-1] += 1
            tables = {}
            for table in timing.groups:
                if table.kind in DELAY_TABLES + SLEW_TABLES:
                    tables[table.kind] = numbers(table.attributes.get("values", []))
            found[tuple(key)] = tables
    return found, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the view as handed off")
    parser.add_argument("--after", required=True, help="the view to compare with it")
    parser.add_argument("--cell", default="ftr_top")
    parser.add_argument("--clock", default="clk", help="the clock whose arcs are summed up")
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()

    before, before_pins = arcs(parse(args.before), args.cell)
    after, after_pins = arcs(parse(args.after), args.cell)
    lines = [f"{args.cell}: {args.after} against {args.before}, shift = after - before in ns"]
    problems = [f"arc {' '.join(map(str, key))} only in {args.before}" for key in sorted(set(before) - set(after))]
    problems += [f"arc {' '.join(map(str, key))} only in {args.after}" for key in sorted(set(after) - set(before))]

    # Shifts by clock, arc kind and table kind
    rows = {}
    for key in sorted(set(before) & set(after)):
        pin, clock, kind = key[:3]
        for table, values in before[key].items():
            if table not in after[key] or len(after[key][table]) != len(values):
                problems.append(f"{pin} {kind} from {clock}: {table} differs in size")
                continue
            group = "transition" if table in SLEW_TABLES else "delay"
            row = rows.setdefault((clock, KINDS[kind], group), {"arcs": set(), "shifts": []})
            row["arcs"].add(key)
            row["shifts"] += [(new - old, table) for old, new in zip(values, after[key][table])]

    lines.append(f"{'clock':<10} {'arc':<20} {'table':<11} {'arcs':>5} {'values':>7} {'min':>9} {'max':>9}")
    for (clock, kind, group), row in sorted(rows.items()):
        shifts = [shift for shift, _ in row["shifts"]]
        low, high = min(shifts), max(shifts)
        lines.append(f"{clock:<10} {kind:<20} {group:<11} {len(row['arcs']):>5} {len(row['shifts']):>7} "
                     f"{low:>9.5f} {high:>9.5f}")

    # Pin capacitance
    changed = [pin for pin in sorted(before_pins) if before_pins[pin] != after_pins.get(pin)]
    lines.append(f"pin capacitance: {len(changed)} of {len(before_pins)} pins differ"
                 + (f" ({', '.join(changed[:8])})" if changed else ""))

    # The clock's delay and constraint values, in groups that move by the same amount
    values = sorted((shift, kind, table) for (clock, kind, group), row in rows.items()
                    if clock == args.clock and group == "delay" for shift, table in row["shifts"])
    if not values:
        problems.append(f"no arc of {args.clock} in both views")
    else:
        count = sum(len(row["arcs"]) for (clock, _, group), row in rows.items()
                    if clock == args.clock and group == "delay")
        lines.append(f"{args.clock}: {count} arcs with {len(values)} delay and constraint values")
        groups = [[values[0]]]
        for value in values[1:]:
            if value[0] - groups[-1][-1][0] > ROUNDING:
                groups.append([])
            groups[-1].append(value)
        for group in groups:
            tables = sorted({f"{kind} {table}" for _, kind, table in group})
            lines.append(f"  {group[0][0]:+.5f} to {group[-1][0]:+.5f} ns: {len(group)} values of "
                         + ", ".join(tables))
        lines.append(f"  {'all by the same amount' if len(groups) == 1 else f'{len(groups)} different amounts'}")

    lines += [f"FAIL: clock arc shift: {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError) as error:
        print(f"FAIL: clock arc shift: {error}")
        status = 1
    sys.exit(status)
