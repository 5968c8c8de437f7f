# ============================================================================
# antenna_summary.py
# Marker summary of the strict antenna deck
# ============================================================================
import argparse
import collections
import pathlib
import re
import sys

# The db module must be loaded for report items to return their shapes
import klayout.db  # noqa: F401
import klayout.rdb as rdb

# Every category that the deck writes, empty or not. One missing means that
# the run or the report is incomplete
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{layer}" for layer in METALS for kind in "be"]
         + [f"Ant.{kind}_{layer}" for layer in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

# Cumulative ratio that each rule compares with its limit
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for layer, name in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{layer}"] = RATIO_OF[f"Ant.e_{layer}"] = name
for layer, name in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{layer}"] = RATIO_OF[f"Ant.f_{layer}"] = name

ROTATED = {"E", "W", "FE", "FW"}
MAX_PINS = 4
PASSIVE = re.compile(r"sg13g2_(fill|decap|antennanp|tap)")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_report(path, top_cell):
    if not path.is_file():
        raise Failure(f"no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise Failure(f"report {path} unreadable: {error}")
    if database.top_cell_name != top_cell:
        raise Failure(f"report {path} is for top cell {database.top_cell_name!r}, not {top_cell!r}")

    names = {}
    limits = {}
    for category in database.each_category():
        names[category.rdb_id()] = category.name()
        found = re.search(r"[=:]\s*([0-9.]+?)\.?$", category.description)
        if found:
            limits[category.name()] = float(found.group(1))
    missing = [rule for rule in RULES if rule not in names.values()]
    if missing:
        raise Failure(f"report {path} lacks the rules {' '.join(missing)}")

    markers = []
    for item in database.each_item():
        rule = names.get(item.category_id())
        if rule is None:
            raise Failure(f"report {path} has an item outside the deck's rules")
        box = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox() if box is None else box + value.polygon().bbox()
            elif value.is_box():
                box = value.box() if box is None else box + value.box()
            elif value.tag_id and value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
        if box is None:
            raise Failure(f"report {path} has a {rule} marker without a shape")
        ratio = values.get(RATIO_OF.get(rule, ""), None)
        markers.append({"rule": rule, "box": box, "ratio": ratio, "limit": limits.get(rule)})
    return markers


# ----------------------------------------------------------------------------
# Cells and nets from LEF and DEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    inputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, inputs


def read_def(path):
    units = 1000.0
    cells = {}
    pins = collections.defaultdict(dict)
    ports = {}
    section = None
    statement = []
    net = None
    connecting = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += words
                if ";" in words:
                    if "(" in statement:
                        at = statement.index("(")
                        cells[statement[1]] = (statement[2], int(statement[at + 1]) / units,
                                               int(statement[at + 2]) / units, statement[at + 4])
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    net, connecting = words[1], True
                    words = words[2:]
                if connecting:
                    for index, word in enumerate(words):
                        if word.startswith("+") or word == ";":
                            connecting = False
                            break
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            instance, pin = words[index + 1], words[index + 2]
                            if instance == "PIN":
                                ports[pin] = net
                            else:
                                pins[instance][pin] = net
    return cells, pins, ports


def placed_boxes(cells, sizes):
    boxes = []
    for name, (master, left, bottom, orient) in cells.items():
        if master not in sizes or PASSIVE.match(master):
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        boxes.append((left, bottom, left + width, bottom + height, name))
    return boxes


def cell_at(boxes, x, y):
    inside = [box for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not inside:
        return None
    return min(inside, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))[4]


class Layout:
    def __init__(self, def_path, partition_def, partition, lefs):
        self.sizes, self.inputs = read_lefs(lefs)
        self.cells, self.pins, _ = read_def(def_path)
        self.boxes = placed_boxes(self.cells, self.sizes)
        self.partition = partition
        self.inner = None
        if partition_def:
            self.inner = read_def(partition_def)
            self.inner_boxes = placed_boxes(self.inner[0], self.sizes)

    def input_nets(self, pins, master, instance):
        return {pin: net for pin, net in pins.get(instance, {}).items() if pin in self.inputs.get(master, ())}

    def boundary_pin(self, net):
        for pin, name in self.pins.get(self.partition, {}).items():
            if name == net:
                return pin
        return None

    def describe(self, x, y):
        name = cell_at(self.boxes, x, y)
        if name is None:
            return "no cell of the top under it"
        master, left, bottom, orient = self.cells[name]
        if name == self.partition and self.inner:
            return self.describe_inside(x - left, y - bottom, master, orient)
        nets = self.input_nets(self.pins, master, name)
        words = []
        for pin, net in sorted(nets.items()):
            boundary = self.boundary_pin(net)
            if boundary or len(nets) <= MAX_PINS:
                words.append(f"{pin}={net}" + (f" (partition pin {boundary})" if boundary else ""))
        return f"{name} ({master}) " + (", ".join(words) if words else f"{len(nets)} input pins")

    def describe_inside(self, dx, dy, master, orient):
        width, height = self.sizes[master]
        if orient in ("S", "FN"):
            dx = width - dx
        if orient in ("S", "FS"):
            dy = height - dy
        cells, pins, ports = self.inner
        leaf = cell_at(self.inner_boxes, dx, dy)
        if leaf is None:
            return f"{self.partition} at ({dx:.2f}, {dy:.2f}), no cell under it"
        leaf_master = cells[leaf][0]
        nets = self.input_nets(pins, leaf_master, leaf)
        port_of = {net: port for port, net in ports.items()}
        words = []
        for pin, net in sorted(nets.items()):
            if net in port_of:
                top_net = self.pins.get(self.partition, {}).get(port_of[net], "unconnected")
                words.append(f"{pin}={net} (partition pin {port_of[net]}, top net {top_net})")
            elif len(nets) <= MAX_PINS:
                words.append(f"{pin}={net}")
        return f"{self.partition}/{leaf} ({leaf_master}) " + (", ".join(words) if words else f"{len(nets)} input pins")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--top-cell", default="velour_corr")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-instance", default="u_sw")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        markers = read_report(args.report, args.top_cell)
        for path in [args.def_path, args.partition_def, *args.lefs]:
            if path and not pathlib.Path(path).is_file():
                raise Failure(f"no file {path}")
    except Failure as error:
        print(f"antenna summary: {error}", file=sys.stderr)
        return 1

    layout = None
    if args.def_path and markers:
        layout = Layout(args.def_path, args.partition_def, args.partition_instance, args.lefs)

    counts = collections.Counter(marker["rule"] for marker in markers)
    gates = {(marker["box"].left, marker["box"].bottom) for marker in markers}
    lines = [f"Strict antenna check of {args.top_cell}", f"report {args.report}", ""]
    lines.append("Markers per rule")
    for rule in RULES:
        if counts[rule]:
            lines.append(f"  {rule:<18} {counts[rule]:>5}")
    lines.append(f"  {'total':<18} {len(markers):>5}   on {len(gates)} gates")
    lines.append("")
    if markers:
        lines.append("Markers, gate centre in um, ratio against limit, cell and input nets")
        for marker in sorted(markers, key=lambda m: (m["box"].center().x, m["box"].center().y, m["rule"])):
            centre = marker["box"].center()
            ratio = "-" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
            limit = "-" if marker["limit"] is None else f"{marker['limit']:g}"
            place = layout.describe(centre.x, centre.y) if layout else ""
            lines.append(f"  {marker['rule']:<16} ({centre.x:9.3f}, {centre.y:9.3f})  {ratio:>8} / {limit:<6} {place}")
        lines.append("")
    lines.append(f"FAIL {len(markers)} markers" if markers else "PASS no markers")
    args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
