"""Flat gate-level netlists of the kit's cells: reading, and bit-parallel
simulation with random register states."""

import glob
import gzip
import os
import random
import re

CELL_LIBS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def block_body(text, start):
    depth, index = 1, start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_cells(platform_dir):
    cells = {}
    pattern = os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")
    for path in sorted(glob.glob(pattern)):
        name = os.path.basename(path)
        if not any(f"_{group}_" in name for group in CELL_LIBS) or not re.search(r"_(L|SL)VT_", name):
            continue
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = block_body(text, match.end())
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_body(body, pin_match.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "",
                                            function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[(:]", body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxX]+|[(){}.,;:\[\]=]|\S")


def clean(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: instances {name: (master, {pin: net})}, drivers and
    loads of each net."""

    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.ports = {}
        self.assigns = []
        text = re.sub(r"//[^\n]*", "", open(path).read())
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            self.statement(statement.strip())
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads.setdefault(port, []).append(("<port>", port))
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append(("<assign>", left))

    def statement(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = head
                else:
                    self.ports[name] = head
            return
        if head in ("wire", "reg", "supply0", "supply1"):
            return
        if head == "assign":
            left, right = statement[6:].split("=")
            self.assigns.append((clean(left), clean(right)))
            return
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], clean(tokens[1])
        pins = {}
        index = 3
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        nets.append(clean(tokens[index]))
                    index += 1
                index += 1
            elif tokens[index] != ")":
                nets.append(clean(tokens[index]))
                index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.insts[name] = (master, pins)

    def is_output(self, master, pin):
        info = self.cells.get(master)
        base = pin.split("[")[0]
        if info:
            return info["pins"].get(base, ("",))[0] == "output"
        return base in ("rd_out",)

    def combinational(self, name):
        master = self.insts[name][0]
        info = self.cells.get(master)
        return bool(info) and not info["sequential"]

    def inputs(self, name):
        master, pins = self.insts[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def outputs(self, name):
        master, pins = self.insts[name]
        return {pin: net for pin, net in pins.items() if self.is_output(master, pin)}


def compile_function(expression):
    text = expression.strip()
    if text in ("0", "1"):
        return text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', text)
    return compile(text, expression, "eval")


class Simulation:
    """Values of every net for WIDTH random states at once. Sources are
    register states (by instance name), ports and macro outputs, so that two
    netlists with the same register names see the same states."""

    def __init__(self, netlist, width=512, seed=1, states=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.states = {} if states is None else states
        self.functions = {}
        self.order = self.topological()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.cells[master]["pins"][pin][1])
        return self.functions[key]

    def topological(self):
        netlist = self.netlist
        order, state = [], {}
        for root in netlist.insts:
            if root in state or not netlist.combinational(root):
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                for net in netlist.inputs(name).values():
                    driver = netlist.driver.get(net)
                    if driver and driver[0] in netlist.insts and driver[0] not in state \
                            and netlist.combinational(driver[0]):
                        stack.append((driver[0], False))
        return order

    def source(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        driver = self.netlist.driver.get(net)
        if driver is None:
            key, invert = "<undriven>" + net, False
        elif driver[0] == "<port>":
            key, invert = "<port>" + net, False
        else:
            name, pin = driver
            invert = pin == "QN"
            key = name + ("/state" if pin in ("Q", "QN") else "/" + pin)
        if key not in self.states:
            self.states[key] = self.random.getrandbits(self.width)
        value = self.states[key]
        return value ^ self.mask if invert else value

    def run(self, forced=None):
        netlist = self.netlist
        value = dict(forced or {})
        for name in self.order:
            master, pins = netlist.insts[name]
            inputs = {}
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    continue
                if net not in value:
                    value[net] = self.source(net)
                inputs[pin] = value[net]
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    continue
                code = self.function(master, pin)
                if code == "0":
                    result = 0
                elif code == "1":
                    result = self.mask
                else:
                    result = eval(code, {}, {"v": inputs}) & self.mask
                if net not in value:
                    value[net] = result
        self.value = value
        return value

    def get(self, net):
        if net not in self.value:
            self.value[net] = self.source(net)
        return self.value[net]
