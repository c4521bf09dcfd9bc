#!/usr/bin/env python3
"""Merges timing models written at a grid of input transitions into one
Liberty view whose arcs are tables of those transitions.

Usage: flow/liberty_tables.py --points POINTS_TSV --clocks NAMES --out FILE
           [--max-transition NS] [--earliest]
           [--clock-load PIN DELAY_NS LIBERTY CELL SLEW_NS]

POINTS_TSV has one line a point: clock transition, data transition (ns), the
model's file, as write_timing_model wrote it with those transitions set on
the clock and data inputs ('-' but at the first data transition), and a
file of the checks at that point, one line
a check: port, setup or hold, rise or fall, the value in ns and, for a port
checked against more than one clock, the clock. The checks
replace the model's own values, which leave out the derates. Lines of the
kind 'spread' give an output's earliest less its latest clock-to-output
delay; with --earliest the delay arcs are moved by it.

--clock-load gives the clock pin PIN the capacitance at which the driver
CELL of LIBERTY, its input at SLEW_NS, makes the block's registers DELAY_NS
later than an ideal edge of SLEW_NS at the pin does, counting the driver's
delay beyond its unloaded delay, as a driving cell counts it, and the view's
clock tree path at the driver's transition. The block measures DELAY_NS with
its own clock net behind that driving cell.
"""
import argparse
import re
import sys

CHECKS = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == name:
                return item[1]
        return None

    def key(self):
        return (self.kind, tuple(self.args))


def fail(text):
    raise SystemExit(f"FAIL  liberty_tables: {text}")


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"{path}: unreadable text at offset {position}")
            break
        position = match.end()
        if match.group(1):
            continue
        found.append(match.group(2) or match.group(3) or match.group(4))
    return found


def parse(path):
    with open(path) as handle:
        stream = tokens(handle.read().replace("\\\n", " "), path)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        name = stream[index]
        if name == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            end = stream.index(";", index)
            stack[-1].items.append((name, " ".join(stream[index + 2:end]), "simple"))
            index = end + 1
        elif following == "(":
            close = stream.index(")", index)
            args = [value for value in stream[index + 2:close] if value != ","]
            after = stream[close + 1] if close + 1 < len(stream) else None
            if after == "{":
                group = Group(name, args)
                stack[-1].items.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].items.append((name, args, "complex"))
                index = close + 2 if after == ";" else close + 1
        else:
            fail(f"{path}: unexpected '{name}' after {' '.join(stream[max(0, index - 4):index])}")
    if len(stack) != 1 or len(root.groups("library")) != 1:
        fail(f"{path}: not one complete library group")
    return root.groups("library")[0]


def numbers(table, path):
    values = []
    for item in table.items:
        if isinstance(item, tuple) and item[0] == "values":
            for row in item[1]:
                values.append([float(value) for value in row.strip('"').split(",")])
    if not values:
        fail(f"{path}: a {table.kind} table without values")
    return values


def index_of(table, name):
    for item in table.items:
        if isinstance(item, tuple) and item[0] == name:
            return [float(value) for value in item[1][0].strip('"').split(",")]
    return None


def pins(cell):
    """Every pin group of a cell, also those inside buses."""
    found = []
    for group in cell.groups():
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found.extend(group.groups("pin"))
    return found


def timing_key(timing, count):
    return (timing.attribute("related_pin"), timing.attribute("timing_type"), timing.attribute("timing_sense"), count)


def timings(pin):
    found = {}
    for timing in pin.groups("timing"):
        key = timing_key(timing, 0)
        while key in found:
            key = key[:3] + (key[3] + 1,)
        found[key] = timing
    return found


def text_list(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def write(group, lines, depth):
    pad = "  " * depth
    lines.append(f"{pad}{group.kind} ({', '.join(group.args)}) {{")
    for item in group.items:
        if isinstance(item, Group):
            write(item, lines, depth + 1)
        elif item[2] == "simple":
            lines.append(f"{pad}  {item[0]} : {item[1]};")
        elif item[0] == "values" and len(item[1]) > 1:
            rows = f", \\\n{pad}    ".join(item[1])
            lines.append(f"{pad}  {item[0]} ( \\\n{pad}    {rows});")
        else:
            lines.append(f"{pad}  {item[0]} ({', '.join(item[1])});")
    lines.append(f"{pad}}}")


def interpolate(axis, values, at):
    """Linear in one axis, extended from the end segments."""
    low = 0
    while low < len(axis) - 2 and axis[low + 1] < at:
        low += 1
    first, second = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (at - first) / (second - first)


def driver_tables(path, cell_name):
    """The rise delay and rise transition of CELL's one output as functions
    of its input transition and load (ns, pF)."""
    library = parse(path)
    templates = {group.args[0]: group for group in library.groups("lu_table_template")}
    cells = [cell for cell in library.groups("cell") if cell.args[0].strip('"') == cell_name]
    if len(cells) != 1:
        fail(f"{path}: no one cell {cell_name}")
    outputs = [pin for pin in pins(cells[0]) if (pin.attribute("direction") or "").strip('"') == "output"]
    if len(outputs) != 1 or len(outputs[0].groups("timing")) != 1:
        fail(f"{path}: {cell_name} has not one output with one arc")
    found = {}
    for kind in ("cell_rise", "rise_transition"):
        tables = outputs[0].groups("timing")[0].groups(kind)
        if len(tables) != 1 or tables[0].args[0] not in templates:
            fail(f"{path}: {cell_name} has not one {kind} table with a template")
        template = templates[tables[0].args[0]]
        names = (template.attribute("variable_1"), template.attribute("variable_2"))
        if names != ("input_net_transition", "total_output_net_capacitance"):
            fail(f"{path}: {cell_name} {kind} is indexed by {names}")
        index_1 = index_of(tables[0], "index_1") or index_of(template, "index_1")
        index_2 = index_of(tables[0], "index_2") or index_of(template, "index_2")
        rows = numbers(tables[0], path)
        found[kind] = (index_1, index_2, rows)

    def look_up(kind, slew, load):
        index_1, index_2, rows = found[kind]
        return interpolate(index_1, [interpolate(index_2, row, load) for row in rows], slew)
    return look_up


def clock_pin_load(pin, clock_load, path):
    """The load in pF of the clock pin for --clock-load, and its lumped load."""
    name, delay, liberty, cell, slew = clock_load
    delay, slew = float(delay), float(slew)
    look_up = driver_tables(liberty, cell)
    lumped = float(pin.attribute("capacitance"))
    paths = []
    for timing in pin.groups("timing"):
        if timing.attribute("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
            table = timing.groups("cell_rise")
            if len(table) != 1:
                fail(f"{path}: {name} has a clock tree path without one cell_rise table")
            paths.append((index_of(table[0], "index_1"), numbers(table[0], path)[0]))
    if len(paths) != 2:
        fail(f"{path}: {name} has not a min and a max clock tree path")

    def tree(transition):
        return sum(interpolate(axis, values, transition) for axis, values in paths) / 2

    # A driving cell adds its delay at the load less its delay unloaded, so
    # the measured figure leaves the unloaded delay out, and so does this.
    def lateness(load):
        return look_up("cell_rise", slew, load) - look_up("cell_rise", slew, 0.0) + \
            tree(look_up("rise_transition", slew, load)) - tree(slew)

    low, high = 0.0, 2 * lumped
    if not lateness(low) <= delay <= lateness(high):
        fail(f"{name}: no load up to {high:.4f} pF gives the measured {delay:.4f} ns behind {cell} "
             f"({lateness(low):.4f} to {lateness(high):.4f} ns)")
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if lateness(middle) < delay else (low, middle)
    return (low + high) / 2, lumped


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("--points", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float)
    parser.add_argument("--earliest", action="store_true")
    parser.add_argument("--clock-load", nargs=5, metavar=("PIN", "DELAY_NS", "LIBERTY", "CELL", "SLEW_NS"))
    arguments = parser.parse_args()
    clocks = arguments.clocks.split(",")

    # POINTS
    points = {}
    checks = {}
    with open(arguments.points) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{arguments.points}: unreadable line '{line.strip()}'")
            key = (float(fields[0]), float(fields[1]))
            if fields[2] != "-":
                points[key] = parse(fields[2])
            checks[key] = {}
            with open(fields[3]) as lines:
                for check in lines:
                    words = check.split()
                    if len(words) not in (4, 5) or words[1] not in ("setup", "hold", "spread") or words[2] not in ("rise", "fall") \
                            or (len(words) == 5 and words[1] == "spread"):
                        fail(f"{fields[3]}: unreadable line '{check.strip()}'")
                    checks[key][tuple(words[:3] + words[4:])] = float(words[3])
    clock_slews = sorted({clock for clock, _ in checks})
    data_slews = sorted({data for _, data in checks})
    if len(checks) != len(clock_slews) * len(data_slews) or len(clock_slews) < 2 or len(data_slews) < 2:
        fail(f"{arguments.points}: the points do not fill a grid of at least two clock and two data transitions")
    if set(points) != {(clock, data_slews[0]) for clock in clock_slews}:
        fail(f"{arguments.points}: no model for each clock transition at the first data transition")
    base = points[(clock_slews[0], data_slews[0])]
    cells = {}
    for key, library in points.items():
        if len(library.groups("cell")) != 1:
            fail(f"model at {key} has not exactly one cell")
        cells[key] = {pin.args[0]: timings(pin) for pin in pins(library.groups("cell")[0])}
    reference = cells[(clock_slews[0], data_slews[0])]
    for key, cell in cells.items():
        if {name: set(found) for name, found in cell.items()} != {name: set(found) for name, found in reference.items()}:
            fail(f"the model at clock {key[0]} and data {key[1]} ns has other pins or arcs than the first")

    # TEMPLATES
    templates = []
    base_cell = base.groups("cell")[0]
    for pin in pins(base_cell):
        name = pin.args[0].strip('"')
        for timing_key_, timing in timings(pin).items():
            related, kind = timing_key_[0], timing_key_[1] or ""
            from_clock = related is not None and related.strip('"') in clocks
            for table in timing.groups():
                if table.kind not in TABLES:
                    continue
                grid = {point: [group for group in cells[point][pin.args[0]][timing_key_].groups() if group.kind == table.kind]
                        for point in points}
                if any(len(groups) != 1 for groups in grid.values()):
                    fail(f"{name}: arc {kind} from {related} has not one {table.kind} table in every model")
                values = {point: numbers(groups[0], arguments.points) for point, groups in grid.items()}
                loads = index_of(table, "index_1")
                if kind.endswith("clock_tree_path"):
                    # The partition's clock latency, which the top's tree builder reads.
                    if any(len(rows) != 1 or len(rows[0]) != 1 for rows in values.values()):
                        fail(f"{name}: {kind} {table.kind} is no single value in every model")
                    template = ("clock_tree", "input_net_transition", None, clock_slews, None)
                    rows = [[values[(clock, data_slews[0])][0][0] for clock in clock_slews]]
                elif kind.startswith(CHECKS):
                    if any(len(rows) != 1 or len(rows[0]) != 1 for rows in values.values()):
                        fail(f"{name}: {kind} {table.kind} is no single value in every model")
                    side = "hold" if kind.startswith(("hold_", "removal_")) else "setup"
                    edge = "rise" if table.kind.startswith("rise") else "fall"
                    wanted = (name, side, edge)
                    clocked = wanted + (related.strip('"'),) if related is not None else None
                    if clocked is not None and all(clocked in found for found in checks.values()):
                        wanted = clocked
                    if not kind.startswith(("setup_", "hold_", "recovery_", "removal_")) or \
                            any(wanted not in found for found in checks.values()):
                        fail(f"{name}: no {side} check for a {edge} at every point, for its {kind} arc")
                    template = ("constraint", "related_pin_transition", "constrained_pin_transition", clock_slews, data_slews)
                    rows = [[checks[(clock, data)][wanted] for data in data_slews] for clock in clock_slews]
                else:
                    if loads is None or any(len(rows) != 1 or len(rows[0]) != len(loads) for rows in values.values()):
                        fail(f"{name}: {kind or 'combinational'} {table.kind} from {related} is no load table in every model")
                    if from_clock and arguments.earliest and table.kind.startswith("cell_"):
                        wanted = (name, "spread", table.kind[5:])
                        if any(wanted not in found for found in checks.values()):
                            fail(f"{name}: no {wanted[2]} spread at every point, for its {table.kind} arc")
                        values = {point: [[value + checks[point][wanted] for value in rows[0]]] for point, rows in values.items()}
                    if not from_clock:
                        fail(f"{name}: a combinational arc from {related}, which the models at one data transition do not cover")
                    slews, rows = clock_slews, [values[(clock, data_slews[0])][0] for clock in clock_slews]
                    template = ("delay", "input_net_transition", "total_output_net_capacitance", slews, loads)
                if template not in templates:
                    templates.append(template)
                template_name = f"{template[0]}_{templates.index(template) + 1}"
                table.args = [template_name]
                table.items = [("index_1", [text_list(template[3])], "complex")]
                if template[4] is not None:
                    table.items.append(("index_2", [text_list(template[4])], "complex"))
                table.items.append(("values", [text_list(row) for row in rows], "complex"))

        # CLOCK PIN LOAD
        if arguments.clock_load is not None and name == arguments.clock_load[0]:
            load, lumped = clock_pin_load(pin, arguments.clock_load, arguments.points)
            at = next(i for i, item in enumerate(pin.items) if isinstance(item, tuple) and item[0] == "capacitance")
            pin.items[at] = ("capacitance", f"{load:.4f}", "simple")
            print(f"liberty_tables: {name} capacitance {load * 1e3:.1f} fF in place of the lumped {lumped * 1e3:.1f} fF, "
                  f"for {float(arguments.clock_load[1]):.4f} ns behind {arguments.clock_load[3]}")

        # SLEW LIMIT
        if arguments.max_transition is not None and pin.attribute("direction") == "input" and name not in clocks:
            at = next(i for i, item in enumerate(pin.items) if isinstance(item, tuple) and item[0] == "direction")
            pin.items.insert(at + 1, ("max_transition", f"{arguments.max_transition:.3f}", "simple"))

    at = next(i for i, item in enumerate(base.items) if isinstance(item, Group))
    for number, (kind, first, second, index_1, index_2) in enumerate(templates, 1):
        group = Group("lu_table_template", [f"{kind}_{number}"])
        group.items = [("variable_1", first, "simple"), ("index_1", [text_list(index_1)], "complex")]
        if second is not None:
            group.items[1:1] = [("variable_2", second, "simple")]
            group.items.append(("index_2", [text_list(index_2)], "complex"))
        base.items.insert(at, group)
        at += 1
    base.items = [item for item in base.items if not (isinstance(item, Group) and item.kind == "lu_table_template"
                                                      and item.args[0] == "template_1")]
    lines = []
    write(base, lines, 0)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty_tables: {arguments.out} from {len(points)} models, {len(clock_slews)} clock by {len(data_slews)} data transitions, "
          f"{len(templates)} templates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
