import re

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def bits(name, high, low):
    step = -1 if low < high else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class NetlistError(Exception):
    pass


# flat gate-level netlist: pin connections of every instance, and net aliases
class Netlist:

    def __init__(self, path):
        with open(path) as source:
            self.tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith(("//", "/*", "(*"))]
        self.position = 0
        self.instances = {}
        self.parent = {}
        self.ports = {}
        self.parse()
        del self.tokens

    def fail(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{message} at token {self.position} ({near})")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.position -= 1
            self.fail(f"expected '{wanted}'")

    def skip_to(self, wanted):
        while self.next() != wanted:
            pass

    def identifier(self):
        token = self.next()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            self.position -= 1
            self.fail("expected a name")
        return token

    # a net, a bit or part of a net, a constant or a concatenation, as a list of bits
    def expression(self):
        token = self.tokens[self.position]
        if token == "{":
            self.next()
            found = self.expression()
            while self.tokens[self.position] == ",":
                self.next()
                found += self.expression()
            self.expect("}")
            return found
        if "'" in token:
            self.next()
            return [token]
        name = self.identifier()
        if self.tokens[self.position] != "[":
            return [name]
        self.next()
        high = int(self.next())
        low = high
        if self.tokens[self.position] == ":":
            self.next()
            low = int(self.next())
        self.expect("]")
        return bits(name, high, low)

    def declaration(self, kind):
        width = None
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                for bit in ([name] if width is None else bits(name, *width)):
                    self.ports[bit] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.fail("unparsed declaration")

    def instance(self, cell):
        if self.tokens[self.position] == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.expect("(")
        pins = {}
        while self.tokens[self.position] != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.tokens[self.position] == ")" else self.expression()
            self.expect(")")
            if self.tokens[self.position] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.expect("module")
            modules += 1
            if modules > 1:
                self.fail("a second module (the netlist must be flat)")
            self.identifier()
            self.skip_to(";")
            while True:
                token = self.next()
                if token == "endmodule":
                    break
                if token in DECLARATIONS:
                    self.declaration(token)
                elif token == "assign":
                    left = self.expression()
                    self.expect("=")
                    right = self.expression()
                    self.expect(";")
                    if len(left) != len(right):
                        self.fail("assign of unequal widths")
                    for a, b in zip(left, right):
                        self.join(a, b)
                elif re.fullmatch(r"[A-Za-z_][\w$]*", token):
                    self.instance(token)
                else:
                    self.position -= 1
                    self.fail("unparsed statement")
        if modules == 0:
            raise NetlistError("no module")

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    # the instance pins on each net
    def loads(self):
        connected = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    connected.setdefault(self.find(bit), []).append((name, pin))
        return connected
