"""Reading of a flat gate netlist and of the scan chain list, for the scan shift check."""

import pathlib
import re

TOKEN = re.compile(
    r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/)
      | (?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
      | (?P<punct>[()\[\]{},;.=:])
    """,
    re.S | re.X,
)

BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        yield kind, match.group(kind)


def plain_name(raw):
    """An escaped identifier without its backslash, so that both spellings meet."""
    return raw[1:] if raw.startswith("\\") else raw


class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.spelling = {}
        self.top = None
        self._parse(self.path.read_text())
        self.drivers = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and isinstance(net, str):
                    self.drivers[net] = (instance, pin)

    def _parse(self, text):
        stream = list(tokens(text))
        index = 0

        def expression(start):
            """A net expression: a name, a bit of a vector, a constant or a concatenation."""
            kind, value = stream[start]
            if value == "{":
                depth = 0
                end = start
                while True:
                    if stream[end][1] == "{":
                        depth += 1
                    elif stream[end][1] == "}":
                        depth -= 1
                        if depth == 0:
                            return None, end + 1
                    end += 1
            if kind == "number":
                return value, start + 1
            if kind not in ("name", "escaped"):
                raise NetlistError(f"unexpected {value!r} in a connection")
            net = plain_name(value)
            if start + 1 < len(stream) and stream[start + 1][1] == "[":
                if stream[start + 3][1] != "]":
                    raise NetlistError(f"unreadable bit select after {value}")
                net = f"{net}[{stream[start + 2][1]}]"
                self.spelling[net] = f"{value}{' ' if kind == 'escaped' else ''}[{stream[start + 2][1]}]"
                return net, start + 4
            self.spelling[net] = value + " " if kind == "escaped" else value
            return net, start + 1

        while index < len(stream):
            kind, value = stream[index]
            if value == "module":
                if self.top is not None:
                    raise NetlistError("more than one module in the netlist")
                self.top = plain_name(stream[index + 1][1])
                while stream[index][1] != ";":
                    index += 1
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                while stream[index][1] != ";":
                    index += 1
                index += 1
            elif value == "endmodule":
                index += 1
            elif value == "assign":
                left, index = expression(index + 1)
                if stream[index][1] != "=":
                    raise NetlistError(f"unreadable assign to {left}")
                right, index = expression(index + 1)
                if stream[index][1] != ";":
                    raise NetlistError(f"unreadable assign to {left}")
                index += 1
                self.aliases[left] = right
            elif kind in ("name", "escaped"):
                cell = value
                instance = plain_name(stream[index + 1][1])
                index += 2
                if stream[index][1] != "(":
                    raise NetlistError(f"unreadable instance {instance}")
                index += 1
                pins = {}
                while stream[index][1] != ")":
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    if stream[index][1] != ".":
                        raise NetlistError(f"positional connection in instance {instance}")
                    pin = stream[index + 1][1]
                    if stream[index + 2][1] != "(":
                        raise NetlistError(f"unreadable pin {pin} of {instance}")
                    if stream[index + 3][1] == ")":
                        net, index = None, index + 3
                    else:
                        net, index = expression(index + 3)
                    if stream[index][1] != ")":
                        raise NetlistError(f"unreadable pin {pin} of {instance}")
                    index += 1
                    pins[pin] = net
                if stream[index + 1][1] != ";":
                    raise NetlistError(f"unreadable end of instance {instance}")
                index += 2
                self.cells[instance] = cell
                self.pins[instance] = pins
            else:
                raise NetlistError(f"unexpected {value!r} at the top of the netlist")
        if self.top is None:
            raise NetlistError("no module in the netlist")

    def inversions_behind(self, net):
        """Counts the inverters between a net and its first driver that is not a buffer or inverter."""
        count = 0
        for _ in range(10000):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return count, net
            instance, _pin = driver
            cell = self.cells[instance]
            if BUFFERS.match(cell):
                net = self.pins[instance].get("A")
            elif INVERTERS.match(cell):
                count += 1
                net = self.pins[instance].get("A")
            else:
                return count, net
        raise NetlistError(f"buffer loop behind net {net}")


def read_chains(path):
    """The chain list: lines of 'chain position instance', positions counting from 0."""
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}:{number}: unreadable line {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise NetlistError(f"{path}:{number}: chain {chain} position {position} out of order")
        members.append(fields[2].replace("\\[", "[").replace("\\]", "]"))
    return chains
