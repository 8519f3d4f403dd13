"""Gate netlist reader and random-pattern evaluator"""

import gzip
import glob
import os
import random
import re

LIB_GLOB = "asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"
ASSIGN = "$assign"


# Read the cell functions of the kit
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def kit_liberty():
    cells = {ASSIGN: {"pins": {"A": ("input", None), "Y": ("output", "A")}, "sequential": False}}
    cells.update(kit_files())
    return cells


def kit_files():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, LIB_GLOB.format(vt=vt))))
    return read_liberty(paths)


# Turn a liberty function into a Python expression over the pin values
def compile_function(text, pins):
    if text.strip() in ("0", "1"):
        return compile("M" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), expression)
    expression = re.sub(r"(\w+\]|\))\s+(v\[|~|\()", r"\1 & \2", expression)
    return compile(expression.strip(), text, "eval")


class Netlist:
    """Flat instances of one module: name -> (cell, {pin: net})"""

    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text).start()
        end = text.find("endmodule", start)
        body = text[start:end]
        self.inputs = set()
        self.outputs = set()
        for kind, names in re.findall(r"\b(input|output)\s+(?:\[(?:\d+):(?:\d+)\]\s*)?([^;]+);", body):
            for name in names.split(","):
                (self.inputs if kind == "input" else self.outputs).add(name.strip())
        self.buses = {}
        for kind, msb, lsb, names in re.findall(r"\b(input|output|wire)\s+\[(\d+):(\d+)\]\s*([^;]+);", body):
            for name in names.split(","):
                self.buses[name.strip()] = (int(msb), int(lsb))
        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, ports in pattern.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", ports):
                net = net.strip()
                if not net:
                    continue
                bits = self.bits(net)
                if len(bits) == 1 and not net.startswith("{") and ":" not in net:
                    connections[pin] = bits[0]
                    continue
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            self.instances[self.clean(name)] = (cell, connections)
        for number, (left, right) in enumerate(re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?);", body, re.S)):
            targets = self.bits(left)
            sources = self.bits(right)
            for index, (target, source) in enumerate(zip(targets, sources)):
                self.instances["$assign%d_%d" % (number, index)] = (ASSIGN, {"A": source, "Y": target})

    # Bits of a net expression, most significant first
    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            result = []
            for part in text[1:-1].split(","):
                result += self.bits(part)
            return result
        match = re.match(r"^(\\\S+|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?$", text)
        if not match:
            constant = re.match(r"^(\d+)'b([01]+)$", text)
            if constant:
                return ["1'b%s" % bit for bit in constant.group(2)]
            raise ValueError("unread net expression %s" % text)
        name = self.clean(match.group(1))
        if match.group(2) is None:
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
            return [name]
        if match.group(1).startswith("\\"):
            return [name + text[len(match.group(1)):].strip()]
        if match.group(3) is None:
            return ["%s[%s]" % (name, match.group(2))]
        msb, lsb = int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    escaped = set()

    @classmethod
    def clean(cls, name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].replace(" ", "")
            cls.escaped.add(name)
        return name.replace(" ", "")


    def port_bits(self, names):
        bits = []
        for name in names:
            if name in self.buses:
                msb, lsb = self.buses[name]
                bits += ["%s[%d]" % (name, i) for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                bits.append(name)
        return bits


class Patterns:
    """One random pattern per leaf key, shared by every netlist"""

    def __init__(self, width=512, seed=1):
        self.mask = (1 << width) - 1
        self.width = width
        self.random = random.Random(seed)
        self.table = {}

    def get(self, key):
        if key not in self.table:
            self.table[key] = self.random.getrandbits(self.width)
        return self.table[key]


class Evaluator:
    """Random patterns on every register output, port and macro output"""

    def __init__(self, netlist, cells, patterns, leaf_key):
        self.netlist = netlist
        self.cells = cells
        self.patterns = patterns
        self.mask = patterns.mask
        self.leaf_key = leaf_key
        self.value = {}
        self.driver = {}
        self.loads = {}
        self.leaf_of = {}
        self.functions = {}
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.netlist.instances.items():
            info = self.cells.get(cell)
            for pin, net in pins.items():
                if self.direction(info, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def direction(info, pin):
        if info is None:
            return "input"
        entry = info["pins"].get(pin) or info["pins"].get(pin.split("[")[0])
        return entry[0] if entry else "input"

    # Sequential and macro outputs are leaves; the rest is evaluated
    def evaluate(self):
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.leaf_of = {}
        for bit in self.netlist.port_bits(self.netlist.inputs):
            self.value[bit] = self.patterns.get(("port", bit))
        for net, (name, pin) in self.driver.items():
            cell = self.netlist.instances[name][0]
            info = self.cells.get(cell)
            entry = info["pins"].get(pin) if info else None
            if info is None or info["sequential"] or entry is None or entry[1] is None:
                self.value[net] = self.patterns.get(self.leaf_key(name, cell, pin))
                self.leaf_of[net] = (name, pin)
        for net in self.driver:
            if net in self.value:
                continue
            self.resolve(net)
        return self.value

    def resolve(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.driver:
                self.value[top] = self.patterns.get(("floating", top))
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell, pins = self.netlist.instances[name]
            missing = [n for p, n in pins.items() if p != pin and self.direction(self.cells[cell], p) == "input" and n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.cells[cell]["pins"][pin][1], pins)
            values = {p: self.value[n] for p, n in pins.items() if n in self.value}
            self.value[top] = eval(self.functions[key], {}, {"v": values, "M": self.mask}) & self.mask
            stack.pop()


# Name as OpenDB stores it: brackets of an escaped name are escaped again
def odb_name(name):
    if name in Netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name
