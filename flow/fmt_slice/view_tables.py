#!/usr/bin/env python3
"""Put the measured boundary arcs into the slice's timing view.

Usage: view_tables.py MODEL.lib ARCS OUT.lib

MODEL.lib is written by write_timing_model. ARCS is written by write_view_arcs in
view_arcs.tcl. Each setup and hold constraint becomes a table over the slew at clk
and at the pin, and each clock-to-output delay and output slew a table over the slew at
clk and the load, written twice: once with the late delays and once with the early ones.
Every arc of the model must be measured at every point, and every measured arc must be
in the model. Each output pin's capacitance becomes zero, because the measured tables
already hold the slice's own wire behind the pin, and the top adds a driver pin's
capacitance to the load that it looks the table up with. Each measured input's
capacitance becomes a range, the least and the most of its wire and pins, for the early
and the late analysis, and each input gets the slew limit that keeps every pin on its
net inside the pin's own limit.
"""
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
          "rise_transition": "rise", "fall_transition": "fall"}
SLEWS = {"delay": "slew", "early": "early_slew"}


def read_arcs(path):
    arcs = {}
    with open(path) as arcs_file:
        for number, line in enumerate(arcs_file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"view_tables: unparsed line {number} of {path}: {line.strip()}")
            pin, kind, edge, clock_slew, second, value = fields
            arcs.setdefault((pin, kind, edge), {})[(float(clock_slew), float(second))] = float(value)
    return arcs


def axes(arcs, kind):
    points = set()
    for (_, arc_kind, _), values in arcs.items():
        if arc_kind == kind:
            points |= set(values)
    return sorted({p[0] for p in points}), sorted({p[1] for p in points})


def index(values):
    return '"' + ", ".join(f"{v:.3f}" for v in values) + '"'


def table(indent, group, template, first, second, values):
    rows = ", \\\n".join(f'{indent}    "' + ", ".join(f"{values[(a, b)]:.3f}" for b in second) + '"' for a in first)
    return (f"{indent}{group}({template}) {{\n"
            f"{indent}  index_1({index(first)});\n"
            f"{indent}  index_2({index(second)});\n"
            f"{indent}  values( \\\n{rows});\n"
            f"{indent}}}\n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    model_path, arcs_path, out_path = sys.argv[1:]
    arcs = read_arcs(arcs_path)
    check_clock, check_data = axes(arcs, "setup")
    hold_clock, hold_data = axes(arcs, "hold")
    delay_clock, delay_load = axes(arcs, "delay")
    output_axes = [axes(arcs, kind) for kind in ("early", "slew", "early_slew")]
    if not check_clock or (check_clock, check_data) != (hold_clock, hold_data) or not delay_clock \
            or any(grid != (delay_clock, delay_load) for grid in output_axes):
        sys.exit("view_tables: the measured arcs do not share one grid")

    with open(model_path) as model:
        lines = model.readlines()

    out = []
    used = set()
    pin = None
    output_pin = False
    zeroed = 0
    templates_added = False
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            output_pin = False
        if re.match(r"\s*direction\s*:\s*output\s*;", line):
            output_pin = True
        match = re.match(r"(\s*)capacitance\s*:\s*[0-9.eE+-]+\s*;", line)
        if match and output_pin:
            out.append(f"{match.group(1)}capacitance : 0;\n")
            zeroed += 1
            i += 1
            continue
        if match and (pin, "capacitance", "least") in arcs:
            indent = match.group(1)
            least = arcs[(pin, "capacitance", "least")][(0.0, 0.0)]
            most = arcs[(pin, "capacitance", "most")][(0.0, 0.0)]
            out.append(f"{indent}capacitance : {most:.4f};\n")
            for edge in ("rise", "fall"):
                out.append(f"{indent}{edge}_capacitance : {most:.4f};\n"
                           f"{indent}{edge}_capacitance_range ({least:.4f}, {most:.4f});\n")
            used.add((pin, "capacitance", "least"))
            used.add((pin, "capacitance", "most"))
            limit = (pin, "max_transition", "limit")
            if limit in arcs:
                out.append(f"{indent}max_transition : {arcs[limit][(0.0, 0.0)]:.1f};\n")
                used.add(limit)
            i += 1
            continue
        if not templates_added and re.match(r"\s*type \(", line):
            out.append(
                "  lu_table_template(view_check) {\n"
                "    variable_1 : related_pin_transition;\n"
                "    variable_2 : constrained_pin_transition;\n"
                f"    index_1({index(check_clock)});\n"
                f"    index_2({index(check_data)});\n"
                "  }\n"
                "  lu_table_template(view_delay) {\n"
                "    variable_1 : input_net_transition;\n"
                "    variable_2 : total_output_net_capacitance;\n"
                f"    index_1({index(delay_clock)});\n"
                f"    index_2({index(delay_load)});\n"
                "  }\n")
            templates_added = True
        if not re.match(r"\s*timing\(\)\s*\{", line):
            out.append(line)
            i += 1
            continue

        # take the whole timing group
        group = []
        depth = 0
        while True:
            group.append(lines[i])
            depth += lines[i].count("{") - lines[i].count("}")
            i += 1
            if depth == 0:
                break
        kind = None
        for text in group:
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", text)
            if match:
                kind = KINDS.get(match.group(1))
        if kind is None:
            out.extend(group)
            continue

        # An output's delay arc is written twice, late and early
        variants = ["delay", "early"] if kind == "delay" else [kind]
        for variant in variants:
            j = 0
            while j < len(group):
                text = group[j]
                match = re.match(r"(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)"
                                 r"\((\w+)\)\s*\{", text)
                if not match:
                    out.append(text)
                    j += 1
                    continue
                indent, name, _ = match.groups()
                measured = SLEWS[variant] if kind == "delay" and name.endswith("_transition") else variant
                key = (pin, measured, TABLES[name])
                if key not in arcs:
                    sys.exit(f"view_tables: {pin} has a {measured} {TABLES[name]} arc in the model that was not measured")
                if kind == "delay":
                    first, second, template = delay_clock, delay_load, "view_delay"
                else:
                    first, second, template = check_clock, check_data, "view_check"
                missing = [(a, b) for a in first for b in second if (a, b) not in arcs[key]]
                if missing:
                    sys.exit(f"view_tables: {pin} {measured} {TABLES[name]} lacks {len(missing)} points, first {missing[0]}")
                out.append(table(indent, name, template, first, second, arcs[key]))
                used.add(key)
                # skip the model's own table
                depth = text.count("{") - text.count("}")
                j += 1
                while depth > 0:
                    depth += group[j].count("{") - group[j].count("}")
                    j += 1

    unused = sorted(set(arcs) - used)
    if unused:
        sys.exit(f"view_tables: {len(unused)} measured arcs are not in the model, first {unused[0]}")
    if not templates_added:
        sys.exit("view_tables: the model has no type group to place the templates before")
    with open(out_path, "w") as out_file:
        out_file.writelines(out)
    print(f"view_tables: {len(used)} arcs of {model_path} replaced by measured tables in {out_path}, "
          f"{zeroed} output pins' capacitance set to zero")


if __name__ == "__main__":
    main()
