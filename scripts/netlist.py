import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)  # pin name -> list of nets, most significant bit first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)  # bus name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target, source)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("netlist ends early")
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise SyntaxError(f"parameterized instance of {cell} is not expected in a netlist")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            nets = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            instance.pins[pin] = nets
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            nets = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                    continue
                nets.extend(self.expression(module))
            self.take("}")
            return nets
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            return [f"'{value[0].lower()}{value[1:]}#{bit}" for bit in range(int(width))]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()
