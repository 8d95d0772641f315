"""Reader for the flat structural Verilog that the router writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[().,;\[\]:{}]|\S")

# Output pins of the kit's cells and the SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = {}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        word = take()
        if word == "module":
            netlist.module = unescape(take())
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            names = []
            while True:
                names.append(unescape(take()))
                if take() == ";":
                    break
            if word != "wire":
                for name in names:
                    for bit in bits(name, width):
                        netlist.ports[bit] = word
        elif word == "assign":
            target = unescape(take())
            if take() != "=":
                raise ValueError(f"{path}: cannot read the assignment to {target}")
            netlist.assigns[target] = unescape(take())
            if take() != ";":
                raise ValueError(f"{path}: assignment to {target} is not a plain connection")
        elif word == "endmodule":
            break
        else:
            cell = word
            name = unescape(take())
            if take() != "(":
                raise ValueError(f"{path}: cannot read instance {name} of {cell}")
            pins = {}
            while True:
                mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                if mark != ".":
                    raise ValueError(f"{path}: cannot read the pins of {name}")
                pin = take()
                take()
                if tokens[position] == "{":
                    take()
                    nets = []
                    while True:
                        nets.append(unescape(take()))
                        if take() == "}":
                            break
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif tokens[position] != ")":
                    pins[pin] = unescape(take())
                else:
                    pins[pin] = None
                take()
            take()
            netlist.instances[name] = (cell, pins)

    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS or pin.split("[")[0] in OUTPUT_PINS:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist
