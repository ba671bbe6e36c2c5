#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# LIBRARY

def read_lef_pins(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = parse_function(match.group(1))
    return functions


# Liberty function strings: ! or ' negates, * & and a space are AND, + | OR,
# ^ XOR. The result is a tree of tuples: ("pin", name), ("not", x),
# ("and", x, y...), ("or", ...), ("xor", x, y), ("const", 0 or 1).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", result, term)
        return result

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def parse_unary():
        token = take()
        if token == "!":
            result = ("not", parse_unary())
        elif token == "(":
            result = parse_or()
            take()
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    return parse_or()


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    parts = [evaluate(t, values) for t in tree[1:]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(t, names) for t in tree[1:])})"


CLOCK_GATE = ("and", ("pin", "CLK"), ("or", ("pin", "ENA"), ("pin", "SE")))


# NETLISTS

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
NAME = re.compile(r"\\\S+\s|[^\s,{}]+")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fake")


def register_key(name):
    return name.split("$")[0]


def family(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x(p\d+|\d+(p\d+)?)[A-Za-z]*$", "", base)


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        self.cells = {}
        self.ports = {}
        aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "inout"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                body = re.sub(r"\[\d+:\d+\]", " ", statement[len(head):])
                for name in NAME.findall(body):
                    name = plain(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
            elif head == "assign":
                left, right = statement[len(head):].split("=", 1)
                aliases[plain(left)] = plain(right)
            elif head in ("module", "endmodule", "wire", "reg") or statement.startswith("endmodule"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\(", statement)
                if not match:
                    continue
                master = match.group(1)
                pins = {}
                for pin_match in PIN.finditer(statement):
                    pin, value = pin_match.group(1), pin_match.group(2)
                    if value.startswith("{"):
                        bits = [plain(b) for b in NAME.findall(value[1:-1])]
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        pins[pin] = plain(value)
                self.cells[plain(match.group(2))] = (master, pins)
        self.canonical = aliases
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(name)] = ("port", name)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"no LEF for cell {master} of {name}")
            for pin, net in pins.items():
                net = self.net(net)
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name):
        seen = 0
        while name in self.canonical and seen < 100:
            name = self.canonical[name]
            seen += 1
        return name

    def inputs(self, inst):
        master, pins = self.cells[inst]
        return {p: self.net(n) for p, n in pins.items() if self.driver.get(self.net(n)) != (inst, p)}


# LEAVES
# Registers, clock gates, SRAMs, ports and ties bound the cones. Leaves are
# named alike in both netlists: registers and clock gates by their RTL names.

def leaf_of(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", net)
    inst, pin = source
    if inst == "port":
        return ("port", pin)
    master = netlist.cells[inst][0]
    if is_register(master):
        return ("register", register_key(inst), pin)
    if is_clock_gate(master):
        return ("gate", inst, pin)
    if is_macro(master):
        return ("macro", inst, pin)
    if master.startswith("TIEHI"):
        return ("constant", 1)
    if master.startswith("TIELO"):
        return ("constant", 0)
    return None


def leaf_vector(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] else 0
    if leaf[0] == "undriven":
        return 0
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    words = []
    for index in range(PATTERNS // 256):
        words.append(hashlib.sha256(seed + index.to_bytes(4, "big")).digest())
    return int.from_bytes(b"".join(words), "big") & MASK


class Cones:
    """Simulation vectors and structural signatures of every net."""

    def __init__(self, netlist, functions, ids):
        self.netlist = netlist
        self.functions = functions
        self.ids = ids
        self.vector = {}
        self.signature = {}

    def function(self, master, pin):
        if is_clock_gate(master) and pin == "GCLK":
            return CLOCK_GATE
        tree = self.functions.get((master, pin))
        if tree is None:
            raise SystemExit(f"no function for {master}/{pin}")
        return tree

    def visit(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.vector:
                stack.pop()
                continue
            leaf = leaf_of(self.netlist, current)
            if leaf is not None:
                self.vector[current] = leaf_vector(leaf)
                self.signature[current] = self.ids.setdefault(leaf, len(self.ids))
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            master = self.netlist.cells[inst][0]
            inputs = self.netlist.inputs(inst)
            missing = [n for n in inputs.values() if n not in self.vector]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.vector[n] for p, n in inputs.items()}
            self.vector[current] = evaluate(self.function(master, pin), values)
            key = (family(master), pin, tuple(sorted((p, self.signature[n]) for p, n in inputs.items())))
            self.signature[current] = self.ids.setdefault(key, len(self.ids))
            stack.pop()
        return self.vector[net]

    def smt_cone(self, net, prefix, declarations, lines, declared):
        """Definitions of a net's cone, with leaves shared by name."""
        stack = [net]
        while stack:
            current = stack.pop()
            name = self.smt_name(current, prefix)
            if name in declared:
                continue
            declared.add(name)
            declarations.append(f"(declare-const {name} Bool)")
            leaf = leaf_of(self.netlist, current)
            if leaf is not None:
                if leaf[0] == "constant":
                    lines.append(f"(assert (= {name} {'true' if leaf[1] else 'false'}))")
                continue
            inst, pin = self.netlist.driver[current]
            master = self.netlist.cells[inst][0]
            inputs = self.netlist.inputs(inst)
            names = {p: self.smt_name(n, prefix) for p, n in inputs.items()}
            lines.append(f"(assert (= {name} {smt(self.function(master, pin), names)}))")
            stack.extend(inputs.values())

    def smt_name(self, net, prefix):
        leaf = leaf_of(self.netlist, net)
        if leaf is not None and leaf[0] != "constant":
            text = "_".join(str(part) for part in leaf)
            return "|leaf " + text.replace("|", "/") + "|"
        return "|" + prefix + " " + net.replace("|", "/") + "|"


# PROOFS
# Pairs of nets that simulate alike are proved equal by the SMT solver, a
# batch of pairs a session.

def prove(pairs, old_cones, new_cones, threads):
    def batch_text(batch):
        lines = []
        for old_net, new_net in batch:
            lines.append("(push 1)")
            declared = set()
            declarations = []
            definitions = []
            old_cones.smt_cone(old_net, "old", declarations, definitions, declared)
            new_cones.smt_cone(new_net, "new", declarations, definitions, declared)
            lines.extend(declarations)
            lines.extend(definitions)
            lines.append(f"(assert (not (= {old_cones.smt_name(old_net, 'old')} "
                         f"{new_cones.smt_name(new_net, 'new')})))")
            lines.append("(check-sat)")
            lines.append("(pop 1)")
        return "\n".join(lines) + "\n"

    def run(batch):
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write(batch_text(batch))
            path = handle.name
        try:
            result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        finally:
            os.unlink(path)
        answers = result.stdout.split()
        if len(answers) != len(batch):
            raise SystemExit(f"the solver answered {len(answers)} of {len(batch)} queries: {result.stderr[:300]}")
        return [answer == "unsat" for answer in answers]

    size = max(1, min(200, len(pairs) // max(1, threads) + 1))
    batches = [pairs[i:i + size] for i in range(0, len(pairs), size)]
    equal = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for answers in pool.map(run, batches):
            equal.extend(answers)
    return equal


# ENDPOINTS
# Register and clock gate inputs, SRAM inputs and output ports.

def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if is_register(master):
            key = register_key(name)
        elif is_clock_gate(master) or is_macro(master):
            key = name
        else:
            continue
        for pin, net in netlist.inputs(name).items():
            points[(key, pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            points[("port", name)] = netlist.net(name)
    return points


def main():
    parser = argparse.ArgumentParser(description="Plan the netlist edit of a functional change on a layout.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--edits", required=True, help="edit list for the layout tool")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    ids = {}
    old_cones = Cones(old, functions, ids)
    new_cones = Cones(new, functions, ids)
    report = []

    old_registers = {register_key(n): n for n, (m, _) in old.cells.items() if is_register(m)}
    new_registers = {register_key(n): n for n, (m, _) in new.cells.items() if is_register(m)}
    layout_registers = {register_key(n): n for n, (m, _) in layout.cells.items() if is_register(m)}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # CHANGED ENDPOINTS
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    to_prove = []
    for key, net in sorted(new_points.items()):
        if key[0] in added:
            continue
        if key not in old_points:
            raise SystemExit(f"endpoint {key[0]}/{key[1]} is new but its cell is not")
        old_net = old_points[key]
        if new_cones.visit(net) != old_cones.visit(old_net):
            changed.append(key)
        elif new_cones.signature[net] != old_cones.signature[old_net]:
            to_prove.append((key, old_net, net))
    proved = prove([(o, n) for _, o, n in to_prove], old_cones, new_cones, args.threads)
    differ = [key for (key, _, _), same in zip(to_prove, proved) if not same]
    changed = sorted(changed + differ)
    report.append(f"endpoints {len(new_points)}: {len(changed)} changed, {len(to_prove)} restructured "
                  f"by synthesis and proved by the solver, {len(differ)} of them different")

    gate_changes = [k for k in changed if k[1] in ("CLK", "GCLK") or (k[0] in new.cells and is_clock_gate(new.cells[k[0]][0]))]
    for key in changed:
        if key[1] == "CLK":
            raise SystemExit(f"the clock of {key[0]} changes")

    # NETS THE LAYOUT KEEPS
    # A net of the layout serves where it computes what the patched netlist
    # needs, by the layout's own cells. Names alone do not tell: repair may
    # have turned a gate of the synthesized netlist into the complement of
    # what it drove there and inverted its loads.
    layout_cones = Cones(layout, functions, ids)
    available = {}
    by_vector = {}
    by_signature = {}
    for net, (inst, pin) in layout.driver.items():
        if inst == "port":
            target = ("port", pin)
        elif layout.cells[inst][0].startswith("TIE"):
            continue
        else:
            target = ("inst", inst, pin)
        available[net] = target
        by_vector.setdefault(layout_cones.visit(net), []).append(net)
        by_signature.setdefault(layout_cones.signature[net], net)

    # CONE COPY
    edits = []
    copied = {}
    reused = {}
    proofs = [0]

    def source_of(net):
        new_cones.visit(net)
        leaf = leaf_of(new, net)
        if leaf is not None:
            if leaf[0] == "constant":
                return ("constant", leaf[1])
            if leaf[0] == "register" and leaf[1] in added:
                return ("inst", new_registers[leaf[1]], leaf[2])
        old_net = by_signature.get(new_cones.signature[net])
        if old_net is None:
            candidates = by_vector.get(new_cones.vector[net], [])[:8]
            if candidates:
                proofs[0] += len(candidates)
                answers = prove([(c, net) for c in candidates], layout_cones, new_cones, 1)
                for candidate, same in zip(candidates, answers):
                    if same:
                        old_net = candidate
                        break
        if old_net is not None:
            reused[net] = available[old_net]
            return available[old_net]
        if leaf is not None:
            raise SystemExit(f"leaf {leaf} of the new netlist is not in the layout")
        inst, pin = new.driver[net]
        if inst not in copied:
            name = f"{args.prefix}_{len(copied) + 1}"
            copied[inst] = name
            master = new.cells[inst][0]
            edits.append(("cell", name, master))
            for p, n in sorted(new.inputs(inst).items()):
                edits.append(("connect", name, p, source_of(n)))
        return ("inst", copied[inst], pin)

    sys.setrecursionlimit(100000)
    for key in added:
        inst = new_registers[key]
        edits.append(("register", inst, new.cells[inst][0]))
    for key in added:
        inst = new_registers[key]
        for pin, net in sorted(new.inputs(inst).items()):
            if pin != "CLK":
                edits.append(("connect", inst, pin, source_of(net)))
    for key in changed:
        name, pin = key
        net = new_points[key]
        if name == "port":
            edits.append(("port", pin, source_of(net)))
        else:
            edits.append(("rewire", layout_registers.get(name, name), pin, source_of(net)))

    # EDIT LIST
    def word(item):
        return "{" + " ".join("{" + str(part) + "}" for part in item) + "}"

    with open(args.edits, "w") as out:
        for edit in edits:
            kind = edit[0]
            if kind in ("connect", "rewire"):
                out.write(f"{kind} {{{edit[1]}}} {edit[2]} {word(edit[3])}\n")
            elif kind == "port":
                out.write(f"port {{{edit[1]}}} {word(edit[2])}\n")
            else:
                out.write(f"{kind} {{{edit[1]}}} {edit[2]}\n")

    # REPORT
    registers = sorted(set(k[0] for k in changed if k[0] != "port" and k[0] in new_registers))
    report.append(f"registers added {len(added)}, removed {len(removed)}, with a changed input {len(registers)}")
    report.append(f"clock gates with a changed input {len(set(k[0] for k in gate_changes))}, "
                  f"output ports changed {len([k for k in changed if k[0] == 'port'])}")
    report.append(f"cells copied {len(copied)}, old nets taken {len(reused)}, {proofs[0]} of them tried by the solver")
    report.extend(f"added {new_registers[key]}" for key in added)
    report.extend(f"removed {old_registers[key]}" for key in removed)
    report.extend(f"changed {key[0]}/{key[1]}" for key in changed)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    if removed:
        print("registers of the layout are gone from the new netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
