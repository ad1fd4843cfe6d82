#!/usr/bin/env python3
"""Functional patch of an ECO: the cones of the patched netlist that differ from the released one.

usage: eco_patch.py RELEASED.v PATCHED.v ROUTED_CELLS.tsv PATCH.json LIB...

Both synthesized netlists are flattened by Yosys, with macros and partitions as black boxes. Each
endpoint (a register's data pin, a black box's input, a clock gate's enable, an output port) is
simulated in both netlists on the same random values of the leaves (registers, black-box outputs,
input ports). Where the two differ, the endpoint's cone is taken from the patched netlist, down to
the leaves or to a net whose values equal those of a released net that the routed database still
drives from the same cell, in the same module as the patched netlist's driver: a net of another
module stands elsewhere on the die, and reaching it cost a changed path of ECO 1 some 270 ps of
buffers (run top-eco1-4). ROUTED_CELLS.tsv lists the routed database's cells and masters.
"""

import gzip
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
GROUPS = (("half", 1, 0), ("sparse", 4, 0), ("dense", 4, 1), ("quarter", 2, 0), ("three_quarters", 2, 1))
MASK = (1 << (WIDTH * len(GROUPS))) - 1


# Liberty
def group_end(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def top_level(text):
    flat = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        end = group_end(text, match.end())
        body = text[match.end():end - 1]
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None \
            or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = top_level(body[pin.end():group_end(body, pin.end()) - 1])
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(2)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        if any(d == "output" and f is None for d, f in pins.values()):
            sequential = True
        cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "MASK", python)
    python = re.sub(r"\b0\b", "ZERO", python)
    return compile(python, expression, "eval")


# Netlists
def flatten(netlist, libraries, json_path):
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [f"read_verilog {netlist}", "hierarchy -top pcbf_top", "setattr -mod -unset keep_hierarchy *", "flatten", "opt_clean -purge",
                 f"write_json {json_path}"]
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
    with open(json_path) as handle:
        return json.load(handle)["modules"]["pcbf_top"]


def normal(name):
    name = name.replace("\\", "").replace("/", ".")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, module, cells):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.library = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaves = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.leaves[bit] = ("port", name, index)
        for bit, (name, pin, index) in self.driver.items():
            if self.is_cut(name):
                self.leaves[bit] = ("cell", name, pin, index)

    def is_cut(self, name):
        kind = self.cells[name]["type"]
        return kind not in self.library or self.library[kind]["sequential"]

    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            if not self.is_cut(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[("cell", normal(name), pin_name(cell, pin, index))] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index)] = bit
        return found


def pin_name(cell, pin, index):
    return pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]"


def port_name(port, name, index):
    return name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"


def leaf_key(leaf):
    if leaf[0] == "port":
        return f"port {leaf[1]}[{leaf[2]}]"
    return f"cell {normal(leaf[1])} {leaf[2]} {leaf[3]}"


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for position, (_, draws, union) in enumerate(GROUPS):
        word = generator.getrandbits(WIDTH)
        for _ in range(draws - 1):
            other = generator.getrandbits(WIDTH)
            word = (word | other) if union else (word & other)
        value |= word << (position * WIDTH)
    return value


def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def smt(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    return f"({kind} {smt(node[1], names)} {smt(node[2], names)})"


class Solver:
    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.declared = set()

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, key):
        name = "l" + hashlib.sha1(key.encode()).hexdigest()[:16]
        if name not in self.declared:
            self.declared.add(name)
            self.send(f"(declare-const {name} Bool)")
        return name

    def equal(self, first, second):
        self.send(f"(push) (assert (xor {first} {second})) (check-sat) (pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"eco_patch: the solver answered {answer!r}")
        return answer == "unsat"


def term(prefix, bit):
    if isinstance(bit, str):
        return "true" if bit == "1" else "false"
    return f"{prefix}{bit}"


def simulate(design, solver, prefix):
    values = {}
    for bit, leaf in design.leaves.items():
        solver.send(f"(define-fun {prefix}{bit} () Bool {solver.leaf(leaf_key(leaf))})")
    for bit, leaf in design.leaves.items():
        values[bit] = leaf_value(leaf_key(leaf))
    functions = {}

    def constant(bit):
        return MASK if bit == "1" else 0

    def evaluate(target):
        stack = [target]
        while stack:
            bit = stack[-1]
            if bit in values:
                stack.pop()
                continue
            if bit not in design.driver:
                raise SystemExit(f"eco_patch: net bit {bit} has no driver")
            name, pin, _ = design.driver[bit]
            cell = design.cells[name]
            pending = [b for p, bits in cell["connections"].items()
                       if cell["port_directions"][p] == "input" for b in bits
                       if not isinstance(b, str) and b not in values]
            if pending:
                stack.extend(pending)
                continue
            master = design.library[cell["type"]]
            scope = {"MASK": MASK, "ZERO": 0}
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] == "input":
                    b = bits[0]
                    scope[p] = constant(b) if isinstance(b, str) else values[b]
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] != "output" or isinstance(bits[0], str):
                    continue
                function = master["pins"][p][1]
                if function is None:
                    raise SystemExit(f"eco_patch: {cell['type']} pin {p} has no function")
                if function not in functions:
                    functions[function] = (compile_function(function), parse_function(function))
                values[bits[0]] = eval(functions[function][0], scope) & MASK
                names = {q: term(prefix, b[0]) for q, b in cell["connections"].items()
                         if cell["port_directions"][q] == "input"}
                solver.send(f"(define-fun {prefix}{bits[0]} () Bool {smt(functions[function][1], names)})")
            stack.pop()

    for bit in list(design.driver):
        evaluate(bit)
    return values


def value_of(values, bit):
    if isinstance(bit, str):
        return MASK if bit == "1" else 0
    return values[bit]


def main():
    released_v, patched_v, routed_tsv, patch_json = sys.argv[1:5]
    libraries = sys.argv[5:]
    cells = {}
    for library in libraries:
        cells.update(read_liberty(library))

    routed = {}
    with open(routed_tsv) as handle:
        for line in handle:
            name, master = line.rstrip("\n").split("\t")
            routed[normal(name)] = (name, master)

    with tempfile.TemporaryDirectory() as folder:
        released = Design(flatten(released_v, libraries, f"{folder}/released.json"), cells)
        patched = Design(flatten(patched_v, libraries, f"{folder}/patched.json"), cells)
    solver = Solver()
    released_values = simulate(released, solver, "a")
    patched_values = simulate(patched, solver, "b")

    # Endpoints that differ
    released_endpoints = released.endpoints()
    patched_endpoints = patched.endpoints()
    missing = set(released_endpoints) ^ set(patched_endpoints)
    for endpoint in sorted(missing, key=str):
        print(f"eco_patch: endpoint only in one netlist: {endpoint}")
    if any(e[0] == "cell" and e[1] not in {normal(n) for n in released.cells} for e in missing):
        raise SystemExit("eco_patch: the patch adds or removes a register or a black box")
    changed = [e for e in patched_endpoints
               if e not in released_endpoints
               or value_of(patched_values, patched_endpoints[e]) != value_of(released_values, released_endpoints[e])
               or not solver.equal(term("b", patched_endpoints[e]), term("a", released_endpoints[e]))]

    # Released nets that the routed database still drives from the same cell, by their values
    def same_function(master_a, master_b):
        pins_a = cells.get(master_a, {}).get("pins", {})
        pins_b = cells.get(master_b, {}).get("pins", {})
        return pins_a == pins_b or ({p: f for p, (d, f) in pins_a.items()} == {p: f for p, (d, f) in pins_b.items()})

    reusable = {}
    for bit, (name, pin, index) in released.driver.items():
        cell = released.cells[name]
        if released.is_cut(name) or normal(name) not in routed:
            continue
        odb_name, odb_master = routed[normal(name)]
        if not same_function(cell["type"], odb_master):
            continue
        digest = hashlib.blake2b(released_values[bit].to_bytes(WIDTH * len(GROUPS) // 8, "little"),
                                 digest_size=16).digest()
        reusable.setdefault(digest, []).append((odb_name, pin, bit))

    # Cones of the patched netlist
    new_cells = {}
    new_nets = {}
    reused = {}

    def reference(bit):
        if isinstance(bit, str):
            return {"const": 1 if bit == "1" else 0}
        if bit in patched.leaves:
            leaf = patched.leaves[bit]
            if leaf[0] == "port":
                return {"port": port_name(patched.ports[leaf[1]], leaf[1], leaf[2])}
            odb = routed.get(normal(leaf[1]))
            if odb is None:
                raise SystemExit(f"eco_patch: leaf {leaf[1]} is not in the routed database")
            return {"pin": [odb[0], pin_name(patched.cells[leaf[1]], leaf[2], leaf[3])]}
        digest = hashlib.blake2b(patched_values[bit].to_bytes(WIDTH * len(GROUPS) // 8, "little"),
                                 digest_size=16).digest()
        module = normal(patched.driver[bit][0]).rpartition(".")[0]
        for odb_name, pin, released_bit in reusable.get(digest, []):
            if normal(odb_name).rpartition(".")[0] != module:
                continue
            if solver.equal(term("b", bit), term("a", released_bit)):
                reused[bit] = (odb_name, pin)
                return {"pin": [odb_name, pin]}
        if bit not in new_nets:
            new_nets[bit] = f"eco1_net_{len(new_nets)}"
            name, pin, _ = patched.driver[bit]
            if name not in new_cells:
                new_cells[name] = {"name": f"eco1_cell_{len(new_cells)}", "master": patched.cells[name]["type"],
                                   "source": normal(name), "pins": {}}
                cell = patched.cells[name]
                for p, bits in cell["connections"].items():
                    if cell["port_directions"][p] == "output":
                        if not isinstance(bits[0], str):
                            new_nets.setdefault(bits[0], f"eco1_net_{len(new_nets)}")
                            new_cells[name]["pins"][p] = {"net": new_nets[bits[0]]}
                for p, bits in cell["connections"].items():
                    if cell["port_directions"][p] == "input":
                        new_cells[name]["pins"][p] = reference(bits[0])
        return {"net": new_nets[bit]}

    # A changed endpoint whose new function is its released one gated by a single net of the patched
    # netlist (new = old & x, old & !x, old | x or old | !x) keeps its released cone, and takes one gate
    # and the cone of x. The cheapest such net is taken, and each form is proved before use.
    def cone_size(bit, limit=40):
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in patched.leaves or current in seen or current in new_nets:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            name, _, _ = patched.driver[current]
            cell = patched.cells[name]
            stack.extend(b[0] for q, b in cell["connections"].items() if cell["port_directions"][q] == "input")
        return len(seen)

    gates = {"and": ("AND2x2_ASAP7_75t_L", False), "and_not": ("AND2x2_ASAP7_75t_L", True),
             "or": ("OR2x2_ASAP7_75t_L", False), "or_not": ("OR2x2_ASAP7_75t_L", True)}
    inverted = {}

    def add_cell(master, pins):
        name = f"eco1_cell_{len(new_cells)}"
        output = f"eco1_net_{len(new_nets)}"
        new_nets[("gate", name)] = output
        new_cells[("gate", name)] = {"name": name, "master": master, "source": "gating", "pins": dict(pins, Y={"net": output})}
        return {"net": output}

    def gated(endpoint, old_reference):
        n_bit = patched_endpoints[endpoint]
        o_bit = released_endpoints[endpoint]
        new_value = value_of(patched_values, n_bit)
        old_value = value_of(released_values, o_bit)
        inside = old_value
        outside = ~old_value & MASK
        options = []
        for x_bit, x_value in patched_values.items():
            difference = x_value ^ new_value
            if new_value & outside == 0:
                if difference & inside == 0:
                    options.append(("and", x_bit))
                elif difference & inside == inside:
                    options.append(("and_not", x_bit))
            if old_value & ~new_value & MASK == 0:
                if difference & outside == 0:
                    options.append(("or", x_bit))
                elif difference & outside == outside:
                    options.append(("or_not", x_bit))
        ranked = []
        for form, x_bit in options:
            size = cone_size(x_bit)
            if size is not None:
                ranked.append((size + (1 if gates[form][1] and x_bit not in inverted else 0), str(x_bit), form, x_bit))
        for _, _, form, x_bit in sorted(ranked)[:8]:
            x_term = term("b", x_bit)
            if gates[form][1]:
                x_term = f"(not {x_term})"
            operator = "and" if form.startswith("and") else "or"
            if not solver.equal(term("b", n_bit), f"({operator} {term('a', o_bit)} {x_term})"):
                continue
            x_reference = reference(x_bit)
            if gates[form][1]:
                if x_bit not in inverted:
                    inverted[x_bit] = add_cell("INVx1_ASAP7_75t_L", {"A": x_reference})
                x_reference = inverted[x_bit]
            return add_cell(gates[form][0], {"A": old_reference, "B": x_reference})

        return None

    endpoints = []
    for endpoint in sorted(changed, key=str):
        if endpoint[0] == "port":
            target = {"port": port_name(patched.ports[endpoint[1]], endpoint[1], endpoint[2])}
        else:
            odb = routed.get(endpoint[1])
            if odb is None:
                raise SystemExit(f"eco_patch: endpoint {endpoint[1]} is not in the routed database")
            target = {"pin": [odb[0], endpoint[2]]}
        source = None
        if endpoint in released_endpoints:
            source = gated(endpoint, {"endpoint": target})
        if source is None:
            source = reference(patched_endpoints[endpoint])
        endpoints.append(dict(target, source=source))

    patch = {"endpoints": endpoints, "cells": list(new_cells.values()),
             "reused": sorted({f"{a}/{b}" for a, b in reused.values()})}
    with open(patch_json, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"eco_patch: {len(changed)} endpoints differ, {len(new_cells)} cells from the patched netlist, "
          f"{len(patch['reused'])} released nets reused")
    for endpoint in endpoints:
        print(f"eco_patch: endpoint {endpoint.get('port') or '/'.join(endpoint['pin'])}")


if __name__ == "__main__":
    main()
