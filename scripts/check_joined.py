#!/usr/bin/env python3
# ============================================================================
# check_joined.py
# Joined netlist against each level's final DEF
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

# The Verilog reader is shared with the SPICE writer. No byte code is left
# beside it, so that the work tree stays clean
sys.dont_write_bytecode = True
from netlist_spice import NetlistError, expand, read_module

SHOWN = 10
BUS_BIT = re.compile(r"(.+)\[(-?\d+)\]")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Pins of the masters
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin names of every macro, bus bits written as NAME[INDEX]."""
    macros = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = []
                elif macro and words[0] == "PIN" and len(words) > 1:
                    macros[macro].append(unescape(words[1]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not macros:
        raise NetlistError(f"no macro in {', '.join(Path(path).name for path in paths)}")
    return macros


def bus_pins(names):
    """Bits of each pin, most significant first; a scalar pin is its own bit."""
    pins = collections.defaultdict(list)
    for name in names:
        match = BUS_BIT.fullmatch(name)
        if match:
            pins[match[1]].append(int(match[2]))
        else:
            pins[name] = []
    return {pin: [f"{pin}[{index}]" for index in sorted(indices, reverse=True)] or [pin]
            for pin, indices in pins.items()}


# ----------------------------------------------------------------------------
# Netlist side
# ----------------------------------------------------------------------------

def netlist_connections(module, name, masters):
    """Instances and the net of every connected pin bit of one module."""
    ranges = module["ranges"]
    connections = {}
    for port in module["ports"]:
        for bit in expand([port], ranges, f"{name} port {port}"):
            connections[("PIN", bit)] = bit

    instances = {}
    for master, instance, pins in module["instances"]:
        if instance in instances:
            raise NetlistError(f"{name}: instance {instance} appears twice")
        instances[instance] = master
        if master not in masters:
            raise NetlistError(f"{name}: {instance} is of {master}, which neither the netlist nor a LEF defines")
        for pin, connection in pins.items():
            nets = expand(connection, ranges, f"{name}: {instance}.{pin}")
            if not nets:
                continue
            bits = masters[master]["pins"].get(pin)
            if bits is None or len(bits) != len(nets):
                raise NetlistError(f"{name}: {instance}.{pin} has {len(nets)} bits connected, "
                                   f"{master} has {len(bits or [])}")
            for bit, net in zip(bits, nets):
                connections[(instance, bit)] = net
    return instances, connections


# ----------------------------------------------------------------------------
# DEF side
# ----------------------------------------------------------------------------

def def_statements(file, section, name):
    """Statements of a DEF section up to the routing of each, as word lists."""
    words, depth, routing = [], 0, False
    for line in file:
        if line.startswith("END " + section):
            return
        if routing and ";" not in line:
            continue
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words, depth, routing = [], 0, False
            elif routing:
                continue
            elif word == "+" and depth == 0 and words:
                routing = True
            else:
                depth += (word == "(") - (word == ")")
                words.append(word)
    raise NetlistError(f"{name} has no complete {section} section")


def def_connections(path, leave_out, masters):
    """Design name, placed components and the net of every pin of a DEF."""
    name = Path(path).name
    design = None
    components, left_out = {}, set()
    connections = {}
    sections = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                for statement in def_statements(file, "COMPONENTS", name):
                    if statement[0] != "-" or len(statement) < 3:
                        raise NetlistError(f"{name}: unreadable component {' '.join(statement[:3])}")
                    if any(fnmatch.fnmatch(statement[2], pattern) for pattern in leave_out):
                        left_out.add(unescape(statement[1]))
                    else:
                        components[unescape(statement[1])] = statement[2]
                sections.add(words[0])
            elif words[0] in ("SPECIALNETS", "NETS"):
                if "COMPONENTS" not in sections:
                    raise NetlistError(f"{name}: {words[0]} comes before COMPONENTS")
                for statement in def_statements(file, words[0], name):
                    def_net(statement, components, left_out, masters, connections, name)
                sections.add(words[0])

    missing = [section for section in ("COMPONENTS", "SPECIALNETS", "NETS") if section not in sections]
    if missing:
        raise NetlistError(f"{name} has no {' or '.join(missing)} section")
    return design, components, len(left_out), connections


def def_net(statement, components, left_out, masters, connections, name):
    if statement[0] != "-" or len(statement) < 2:
        raise NetlistError(f"{name}: unreadable net {' '.join(statement[:3])}")
    net = unescape(statement[1])
    index = 2
    while index < len(statement) and statement[index] == "(":
        close = statement.index(")", index)
        owner, pin = unescape(statement[index + 1]), unescape(statement[index + 2])
        index = close + 1
        if owner == "PIN":
            keys = [("PIN", pin)]
        elif owner == "*":
            keys = [(component, pin) for component, master in components.items()
                    if pin in masters_pins(masters, master, name)]
        elif owner in components:
            keys = [(owner, pin)]
        elif owner in left_out:
            continue
        else:
            raise NetlistError(f"{name}: net {net} names {owner}, which is no component")
        for key in keys:
            if connections.setdefault(key, net) != net:
                raise NetlistError(f"{name}: pin {'/'.join(key)} is on nets {connections[key]} and {net}")


def masters_pins(masters, master, name):
    if master not in masters:
        raise NetlistError(f"{name}: master {master} is in no LEF given")
    return masters[master]["bits"]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def nets_of(connections):
    """Nets with more than one pin, or with a port; any other pin is open."""
    nets = collections.defaultdict(list)
    for pin, net in connections.items():
        nets[net].append(pin)
    return {net: pins for net, pins in nets.items() if len(pins) > 1 or pins[0][0] == "PIN"}


def misplaced(nets, own, other):
    """Pins that sit apart from most of their net's pins on the other side."""
    found = {}
    for net, pins in nets.items():
        votes = collections.Counter(other.get(pin) for pin in pins)
        best = max(votes.values())
        matched = net if votes.get(net) == best else votes.most_common(1)[0][0]
        for pin in pins:
            if other.get(pin) != matched:
                found[pin] = (own.get(pin), other.get(pin))
    return found


def compare(netlist_side, def_side, def_name):
    instances, netlist_pins = netlist_side
    components, def_pins = def_side
    problems = []

    for label, names in (("is in the netlist only", set(instances) - set(components)),
                         (f"is in {def_name} only", set(components) - set(instances))):
        for instance in sorted(names)[:SHOWN]:
            master = instances.get(instance) or components.get(instance)
            problems.append(f"instance {instance} ({master}) {label}")
    lost = len(set(components) - set(instances))
    added = len(set(instances) - set(components))
    changed = sorted(instance for instance in set(instances) & set(components)
                     if instances[instance] != components[instance])
    for instance in changed[:SHOWN]:
        problems.append(f"instance {instance} is of {instances[instance]} in the netlist, "
                        f"{components[instance]} in {def_name}")

    netlist_nets, def_nets = nets_of(netlist_pins), nets_of(def_pins)
    netlist_net_of = {pin: net for net, pins in netlist_nets.items() for pin in pins}
    def_net_of = {pin: net for net, pins in def_nets.items() for pin in pins}
    same_nets = ({frozenset(pins) for pins in netlist_nets.values()}
                 == {frozenset(pins) for pins in def_nets.values()})

    moved = misplaced(netlist_nets, netlist_net_of, def_net_of)
    for pin, (there, here) in misplaced(def_nets, def_net_of, netlist_net_of).items():
        moved.setdefault(pin, (here, there))
    for pin in sorted(moved)[:SHOWN]:
        there, here = moved[pin]
        problems.append(f"pin {'/'.join(pin)} is {'on net ' + there if there else 'open'} in the netlist "
                        f"and {'on net ' + here if here else 'open'} in {def_name}")
    if not same_nets and not moved:
        problems.append("the nets differ, though no pin stands out")

    counts = {
        "netlist": (len(instances), len(netlist_nets), len(netlist_pins)),
        "DEF": (len(components), len(def_nets), len(def_pins)),
    }
    faults = []
    if lost:
        faults.append(f"{lost} instances lost")
    if added:
        faults.append(f"{added} instances not in the DEF")
    if changed:
        faults.append(f"{len(changed)} instances of another master")
    if moved:
        faults.append(f"{len(moved)} pins on other nets")
    elif not same_nets:
        faults.append("nets differ")
    return problems, counts, faults


def spelled(counts):
    instances, nets, pins = counts
    return f"{instances} instances, {nets} nets, {pins} pins"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def check_level(args, modules, module, def_file, lef_masters, netlist_masters):
    def_name = Path(def_file).name
    title = f"joined netlist {module} against {def_name}"
    try:
        netlist_side = netlist_connections(modules[module], module, netlist_masters)
        design, components, left_out, def_pins = def_connections(def_file, args.leave_out, lef_masters)
        if design != module:
            raise NetlistError(f"{def_name} is the layout of {design}, not {module}")
        if not netlist_side[0] or not components:
            raise NetlistError(f"no instances in {'the netlist' if not netlist_side[0] else def_name}")
        problems, counts, faults = compare(netlist_side, (components, def_pins), def_name)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {title}: {error}")
        return False

    for problem in problems:
        print(f"  {module}: {problem}")
    kept = f"{left_out} components of {', '.join(args.leave_out)} left out" if args.leave_out else "none left out"
    if faults:
        print(f"FAIL {title}: {'; '.join(faults)} (netlist {spelled(counts['netlist'])}; "
              f"DEF {spelled(counts['DEF'])})")
        return False
    if counts["netlist"] == counts["DEF"]:
        print(f"PASS {title}: {spelled(counts['netlist'])} on both sides ({kept})")
    else:
        print(f"PASS {title}: netlist {spelled(counts['netlist'])}; DEF {spelled(counts['DEF'])} ({kept})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="joined Verilog netlist with supply connections")
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=DEF",
                        help="module and the final DEF of its level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master of the DEFs")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PATTERN",
                        help="masters of the DEFs that the netlist leaves out")
    args = parser.parse_args()
    netlist_name = Path(args.netlist).name

    # The DEFs' masters take their pins from the LEFs. The netlist's own
    # modules take theirs from the netlist, so that a port the netlist lost
    # cannot hide a pin of the layout
    try:
        levels = dict(level.split("=", 1) for level in args.level)
        names = re.findall(r"^\s*module\s+\\?(\S+?)\s*\(", Path(args.netlist).read_text(), re.M)
        modules = {name: read_module(args.netlist, name) for name in names}
        lef_masters = {master: {"bits": set(pins), "pins": bus_pins(pins)}
                       for master, pins in read_lef_pins(args.lef).items()}
        netlist_masters = dict(lef_masters)
        for name, module in modules.items():
            bits = [bit for port in module["ports"] for bit in expand([port], module["ranges"], f"{name} port {port}")]
            netlist_masters[name] = {"bits": set(bits), "pins": bus_pins(bits)}
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL joined netlist {netlist_name}: {error}")
        return 1
    if not modules:
        print(f"FAIL joined netlist {netlist_name}: no module read")
        return 1

    passed = 0
    for module in modules:
        if module not in levels:
            print(f"FAIL joined netlist {module}: no final DEF given for it")
    for module, def_file in levels.items():
        if module not in modules:
            print(f"FAIL joined netlist {module} against {Path(def_file).name}: {netlist_name} has no module {module}")
            continue
        passed += check_level(args, modules, module, def_file, lef_masters, netlist_masters)

    if passed == len(levels) == len(modules):
        print(f"PASS all: {', '.join(modules)} of {netlist_name} match their final DEFs")
        return 0
    print(f"FAIL joined netlist {netlist_name}: {len(set(modules) | set(levels)) - passed} modules "
          f"do not match their final DEFs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
