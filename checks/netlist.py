import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.vectors = {}        # wire or port name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bit net, ...] msb first})

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean_name(token):
    return token[1:] if token.startswith("\\") else token


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.zfill(int(width))[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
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
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = clean_name(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def parse(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    reader = Reader(tokens_of(path.read_text()))
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(clean_name(reader.take()))
        modules[module.name] = module
        reader.skip_to(";")
        while reader.peek() != "endmodule":
            keyword = reader.take()
            if keyword in DIRECTIONS or keyword in ("wire", "tri", "supply0", "supply1"):
                bounds = reader.range()
                while True:
                    name = clean_name(reader.take())
                    if bounds:
                        module.vectors[name] = bounds
                    if keyword in DIRECTIONS:
                        module.ports[name] = (keyword,) + (bounds or (0, 0))
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                for out_bit, in_bit in zip(target, source):
                    module.instances.append(("assign", f"assign {out_bit}", {"A": [in_bit], "Y": [out_bit]}))
            else:
                master = clean_name(keyword)
                if reader.peek() == "#":
                    reader.take("#")
                    depth = 0
                    while True:
                        token = reader.take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                name = clean_name(reader.take())
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = clean_name(reader.take())
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
        reader.take("endmodule")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules
