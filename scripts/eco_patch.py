#!/usr/bin/env python3
"""Functional ECO netlist patch"""

import argparse
import concurrent.futures
import copy
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import threading
import time
from collections import Counter, defaultdict
from pathlib import Path

GENERATOR = "scripts/eco_patch.py"
PREFIX = "eco1_"
START = time.monotonic()


def say(message):
    print(f"eco_patch: [{time.monotonic() - START:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"eco_patch: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty functions

FUNC_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])\b|(.))")


class Expression:
    """Boolean expression of a Liberty function, kept as a tree of tuples."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in FUNC_TOKEN.finditer(text):
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("id", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol:
                if symbol not in "!'()*&+|^":
                    raise ValueError(f"symbol {symbol!r} in function {text!r}")
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"trailing tokens in function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                terms.append(self.parse_not())
            elif kind in ("id", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                terms.append(self.parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == ("op", "!"):
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        kind, value = self.take()
        if kind == "id":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced parenthesis in {self.text!r}")
            return node
        raise ValueError(f"unexpected token in function {self.text!r}")

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        if node[0] == "not":
            return self.names(node[1])
        return set().union(*(self.names(term) for term in node[1]))

    def python(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return "v_" + node[1]
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"({self.python(node[1])} ^ M)"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joiner.join(self.python(term) for term in node[1]) + ")"


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.evaluate = None
        self.roles = {}
        self.covers = {}
        self.identity = False
        self.bus_directions = {}


def read_liberty(path, cells):
    """Collect pin directions, functions and sequential roles of every cell."""
    group_open = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
    stack = []
    cell = None
    pin = None
    for line in open(path, encoding="utf-8", errors="replace"):
        opened = group_open.match(line)
        if not opened and "{" in line:
            fail(f"{path}: cannot parse the group opening {line.strip()!r}")
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((kind, name))
            kinds = [entry[0] for entry in stack]
            if kind == "cell" and len(stack) == 2:
                cell = {"name": name, "pins": {}, "groups": defaultdict(dict), "test": {}, "buses": {}}
            elif cell is not None and kind in ("pin", "bus") and "test_cell" not in kinds and len(stack) == 3:
                pin = cell["pins"].setdefault(name, {"group": kind})
                if kind == "bus":
                    cell["buses"][name] = pin
            elif cell is not None and kind == "pin" and kinds[-2] == "bus":
                pin = None
            elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                if "test_cell" in kinds:
                    cell["test"][kind] = {}
                else:
                    cell["groups"][kind] = {}
            if line.count("}") == 0:
                continue
        else:
            found = attribute.match(line)
            if found and cell is not None:
                key, value = found.groups()
                kinds = [entry[0] for entry in stack]
                top = kinds[-1] if kinds else None
                if top == "cell" and len(stack) == 2:
                    cell["groups"]["cell"][key] = value
                elif top in ("pin", "bus") and pin is not None and "test_cell" not in kinds and len(stack) == 3:
                    pin[key] = value
                elif top in ("ff", "latch", "statetable"):
                    if "test_cell" in kinds:
                        cell["test"][top][key] = value
                    else:
                        cell["groups"][top][key] = value
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cells[cell["name"]] = classify_cell(cell, path)
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
    if stack:
        fail(f"{path}: file ends inside group {stack[-1]}")


def classify_cell(raw, path):
    cell = CellType(raw["name"])
    groups = raw["groups"]
    for name, pin in raw["pins"].items():
        direction = pin.get("direction")
        if direction == "internal":
            continue
        if pin["group"] == "bus":
            cell.bus_directions[name] = direction
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
        elif direction is None:
            fail(f"{path}: pin {raw['name']}/{name} has no direction")
        else:
            cell.inputs.append(name)
    if "latch" in groups or "ff_bank" in groups or "latch_bank" in groups:
        cell.kind = "latch"
        return cell
    if "ff" in groups:
        cell.kind = "ff"
        ff = groups["ff"]
        test_ff = raw["test"].get("ff", {})
        data = test_ff.get("next_state", ff.get("next_state", ""))
        if not re.fullmatch(r"\w+", data):
            cell.kind = "unhandled"
            return cell
        cell.roles["D"] = data
        cell.roles["CLK"] = ff.get("clocked_on", "")
        clear = ff.get("clear", "")
        if clear:
            match = re.fullmatch(r"!\s*(\w+)", clear)
            if not match:
                cell.kind = "unhandled"
                return cell
            cell.roles["RESET"] = match.group(1)
        if ff.get("preset"):
            cell.kind = "unhandled"
            return cell
        for name in cell.outputs:
            function = raw["pins"][name].get("function", "")
            if function == "IQ":
                cell.roles.setdefault("Q", name)
            elif function == "IQN":
                cell.roles.setdefault("QN", name)
            else:
                cell.kind = "unhandled"
        return cell
    if groups["cell"].get("clock_gating_integrated_cell"):
        cell.kind = "icg"
        for name, pin in raw["pins"].items():
            for flag, role in (("clock_gate_enable_pin", "GATE"), ("clock_gate_test_pin", "TEST"),
                               ("clock_gate_clock_pin", "CLK"), ("clock_gate_out_pin", "GCLK")):
                if pin.get(flag) == "true":
                    cell.roles[role] = name
        if set(cell.roles) != {"GATE", "TEST", "CLK", "GCLK"}:
            cell.kind = "unhandled"
        return cell
    if "statetable" in groups:
        cell.kind = "unhandled"
        return cell
    if not cell.outputs:
        cell.kind = "physical"
        return cell
    for name in cell.outputs:
        text = raw["pins"][name].get("function")
        if text is None:
            cell.kind = "unhandled" if raw["pins"][name]["group"] == "pin" else "macro"
            return cell
        try:
            cell.functions[name] = Expression(text)
        except ValueError as error:
            fail(f"{path}: cell {cell.name}: {error}")
    used = set().union(*(expression.names() for expression in cell.functions.values()))
    if not used <= set(cell.inputs):
        cell.kind = "unhandled"
        return cell
    cell.kind = "tie" if not used else "comb"
    compile_cell(cell)
    return cell


def compile_cell(cell):
    arguments = ", ".join(f"v_{name}" for name in cell.inputs)
    body = ", ".join(cell.functions[name].python() for name in cell.outputs)
    cell.evaluate = eval(f"lambda M, {arguments}: ({body},)" if arguments else f"lambda M: ({body},)")
    count = len(cell.inputs)
    for index, output in enumerate(cell.outputs):
        rows = []
        for minterm in range(1 << count):
            values = [(minterm >> bit) & 1 for bit in range(count)]
            if cell.evaluate(1, *values)[index]:
                rows.append("".join(str(value) for value in values))
        cell.covers[output] = rows
    if len(cell.outputs) == 1 and len(cell.inputs) == 1 and cell.covers[cell.outputs[0]] == ["1"]:
        cell.identity = True


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(?P<symbol>[()\[\]{}.,;:#=])|(?P<bad>.)",
    re.S)

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.declared = set()
        self.parse(Path(path).read_text())

    def tokens(self, text):
        result = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                line = text.count("\n", 0, match.start()) + 1
                fail(f"{self.path}:{line}: cannot parse {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            result.append((kind, value))
        return result

    def parse(self, text):
        tokens = self.tokens(text)
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                fail(f"{self.path}: expected {value!r} near {tokens[position - 3:position + 3]}")
            position += 1

        def bits_of(name, msb=None, lsb=None):
            if msb is not None:
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            if name in self.buses:
                return bits_of(name, *self.buses[name])
            return [name]

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            if kind == "number":
                position += 1
                match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", value)
                if not match:
                    fail(f"{self.path}: constant {value} holds x or z")
                width = int(match.group(1) or 32)
                number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
                return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            if kind == "name":
                position += 1
                if tokens[position][1] == "[":
                    position += 1
                    msb = int(tokens[position][1])
                    position += 1
                    if tokens[position][1] == ":":
                        lsb = int(tokens[position + 1][1])
                        position += 2
                        expect("]")
                        return bits_of(value, msb, lsb)
                    expect("]")
                    return [f"{value}[{msb}]"]
                return bits_of(value)
            fail(f"{self.path}: unexpected {value!r} in an expression")

        expect("module")
        self.top = tokens[position][1]
        position += 1
        expect("(")
        while tokens[position][1] != ")":
            position += 1
        expect(")")
        expect(";")
        while True:
            kind, value = tokens[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "wire", "inout"):
                position += 1
                msb = lsb = None
                if tokens[position][1] == "[":
                    msb = int(tokens[position + 1][1])
                    lsb = int(tokens[position + 3][1])
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    bits = bits_of(name, msb, lsb)
                    if value == "input":
                        self.inputs += bits
                    elif value == "output":
                        self.outputs += bits
                    elif value == "inout":
                        fail(f"{self.path}: inout port {name} is not handled")
                    self.declared.update(bits)
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if value in ("assign", "parameter", "defparam", "always", "initial", "generate"):
                fail(f"{self.path}: '{value}' statements are not handled")
            if kind != "name":
                fail(f"{self.path}: unexpected {value!r}")
            master = value
            position += 1
            if tokens[position][1] == "#":
                fail(f"{self.path}: parameterized instance of {master} is not handled")
            name = tokens[position][1]
            position += 1
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position][1] == ")":
                    bits = []
                else:
                    bits = expression()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in self.instances:
                fail(f"{self.path}: instance {name} appears twice")
            self.instances[name] = Instance(name, master, pins)

    def bind(self, library):
        """Sort instances by kind and find the driver and loads of every net."""
        self.library = library
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        inferred = []
        for name in self.inputs:
            self.driver[name] = ("", name)
        for name in self.outputs:
            self.loads[name].append(("", name))
        unknown = sorted({instance.master for instance in self.instances.values() if instance.master not in library})
        macro_masters = set()
        for master in unknown:
            if master.startswith("sg13g2_"):
                fail(f"{self.path}: cell {master} is not in the Liberty files")
            macro_masters.add(master)
        driven = set(self.inputs)
        for instance in self.instances.values():
            cell = library.get(instance.master)
            if cell is None:
                continue
            if cell.kind in ("latch", "unhandled"):
                fail(f"{self.path}: {instance.name} is a {instance.master}, whose function this script cannot model")
            for pin in cell.outputs:
                if pin in instance.pins:
                    driven.add(instance.pins[pin])
        for name, instance in self.instances.items():
            cell = library.get(instance.master)
            if cell is not None and cell.kind != "macro":
                kind = cell.kind
                outputs = set(cell.outputs)
            else:
                kind = "macro"
                outputs = set()
                for pin, net in instance.pins.items():
                    base = pin.split("[")[0]
                    direction = cell.bus_directions.get(base) if cell is not None else None
                    if direction is None and cell is not None and pin in cell.outputs:
                        direction = "output"
                    if direction is None and cell is not None and (pin in cell.inputs or base in cell.bus_directions):
                        direction = "input"
                    if direction is None:
                        direction = "input" if net in driven or net in CONSTANT_NETS else "output"
                        inferred.append(direction)
                    if direction == "output":
                        outputs.add(pin)
            self.kind[name] = kind
            for pin, net in instance.pins.items():
                if net in CONSTANT_NETS:
                    continue
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, loads in self.loads.items():
            if net not in self.driver and net not in CONSTANT_NETS:
                fail(f"{self.path}: net {net} has loads {loads[:3]} and no driver")
        self.macro_pins_inferred = Counter(inferred)

    def role_net(self, instance, role):
        cell = self.library[instance.master]
        return instance.pins.get(cell.roles[role])

    def order(self):
        """Topological order of the combinational instances."""
        combinational = [name for name, kind in self.kind.items() if kind in ("comb", "tie")]
        waiting = {}
        users = defaultdict(list)
        for name in combinational:
            instance = self.instances[name]
            cell = self.library[instance.master]
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    fail(f"{self.path}: input {name}/{pin} is unconnected")
                source = self.driver.get(net, ("", ""))[0]
                if source and self.kind.get(source) in ("comb", "tie"):
                    users[source].append(name)
                    count += 1
            waiting[name] = count
        ready = sorted(name for name, count in waiting.items() if count == 0)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(combinational):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            fail(f"{self.path}: combinational loop through {stuck}")
        return result


# Simulation

class Stimulus:
    """Random input words, the same for every netlist, keyed by the source's name."""

    def __init__(self, seed, uniform_bits, biased_bits):
        self.seed = seed
        self.uniform_bits = uniform_bits
        self.biased_bits = biased_bits
        self.random_width = uniform_bits + 4 * biased_bits
        self.width = self.random_width
        self.mask = (1 << self.width) - 1
        self.cache = {}
        self.group_masks = {}
        self.block = 256
        self.patterns = []

    def add_patterns(self, patterns):
        """Append counterexamples of failed proofs as vectors; inputs that they leave out are 0."""
        self.patterns += sorted(patterns, key=lambda pattern: sorted(pattern.items()))
        self.width = self.random_width + (len(self.patterns) + 7) // 8 * 8
        self.mask = (1 << self.width) - 1
        self.cache = {key: word & ((1 << self.random_width) - 1) for key, word in self.cache.items()}
        for key in self.cache:
            self.cache[key] |= self.pattern_bits(key)

    def pattern_bits(self, key):
        word = 0
        for index, pattern in enumerate(self.patterns):
            if pattern.get(key):
                word |= 1 << (self.random_width + index)
        return word

    def generator(self, key):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
        return random.Random(int.from_bytes(digest, "little"))

    def modes(self, group):
        """Pick uniform, mostly-0 or mostly-1 for a bus in every block of the mixed segment."""
        if group not in self.group_masks:
            chooser = self.generator("group:" + group)
            masks = [0, 0, 0]
            ones = (1 << self.block) - 1
            for block in range(self.biased_bits // self.block):
                masks[chooser.randrange(3)] |= ones << (block * self.block)
            self.group_masks[group] = masks
        return self.group_masks[group]

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        source = self.generator(key)
        size = self.biased_bits
        uniform = source.getrandbits(self.uniform_bits)
        sparse = source.getrandbits(size) & source.getrandbits(size) & source.getrandbits(size) & source.getrandbits(size)
        dense = source.getrandbits(size) | source.getrandbits(size) | source.getrandbits(size) | source.getrandbits(size)
        rare = sparse & source.getrandbits(size) & source.getrandbits(size)
        group = re.sub(r"\[\d+\]", "", key)
        mixed_uniform, mixed_low, mixed_high = self.modes(group)
        mixed = (source.getrandbits(size) & mixed_uniform) | (rare & mixed_low) | ((rare ^ ((1 << size) - 1)) & mixed_high)
        word = uniform
        offset = self.uniform_bits
        for part in (sparse, dense, rare, mixed):
            word |= part << offset
            offset += size
        word |= self.pattern_bits(key)
        self.cache[key] = word
        return word


def digest(value, width):
    return hashlib.blake2b(value.to_bytes(width // 8, "little"), digest_size=16).digest()


def source_key(netlist, net):
    """Name of the free input that a net stands for, or None for logic."""
    if net in CONSTANT_NETS:
        return None
    owner, pin = netlist.driver[net]
    if not owner:
        return "port:" + pin
    kind = netlist.kind[owner]
    if kind == "ff":
        return "reg:" + owner
    if kind == "icg":
        return "gclk:" + owner
    if kind == "macro":
        return f"macro:{owner}/{pin}"
    return None


def simulate(netlist, stimulus, keep=()):
    """Evaluate every net; return its signature and keep the words of the nets asked for."""
    mask = stimulus.mask
    width = stimulus.width
    values = {"1'b0": 0, "1'b1": mask}
    signature = {}
    kept = {}
    remaining = Counter()
    keep = set(keep)
    order = netlist.order()
    for name in order:
        instance = netlist.instances[name]
        for pin in netlist.library[instance.master].inputs:
            remaining[instance.pins[pin]] += 1
    for net, (owner, pin) in netlist.driver.items():
        key = source_key(netlist, net)
        if key is None:
            continue
        word = stimulus.value(key)
        if owner and netlist.kind[owner] == "ff" and pin == netlist.library[netlist.instances[owner].master].roles.get("QN"):
            word ^= mask
        values[net] = word
        signature[net] = digest(word, width)
        if net in keep:
            kept[net] = word
    for name in order:
        instance = netlist.instances[name]
        cell = netlist.library[instance.master]
        arguments = []
        for pin in cell.inputs:
            net = instance.pins[pin]
            arguments.append(values[net])
            remaining[net] -= 1
            if remaining[net] == 0 and net not in CONSTANT_NETS:
                del values[net]
        results = cell.evaluate(mask, *arguments)
        for pin, word in zip(cell.outputs, results):
            net = instance.pins.get(pin)
            if net is None:
                continue
            signature[net] = digest(word, width)
            if net in keep:
                kept[net] = word
            if remaining[net]:
                values[net] = word
    for net in netlist.driver:
        if net not in signature:
            fail(f"{netlist.path}: net {net} got no value")
    signature["1'b0"] = digest(0, width)
    signature["1'b1"] = digest(mask, width)
    return signature, kept


def endpoints(netlist):
    """Every point whose function a register, clock gate, macro or output depends on, by a stable key."""
    points = {}
    for name, instance in netlist.instances.items():
        kind = netlist.kind[name]
        cell = netlist.library.get(instance.master)
        if kind == "ff":
            points[(name, "D")] = netlist.role_net(instance, "D")
            points[(name, "CLK")] = netlist.role_net(instance, "CLK")
            if "RESET" in cell.roles:
                points[(name, "RESET_B")] = netlist.role_net(instance, "RESET")
        elif kind == "icg":
            points[(name, "GATE")] = netlist.role_net(instance, "GATE")
            points[(name, "CLK")] = netlist.role_net(instance, "CLK")
        elif kind == "macro":
            for pin, net in instance.pins.items():
                if netlist.driver.get(net) != (name, pin):
                    points[(name, pin)] = net
    for name in netlist.outputs:
        points[("", name)] = name
    for key, net in points.items():
        if net is None:
            fail(f"{netlist.path}: {key[0]}/{key[1]} is unconnected")
    return points


# Proofs with yosys-abc

class Prover:
    """Combinational equivalence of net pairs between two netlists, by yosys-abc's cec."""

    def __init__(self, scratch, jobs):
        self.scratch = Path(scratch)
        self.scratch.mkdir(parents=True, exist_ok=True)
        self.jobs = jobs
        self.calls = 0
        self.seconds = 0.0
        self.counter = 0
        self.lock = threading.Lock()
        self.patterns = []

    def write_blif(self, netlist, outputs, inputs, path):
        """Write the cones of the named nets as a BLIF model; inputs maps a source key to a BLIF name."""
        names = {}
        lines = []
        visited = set()

        def wire(net):
            if net not in names:
                names[net] = f"w{len(names)}"
            return names[net]

        stack = [net for _, net in outputs]
        order = []
        while stack:
            net = stack.pop()
            if net in visited or net in CONSTANT_NETS:
                continue
            visited.add(net)
            key = source_key(netlist, net)
            if key is not None:
                if key not in inputs:
                    raise KeyError(key)
                continue
            owner, pin = netlist.driver[net]
            instance = netlist.instances[owner]
            cell = netlist.library[instance.master]
            order.append((net, instance, cell, pin))
            for input_pin in cell.inputs:
                stack.append(instance.pins[input_pin])
        for net in visited:
            key = source_key(netlist, net)
            if key is not None:
                names[net] = inputs[key]
        names["1'b0"] = "const0"
        names["1'b1"] = "const1"
        for net, instance, cell, pin in order:
            arguments = " ".join(wire(instance.pins[input_pin]) for input_pin in cell.inputs)
            lines.append(f".names {arguments} {wire(net)}".replace("  ", " "))
            lines += [f"{row} 1" for row in cell.covers[pin]] if cell.inputs else (["1"] if cell.covers[pin] else [])
        for output, net in outputs:
            lines.append(f".names {names[net] if net in names else wire(net)} {output}")
            lines.append("1 1")
        header = [".model cone", ".inputs " + " ".join(sorted(inputs.values())), ".outputs " + " ".join(name for name, _ in outputs),
                  ".names const0", ".names const1", "1"]
        path.write_text("\n".join(header + lines + [".end", ""]))

    def run_abc(self, first, second, seconds):
        command = f"cec -T {seconds} -C 200000 {first} {second}"
        # Give abc a short TMPDIR and a terminal type, since it can hang without them.
        environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm") or "xterm")
        begin = time.monotonic()
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, env=environment,
                                cwd=self.scratch)
        with self.lock:
            self.seconds += time.monotonic() - begin
            self.calls += 1
        text = result.stdout + result.stderr
        if result.returncode != 0:
            fail(f"yosys-abc ended with {result.returncode}: {text[-400:]}")
        if "Networks are equivalent" in text:
            return "equal", [], {}
        if "Networks are NOT EQUIVALENT" in text:
            failing = re.search(r"Verification failed for at least \d+ outputs:(.*)", text)
            pattern = re.search(r"Input pattern:(.*)", text)
            outputs = failing.group(1).split() if failing else []
            values = dict(item.split("=") for item in pattern.group(1).split()) if pattern else {}
            return "different", outputs, values
        if "UNDECIDED" in text.upper() or "resource limit" in text.lower():
            return "undecided", [], {}
        fail(f"yosys-abc gave no verdict for {first} and {second}: {text[-400:]}")

    def prove(self, pairs, first_netlist, second_netlist, label, seconds=600):
        """Return a verdict for each (first net, second net) pair: equal, different or undecided."""
        pairs = sorted(set(pairs))
        verdicts = {}
        if not pairs:
            return verdicts
        chunks = [pairs[index::self.jobs] for index in range(self.jobs)]
        chunks = [chunk for chunk in chunks if chunk]

        def settle(chunk):
            with self.lock:
                self.counter += 1
                tag = f"{label}_{self.counter}"
            keys = set()
            for netlist, side in ((first_netlist, 0), (second_netlist, 1)):
                keys |= cone_inputs(netlist, [pair[side] for pair in chunk])
            inputs = {key: f"i{index}" for index, key in enumerate(sorted(keys))}
            first = self.scratch / f"{tag}_a.blif"
            second = self.scratch / f"{tag}_b.blif"
            self.write_blif(first_netlist, [(f"o{index}", pair[0]) for index, pair in enumerate(chunk)], inputs, first)
            self.write_blif(second_netlist, [(f"o{index}", pair[1]) for index, pair in enumerate(chunk)], inputs, second)
            verdict, failing, values = self.run_abc(first.name, second.name, seconds)
            first.unlink()
            second.unlink()
            if values:
                names = {name: key for key, name in inputs.items()}
                with self.lock:
                    self.patterns.append({names[name]: int(value) for name, value in values.items()})
            if verdict == "equal" or len(chunk) == 1:
                return {pair: verdict for pair in chunk}
            # Take the outputs that the counterexample shows as different, and check the rest again.
            shown = {int(name[1:]) for name in failing if re.fullmatch(r"o\d+", name)}
            if shown:
                result = {chunk[index]: "different" for index in shown}
                rest = [pair for index, pair in enumerate(chunk) if index not in shown]
                if rest:
                    result.update(settle(rest))
                return result
            middle = len(chunk) // 2
            result = settle(chunk[:middle])
            result.update(settle(chunk[middle:]))
            return result

        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for result in pool.map(settle, chunks):
                verdicts.update(result)
        return verdicts


def cone_inputs(netlist, nets):
    keys = set()
    visited = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in visited or net in CONSTANT_NETS:
            continue
        visited.add(net)
        key = source_key(netlist, net)
        if key is not None:
            keys.add(key)
            continue
        owner, _ = netlist.driver[net]
        instance = netlist.instances[owner]
        for pin in netlist.library[instance.master].inputs:
            stack.append(instance.pins[pin])
    return keys


# Patch construction

def trace_identity(netlist, net):
    """Follow buffers back to the net that they copy."""
    while net not in CONSTANT_NETS:
        owner, pin = netlist.driver[net]
        if not owner or netlist.kind[owner] != "comb":
            break
        cell = netlist.library[netlist.instances[owner].master]
        if not cell.identity:
            break
        net = netlist.instances[owner].pins[cell.inputs[0]]
    return net


def buffer_depth(netlist, net):
    depth = 0
    while net != trace_identity(netlist, net):
        owner, _ = netlist.driver[net]
        cell = netlist.library[netlist.instances[owner].master]
        net = netlist.instances[owner].pins[cell.inputs[0]]
        depth += 1
    return depth


def layout_index(layout, signature):
    """Signature to the preferred routed net: driven by a cell, nearest its source, by name."""
    index = {}
    ranked = []
    for net, (owner, pin) in layout.driver.items():
        if not owner:
            continue
        if layout.kind[owner] == "tie":
            continue
        ranked.append((buffer_depth(layout, net), owner, pin, net))
    ranked.sort()
    candidates = defaultdict(list)
    for depth, owner, pin, net in ranked:
        candidates[signature[net]].append(net)
    for key, nets in candidates.items():
        index[key] = nets
    return index


def clock_of(netlist, net):
    source = trace_identity(netlist, net)
    owner, pin = netlist.driver[source]
    gate = None
    if owner and netlist.kind[owner] == "icg":
        gate = owner
        source = trace_identity(netlist, netlist.role_net(netlist.instances[owner], "CLK"))
        owner, pin = netlist.driver[source]
    if owner:
        fail(f"{netlist.path}: clock {net} does not come from a port")
    return {"port": pin, "gate": gate}


def reset_of(netlist, net):
    """Registers and ports whose logic drives a reset pin."""
    registers, ports = set(), set()
    for key in cone_inputs(netlist, [net]):
        kind, name = key.split(":", 1)
        if kind == "reg":
            registers.add(name + "/" + netlist.library[netlist.instances[name].master].roles["Q"])
        elif kind == "port":
            ports.add(name)
        else:
            fail(f"{netlist.path}: reset {net} depends on {key}")
    return {"registers": sorted(registers), "ports": sorted(ports)}


def layout_cone(netlist, net, depth, limit):
    """Nets of the fan-in cone of a net, breadth first, driven by logic, to a depth and a count."""
    found = []
    seen = {net}
    level = [net]
    for _ in range(depth):
        following = []
        for current in level:
            if current in CONSTANT_NETS:
                continue
            owner, _ = netlist.driver[current]
            if not owner or netlist.kind[owner] not in ("comb", "ff", "macro"):
                continue
            if netlist.kind[owner] == "comb" and not netlist.library[netlist.instances[owner].master].identity:
                found.append(current)
            elif netlist.kind[owner] != "comb":
                found.append(current)
                continue
            instance = netlist.instances[owner]
            for pin in netlist.library[instance.master].inputs:
                source = instance.pins[pin]
                if source not in seen:
                    seen.add(source)
                    following.append(source)
            if len(found) >= limit:
                return found[:limit]
        level = following
    return found[:limit]


def walk_region(netlist, targets, signature, index):
    """Nets that a walk from the targets can visit: it stops at nets that the layout has."""
    region = set()
    stack = list(targets)
    while stack:
        net = stack.pop()
        if net in region or net in CONSTANT_NETS:
            continue
        region.add(net)
        owner, _ = netlist.driver[net]
        if signature[net] in index or not owner or netlist.kind[owner] != "comb":
            continue
        instance = netlist.instances[owner]
        for pin in netlist.library[instance.master].inputs:
            stack.append(instance.pins[pin])
    return region


class Sampler:
    """Short words for the resubstitution search: a slice of every random segment and all counterexamples."""

    def __init__(self, stimulus):
        size = stimulus.biased_bits
        self.slices = [(0, min(1024, stimulus.uniform_bits))] + [(stimulus.uniform_bits + part * size, min(768, size)) for part in range(4)]
        self.slices.append((stimulus.random_width, stimulus.width - stimulus.random_width))
        self.mask = (1 << sum(length for _, length in self.slices)) - 1

    def shrink(self, word):
        result = 0
        offset = 0
        for start, length in self.slices:
            result |= ((word >> start) & ((1 << length) - 1)) << offset
            offset += length
        return result


def resubstitute(target, sampler, pool, mask, limit=48):
    """One cell over pool nets that computes the target word, as (master, pins), (None, ref) or None."""
    small = sampler.shrink(target)
    small_mask = sampler.mask
    inverse = small ^ small_mask
    full_inverse = target ^ mask
    entries = list(pool)
    for ref, word, full in entries:
        if word == small and full == target:
            return None, ref
    for ref, word, full in entries:
        if word == inverse and full == full_inverse:
            return "sg13g2_inv_1", {"A": ref}
    by_word = {}
    for ref, word, full in entries:
        by_word.setdefault(word, (ref, full))

    # Exclusive or, by lookup
    for ref, word, full in entries:
        other = by_word.get(word ^ small)
        if other and other[1] ^ full == target:
            return "sg13g2_xor2_1", {"A": ref, "B": other[0]}
        other = by_word.get(word ^ inverse)
        if other and other[1] ^ full == full_inverse:
            return "sg13g2_xnor2_1", {"A": ref, "B": other[0]}

    # Two-input and, or and their inverted forms
    covering = [entry for entry in entries if small & ~entry[1] == 0][:limit]
    inside = [entry for entry in entries if entry[1] & ~small == 0][:limit]
    covering_inverse = [entry for entry in entries if inverse & ~entry[1] == 0][:limit]
    inside_inverse = [entry for entry in entries if entry[1] & ~inverse == 0][:limit]
    for group, goal, full_goal, joiner, master in ((covering, small, target, "and", "sg13g2_and2_1"),
                                                    (inside, small, target, "or", "sg13g2_or2_1"),
                                                    (covering_inverse, inverse, full_inverse, "and", "sg13g2_nand2_1"),
                                                    (inside_inverse, inverse, full_inverse, "or", "sg13g2_nor2_1")):
        for first in range(len(group)):
            for second in range(first + 1, len(group)):
                a, b = group[first], group[second]
                value = a[1] & b[1] if joiner == "and" else a[1] | b[1]
                if value == goal:
                    full = a[2] & b[2] if joiner == "and" else a[2] | b[2]
                    if full == full_goal:
                        return master, {"A": a[0], "B": b[0]}

    # One inverted input: nor2b gives !A & B_N, nand2b gives A_N | !B
    outside = [entry for entry in entries if entry[1] & small == 0][:limit]
    for keep in covering:
        for drop in outside:
            if (keep[1] & ~drop[1]) & small_mask == small and (keep[2] & ~drop[2]) & mask == target:
                return "sg13g2_nor2b_1", {"A": drop[0], "B_N": keep[0]}
    outside_inverse = [entry for entry in entries if entry[1] & inverse == 0][:limit]
    for keep in inside:
        for drop in outside_inverse:
            if (keep[1] | (~drop[1] & small_mask)) == small and (keep[2] | (~drop[2] & mask)) == target:
                return "sg13g2_nand2b_1", {"A_N": keep[0], "B": drop[0]}

    # Multiplexer: any select whose both sides agree with the target
    for select in entries[:4 * limit]:
        low = [entry for entry in entries if (entry[1] ^ small) & ~select[1] & small_mask == 0]
        if not low:
            continue
        high = [entry for entry in entries if (entry[1] ^ small) & select[1] == 0]
        for zero_side in low[:4]:
            for one_side in high[:4]:
                full = (one_side[2] & select[2]) | (zero_side[2] & ~select[2] & mask)
                if full == target:
                    return "sg13g2_mux2_1", {"A0": zero_side[0], "A1": one_side[0], "S": select[0]}

    # And-or: (A1 & A2) | B1, and its inverse
    for goal, full_goal, inner, master in ((small, target, inside, "sg13g2_a21o_1"),
                                           (inverse, full_inverse, inside_inverse, "sg13g2_a21oi_1")):
        for base in inner:
            rest = goal & ~base[1]
            if rest == 0:
                continue
            factors = [entry for entry in entries if rest & ~entry[1] == 0][:limit]
            for first in range(len(factors)):
                for second in range(first + 1, len(factors)):
                    a, b = factors[first], factors[second]
                    if (a[1] & b[1]) | base[1] == goal and ((a[2] & b[2]) | base[2]) == full_goal:
                        return master, {"A1": a[0], "A2": b[0], "B1": base[0]}
    return None


def patched_layout(layout, cells, registers):
    """The layout netlist with the patch's gates and registers added, for proofs."""
    overlay = copy.copy(layout)
    overlay.instances = dict(layout.instances)
    overlay.kind = dict(layout.kind)
    overlay.driver = dict(layout.driver)
    for cell in cells:
        pins = {pin: overlay_net(layout, reference) for pin, reference in cell["pins"].items()}
        overlay.instances[cell["name"]] = Instance(cell["name"], cell["master"], pins)
        overlay.kind[cell["name"]] = "comb"
        for pin in layout.library[cell["master"]].outputs:
            overlay.driver[pins[pin]] = (cell["name"], pin)
    for register in registers:
        pins = {pin: overlay_net(layout, reference) for pin, reference in register["pins"].items()}
        overlay.instances[register["name"]] = Instance(register["name"], register["master"], pins)
        overlay.kind[register["name"]] = "ff"
        overlay.driver[pins["Q"]] = (register["name"], "Q")
    return overlay


def overlay_net(layout, reference):
    if isinstance(reference, str):
        return reference
    if "const" in reference:
        return f"1'b{reference['const']}"
    inst, pin = reference["driver"].rsplit("/", 1)
    return layout.instances[inst].pins[pin]


def main():
    parser = argparse.ArgumentParser(description="Find the changed register cones of a functional ECO and write the netlist patch.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", required=True, nargs="+", action="extend", help="Liberty files with cell functions")
    parser.add_argument("--out", required=True, help="folder for patch.json and report.txt")
    parser.add_argument("--scratch", default=None, help="folder for proof files")
    parser.add_argument("--vectors", type=int, default=1 << 16, help="uniform random vectors")
    parser.add_argument("--biased", type=int, default=1 << 14, help="vectors in each of the four biased segments")
    parser.add_argument("--jobs", type=int, default=4, help="parallel proofs")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--scan-output", action="append", default=None,
                        help="output port (bus name) that scan stitching changes in the layout; default scan_out")
    args = parser.parse_args()
    if args.vectors % 8 or args.biased % 256:
        fail("--vectors must be a multiple of 8 and --biased of 256")
    for path in [args.old, args.new, args.layout] + args.liberty:
        if not Path(path).is_file():
            fail(f"no file {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.scratch:
        scratch = Path(args.scratch)
    else:
        scratch_folder = tempfile.TemporaryDirectory(prefix="eco_patch_")
        scratch = Path(scratch_folder.name)

    # Read the cell functions
    library = {}
    for path in args.liberty:
        read_liberty(path, library)
    say(f"{len(library)} cells read from {len(args.liberty)} Liberty file(s)")

    # Read the three netlists
    netlists = {}
    for role, path in (("old", args.old), ("new", args.new), ("layout", args.layout)):
        netlist = Netlist(path)
        netlist.bind(library)
        netlists[role] = netlist
        counts = Counter(netlist.kind.values())
        say(f"{role}: {path}: {len(netlist.instances)} instances "
            + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
            + (f"; macro pin directions inferred from connections: {dict(netlist.macro_pins_inferred)}"
               if netlist.macro_pins_inferred else ""))
    old, new, layout = netlists["old"], netlists["new"], netlists["layout"]

    # Simulate the three netlists on the same vectors
    stimulus = Stimulus(args.seed, args.vectors, args.biased)
    say(f"simulating {stimulus.width} vectors ({args.vectors} uniform, 4 x {args.biased} biased)")
    signatures = {}
    for role, netlist in netlists.items():
        signatures[role], _ = simulate(netlist, stimulus)
        say(f"{role}: {len(signatures[role])} nets simulated")

    # Compare every endpoint of the new netlist with the old one
    old_points = endpoints(old)
    new_points = endpoints(new)
    layout_points = endpoints(layout)
    old_registers = {name for name, kind in old.kind.items() if kind == "ff"}
    new_registers = {name for name, kind in new.kind.items() if kind == "ff"}
    layout_registers = {name for name, kind in layout.kind.items() if kind == "ff"}
    added_registers = sorted(new_registers - old_registers)
    lost_registers = sorted(old_registers - new_registers)
    if lost_registers:
        fail(f"registers of the old netlist missing from the new one: {lost_registers[:10]}")
    if old_registers != layout_registers:
        fail(f"the layout's registers differ from the old netlist's: {sorted(old_registers ^ layout_registers)[:10]}")
    added_gates = sorted(name for name, kind in new.kind.items() if kind in ("icg", "macro") and name not in old.instances)
    if added_gates:
        fail(f"new clock gates or macros cannot be patched here: {added_gates}")
    missing = sorted(key for key in old_points if key not in new_points)
    if missing:
        fail(f"endpoints of the old netlist missing from the new one: {missing[:10]}")
    differs = {}
    candidates = []
    for key in sorted(old_points):
        old_net, new_net = old_points[key], new_points[key]
        if signatures["old"][old_net] != signatures["new"][new_net]:
            differs[key] = "simulation"
        else:
            candidates.append(key)
    say(f"{len(old_points)} endpoints compared, {len(differs)} differ in simulation")

    # Check that the layout computes what the old netlist does
    # Scan outputs are joined to the chains by the layout flow, so they are left out here.
    scan_outputs = set(args.scan_output or ["scan_out"])
    layout_mismatch = sorted(key for key, net in old_points.items()
                             if key[1] != "CLK" and key in layout_points
                             and not (not key[0] and re.sub(r"\[\d+\]$", "", key[1]) in scan_outputs)
                             and signatures["old"][net] != signatures["layout"][layout_points[key]])
    layout_absent = sorted(key for key in old_points if key not in layout_points)
    say(f"layout against old: {len(layout_mismatch)} endpoints differ, {len(layout_absent)} absent")
    if layout_mismatch:
        for key in layout_mismatch[:20]:
            say(f"layout differs at {key[0]}/{key[1]}")
        fail("the layout netlist does not match the old synthesized netlist")

    # Prove the equal verdicts
    prover = Prover(scratch, args.jobs)
    logic_pairs = [(old_points[key], new_points[key]) for key in candidates if key[1] != "CLK"]
    clock_keys = [key for key in candidates if key[1] == "CLK"]
    say(f"proving {len(set(logic_pairs))} distinct endpoint pairs with cec in {args.jobs} jobs")
    verdicts = prover.prove(logic_pairs, old, new, "endpoint")
    equal_points = []
    undecided = []
    for key in candidates:
        if key[1] == "CLK":
            old_clock = trace_identity(old, old_points[key])
            new_clock = trace_identity(new, new_points[key])
            if source_key(old, old_clock) != source_key(new, new_clock):
                differs[key] = "clock source"
            else:
                equal_points.append(key)
            continue
        verdict = verdicts[(old_points[key], new_points[key])]
        if verdict == "equal":
            equal_points.append(key)
        elif verdict == "different":
            differs[key] = "proof"
        else:
            differs[key] = "undecided proof"
            undecided.append(key)
    say(f"endpoint proofs: {dict(Counter(verdicts.values()))}, {len(undecided)} undecided taken as changed")

    # Confirm the simulated differences with cec as well
    witnessed = sorted({(old_points[key], new_points[key]) for key, reason in differs.items() if reason == "simulation"})
    difference_verdicts = prover.prove(witnessed, old, new, "difference")
    contradicted = [pair for pair, verdict in difference_verdicts.items() if verdict == "equal"]
    if contradicted:
        fail(f"cec proves equal what simulation found different: {contradicted[:5]}")
    say(f"difference proofs: {dict(Counter(difference_verdicts.values()))}")
    for key in sorted(differs):
        say(f"changed: {key[0]}/{key[1]} ({differs[key]})")
    changed_clocks = [key for key in differs if key[1] == "CLK"]
    if changed_clocks:
        fail(f"clock sources changed, which a logic patch cannot carry: {changed_clocks}")
    for key in differs:
        if key[0] and key not in layout_points:
            fail(f"changed endpoint {key[0]}/{key[1]} has no pin in the layout")
        if not key[0]:
            fail(f"output port {key[1]} changed; output ports are not handled")

    # Map new nets onto the layout
    sys.setrecursionlimit(100000)
    layout_names = set(layout.driver) | set(layout.declared)
    register_nets = []
    for name in added_registers:
        instance = new.instances[name]
        cell = library[instance.master]
        if "Q" not in cell.roles or new.role_net(instance, "Q") is None:
            fail(f"new register {name} has no Q connection")
        register_nets.append(new.role_net(instance, "D"))
        if "RESET" in cell.roles:
            register_nets.append(new.role_net(instance, "RESET"))
    targets = [new_points[key] for key in sorted(differs)] + register_nets
    old_cones = {key: layout_cone(layout, layout_points[key], 8, 400) for key in sorted(differs)}
    rejected = set()
    rejected_resub = set()
    attempt = 0
    prover.patterns = []
    while True:
        attempt += 1

        # Keep the words of the nets that the walk can reach and of the old cones
        index = layout_index(layout, signatures["layout"])
        zero, one = signatures["new"]["1'b0"], signatures["new"]["1'b1"]
        reach = walk_region(new, targets, signatures["new"], index)
        _, new_words = simulate(new, stimulus, keep=reach)
        _, layout_words = simulate(layout, stimulus, keep=set().union(*old_cones.values()))
        sampler = Sampler(stimulus)

        memo = {}
        how = {}
        cells = []
        new_nets = []
        net_names = {}
        shared_pool = []

        def fresh_net(new_net):
            if new_net not in net_names:
                owner, pin = new.driver[new_net]
                if owner in added_registers:
                    name = new_net
                    if name in layout_names:
                        fail(f"new register output {name} clashes with a net of the layout")
                else:
                    name = f"{PREFIX}n{len(net_names)}"
                net_names[new_net] = name
                new_nets.append(name)
            return net_names[new_net]

        def settle(net, result, kind):
            memo[net] = result
            how[net] = kind
            if kind != "const":
                shared_pool.append((result, sampler.shrink(new_words[net]), new_words[net]))
            return result

        def cheap(net):
            if net in memo or net in CONSTANT_NETS:
                return True
            key = signatures["new"][net]
            if key in (zero, one) or new.driver[net][0] in added_registers:
                return True
            return any((net, candidate) not in rejected for candidate in index.get(key, []))

        def add_cell(master, pins, net):
            cell = library[master]
            pins = dict(pins)
            pins[cell.outputs[0]] = fresh_net(net)
            cells.append({"name": f"{PREFIX}{len(cells)}", "master": master, "pins": pins})
            return pins[cell.outputs[0]]

        def resolve(net, pool):
            if net in memo:
                return memo[net]
            key = signatures["new"][net]
            if net in CONSTANT_NETS:
                memo[net] = {"const": CONSTANT_NETS[net]}
                return memo[net]
            constant = "1'b1" if key == one else "1'b0" if key == zero else None
            if constant and (net, constant) not in rejected:
                return settle(net, {"const": CONSTANT_NETS[constant]}, "const")
            owner, pin = new.driver[net]
            if owner in added_registers:
                return settle(net, fresh_net(net), "register")
            for candidate in index.get(key, []):
                if (net, candidate) not in rejected:
                    source, source_pin = layout.driver[candidate]
                    return settle(net, {"driver": f"{source}/{source_pin}"}, ("layout", candidate))
            if not owner or new.kind[owner] != "comb":
                fail(f"new net {net} (from {owner or 'port'}/{pin}) has no counterpart in the layout")
            instance = new.instances[owner]
            cell = library[instance.master]
            if cell.identity:
                result = resolve(instance.pins[cell.inputs[0]], pool)
                memo[net] = result
                return result

            # Build the gate from one new cell over known nets where the copy would need more
            if net not in rejected_resub and not all(cheap(instance.pins[input_pin]) for input_pin in cell.inputs):
                found = resubstitute(new_words[net], sampler, pool + shared_pool, stimulus.mask)
                if found is not None:
                    master, pins = found
                    if master is None:
                        return settle(net, pins, "direct")
                    return settle(net, add_cell(master, pins, net), "resub")
            pins = {input_pin: resolve(instance.pins[input_pin], pool) for input_pin in cell.inputs}
            if len(cell.outputs) != 1:
                fail(f"cell {instance.master} of {owner} has several outputs")
            return settle(net, add_cell(instance.master, pins, net), "copy")

        endpoint_patch = []
        for key in sorted(differs):
            inst, pin = key
            layout_instance = layout.instances[inst]
            layout_pin = pin
            if layout.kind[inst] == "ff":
                roles = {"D": "D", "RESET_B": "RESET"}
                layout_pin = library[layout_instance.master].roles[roles[pin]]
            elif layout.kind[inst] == "icg":
                layout_pin = library[layout_instance.master].roles[pin]
            pool = []
            for net in old_cones[key]:
                source, source_pin = layout.driver[net]
                pool.append(({"driver": f"{source}/{source_pin}"}, sampler.shrink(layout_words[net]), layout_words[net]))
            endpoint_patch.append({"inst": inst, "pin": layout_pin, "net": resolve(new_points[key], pool)})
        register_patch = []
        for name in added_registers:
            instance = new.instances[name]
            cell = library[instance.master]
            pins = {"D": resolve(new.role_net(instance, "D"), []), "Q": fresh_net(new.role_net(instance, "Q"))}
            if "RESET" in cell.roles:
                pins["RESET_B"] = resolve(new.role_net(instance, "RESET"), [])
            register_patch.append({
                "name": name,
                "master": instance.master,
                "pins": pins,
                "clock": clock_of(new, new.role_net(instance, "CLK")),
                "reset": pins.get("RESET_B"),
                "reset_sources": reset_of(new, new.role_net(instance, "RESET")) if "RESET" in cell.roles else None,
            })
        for register in register_patch:
            gate = register["clock"]["gate"]
            if gate and gate not in layout.instances:
                fail(f"clock gate {gate} of {register['name']} is not in the layout")

        # Prove every walked net against its implementation in the patched layout
        overlay = patched_layout(layout, cells, register_patch)
        pairs = sorted((net, overlay_net(layout, memo[net])) for net in how if how[net] != "register")
        kinds = Counter(kind if isinstance(kind, str) else "layout" for kind in how.values())
        constants = kinds["const"]
        reused_count = kinds["layout"]
        say(f"pass {attempt}: {len(cells)} new gates ({kinds['resub']} by resubstitution, {kinds['copy']} copied), "
            f"{reused_count} reused nets, {constants} constants, {kinds['direct']} shared; proving {len(pairs)} nets")
        reuse_verdicts = prover.prove(pairs, new, overlay, f"patch{attempt}")
        failed = [pair for pair, verdict in reuse_verdicts.items() if verdict != "equal"]
        say(f"patch proofs: {dict(sorted(Counter(reuse_verdicts.values()).items()))}")
        if not failed:
            break
        for net, target in failed:
            kind = how[net]
            if kind == "const":
                rejected.add((net, target))
            elif isinstance(kind, tuple):
                rejected.add((net, kind[1]))
            elif kind in ("resub", "direct"):
                rejected_resub.add(net)
        if attempt >= 8:
            fail(f"patch proofs still fail after {attempt} passes: {failed[:5]}")

        # Simulate again with the counterexamples, which split the false matches
        if prover.patterns:
            stimulus.add_patterns(prover.patterns)
            say(f"{len(prover.patterns)} counterexamples added as vectors; simulating the new netlist and the layout again")
            prover.patterns = []
            signatures["new"], _ = simulate(new, stimulus)
            signatures["layout"], _ = simulate(layout, stimulus)

    # Find the gates that the move leaves without loads
    moved = {(entry["inst"], entry["pin"]) for entry in endpoint_patch}
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for entry in endpoint_patch:
        load_count[layout.instances[entry["inst"]].pins[entry["pin"]]] -= 1
    kept_alive = set()
    for reference in [entry["net"] for entry in endpoint_patch] + [value for cell in cells for value in cell["pins"].values()] \
            + [value for register in register_patch for value in register["pins"].values()]:
        if isinstance(reference, dict) and "driver" in reference:
            kept_alive.add(reference["driver"].rsplit("/", 1)[0])
    removed = []
    stack = sorted({layout.instances[inst].pins[pin] for inst, pin in moved})
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net in CONSTANT_NETS:
            continue
        owner, _ = layout.driver[net]
        if not owner or layout.kind[owner] not in ("comb", "tie") or owner in kept_alive or owner in removed:
            continue
        instance = layout.instances[owner]
        cell = library[instance.master]
        if any(load_count.get(instance.pins[pin], 0) > 0 for pin in cell.outputs if pin in instance.pins):
            continue
        removed.append(owner)
        for pin in cell.inputs:
            input_net = instance.pins[pin]
            load_count[input_net] = load_count.get(input_net, 0) - 1
            stack.append(input_net)
    removed.sort()

    # Check names and pins of the new cells
    for cell in cells:
        master = library[cell["master"]]
        if set(cell["pins"]) != set(master.inputs) | set(master.outputs):
            fail(f"{cell['name']} ({cell['master']}) does not list exactly the pins of its master")
        if cell["name"] in layout.instances:
            fail(f"new cell {cell['name']} clashes with an instance of the layout")
    for name in new_nets:
        if name in layout_names:
            fail(f"new net {name} clashes with a net of the layout")
    for register in register_patch:
        if register["name"] in layout.instances:
            fail(f"new register {register['name']} clashes with an instance of the layout")

    # Write the patch
    masters = Counter(cell["master"] for cell in cells)
    patch = {
        "format": "wetland-eco-patch/1",
        "generator": GENERATOR,
        "design": new.top,
        "nets": sorted(new_nets),
        "cells": cells,
        "registers": register_patch,
        "endpoints": endpoint_patch,
        "removed_candidates": removed,
        "summary": {
            "changed_endpoints": len(differs),
            "new_registers": len(register_patch),
            "new_cells": len(cells),
            "new_cells_by_master": dict(sorted(masters.items())),
            "reused_nets": reused_count,
            "resubstituted_gates": kinds["resub"],
            "constants": constants,
            "removed_candidates": len(removed),
        },
    }
    (out / "patch.json").write_text(json.dumps(patch, indent=1, sort_keys=False) + "\n")
    say(f"wrote {out / 'patch.json'}: {len(differs)} changed endpoints, {len(register_patch)} new registers, "
        f"{len(cells)} new gates, {reused_count} reused nets, {constants} constants, {len(removed)} removal candidates")

    # Write the report
    lines = [f"# generated-by: {GENERATOR}", "",
             "Changed endpoints of existing instances", ""]
    reasons = {"simulation": "function differs (simulation counterexample)", "proof": "function differs (cec counterexample)",
               "undecided proof": "undecided proof, taken as changed", "clock source": "clock source differs"}
    lines += [f"  {inst}/{pin}  {reasons[differs[(inst, pin)]]}" for inst, pin in sorted(differs)]
    lines += ["", "New registers (new in the release 1.1 netlist)", ""]
    lines += [f"  {register['name']}  {register['master']}  clock {register['clock']['port']}"
              f" gate {register['clock']['gate']}" for register in register_patch]
    lines += ["", "Counts", "",
              f"  endpoints compared          {len(old_points)}",
              f"  endpoints changed           {len(differs)}",
              f"  endpoints proved equal      {len(equal_points)}",
              f"  new registers               {len(register_patch)}",
              f"  new gates                   {len(cells)}",
              f"  reused routed nets          {reused_count}",
              f"  gates by resubstitution     {kinds['resub']}",
              f"  nets shared with new logic  {kinds['direct']}",
              f"  constant nets               {constants}",
              f"  removal candidates          {len(removed)}",
              f"  simulation vectors          {stimulus.width}",
              f"  cec calls                   {prover.calls}, {prover.seconds:.1f} s in all",
              f"  endpoint proofs             {dict(sorted(Counter(verdicts.values()).items()))}",
              f"  difference proofs           {dict(sorted(Counter(difference_verdicts.values()).items()))}",
              f"  patch proofs                {dict(sorted(Counter(reuse_verdicts.values()).items()))} "
              f"(pass {attempt}, {len(rejected)} matches rejected earlier)",
              f"  run time                    {time.monotonic() - START:.1f} s",
              "", "New gates by master", ""]
    lines += [f"  {master:24s} {count}" for master, count in sorted(masters.items())]
    changed_owners = {inst for inst, _ in differs}
    equal_registers = sorted(name for name in old_registers if name not in changed_owners)
    equal_gates = sorted(name for name, kind in old.kind.items() if kind == "icg" and name not in changed_owners)
    equal_macro_pins = sum(1 for inst, _ in equal_points if inst and old.kind[inst] == "macro")
    equal_outputs = sum(1 for inst, _ in equal_points if not inst)
    lines += ["", "Other endpoints proved equal", "",
              f"  clock gates (enable and clock)   {len(equal_gates)}",
              f"  macro input pins                 {equal_macro_pins}",
              f"  output ports                     {equal_outputs}",
              "", f"Registers compared equal (D, RESET_B and clock), {len(equal_registers)}", ""]
    lines += [f"  {name}" for name in equal_registers]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    say(f"wrote {out / 'report.txt'}")


if __name__ == "__main__":
    main()
