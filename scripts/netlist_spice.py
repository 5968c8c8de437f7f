#!/usr/bin/env python3
# ============================================================================
# netlist_spice.py
# SPICE subcircuit of one module of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
UNSAFE = re.compile(r"[\s=(),;{}\"']")
LINE_WIDTH = 100


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit subcircuits
# ----------------------------------------------------------------------------

def read_cdl_headers(paths):
    """Pins of every subcircuit as the CDL spells them."""
    subcircuits = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as file:
            for line in file:
                if name and line.startswith("+"):
                    subcircuits[name].extend(line[1:].split())
                    continue
                name = None
                words = line.split()
                if len(words) > 1 and words[0].upper() == ".SUBCKT":
                    name = words[1]
                    subcircuits[name] = words[2:]
    return subcircuits


def bus_bits(pins):
    return [re.sub(r"<(\d+)>$", r"[\1]", pin) for pin in pins]


def read_cdl_pins(paths):
    """Pin order of every subcircuit, with buses written as NAME[INDEX]."""
    return {name: bus_bits(pins) for name, pins in read_cdl_headers(paths).items()}


# ----------------------------------------------------------------------------
# Verilog module
# ----------------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_module(path, wanted):
    """Ports, ranges and instances of one module, each pin as a list of bits."""
    tokens = TOKEN.findall(COMMENT.sub(" ", Path(path).read_text()))
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected a module at token {position}, found '{tokens[position]}'")
        name = plain(tokens[position + 1])
        position += 2
        header = statement()
        if name != wanted:
            while tokens[position] != "endmodule":
                position += 1
            position += 1
            continue

        module = {"ports": [plain(token) for token in header if token not in "(),"],
                  "ranges": {}, "instances": []}
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word == "assign":
                raise NetlistError(f"{path}: module {name} has an assign statement, which this writer does not merge")
            if word in DECLARATIONS:
                words = statement()[1:]
                bounds = None
                if words and words[0] == "[":
                    bounds = (int(words[1]), int(words[3]))
                    words = words[5:]
                for token in words:
                    if token != ",":
                        module["ranges"][plain(token)] = bounds
                continue

            master, instance = plain(word), plain(tokens[position + 1])
            position += 2
            body = statement()
            pins = {}
            index = 1
            while index < len(body) - 1:
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != ".":
                    raise NetlistError(f"{path}: {instance} has no named connection at '{body[index]}'")
                pin = plain(body[index + 1])
                depth, start = 0, index + 2
                index = start
                while True:
                    depth += body[index] == "("
                    depth -= body[index] == ")"
                    index += 1
                    if depth == 0:
                        break
                pins[pin] = body[start + 1:index - 1]
            module["instances"].append((master, instance, pins))
        return module
    raise NetlistError(f"{path} has no module {wanted}")


def expand(tokens, ranges, where):
    """Bits of a connection, most significant first."""
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == ",":
            continue
        if "'" in token or token.isdigit():
            raise NetlistError(f"{where}: constant {token} has no net; tie it with a cell")
        name = plain(token)
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            select = tokens[index + 1:close]
            index = close + 1
            if len(select) == 1:
                bits.append(f"{name}[{select[0]}]")
                continue
            high, low = int(select[0]), int(select[2])
        elif ranges.get(name):
            high, low = ranges[name]
        else:
            bits.append(name)
            continue
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return bits


def pin_bits(pin, connection, order, where):
    """Pin bits of a bus pin in the kit's order, or the scalar pin itself."""
    if pin in order:
        return [pin]
    indices = sorted((int(match.group(1)) for match in
                      (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name) for name in order) if match),
                     reverse=True)
    if len(indices) != len(connection):
        raise NetlistError(f"{where}: pin {pin} has {len(connection)} bits connected and {len(indices)} in the subcircuit")
    return [f"{pin}[{index}]" for index in indices]


# ----------------------------------------------------------------------------
# SPICE
# ----------------------------------------------------------------------------

def card(words):
    lines, line = [], ""
    for word in words:
        if line and len(line) + len(word) + 1 > LINE_WIDTH:
            lines.append(line)
            line = "+"
        line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines) + "\n"


def write_spice(module, name, headers, black_boxes, out, source):
    subcircuits = {master: bus_bits(pins) for master, pins in headers.items()}
    ranges = module["ranges"]
    ports = []
    for port in module["ports"]:
        ports.extend(expand([port], ranges, f"port {port}"))

    spelled = {}

    def spice_name(net):
        if UNSAFE.search(net):
            raise NetlistError(f"net or instance {net} has a character that SPICE cannot carry")
        other = spelled.setdefault(net.lower(), net)
        if other != net:
            raise NetlistError(f"{net} and {other} differ only in case")
        return net

    # Each open pin gets a net of its own, named apart from every net here
    used = set(ports)
    for _, _, pins in module["instances"]:
        for connection in pins.values():
            used.update(expand(connection, ranges, "net"))

    cards = []
    masters = {}
    open_pins = 0
    for master, instance, pins in module["instances"]:
        if master not in subcircuits:
            raise NetlistError(f"{instance}: no CDL subcircuit {master} was given")
        order = subcircuits[master]
        nets = {}
        for pin, connection in pins.items():
            bits = expand(connection, ranges, f"{instance}.{pin}")
            if not bits:
                continue
            for bit, net in zip(pin_bits(pin, bits, order, f"{instance} ({master})"), bits):
                if bit not in order:
                    raise NetlistError(f"{instance}: {master} has no pin {bit}")
                nets[bit] = spice_name(net)
        line = [f"X{spice_name(instance)}"]
        for bit in order:
            if bit not in nets:
                open_pins += 1
                nets[bit] = f"open_{open_pins}"
                if nets[bit] in used:
                    raise NetlistError(f"the name {nets[bit]} for an open pin is a net of the module")
            line.append(spice_name(nets[bit]))
        line.append(master)
        cards.append(card(line))
        masters[master] = masters.get(master, 0) + 1

    with open(out, "w") as file:
        file.write(f"* {Path(out).name}\n")
        file.write(f"* Written by scripts/netlist_spice.py from {Path(source).name}, module {name}\n")
        file.write("* Pin order of each call from the kit's CDL, read at run time\n\n")

        # The kit's macros are black boxes, so only their pins are declared,
        # spelled as their layout labels them
        for master in sorted(set(black_boxes) & set(masters)):
            file.write(card([".SUBCKT", master] + headers[master]))
            file.write(f".ENDS {master}\n\n")

        file.write(card([".SUBCKT", name] + [spice_name(port) for port in ports]))
        file.writelines(cards)
        file.write(f".ENDS {name}\n")
    return len(ports), masters, len(set(black_boxes) & set(masters)), open_pins


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Verilog netlist with supply connections")
    parser.add_argument("--module", required=True)
    parser.add_argument("--cdl", nargs="+", required=True, help="kit CDL files that define every master")
    parser.add_argument("--black-box", nargs="+", default=[], metavar="MASTER",
                        help="masters declared by their pins alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        headers = read_cdl_headers(args.cdl)
        missing = [master for master in args.black_box if master not in headers]
        if missing:
            raise NetlistError(f"black box {missing[0]} is in no CDL file given")
        module = read_module(args.netlist, args.module)
        ports, masters, boxes, open_pins = write_spice(module, args.module, headers, args.black_box, args.out, args.netlist)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL netlist_spice: {error}")
        Path(args.out).unlink(missing_ok=True)
        return 1
    print(f"netlist_spice: {args.out}: subcircuit {args.module}, {ports} pins, "
          f"{sum(masters.values())} calls of {len(masters)} masters, {boxes} of them black boxes, "
          f"{open_pins} pins left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
