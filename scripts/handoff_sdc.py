#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

SECTIONS = [
    ("CLOCKS", {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense"}),
    ("MODE", {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing"}),
    ("VARIATION", {"set_timing_derate"}),
    ("BOUNDARY", {"set_load", "set_driving_cell", "set_input_transition"}),
    ("PORT DELAYS", {"set_input_delay", "set_output_delay"}),
    ("EXCEPTIONS", {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}),
    ("DESIGN RULES", {"set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_pulse_width"}),
]
PORT_COMMANDS = {"set_input_delay", "set_output_delay", "set_load", "set_driving_cell"}
VALUE_FIRST = {"set_max_delay", "set_min_delay", "set_multicycle_path"}
OBJECT = re.compile(r"\[get_(ports|pins|cells|nets|clocks|lib_cells) \{([^{}]*)\}\]$")
NUMBER = re.compile(r"-?\d+\.\d+$")
INLINE_NAMES = 8


# TCL READING
# Commands end at a newline outside braces and brackets. A backslash before
# the newline continues the command.
def commands(text):
    found = []
    current = []
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text) and text[index + 1] == "\n":
            current.append(" ")
            index += 2
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char == "\n" and depth == 0:
            line = "".join(current).strip()
            if line and not line.startswith("#"):
                found.append(line)
            current = []
        else:
            current.append(char)
        index += 1
    line = "".join(current).strip()
    if depth != 0:
        raise ValueError("unbalanced braces or brackets at the end of the file")
    if line and not line.startswith("#"):
        found.append(line)
    return found


def words(command):
    result = []
    current = ""
    depth = 0
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if current:
        result.append(current)
    return result


# OBJECTS
# An object word is one query or a list of queries. It is read as
# (kind, names) pairs.
def objects(word):
    match = OBJECT.match(word)
    if match:
        return [(match.group(1), match.group(2).split())]
    if word.startswith("[list ") and word.endswith("]"):
        pairs = []
        for item in words(word[len("[list "):-1]):
            inner = objects(item)
            if inner is None:
                return None
            pairs.extend(inner)
        return pairs
    return None


class Design:
    def __init__(self, ports, registers):
        names = [name for name, _ in ports]
        self.names = set(names)
        # Lists that equal one of these sets exactly are written as the query.
        self.queries = {
            ("ports", frozenset(name for name, direction in ports if direction == "input")): "[all_inputs]",
            ("ports", frozenset(name for name, direction in ports if direction == "output")): "[all_outputs]",
            ("cells", frozenset(registers)): "[all_registers]",
        }
        self.buses = {}
        for name in names:
            match = re.match(r"(.+)\[(\d+)\]$", name)
            if match:
                self.buses.setdefault(match.group(1), set()).add(name)

    # Whole buses become NAME[*], where that pattern matches the bus alone.
    def compress(self, names):
        listed = set(names)
        result = []
        for name in names:
            match = re.match(r"(.+)\[(\d+)\]$", name)
            if match and match.group(1) in self.buses:
                base = match.group(1)
                bits = self.buses[base]
                others = {port for port in self.names if port.startswith(base + "[")} - bits
                if bits <= listed and not others:
                    if f"{base}[*]" not in result:
                        result.append(f"{base}[*]")
                    continue
            result.append(name)
        return result


def render_objects(pairs, design):
    grouped = {}
    for kind, names in pairs:
        grouped.setdefault(kind, [])
        for name in names:
            if name not in grouped[kind]:
                grouped[kind].append(name)
    queries = []
    for kind, names in grouped.items():
        query = design.queries.get((kind, frozenset(names)))
        if query:
            queries.append(query)
            continue
        if kind == "ports":
            names = design.compress(names)
        if kind == "ports" or len(names) <= INLINE_NAMES:
            queries.append(f"[get_{kind} {{{' '.join(names)}}}]")
        else:
            body = "\n".join("  " + name for name in names)
            queries.append(f"[get_{kind} {{\n{body}\n}}]")
    if len(queries) == 1:
        return queries[0]
    return "[list " + " ".join(queries) + "]"


# TIDYING
def plain_number(word):
    if NUMBER.match(word):
        word = word.rstrip("0").rstrip(".")
        return "0" if word in ("", "-0") else word
    return word


def tidy_words(parts):
    name = parts[0]
    parts = [plain_number(part) for part in parts]
    if name == "set_driving_cell":
        kept = []
        index = 0
        while index < len(parts):
            if parts[index] in ("-input_transition_rise", "-input_transition_fall") and parts[index + 1] == "0":
                index += 2
                continue
            kept.append(parts[index])
            index += 1
        parts = kept
    if name == "set_timing_derate" and not {"-cell_delay", "-net_delay", "-cell_check"} & set(parts):
        parts = [name, "-cell_delay", "-net_delay"] + parts[1:]
    if name in VALUE_FIRST and re.match(r"-?\d+(\.\d+)?$", parts[-1]):
        parts = [name, parts[-1]] + parts[1:-1]
    return parts


def clock_of(parts):
    clock = None
    for index, part in enumerate(parts):
        if part == "-clock":
            clock = parts[index + 1]
    return (clock, "-clock_fall" in parts)


def tidy(raw, design, source, layout, parasitics, corner, units):
    parsed = [words(command) for command in commands(raw)]
    top = None
    sections = {title: [] for title, _ in SECTIONS}

    # Delays without -add_delay where every port has one clock edge
    clocks = {}
    for parts in parsed:
        if parts[0] in ("set_input_delay", "set_output_delay"):
            for _, names in objects(parts[-1]) or []:
                for port in names:
                    clocks.setdefault((parts[0], port), set()).add(clock_of(parts))
    single = {command: all(len(edges) == 1 for (kind, _), edges in clocks.items() if kind == command)
              for command in ("set_input_delay", "set_output_delay")}

    # Port commands that differ only in their port are joined
    joined = {}
    order = []
    for parts in parsed:
        name = parts[0]
        if name == "current_design":
            top = parts[1]
            continue
        section = next((title for title, names in SECTIONS if name in names), None)
        if section is None:
            raise ValueError(f"no section for {name}: {' '.join(parts)[:120]}")
        parts = tidy_words(parts)
        if name in single and single[name]:
            parts = [part for part in parts if part != "-add_delay"]
        pairs = objects(parts[-1]) if name in PORT_COMMANDS else None
        if pairs and all(kind == "ports" for kind, _ in pairs):
            key = (section, " ".join(parts[:-1]))
            if key not in joined:
                joined[key] = []
                order.append(key)
            joined[key].extend(port for _, names in pairs for port in names)
            continue
        key = (section, None, len(order))
        joined[key] = parts
        order.append(key)

    for key in order:
        section = key[0]
        if key[1] is not None:
            line = key[1] + " " + render_objects([("ports", joined[key])], design)
        else:
            rendered = []
            for part in joined[key]:
                pairs = objects(part)
                rendered.append(render_objects(pairs, design) if pairs else part)
            line = " ".join(rendered)
        sections[section].append(line)

    if top is None:
        raise ValueError("no current_design in the written constraints")
    header = (f"Generated by make views (flow/views_sdc.tcl, scripts/handoff_sdc.py) from {source} on {layout} "
              f"with {parasitics} at {corner}. Do not edit. Port budgets count from the clock arrival at the "
              "-reference_pin register, the one nearest the mean arrival of its clock at this corner. The reasons "
              "for the exceptions are given in the Mortirolo-MCP timing constraints.")
    lines = ["# " + line for line in textwrap.wrap(header, 78)] + [
        f"current_design {top}",
        f"set_units -time {units['time']} -capacitance {units['capacitance']}",
    ]
    for title, _ in SECTIONS:
        if sections[title]:
            lines += ["", f"# {title}"] + sections[title]
    text = "\n".join(lines) + "\n"
    if re.search(r"(^|[\s{])/(opt|usr|work|var|tmp|home|root)/", text):
        raise ValueError("an absolute path is left in the constraints")
    return text


def read_units(path):
    units = {}
    for line in open(path):
        match = re.match(r"\s*(time|capacitance)\s+1([a-zA-Z]+)$", line)
        if match:
            units[match.group(1)] = match.group(2)
    if set(units) != {"time", "capacitance"}:
        raise ValueError(f"no time and capacitance unit of scale 1 in {path}")
    return units


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off SDC from the timer's resolved constraints.")
    parser.add_argument("raw", help="write_sdc output of a session that read the project's constraints")
    parser.add_argument("--ports", required=True, help="ports of the design with their direction, one a line")
    parser.add_argument("--registers", required=True, help="the cells of all_registers, one a line")
    parser.add_argument("--units", required=True, help="report_units output of the same session")
    parser.add_argument("--source", required=True, help="the project's constraints, as named in the header")
    parser.add_argument("--layout", required=True, help="the layout, as named in the header")
    parser.add_argument("--parasitics", required=True, help="the SPEF, as named in the header")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        ports = [tuple(line.split()) for line in open(args.ports) if line.strip()]
        registers = [line.strip() for line in open(args.registers) if line.strip()]
        design = Design(ports, registers)
        text = tidy(open(args.raw).read(), design, args.source, args.layout, args.parasitics, args.corner,
                    read_units(args.units))
    except (ValueError, IndexError, OSError) as error:
        sys.exit(f"hand-off SDC from {args.raw}: {error}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
