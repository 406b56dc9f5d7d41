#!/usr/bin/env python3

import argparse
import re
import sys

CONSTRAINT_TYPES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_")
TABLE_NAMES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint")


class Group:
    def __init__(self, header, indent):
        self.header = header
        self.indent = indent
        self.items = []

    def statements(self):
        return [item for item in self.items if isinstance(item, str)]

    def groups(self):
        return [item for item in self.items if isinstance(item, Group)]

    def attribute(self, name):
        for line in self.statements():
            match = re.match(r"\s*%s\s*:\s*\"?([^\";]*)\"?\s*;?\s*$" % re.escape(name), line)
            if match:
                return match.group(1).strip()
        return None


def parse(path):
    root = Group("", "")
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            stripped = line.strip()
            if stripped.endswith("{"):
                group = Group(stripped, line[:len(line) - len(line.lstrip())])
                stack[-1].items.append(group)
                stack.append(group)
            elif stripped == "}":
                if len(stack) == 1:
                    sys.exit(f"ERROR: {path}:{number}: unbalanced brace")
                stack.pop()
            else:
                stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"ERROR: {path}: {len(stack) - 1} groups left open")
    return root


def numbers(line):
    match = re.search(r"\(\s*\"([^\"]*)\"\s*\)", line)
    if not match:
        sys.exit(f"ERROR: no numbers in '{line.strip()}'")
    return [float(value) for value in match.group(1).split(",")]


def table(group):
    """Index and values of a one-dimensional or scalar table."""
    index = None
    values = None
    for line in group.statements():
        if line.strip().startswith("index_1"):
            index = numbers(line)
        elif line.strip().startswith("values"):
            values = numbers(line)
        elif line.strip():
            sys.exit(f"ERROR: unexpected line '{line.strip()}' in {group.header}")
    if values is None:
        sys.exit(f"ERROR: no values in {group.header}")
    return index, values


def same(rows, what, tolerance):
    for row in rows[1:]:
        if len(row) != len(rows[0]) or any(abs(a - b) > tolerance for a, b in zip(row, rows[0])):
            sys.exit(f"ERROR: {what} differs between points where it must not: {rows[0]} and {row}")
    return rows[0]


def text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def values_lines(indent, rows):
    if len(rows) == 1:
        return [f"{indent}  values(\"{text(rows[0])}\");"]
    lines = [f"{indent}  values(\"{text(rows[0])}\", \\"]
    lines += [f"{indent}         \"{text(row)}\", \\" for row in rows[1:-1]]
    lines.append(f"{indent}         \"{text(rows[-1])}\");")
    return lines


def read_constraints(path):
    """Setup and hold values measured in the model's session, by pin, clock pin, check and data edge."""
    values = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"ERROR: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
                sys.exit(f"ERROR: {path}:{number}: unparsed line '{line.strip()}'")
            try:
                values[tuple(fields[:4])] = None if fields[4] == "bounded" else float(fields[4])
            except ValueError:
                sys.exit(f"ERROR: {path}:{number}: unparsed line '{line.strip()}'")
    if not values:
        sys.exit(f"ERROR: {path} holds no constraint")
    return values


def read_arrivals(path):
    """Output arrivals and edges by pin, clock pin, side and edge, then by load."""
    values = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"ERROR: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7 or fields[2] not in ("max", "min") or fields[3] not in ("rise", "fall"):
                    raise ValueError
                values.setdefault(tuple(fields[:4]), {})[float(fields[4])] = (float(fields[5]), float(fields[6]))
            except ValueError:
                sys.exit(f"ERROR: {path}:{number}: unparsed line '{line.strip()}'")
    if not values:
        sys.exit(f"ERROR: {path} holds no arrival")
    return values


def resample(index, values, points):
    """Linear interpolation of a table over load, extended by its end segments."""
    result = []
    for point in points:
        i = 0
        while i < len(index) - 2 and point > index[i + 1]:
            i += 1
        x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
        result.append(y0 + (y1 - y0) * (point - x0) / (x1 - x0))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--point", action="append", required=True, metavar="CLOCK:DATA:FILE",
                        help="a model written with the clock ports at CLOCK ps and the data inputs at DATA ps")
    parser.add_argument("--outputs", action="append", default=[], metavar="CLOCK:FILE",
                        help="latest and earliest output arrivals measured with the clock ports at CLOCK ps")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True, help="the late view")
    parser.add_argument("--early-out", help="the early view, which differs in its output arcs")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--data-limit", type=float, required=True, help="max_transition of the data inputs, ps")
    parser.add_argument("--output-cap-limit", type=float,
                        help="load, fF, that the parent may add to an output's own capacitance")
    parser.add_argument("--clock-flat-to", type=float,
                        help="ramp, ps, to which the clock tables hold their last characterised values")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="ps by which an arc may vary along an edge that does not drive it")
    args = parser.parse_args()

    points = {}
    measured = {}
    for item in args.point:
        clock, data, path = item.split(":", 2)
        points[(float(clock), float(data))] = parse(path)
        measured[(float(clock), float(data))] = read_constraints(path[:-len(".lib")] + ".tsv")
    arrivals = {}
    for item in args.outputs:
        clock, path = item.split(":", 1)
        arrivals[float(clock)] = read_arrivals(path)
    clock_slews = sorted({clock for clock, _ in points})
    if arrivals and sorted(arrivals) != clock_slews:
        sys.exit(f"ERROR: output arrivals at clock edges {sorted(arrivals)}, models at {clock_slews}")
    data_slews = sorted({data for _, data in points})
    for clock in clock_slews:
        for data in data_slews:
            if (clock, data) not in points:
                sys.exit(f"ERROR: no model at clock {clock} ps and data {data} ps")
    if len(clock_slews) < 2 or len(data_slews) < 2:
        sys.exit("ERROR: at least two clock edges and two data edges are needed")
    grid = [[points[(clock, data)] for data in data_slews] for clock in clock_slews]
    base = grid[0][0]
    characterised = list(clock_slews)

    # Before the parent's tree is built its clock nets are unbuffered, and a
    # clock pin can see a ramp of several ns. Timed there on tables that end
    # at the last characterised ramp, the arcs are extrapolated into values
    # far from any real edge, so the tables hold their last values out to
    # --clock-flat-to. The max_transition of the clock pins stays at the last
    # characterised ramp.
    if args.clock_flat_to is not None:
        last = clock_slews[-1]
        if args.clock_flat_to <= last:
            sys.exit(f"ERROR: --clock-flat-to {args.clock_flat_to:g} ps is not past the last clock edge, {last:g} ps")
        grid.append(grid[-1])
        for data in data_slews:
            measured[(args.clock_flat_to, data)] = measured[(last, data)]
        if arrivals:
            arrivals[args.clock_flat_to] = arrivals[last]
        clock_slews.append(args.clock_flat_to)

    templates = {}
    counts = {"constraint": 0, "clock": 0, "data": 0, "tree": 0, "output": 0}

    def template_name(kind, loads):
        key = (kind, tuple(loads) if loads else None)
        if key not in templates:
            templates[key] = f"view_{kind}_{len(templates) + 1}"
        return templates[key]

    used = set()

    def merge_table(copies, indent, clock_arc, constraint, context):
        """copies[clock][data] are the same table group in every model."""
        header = copies[0][0].header
        name = header.split("(")[0]
        tables = [[table(group) for group in row] for row in copies]
        loads = tables[0][0][0]
        for row in tables:
            for index, _ in row:
                if index != loads:
                    sys.exit(f"ERROR: {header} has other load points in another model")
        lines = []
        if constraint:
            counts["constraint"] += 1
            for row in tables:
                for index, values in row:
                    if index is not None or len(values) != 1:
                        sys.exit(f"ERROR: {header} is not a scalar constraint")
            check = context["type"].split("_")[0]
            if check not in ("setup", "hold"):
                sys.exit(f"ERROR: {context['type']} of pin {context['pin']} has no measured value")
            key = (context["pin"], context["related"], check, name.split("_")[0])
            rows = []
            for clock in clock_slews:
                row = []
                for data in data_slews:
                    if key not in measured[(clock, data)]:
                        sys.exit(f"ERROR: no measured {check} of {key[0]} ({key[3]}) at clock {clock:g} ps, data {data:g} ps")
                    row.append(measured[(clock, data)][key])
                    used.add(key)
                rows.append(row)
            lines.append(f"{indent}{name}({template_name('constraint', None)}) {{")
            lines.append(f"{indent}  index_1(\"{text(clock_slews)}\");")
            lines.append(f"{indent}  index_2(\"{text(data_slews)}\");")
            lines += values_lines(indent, rows)
        elif clock_arc:
            # Clock arcs follow the clock edge alone.
            rows = [same([values for _, values in row], header, args.tolerance) for row in tables]
            kind = "clock_tree" if loads is None else "clock"
            counts["tree" if loads is None else "clock"] += 1
            lines.append(f"{indent}{name}({template_name(kind, loads)}) {{")
            lines.append(f"{indent}  index_1(\"{text(clock_slews)}\");")
            if loads is None:
                lines += values_lines(indent, [[row[0] for row in rows]])
            else:
                lines.append(f"{indent}  index_2(\"{text(loads)}\");")
                lines += values_lines(indent, rows)
        else:
            # Data arcs follow the data edge alone.
            columns = [same([tables[c][d][1] for c in range(len(clock_slews))], header, args.tolerance)
                       for d in range(len(data_slews))]
            counts["data"] += 1
            lines.append(f"{indent}{name}({template_name('data', loads)}) {{")
            lines.append(f"{indent}  index_1(\"{text(data_slews)}\");")
            if loads is None:
                lines += values_lines(indent, [[column[0] for column in columns]])
            else:
                lines.append(f"{indent}  index_2(\"{text(loads)}\");")
                lines += values_lines(indent, columns)
        lines.append(f"{indent}}}")
        return lines

    dropped = []
    unmeasured = []

    def bounded(pin, group):
        """A constraint arc of a port that only set_max_delay times, in every model."""
        check = (group.attribute("timing_type") or "").split("_")[0]
        if check not in ("setup", "hold"):
            return False
        keys = [(pin, group.attribute("related_pin"), check, edge) for edge in ("rise", "fall")]
        found = [values[key] for values in measured.values() for key in keys if key in values]
        if found and all(value is None for value in found):
            for key in keys:
                used.add(key)
            dropped.append(f"{pin} {check}")
            return True
        if not found:
            unmeasured.append(f"{pin} {check} to {group.attribute('related_pin')}")
            return True
        if any(value is None for value in found):
            sys.exit(f"ERROR: {pin} {check} is bounded by set_max_delay at some points and not at others")
        return False

    def output_arc(pin, group):
        return (group.attribute("timing_type") in ("rising_edge", "falling_edge")
                and group.attribute("related_pin") in args.clock_ports)

    def output_arcs(pin, copies):
        """Tables over load of the latest or earliest arrival and edge measured at each
        clock edge and load, continued past the last measured load by the model's
        table, shifted to meet the last measured value."""
        group = copies[0][0]
        related = group.attribute("related_pin")
        lines = []
        side = current_side
        counts["output"] += 1
        lines.append(f"{group.indent}timing() {{")
        lines += [line for line in group.statements() if line.strip()]
        for position, item in enumerate(group.items):
            if not isinstance(item, Group):
                continue
            kind = item.header.split("(")[0]
            tables = [[table(other.items[position]) for other in row] for row in copies]
            loads = tables[0][0][0]
            if loads is None:
                sys.exit(f"ERROR: {kind} of {pin} has no load index")
            rows = [same([values for _, values in row], f"{kind} of {pin}", args.tolerance) for row in tables]
            if kind not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                sys.exit(f"ERROR: unexpected {kind} in the {pin} arc")
            delay = kind.startswith("cell")
            key = (pin, related, side, kind.split("_")[1] if delay else kind.split("_")[0])
            index = None
            measured_rows = []
            for clock, row in zip(clock_slews, rows):
                measured_row = arrivals[clock].get(key)
                if not measured_row or len(measured_row) < 2:
                    sys.exit(f"ERROR: fewer than two loads of the {side} {key[3]} arrival of {pin} at clock {clock:g} ps")
                measured_loads = sorted(measured_row)
                if index is None:
                    index = measured_loads + [load for load in loads if load > measured_loads[-1]]
                elif index[:len(measured_loads)] != measured_loads:
                    sys.exit(f"ERROR: {pin} was measured at other loads at clock {clock:g} ps")
                values = [measured_row[load][0 if delay else 1] for load in measured_loads]
                offset = values[-1] - resample(loads, row, [measured_loads[-1]])[0]
                values += [value + offset for load, value in zip(loads, row) if load > measured_loads[-1]]
                measured_rows.append(values if delay else [max(value, 1.0) for value in values])
                used_arrivals.add(key)
            indent = item.indent
            lines.append(f"{indent}{kind}({template_name('clock', index)}) {{")
            lines.append(f"{indent}  index_1(\"{text(clock_slews)}\");")
            lines.append(f"{indent}  index_2(\"{text(index)}\");")
            lines += values_lines(indent, measured_rows)
            lines.append(f"{indent}}}")
        lines.append(f"{group.indent}}}")
        return lines

    used_arrivals = set()

    def walk(copies, pin):
        group = copies[0][0]
        lines = [f"{group.indent}{group.header}"] if group.header else []
        match = re.match(r"pin\(\"([^\"]+)\"\)", group.header)
        if match:
            pin = match.group(1)
        timing_type = group.attribute("timing_type") or ""
        related = group.attribute("related_pin")
        constraint = timing_type.startswith(CONSTRAINT_TYPES)
        # A clock tree path sits on the clock pin and names no related pin.
        clock_arc = (related or pin) in args.clock_ports
        shapes = [[[item.header if isinstance(item, Group) else None for item in other.items] for other in row]
                  for row in copies]
        for row in shapes:
            for shape in row:
                if shape != shapes[0][0]:
                    sys.exit(f"ERROR: {group.header or 'library'} of pin {pin} differs in shape between models")
        direction = group.attribute("direction")
        for position, item in enumerate(group.items):
            if isinstance(item, str):
                if item.strip().startswith(("max_transition", "max_capacitance")):
                    continue
                # The tables are over the load outside the pin, and the parent
                # would add the pin's own capacitance (its wire inside) to it.
                if direction == "output" and arrivals and item.strip().startswith("capacitance"):
                    item = item[:len(item) - len(item.lstrip())] + "capacitance : 0;"
                if re.match(r"\s*library\s*\(", item):
                    item = f"library ({args.library}) {{"
                lines.append(item)
                if direction == "output" and item.strip().startswith("direction") and args.output_cap_limit:
                    indent = item[:len(item) - len(item.lstrip())]
                    lines.append(f"{indent}max_capacitance : {args.output_cap_limit:g};")
                if direction == "input" and item.strip().startswith("direction"):
                    limit = max(characterised) if pin in args.clock_ports else args.data_limit
                    indent = item[:len(item) - len(item.lstrip())]
                    lines.append(f"{indent}max_transition : {limit:g};")
                continue
            if item.header.startswith("lu_table_template"):
                continue
            if item.header.startswith("timing()") and bounded(pin, item):
                continue
            if item.header.startswith("timing()") and arrivals and output_arc(pin, item):
                lines.extend(output_arcs(pin, [[other.items[position] for other in row] for row in copies]))
                continue
            children = [[other.items[position] for other in row] for row in copies]
            if timing_type and item.header.split("(")[0] in TABLE_NAMES:
                context = {"pin": pin, "related": related, "type": timing_type}
                lines.extend(merge_table(children, item.indent, clock_arc, constraint, context))
            else:
                lines.extend(walk(children, pin))
        if group.header:
            lines.append(f"{group.indent}}}")
        return lines

    current_side = "max"
    body = walk(grid, None)
    summary = dict(counts)
    dropped_late = list(dropped)
    unmeasured_late = list(unmeasured)
    early = None
    if args.early_out:
        if not arrivals:
            sys.exit("ERROR: an early view needs measured output arrivals")
        current_side = "min"
        early = walk(grid, None)
        early[0] = f"library ({args.library}_early) {{"
    if not body or not re.match(r"library\s*\(", body[0].strip()):
        sys.exit("ERROR: the models do not start with a library group")
    body[0] = f"library ({args.library}) {{"

    # TEMPLATES
    definitions = []
    for (kind, loads), name in templates.items():
        definitions.append(f"  lu_table_template({name}) {{")
        if kind == "constraint":
            definitions += ["    variable_1 : related_pin_transition;",
                            "    variable_2 : constrained_pin_transition;",
                            f"    index_1(\"{text(clock_slews)}\");",
                            f"    index_2(\"{text(data_slews)}\");"]
        else:
            slews = clock_slews if kind.startswith("clock") else data_slews
            definitions += ["    variable_1 : input_net_transition;", f"    index_1(\"{text(slews)}\");"]
            if loads:
                definitions += ["    variable_2 : total_output_net_capacitance;", f"    index_2(\"{text(loads)}\");"]
        definitions.append("  }")
    for view in (body, early):
        if view is None:
            continue
        position = next(i for i, line in enumerate(view) if line.strip().startswith("lu_table_template")
                        or line.strip().startswith("type (") or line.strip().startswith("cell ("))
        view[position:position] = definitions

    # Every measured arrival and constraint must have landed in an arc of the models.
    if arrivals:
        missing = set().union(*(set(values) for values in arrivals.values())) - used_arrivals
        if missing:
            sys.exit(f"ERROR: {len(missing)} measured output arrivals match no arc of the models, "
                     f"first {sorted(missing)[:3]}")
    left = set().union(*({key for key, value in values.items() if value is not None}
                         for values in measured.values())) - used
    if left:
        sys.exit(f"ERROR: {len(left)} measured constraints match no arc of the models, first {sorted(left)[:3]}")

    for path, view, side in ((args.out, body, "latest"), (args.early_out, early, "earliest")):
        if view is None:
            continue
        with open(path, "w") as stream:
            stream.write("/* Written by flow/common/merge_views.py from write_timing_model models at clock edges of "
                         + ", ".join(f"{clock:g}" for clock in characterised) + " ps"
                         + (f" (clock tables held flat to {args.clock_flat_to:g} ps)" if args.clock_flat_to else "")
                         + " and data edges of "
                         + ", ".join(f"{data:g}" for data in data_slews) + " ps, with setup, hold and the "
                         + f"{side} output arrivals and edges measured by flow/common/characterise.tcl */\n")
            stream.write("\n".join(view) + "\n")
    if unmeasured_late:
        print(f"views: {args.out}: arcs left out that the session finds no path for: {', '.join(unmeasured_late)}")
    if dropped:
        print(f"views: {args.out}: arcs left out of ports that set_max_delay alone bounds: {', '.join(dropped_late)}")
    print(f"views: {args.out}: {summary['constraint']} constraint tables, {summary['clock']} clock arc tables, "
          f"{summary['tree']} clock tree tables, {summary['output']} output arcs, {summary['data']} data arc tables over "
          f"{len(clock_slews)} clock and {len(data_slews)} data edges")


if __name__ == "__main__":
    main()
