"""Gate-level netlists of the layout flow, the kit's cell models and simulator runs."""

import glob
import os
import re
import shlex
import subprocess

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return bits_of(port, self.ranges.get(port))


def bits_of(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def constant_bits(token):
    match = CONSTANT.match(token)
    if not match:
        return None
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if base == 2:
        text = digits.rjust(width, "0")[-width:]
    elif re.search(r"[xXzZ?]", digits):
        raise NetlistError("unsupported constant %s" % token)
    else:
        text = format(int(digits, base), "0%db" % width)[-width:]
    return ["1'b%s" % bit.lower() for bit in text]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: unexpected end" % self.path)
        if expected is not None and token != expected:
            raise NetlistError("%s: expected '%s', found '%s'" % (self.path, expected, token))
        self.position += 1
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        constant = constant_bits(token)
        if constant is not None:
            self.take()
            return constant
        name = identifier(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return bits_of(name, (first, last))
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return bits_of(name, module.ranges.get(name))

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width_range = self.range_() if self.peek() == "[" else None
            while True:
                name = identifier(self.take())
                if keyword != "wire":
                    module.directions[name] = keyword
                if width_range is not None:
                    module.ranges[name] = width_range
                if self.take() == ";":
                    return
        if keyword == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    raise NetlistError("%s: assign of unequal widths" % self.path)
                module.assigns += list(zip(left, right))
                if self.take() == ";":
                    return
        instance = Instance(self.take(), None)
        if self.peek() == "#":
            raise NetlistError("%s: parameters on instance of %s" % (self.path, instance.cell))
        instance.name = identifier(self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    text = strip_comments(open(path).read())
    parser = Parser(TOKEN.findall(text), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError("%s: text outside a module near '%s'" % (path, parser.peek()))
        module = parser.module()
        modules[module.name] = module
    return modules


class Nets:
    """Bits joined by assigns, with every pin and port on them."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    self.pins.setdefault(self.find(bit), []).append((instance, pin, len(bits) - 1 - index))
        self.ports = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the representative of their net
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second


# Cell models

def kit_model_files(flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError("no cell models under %s" % os.path.join(flow_home, KIT_MODELS))
    return files


class CellLibrary:
    """Kit models by base name, plus modules that other files define."""

    def __init__(self, flow_home, model_files):
        self.kit_modules = {}
        self.primitives = {}
        for path in kit_model_files(flow_home):
            text = open(path).read()
            for match in re.finditer(r"\bprimitive\s+(\w+)\b.*?\bendprimitive\b", text, flags=re.S):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\bendmodule\b", text, flags=re.S):
                base = KIT_SUFFIX.match(match.group(1))
                if base:
                    self.kit_modules[base.group(1)] = match.group(0)
        self.model_files = list(model_files)
        self.own = {}
        for path in self.model_files:
            text = strip_comments(open(path).read())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S):
                self.own[match.group(1)] = ansi_directions(match.group(2))

    def kit_text(self, cell):
        match = KIT_SUFFIX.match(cell)
        if not match or match.group(1) not in self.kit_modules:
            return None
        text = self.kit_modules[match.group(1)]
        return re.sub(r"^module\s+\w+", "module " + cell, text)

    def directions(self, cell):
        if cell in self.own:
            return self.own[cell]
        text = self.kit_text(cell)
        if text is None:
            return {}
        directions = {}
        for keyword, names in re.findall(r"^\s*(input|output)\s+([^;]*);", text, flags=re.M):
            for name in names.split(","):
                directions[name.strip()] = keyword
        return directions

    def kind(self, cell):
        """buffer or inverter with (input, output), scan with its pins, else None."""
        text = self.kit_text(cell)
        if text is None:
            return None
        header = re.search(r"\bmodule\s+\w+\s*\(([^)]*)\)", text).group(1)
        pins = [pin.strip() for pin in header.split(",")]
        if {"SI", "SE", "QN", "CLK"} <= set(pins):
            return ("scan", None, None)
        function = text.split("// Function", 1)[-1].split("// Timing", 1)[0]
        gates = re.findall(r"\b(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", function)
        if len(pins) == 2 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
            gate, output, data = gates[0]
            return ("buffer" if gate == "buf" else "inverter", data, output)
        return ("other", None, None)

    def write_models(self, cells, path):
        missing = []
        modules = []
        for cell in sorted(cells):
            if cell in self.own:
                continue
            text = self.kit_text(cell)
            if text is None:
                missing.append(cell)
            else:
                modules.append("`celldefine\n%s\n`endcelldefine\n" % text)
        if missing:
            raise NetlistError("no model for %s" % ", ".join(missing))
        with open(path, "w") as out:
            out.write("`timescale 1ns/10ps\n\n")
            for text in self.primitives.values():
                out.write(text + "\n\n")
            out.write("\n".join(modules))


def ansi_directions(header):
    directions = {}
    for match in re.finditer(r"\b(input|output|inout)\b([^,]*)", header):
        names = re.findall(r"[A-Za-z_]\w*", match.group(2))
        if names:
            directions[names[-1]] = match.group(1)
    return directions


# Simulator runs

def run_simulator(command, files, top, folder, log_name):
    """Run the simulator command, whose {files} and {top} are filled in, and keep its log."""
    list_path = os.path.abspath(os.path.join(folder, top + ".f"))
    with open(list_path, "w") as out:
        for path in files:
            out.write(os.path.abspath(path) + "\n")
    words = [word.format(files=list_path, top=top) for word in shlex.split(command)]
    log_path = os.path.join(folder, log_name)
    with open(log_path, "w") as log:
        result = subprocess.run(words, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, log_path
