#!/usr/bin/env python3
# ============================================================================
# block_netlists.py
# Joins and checks the block's hierarchical netlists
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_verilog(path):
    """Modules in file order, each with its ports and instances."""
    text = COMMENT.sub(" ", Path(path).read_text())
    tokens = TOKEN.findall(text)
    modules = []
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise NetlistError(f"{path}: expected '{value}', found '{found}' at token {position}")
        position += 1

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        expect(";")
        return tokens[start:position - 1]

    while position < len(tokens):
        expect("module")
        name = plain(tokens[position])
        position += 1
        header = statement()
        ports = [plain(token) for token in header if token not in "(),"]
        module = {"name": name, "ports": ports, "directions": {}, "instances": []}
        while True:
            if position >= len(tokens):
                raise NetlistError(f"{path}: module {name} has no endmodule")
            word = tokens[position]
            if word == "endmodule":
                position += 1
                break
            if word in DECLARATIONS:
                words = statement()
                if word in ("input", "output", "inout"):
                    depth = 0
                    for token in words[1:]:
                        depth += token == "["
                        depth -= token == "]"
                        if depth == 0 and token not in "[],:" and not token[0].isdigit():
                            module["directions"][plain(token)] = word
                continue
            master = plain(word)
            instance = plain(tokens[position + 1])
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = plain(tokens[position])
                position += 1
                expect("(")
                depth = 1
                start = position
                while depth:
                    depth += tokens[position] == "("
                    depth -= tokens[position] == ")"
                    position += 1
                pins[pin] = [plain(token) for token in tokens[start:position - 1]]
            position += 1
            expect(";")
            module["instances"].append((master, instance, pins))
        modules.append(module)
    return modules


def read_lef_supplies(paths):
    """Class and supply pins (power and ground) of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": None, "power": [], "ground": []}
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macros[macro][words[1].lower()].append(pin)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def read_def_components(path):
    """Placed components of a DEF as name to master."""
    components = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    raise NetlistError(f"{path} has no complete COMPONENTS section")


# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------

def join(args):
    out = Path(args.out)
    with open(out, "w") as file:
        file.write("// " + "=" * 76 + "\n")
        file.write(f"// {out.name}\n")
        file.write(f"// {args.title}\n")
        file.write("// " + "=" * 76 + "\n")
        file.write("// Written by flow/block_netlists.py from "
                   + ", ".join(Path(path).name for path in args.netlists) + "\n\n")
        for path in args.netlists:
            text = Path(path).read_text()
            file.write(text if text.endswith("\n") else text + "\n")
    print(f"block netlists: {out.name} from {len(args.netlists)} netlists")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(args):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL netlist {Path(args.netlist).name}: {text}")

    modules = read_verilog(args.netlist)
    names = [module["name"] for module in modules]
    defined = {}
    for module in modules:
        if module["name"] in defined:
            fail(f"module {module['name']} is defined twice")
        defined[module["name"]] = module
    if names and names[-1] != args.top:
        fail(f"the last module is {names[-1]}, not {args.top}")
    if args.top not in defined:
        raise NetlistError(f"{args.netlist} has no module {args.top}")

    macros = read_lef_supplies(args.lef) if args.supplies else {}
    supplies = {}
    for entry in args.supply or []:
        module_name, power, ground = entry.split(":")
        supplies[module_name] = (power, ground)
    levels = {}
    for entry in args.level:
        module_name, def_file = entry.split("=", 1)
        levels[module_name] = read_def_components(def_file)

    for index, module in enumerate(modules):
        name = module["name"]
        earlier = set(names[:index])
        counts = {"cells": 0, "macros": 0, "blocks": 0, "pins": 0}

        # Every placed component, and nothing else, less the left-out masters
        if name not in levels:
            fail(f"module {name} has no DEF to count its instances against")
        else:
            expected = {component: master for component, master in levels[name].items()
                        if not any(fnmatch.fnmatch(master, pattern) for pattern in args.leave_out)}
            found = {}
            for master, instance, _ in module["instances"]:
                if instance in found:
                    fail(f"{name}: instance {instance} appears twice")
                found[instance] = master
            missing = sorted(set(expected) - set(found))
            extra = sorted(set(found) - set(expected))
            changed = sorted(instance for instance in set(expected) & set(found) if expected[instance] != found[instance])
            for label, items in (("lost", missing), ("not in the layout", extra), ("of another master", changed)):
                if items:
                    fail(f"{name}: {len(items)} instances {label}, first {items[0]}")
            print(f"netlist {name}: {len(found)} instances, {len(levels[name])} in the DEF, "
                  f"{len(levels[name]) - len(expected)} of them left out ({', '.join(args.leave_out) or 'none'})")

        for master, instance, pins in module["instances"]:
            # Modules of the file: defined before use, every port connected
            if master in defined:
                if master not in earlier:
                    fail(f"{name}: {instance} uses module {master} before its definition")
                ports = set(defined[master]["ports"])
                if set(pins) != ports:
                    fail(f"{name}: {instance} pins differ from the ports of {master}: "
                         f"{sorted(set(pins) ^ ports)[:4]}")

            if not args.supplies:
                continue
            if name not in supplies:
                fail(f"module {name} has no supply nets given")
                break
            if master not in macros:
                fail(f"{name}: {instance} is of {master}, which no LEF describes")
                continue
            macro = macros[master]
            if master in defined:
                counts["blocks"] += 1
                wanted = {pin: pin for pin in macro["power"] + macro["ground"]}
            else:
                counts["macros" if macro["class"] == "BLOCK" else "cells"] += 1
                power, ground = supplies[name]
                wanted = {pin: power for pin in macro["power"]}
                wanted.update({pin: ground for pin in macro["ground"]})
            if not wanted:
                fail(f"{name}: {master} has no supply pin in its LEF")
            for pin, net in wanted.items():
                counts["pins"] += 1
                if pin not in pins or pins[pin] == []:
                    fail(f"{name}: {instance} ({master}) supply pin {pin} is unconnected")
                elif pins[pin] != [net]:
                    fail(f"{name}: {instance} ({master}) supply pin {pin} is on {' '.join(pins[pin])}, not {net}")

        if args.supplies and name in supplies:
            for net in supplies[name]:
                if module["directions"].get(net) != "inout":
                    fail(f"module {name} has no inout port {net}")
            print(f"netlist {name}: {counts['cells']} standard cells, {counts['macros']} SRAMs, "
                  f"{counts['blocks']} partition instances, {counts['pins']} supply pins checked on "
                  f"{' and '.join(supplies[name])}")

    kind = "supply netlist" if args.supplies else "netlist"
    if failures:
        print(f"FAIL {kind} {Path(args.netlist).name}: {len(failures)} problems")
        return 1
    print(f"PASS {kind} {Path(args.netlist).name}: modules {', '.join(names)}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    joining = commands.add_parser("join", help="netlists into one file, in the order given")
    joining.add_argument("--out", required=True)
    joining.add_argument("--title", required=True)
    joining.add_argument("netlists", nargs="+")

    checking = commands.add_parser("check", help="modules, instances and supply pins of a netlist")
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--top", required=True)
    checking.add_argument("--level", action="append", required=True, metavar="MODULE=DEF",
                          help="the routed DEF whose components the module must hold")
    checking.add_argument("--leave-out", action="append", default=[], metavar="PATTERN",
                          help="masters left out of the netlist")
    checking.add_argument("--supplies", action="store_true", help="check every supply pin")
    checking.add_argument("--supply", action="append", metavar="MODULE:POWER:GROUND")
    checking.add_argument("--lef", nargs="+", default=[])

    args = parser.parse_args()
    if args.command == "join":
        join(args)
        return 0
    try:
        return check(args)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL netlist {Path(args.netlist).name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
