#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# REPORT
class Report:
    def __init__(self, path):
        self.file = open(path, "w") if path else None
        self.passed = 0
        self.failed = 0
        self.shown = 0

    def say(self, text, quiet=False):
        if self.file:
            self.file.write(text + "\n")
        if not quiet:
            print(text)

    def verdict(self, ok, item, detail, quiet_pass=False):
        if ok:
            self.passed += 1
            self.say(f"PASS {item}: {detail}", quiet=quiet_pass)
        else:
            self.failed += 1
            # Long lists of misses go to the report file in full.
            self.shown += 1
            self.say(f"FAIL {item}: {detail}", quiet=self.shown > 40)

    def finish(self):
        self.say(f"{self.passed} passed, {self.failed} failed")
        if self.file:
            self.file.close()
        sys.exit(1 if self.failed else 0)


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ValueError(f"expected '{token}' at token {position}, found '{found}'")
        position += 1

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while True:
            if position >= len(tokens):
                raise ValueError(f"group {kind}({','.join(args)}) is not closed")
            name = tokens[position]
            position += 1
            if name == "}":
                return group
            if position >= len(tokens):
                raise ValueError(f"statement {name} is cut off")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(unquote(" ".join(value)))
            elif tokens[position] == "(":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(unquote(tokens[position]))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"cannot read statement '{name}' at token {position}")

    if len(tokens) < 4 or tokens[0] != "library":
        raise ValueError("no library group")
    position = 1
    expect("(")
    name = unquote(tokens[position])
    position += 1
    expect(")")
    expect("{")
    library = parse_group("library", [name])
    if position != len(tokens):
        raise ValueError(f"text after the library group at token {position}")
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise ValueError(f"table template {group.args[0]} is not defined")
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}")
            index = numbers(index[0]) if index else template[f"index_{axis}"]
            self.variables.append(variable)
            self.indices.append(index)
        rows = [numbers([row]) for row in group.attributes["values"][0]]
        if len(self.variables) <= 1:
            self.values = [value for row in rows for value in row]
        else:
            self.values = rows
        if len(self.variables) > 2:
            raise ValueError("tables of three axes are not read")

    def lookup(self, conditions):
        def position(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            low = 0
            while low < len(index) - 2 and value > index[low + 1]:
                low += 1
            share = (value - index[low]) / (index[low + 1] - index[low])
            return low, low + 1, share

        def line(points, index, value):
            low, high, share = position(index, value)
            return points[low] + share * (points[high] - points[low])

        if not self.variables:
            return self.values[0]
        point = [conditions[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return line(self.values, self.indices[0], point[0])
        low, high, share = position(self.indices[0], point[0])
        first = line(self.values[low], self.indices[1], point[1])
        second = line(self.values[high], self.indices[1], point[1])
        return first + share * (second - first)


def templates_of(library):
    templates = {}
    for group in library.find("lu_table_template"):
        template = {}
        for key, values in group.attributes.items():
            if key.startswith("variable_"):
                template[key] = values[0]
            elif key.startswith("index_"):
                template[key] = numbers(values[0])
        templates[group.args[0]] = template
    return templates


CHECK_KINDS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}


def model_arcs(cell, templates):
    """Arcs by (kind, port, rf, clock, edge[, side]) and the pin capacitances."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    arcs = {}
    capacitance = {}
    for name, pin in pins.items():
        if "capacitance" in pin.attributes:
            capacitance[name] = {rf: float(pin.attributes.get(f"{rf}_capacitance", pin.attributes["capacitance"])[0])
                                 for rf in ("rise", "fall")}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            clock = timing.attributes.get("related_pin", [""])[0]
            match = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind)
            if match:
                edge = "rise" if match.group(2) == "rising" else "fall"
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        rf = table.kind.split("_")[0]
                        key = (CHECK_KINDS[match.group(1)], name, rf, clock, edge)
                        arcs.setdefault(key, []).append(Table(table, templates))
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                edge = "rise" if match.group(1) == "rising" else "fall"
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        rf = table.kind.split("_")[1]
                        key = ("clock_to_output", name, rf, clock, edge, side)
                        arcs.setdefault(key, []).append(Table(table, templates))
    return arcs, capacitance


# REFERENCE FIGURES
def read_figures(path):
    figures = {}
    boundary = {"clock": set(), "constant": set(), "unloaded": set(), "slew": {}, "load": {}, "untimed": set()}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "end" and len(words) == 1:
                ended = True
            elif kind in ("clock", "constant", "unloaded") and len(words) == 2:
                boundary[kind].add(words[1])
            elif kind == "input_slew" and len(words) == 5:
                boundary["slew"][(words[1], words[2], words[3])] = float(words[4])
            elif kind == "output_load" and len(words) == 3:
                boundary["load"][words[1]] = float(words[2])
            elif kind in ("setup", "hold") and len(words) == 7:
                figures[(kind, words[1], words[2], words[3], words[4])] = (float(words[5]), words[6])
            elif kind == "untimed" and len(words) == 7 and words[1] == "clock_to_output":
                boundary["untimed"].add(tuple(words[1:]))
            elif kind == "clock_to_output" and len(words) == 8:
                key = (kind, words[1], words[2], words[3], words[4], words[5])
                figures[key] = (float(words[6]), words[7])
            else:
                raise ValueError(f"line {number} cannot be read: {line.strip()}")
    if not ended:
        raise ValueError("the timing session ended before its last line")
    return figures, boundary


def check_liberty(args):
    report = Report(args.report)
    report.say(f"Timing model {args.model} against the layout's own timing ({args.figures})")
    try:
        library = read_liberty(args.model)
        templates = templates_of(library)
        cells = [cell for cell in library.find("cell") if cell.args[0] == args.cell]
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells named {args.cell}")
        arcs, capacitance = model_arcs(cells[0], templates)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.verdict(False, "model read", str(error))
        report.finish()
    report.verdict(library.args[0] == args.library, "library name",
                   f"{library.args[0]}, expected {args.library}")
    try:
        figures, boundary = read_figures(args.figures)
    except (OSError, ValueError) as error:
        report.verdict(False, "timing session", str(error))
        report.finish()

    ports = set(capacitance) | {key[1] for key in figures} | {key[1] for key in arcs}
    judged = sorted(port for port in ports
                    if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ports))
    report.verdict(len(judged) > 0, "judged ports", f"{len(judged)} of {len(ports)} match {' '.join(args.ports)}")

    def slew(port, rf, side):
        return boundary["slew"].get((port, rf, side), 0.0)

    def model_value(key):
        kind, port, rf, clock, edge = key[:5]
        if kind == "clock_to_output":
            side = key[5]
            # A timer adds the model's own pin capacitance to the load on its
            # output, as it does for any driver pin, so the table is read at
            # the sum.
            load = boundary["load"].get(port, 0.0) + capacitance.get(port, {}).get(rf, 0.0)
            conditions = {"input_net_transition": slew(clock, edge, side),
                          "related_pin_transition": slew(clock, edge, side),
                          "total_output_net_capacitance": load}
        else:
            data_side, clock_side = ("max", "min") if kind == "setup" else ("min", "max")
            conditions = {"related_pin_transition": slew(clock, edge, clock_side),
                          "constrained_pin_transition": slew(port, rf, data_side)}
        values = [table.lookup(conditions) for table in arcs[key]]
        return max(values) if key[-1] != "min" else min(values)

    worst = (0.0, "")
    compared = 0
    untimed = 0
    for port in judged:
        if port in boundary["clock"]:
            report.say(f"NOTE {port}: clock port, its tree delays are not judged", quiet=True)
            continue
        ours = sorted(key for key in figures if key[1] == port)
        theirs = sorted(key for key in arcs if key[1] == port)
        if not ours:
            reason = ("held by case analysis" if port in boundary["constant"] else
                      "unloaded" if port in boundary["unloaded"] else "")
            if not reason:
                report.verdict(False, f"port {port}", "the layout's timing gives it no figure")
                continue
            report.verdict(not theirs, f"port {port}",
                           f"{reason}, so no figure; the model has {len(theirs)} arcs", quiet_pass=True)
            continue
        for key in theirs:
            if key in figures:
                continue
            # The constraints time the late side of this arc but not its
            # early side, so the session has no figure to hold it to.
            if key in boundary["untimed"]:
                untimed += 1
                report.say(f"NOTE untimed arc {' '.join(key)}: model {model_value(key):.1f} ps, "
                           "the constraints do not time this side, not compared")
                continue
            report.verdict(False, f"extra arc {' '.join(key)}",
                           f"model {model_value(key):.1f} ps, none in the layout's timing")
        for key in ours:
            value, pin = figures[key]
            if key not in arcs:
                report.verdict(False, f"missing arc {' '.join(key)}", f"layout {value:.1f} ps at {pin}")
                continue
            model = model_value(key)
            difference = model - value
            allowed = max(args.tolerance_ps, args.tolerance_share * abs(value))
            compared += 1
            if abs(difference) > worst[0]:
                worst = (abs(difference), f"{' '.join(key)} (model {model:.1f}, layout {value:.1f} ps)")
            report.verdict(abs(difference) <= allowed, f"arc {' '.join(key)}",
                           f"model {model:.1f} ps, layout {value:.1f} ps at {pin}, off {difference:+.1f}"
                           f" (allowed {allowed:.1f})", quiet_pass=True)
    report.say(f"{compared} figures compared, largest difference {worst[0]:.1f} ps: {worst[1]}")
    report.say(f"{untimed} model arcs on sides that the constraints do not time, not compared")
    report.finish()


# LEF AND DEF READERS
def read_lef(path, macro):
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    size = None
    pins = {}
    pin = None
    port = None
    layer = None
    inside = False
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            inside = False
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "PORT":
            port = {"class": "", "shapes": []}
            pins[pin].append(port)
        elif pin and port is not None and words[0] == "CLASS":
            port["class"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            box = tuple(round(float(word) * 1000) for word in words[1:5])
            port["shapes"].append((layer, box))
    if size is None:
        raise ValueError(f"no macro {macro} with a SIZE")
    return size, pins


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as file:
        text = file.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+\s+PORT", entry):
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers or not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x0, y0, x1, y1 in layers:
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                    r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", entry):
                half = int(width) // 2
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                straps.setdefault(name.group(1), set()).add((layer, box))
    return die, pins, straps


def side_of(box, die):
    sides = [name for name, touches in (("left", box[0] == die[0]), ("right", box[2] == die[2]),
                                         ("bottom", box[1] == die[1]), ("top", box[3] == die[3])) if touches]
    return ",".join(sides) if sides else "inside"


def micron(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


def check_lef(args):
    report = Report(args.report)
    report.say(f"Abstract {args.lef} against {args.def_file}")
    try:
        size, lef_pins = read_lef(args.lef, args.cell)
        die, def_pins, straps = read_def(args.def_file)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.verdict(False, "inputs read", str(error))
        report.finish()

    die_size = (die[2] - die[0], die[3] - die[1])
    report.verdict(size == die_size, "size",
                   f"LEF {size[0] / 1000:g} x {size[1] / 1000:g} um, DEF {die_size[0] / 1000:g} x {die_size[1] / 1000:g} um")
    # The abstract's origin is the die's lower left corner.
    shift = (die[0], die[1], die[0], die[1])
    local_die = (0, 0, die_size[0], die_size[1])

    signal = sorted(name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    missing = [name for name in def_pins if name not in lef_pins]
    extra = [name for name in lef_pins if name not in def_pins]
    report.verdict(not missing, "missing pins", f"{len(missing)} DEF pins not in the LEF {' '.join(sorted(missing)[:5])}")
    report.verdict(not extra, "extra pins", f"{len(extra)} LEF pins not in the DEF {' '.join(sorted(extra)[:5])}")

    matched = 0
    for name in signal:
        if name not in lef_pins:
            continue
        ours = sorted((layer, tuple(value - offset for value, offset in zip(box, shift)))
                      for layer, box in def_pins[name]["shapes"])
        theirs = sorted(shape for port in lef_pins[name] for shape in port["shapes"])
        if not ours:
            report.verdict(False, f"pin {name}", "no placed shape in the DEF")
            continue
        same = ours == theirs
        detail = "; ".join(f"DEF {layer} {side_of(box, local_die)} {micron(box)}" for layer, box in ours)
        if not same:
            detail += " | LEF " + "; ".join(f"{layer} {side_of(box, local_die)} {micron(box)}"
                                            for layer, box in theirs)
        sides_ok = all(side_of(box, local_die) != "inside" for _, box in theirs)
        report.verdict(same and sides_ok, f"pin {name}", detail, quiet_pass=True)
        matched += same and sides_ok
    report.say(f"{matched} of {len(signal)} signal pins equal in name, layer, side and box")

    # Supply pins: every bump of the DEF is a BUMP port, and every M8 and M9
    # strap is a port.
    for name in supplies:
        if name not in lef_pins:
            continue
        bumps = sorted((layer, tuple(value - offset for value, offset in zip(box, shift)))
                       for layer, box in def_pins[name]["shapes"])
        lef_bumps = sorted(shape for port in lef_pins[name] if port["class"] == "BUMP" for shape in port["shapes"])
        report.verdict(bumps == lef_bumps and len(bumps) > 0, f"bumps of {name}",
                       f"{len(bumps)} in the DEF, {len(lef_bumps)} BUMP ports in the LEF")
        def_straps = sorted((layer, tuple(value - offset for value, offset in zip(box, shift)))
                            for layer, box in straps.get(name, ()))
        lef_straps = sorted(shape for port in lef_pins[name] if port["class"] != "BUMP" for shape in port["shapes"])
        report.verdict(def_straps == lef_straps and len(def_straps) > 0, f"straps of {name}",
                       f"{len(def_straps)} M8 and M9 straps in the DEF, {len(lef_straps)} ports in the LEF")
    report.finish()

# CONSTRAINTS
# A hand-off SDC holds SDC commands and object queries alone: no variable,
# procedure or sourced file.
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_disable_timing", "set_timing_derate", "set_load",
    "set_driving_cell", "set_input_transition", "set_input_delay", "set_output_delay", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_min_pulse_width",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_inputs",
               "all_outputs", "all_registers", "all_clocks", "list"}


def sdc_commands(text):
    """Commands of a Tcl file, each with the text outside braces, comments left out."""
    found = []
    current, outside = [], []
    braces = brackets = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
            continue
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif char == "[" and braces == 0:
            brackets += 1
        elif char == "]" and braces == 0:
            brackets -= 1
        if char == "\n" and braces == 0 and brackets == 0:
            command = "".join(current).strip()
            if command and not command.startswith("#"):
                found.append((command, "".join(outside)))
            current, outside = [], []
        else:
            current.append(char)
            if braces == 0 and char != "}":
                outside.append(char)
        index += 1
    if braces or brackets:
        raise ValueError("unbalanced braces or brackets")
    command = "".join(current).strip()
    if command and not command.startswith("#"):
        found.append((command, "".join(outside)))
    return found


def check_plain_sdc(report, path):
    name = path.rsplit("/", 1)[-1]
    try:
        found = sdc_commands(open(path).read())
    except (OSError, ValueError) as error:
        report.verdict(False, f"plain {name}", f"cannot read: {error}")
        return
    faults = []
    for command, outside in found:
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"command {word}")
        for query in re.findall(r"\[\s*([^\s\]]+)", outside):
            if query not in SDC_QUERIES:
                faults.append(f"query {query}")
        if "$" in outside or ";" in outside:
            faults.append(f"variable or second command in '{command[:60]}'")
    if not found:
        faults.append("no command")
    report.verdict(not faults, f"plain {name}",
                   f"{len(found)} SDC commands" if not faults else ", ".join(sorted(set(faults))[:6]))


def read_slacks(path):
    """{(kind, endpoint, clock): slack text} of a timing session's table, which must end with 'end'."""
    slacks = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if ended:
            raise ValueError(f"line {number} after the end")
        if fields == ["end"]:
            ended = True
        elif fields and fields[0] in ("sdc", "corner") and len(fields) == 2:
            continue
        elif len(fields) == 4 and fields[0] in ("setup", "hold") and re.match(r"-?\d+\.\d{3}$", fields[3]):
            slacks[tuple(fields[:3])] = fields[3]
        else:
            raise ValueError(f"line {number} not understood: {line.strip()[:80]}")
    if not ended:
        raise ValueError("cut off before its end")
    return slacks


def worst(slacks, kind):
    values = [float(value) for key, value in slacks.items() if key[0] == kind]
    return f"{min(values):.3f}" if values else "none"


def check_sdc(args):
    report = Report(args.report)
    for path in args.sdc:
        check_plain_sdc(report, path)
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            item = f"{mode} {corner.upper()}"
            tables = {}
            for side in ("handoff", "project"):
                path = f"{args.tables}/{mode}.{corner}.{side}.txt"
                try:
                    tables[side] = read_slacks(path)
                except (OSError, ValueError) as error:
                    report.verdict(False, item, f"{side} table {path}: {error}")
            if len(tables) < 2:
                continue
            handoff, project = tables["handoff"], tables["project"]
            rows.append((mode, corner.upper(), worst(handoff, "setup"), worst(project, "setup"),
                         worst(handoff, "hold"), worst(project, "hold"), len(project)))
            misses = []
            for key in sorted(set(handoff) | set(project)):
                if handoff.get(key) != project.get(key):
                    misses.append(f"{key[0]} {key[1]} {key[2]}: hand-off {handoff.get(key, 'untimed')}, "
                                  f"project {project.get(key, 'untimed')}")
            for miss in misses:
                report.verdict(False, f"{item} {miss.split(':')[0]}", miss.split(": ", 1)[1])
            if not misses:
                report.verdict(True, item, f"{len(project)} endpoint slacks equal")
    report.say("Worst slack in ps, hand-off SDC against the project's constraints:")
    columns = ["mode", "corner", "setup hand-off", "setup project", "hold hand-off", "hold project", "endpoints"]
    widths = [8, 6, 14, 13, 13, 12, 9]
    report.say("  ".join(f"{column:{'<' if index < 2 else '>'}{width}}"
                         for index, (column, width) in enumerate(zip(columns, widths))))
    for row in rows:
        report.say("  ".join(f"{cell:{'<' if index < 2 else '>'}{width}}"
                             for index, (cell, width) in enumerate(zip(row, widths))))
    report.finish()


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the final layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("model")
    liberty.add_argument("--figures", required=True, help="figures of the layout's own timing session")
    liberty.add_argument("--library", required=True)
    liberty.add_argument("--cell", default="mcp_top")
    liberty.add_argument("--ports", nargs="+", default=["*"], help="ports that must have figures")
    liberty.add_argument("--tolerance-ps", type=float, default=2.0)
    liberty.add_argument("--tolerance-share", type=float, default=0.02)
    liberty.add_argument("--report")
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--cell", default="mcp_top")
    lef.add_argument("--report")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", nargs="+", required=True, help="hand-off SDC files, which must be plain SDC")
    sdc.add_argument("--tables", required=True, help="folder of the endpoint slack tables, MODE.CORNER.SIDE.txt")
    sdc.add_argument("--modes", nargs="+", required=True)
    sdc.add_argument("--corners", nargs="+", required=True)
    sdc.add_argument("--report")
    args = parser.parse_args()
    if args.command == "liberty":
        check_liberty(args)
    elif args.command == "lef":
        check_lef(args)
    else:
        check_sdc(args)


if __name__ == "__main__":
    main()
