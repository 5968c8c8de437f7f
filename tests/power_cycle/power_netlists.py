#!/usr/bin/env python3
# ============================================================================
# power_netlists.py
# Final netlists to the power-cycle testbench's inputs
# ============================================================================
"""Write the power-cycle testbench's netlists and probes.

The partition's flops and clock gates are renamed to the models of
switched_cells.sv. An edit list gives a changed copy of either netlist.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Switched-supply models
# ----------------------------------------------------------------------------

SWITCHED_MODELS = {
    "sg13g2_sdfrbpq_1": "switched_sdfrbpq",
    "sg13g2_sdfrbpq_2": "switched_sdfrbpq",
    "sg13g2_slgcp_1":   "switched_slgcp",
}

SRAM_ARRAYS = {
    "1P": ("i_SRAM_1P_behavioral_bm_bist", "memory", ["dr_r"]),
    "2P": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ["dr_a_r", "dr_b_r"]),
}

# Cells that pass a level or a clock on: input pin, output pin, inverting
BUFFERS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
CLOCK_PASS = BUFFERS + [(re.compile(r"sg13g2_slgcp_\d+$"), "CLK", "GCLK", False)]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [bit.strip() for bit in inner.split(",") if bit.strip()]
    return [expression] if expression else []


def normal_net(net):
    """Escaped names lose their backslash and closing space."""
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


PIN_PATTERN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", re.S)
HEAD_PATTERN = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)
PORT_PATTERN = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", re.S)
WIRE_PATTERN = re.compile(r"\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*$", re.S)


def read_netlist(path):
    return parse_netlist(Path(path).read_text(), path)


def parse_netlist(text, path):
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if module is None:
        raise Failure(f"{path}: no module")
    ports = {}
    wires = set()
    instances = []
    position = text.index(";", module.end()) + 1
    while True:
        end = text.find(";", position)
        if end < 0:
            break
        statement = text[position:end]
        head = HEAD_PATTERN.match(statement)
        port = PORT_PATTERN.match(statement)
        wire = WIRE_PATTERN.match(statement)
        if port:
            width = int(port.group(2)) - int(port.group(3)) + 1 if port.group(2) else 1
            ports[port.group(4)] = (port.group(1), width)
        elif wire:
            wires.add(normal_net(wire.group(1)))
        elif head and head.group(1) not in KEYWORDS:
            pins = {pin: split_bits(expression) for pin, expression in PIN_PATTERN.findall(statement)}
            instances.append(Instance(head.group(1), normal_net(head.group(2)), pins, position, end))
        elif statement.strip().startswith("assign"):
            raise Failure(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
        position = end + 1
    return module.group(1), ports, instances, text, wires


def sequential_cells(kit_model):
    """Kit cells built on a flop or latch table."""
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", Path(kit_model).read_text(), re.M | re.S):
        body = match.group(2)
        if re.search(r"\bihp_dff\w*\s*\(", body):
            cells[match.group(1)] = "flop"
        elif re.search(r"\bihp_latch\w*\s*\(", body):
            cells[match.group(1)] = "latch"
    return cells


def reference(path):
    """A hierarchical name part, escaped where it has to be."""
    if re.fullmatch(r"[A-Za-z_]\w*", path):
        return path
    return "\\" + path + " "


# ----------------------------------------------------------------------------
# Netlist writing
# ----------------------------------------------------------------------------

def switch_partition(text, instances, sequential):
    missing = sorted({i.cell for i in instances if i.cell in sequential and i.cell not in SWITCHED_MODELS})
    if missing:
        raise Failure("partition uses sequential cells without a switched model: " + ", ".join(missing))
    pieces = []
    last = 0
    for instance in instances:
        model = SWITCHED_MODELS.get(instance.cell)
        if model is None:
            continue
        offset = text.index(instance.cell, instance.start)
        pieces.append(text[last:offset])
        pieces.append(model)
        last = offset + len(instance.cell)
    pieces.append(text[last:])
    return "".join(pieces)


def read_edits(path):
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            raise Failure(f"{path}:{number}: expected INSTANCE PIN NET")
        edits.append((number, *fields))
    return edits


def net_text(net):
    """An escaped name ends at white space, so it keeps one before the parenthesis."""
    return net + " " if net.startswith("\\") else net


def edit_net(net, instances, wires, ports, path, number):
    """A net given as INSTANCE:PIN is the one on that pin of the netlist as read."""
    instance_name, separator, pin = net.rpartition(":")
    source = [i for i in instances if i.name == instance_name] if separator else []
    if source:
        bits = source[0].pins.get(pin, [])
        if len(bits) != 1:
            raise Failure(f"{path}:{number}: {instance_name} has no single-bit pin {pin}")
        return bits[0], False
    name = normal_net(net) if net.startswith("\\") else re.sub(r"\[\d+\]$", "", net)
    known = name in wires or name in ports or net in ("1'b0", "1'b1")
    return net, not known


def apply_edits(text, parsed, edits, path):
    """A pin written +PIN is added to an instance that leaves it open."""
    _, ports, instances, _, wires = parsed
    changes = []
    new_nets = []
    for number, pattern, pin, net in edits:
        added = pin.startswith("+")
        pin = pin.lstrip("+")
        matched = [i for i in instances
                   if (i.name == pattern or fnmatch.fnmatchcase(i.name, pattern)) and (pin in i.pins) != added]
        if not matched:
            state = "without" if added else "with"
            raise Failure(f"{path}:{number}: no instance {pattern} {state} pin {pin}")
        net, new = edit_net(net, instances, wires, ports, path, number)
        if new and net not in new_nets:
            new_nets.append(net)
        for instance in matched:
            changes.append((instance, pin, net, added))
        print(f"edit {pattern} .{pin}({net}): {len(matched)} instances{', pin added' if added else ''}"
              f"{', new net' if new else ''}")
    changes.sort(key=lambda change: change[0].start, reverse=True)
    for instance, pin, net, added in changes:
        statement = text[instance.start:instance.end]
        if added:
            head = HEAD_PATTERN.match(statement)
            edited = f"{statement[:head.end()]}.{pin}({net_text(net)}),\n    {statement[head.end():]}"
        else:
            edited, count = re.subn(r"\.%s\s*\(((?:\\\S+\s|[^()])*?)\)" % pin,
                                    lambda _: f".{pin}({net_text(net)})", statement, count=1)
            if count != 1:
                raise Failure(f"pin {pin} of {instance.name} not found")
        text = text[:instance.start] + edited + text[instance.end:]
    if new_nets:
        first = min(instance.start for instance in instances)
        declarations = "".join(f"\n wire {net_text(net)};" for net in new_nets)
        text = text[:first] + declarations + text[first:]
    return text


# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

def clock_sinks(instances, port):
    """Flops reached from a clock port through buffers and clock gates."""
    loads = {}
    for instance in instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                loads.setdefault(normal_net(bit), []).append((instance, pin))
    sinks = []
    seen = set()
    nets = [port]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if pin == "CLK" and "Q" in instance.pins:
                sinks.append(instance)
                continue
            for pattern, in_pin, out_pin, _ in CLOCK_PASS:
                if pattern.match(instance.cell) and pin == in_pin and out_pin in instance.pins:
                    nets.extend(normal_net(bit) for bit in instance.pins[out_pin])
    return sinks


def constant_nets(instances):
    """Nets tied to a level, through tie cells, buffers and inverters."""
    levels = {"1'b0": 0, "1'b1": 1}
    for instance in instances:
        if instance.cell == "sg13g2_tiehi" and "L_HI" in instance.pins:
            levels[normal_net(instance.pins["L_HI"][0])] = 1
        if instance.cell == "sg13g2_tielo" and "L_LO" in instance.pins:
            levels[normal_net(instance.pins["L_LO"][0])] = 0
    passes = []
    for instance in instances:
        for pattern, in_pin, out_pin, inverting in BUFFERS:
            if pattern.match(instance.cell) and in_pin in instance.pins and out_pin in instance.pins:
                passes.append((normal_net(instance.pins[in_pin][0]), normal_net(instance.pins[out_pin][0]),
                               inverting))
    changed = True
    while changed:
        changed = False
        for source, target, inverting in passes:
            if source in levels and target not in levels:
                levels[target] = levels[source] ^ int(inverting)
                changed = True
    return levels


def write_include(path, partition, top, sequential):
    sw_module, sw_ports, sw_instances, _, _ = partition
    _, _, top_instances, _, _ = top
    scope = "dut.u_sw."
    lines = []
    emit = lines.append

    def probe(root, instance, pin):
        return f"{root}{reference(instance.name)}.{pin}"

    def check_count(label, count):
        if count == 0:
            raise Failure(f"no {label} found")
        print(f"{label}: {count}")
        return count

    emit("// Written by power_netlists.py from the final netlists")
    emit("")

    # Partition flops and latches
    flops = [i for i in sw_instances if sequential.get(i.cell) == "flop"]
    latches = [i for i in sw_instances if sequential.get(i.cell) == "latch"]
    check_count("partition flops", len(flops))
    emit(f"localparam int SW_FLOPS   = {len(flops)};")
    emit(f"localparam int SW_LATCHES = {len(latches)};")
    emit("")
    emit("function automatic int sw_unknown_flops();")
    emit("  int count = 0;")
    for instance in flops:
        emit(f"  count += int'($isunknown({probe(scope, instance, 'Q')}));")
    emit("  return count;")
    emit("endfunction")
    emit("")

    # Sample side and its reset
    levels = constant_nets(sw_instances)
    sample = clock_sinks(sw_instances, "sample_clk")
    check_count("sample-side flops", len(sample))
    with_reset = [i for i in sample if levels.get(normal_net(i.pins["RESET_B"][0])) != 1]
    print(f"sample-side flops with a reset: {len(with_reset)}")
    emit(f"localparam int SAMPLE_FLOPS       = {len(sample)};")
    emit(f"localparam int SAMPLE_RESET_FLOPS = {len(with_reset)};")
    emit("")
    emit("function automatic int sample_unknown_flops(bit reset_only);")
    emit("  int count = 0;")
    for instance in sample:
        flag = "1'b1" if instance in with_reset else "1'b0"
        emit(f"  if (!reset_only || {flag}) count += int'($isunknown({probe(scope, instance, 'Q')}));")
    emit("  return count;")
    emit("endfunction")
    emit("")

    # SRAM arrays
    memories = []
    for instance in sw_instances:
        match = re.match(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_", instance.cell)
        if match:
            memories.append((instance, match.group(1), int(match.group(2))))
    check_count("partition SRAMs", len(memories))
    emit(f"localparam int SW_SRAMS = {len(memories)};")
    emit(f"localparam int SW_WORDS = {sum(depth for _, _, depth in memories)};")
    emit("")
    emit("task automatic fill_sw_memories();")
    for instance, kind, depth in memories:
        core, array, registers = SRAM_ARRAYS[kind]
        root = f"{scope}{reference(instance.name)}.{core}"
        emit(f"  for (int word = 0; word < {depth}; word++) {root}.{array}[word] = 'x;")
        for register in registers:
            emit(f"  {root}.{register} = 'x;")
    emit("endtask")
    emit("")
    emit("function automatic int sw_unknown_words();")
    emit("  int count = 0;")
    for instance, kind, depth in memories:
        core, array, _ = SRAM_ARRAYS[kind]
        root = f"{scope}{reference(instance.name)}.{core}"
        emit(f"  for (int word = 0; word < {depth}; word++) count += int'($isunknown({root}.{array}[word]));")
    emit("  return count;")
    emit("endfunction")
    emit("")

    # Partition outputs
    outputs = sorted(name for name, (direction, _) in sw_ports.items() if direction == "output")
    emit("task automatic force_sw_outputs();")
    for name in outputs:
        emit(f"  force {scope}{name} = 'x;")
    emit("endtask")
    emit("")
    emit("task automatic release_sw_outputs();")
    for name in outputs:
        emit(f"  release {scope}{name};")
    emit("endtask")
    emit("")

    # Isolation cells: the data pin is the one on a partition output
    partition_instance = [i for i in top_instances if i.cell == sw_module]
    if len(partition_instance) != 1:
        raise Failure(f"the top instantiates {sw_module} {len(partition_instance)} times")
    output_nets = set()
    for name in outputs:
        output_nets.update(normal_net(bit) for bit in partition_instance[0].pins.get(name, []))
    output_bits = sum(sw_ports[name][1] for name in outputs)
    clamps = []
    for instance in top_instances:
        if not instance.name.startswith("u_isolation.u_iso_"):
            continue
        match = re.match(r"sg13g2_(and|or)2_\d+$", instance.cell)
        if match is None:
            raise Failure(f"isolation cell {instance.name} is a {instance.cell}")
        data = [pin for pin in ("A", "B") if normal_net(instance.pins[pin][0]) in output_nets]
        if len(data) != 1:
            raise Failure(f"isolation cell {instance.name} has no single input on a partition output")
        clamp_pin = "B" if data[0] == "A" else "A"
        clamps.append((instance, match.group(1), clamp_pin))
    if len(clamps) != output_bits:
        raise Failure(f"{len(clamps)} isolation cells for {output_bits} partition output bits")
    print(f"isolation cells: {len(clamps)}")
    emit(f"localparam int ISO_CELLS = {len(clamps)};")
    emit("")
    # An AND clamp passes in & ~clamp, so its clamp pin is low when engaged
    emit("function automatic int clamps_engaged();")
    emit("  int count = 0;")
    for instance, kind, clamp_pin in clamps:
        level = "1'b0" if kind == "and" else "1'b1"
        emit(f"  count += int'({probe('dut.', instance, clamp_pin)} === {level});")
    emit("  return count;")
    emit("endfunction")
    emit("")
    emit("function automatic int clamps_holding();")
    emit("  int count = 0;")
    for instance, kind, _ in clamps:
        level = "1'b0" if kind == "and" else "1'b1"
        emit(f"  count += int'({probe('dut.', instance, 'X')} === {level});")
    emit("  return count;")
    emit("endfunction")
    emit("")

    # Every flop of the top, on one vector for the monitor
    top_flops = [i for i in top_instances if sequential.get(i.cell) == "flop"]
    check_count("always-on flops", len(top_flops))
    emit(f"localparam int AO_FLOPS = {len(top_flops)};")
    emit("")
    emit("logic [AO_FLOPS-1:0] ao_q;")
    for index, instance in enumerate(top_flops):
        emit(f"assign ao_q[{index}] = {probe('dut.', instance, 'Q')};")
    emit("")
    emit("string ao_flop_name [AO_FLOPS] = '{")
    emit(",\n".join(f"  \"{instance.name}\"" for instance in top_flops))
    emit("};")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--edits", help="top netlist edits: INSTANCE PIN NET a line")
    parser.add_argument("--partition-edits", help="partition netlist edits, in the same form")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        sequential = sequential_cells(args.cells)
        partition = read_netlist(args.partition)
        top = read_netlist(args.top)
        print(f"{partition[0]}: {len(partition[2])} instances, top {top[0]}: {len(top[2])} instances")

        # Probes follow the edited netlists, so that a stage added on a
        # spare flop is counted with the others
        if args.partition_edits:
            edited = apply_edits(partition[3], partition, read_edits(args.partition_edits), args.partition_edits)
            partition = parse_netlist(edited, args.partition)
        if args.edits:
            edited = apply_edits(top[3], top, read_edits(args.edits), args.edits)
            top = parse_netlist(edited, args.top)

        (out / f"{partition[0]}_switched.v").write_text(switch_partition(partition[3], partition[2], sequential))
        (out / f"{top[0]}.v").write_text(top[3])
        write_include(out / "power_cycle.svh", partition, top, sequential)
    except Failure as failure:
        print(f"FAIL netlist preparation: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
