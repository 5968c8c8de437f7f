# ============================================================================
# antenna_cases.py
# Small gate and wire layouts for the strict antenna deck
# ============================================================================
import argparse
import pathlib

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "RecogDiode": (99, 31),
}

# Boxes in um: left, bottom, right, top
GATE = [
    ("Activ", (0.0, 0.0, 1.2, 0.8)),
    ("GatPoly", (0.535, -0.3, 0.665, 1.1)),
    ("GatPoly", (0.44, 1.1, 0.76, 1.42)),
    ("Cont", (0.52, 1.18, 0.68, 1.34)),
    ("Metal1", (0.45, 1.11, 0.75, 1.41)),
    ("Via1", (0.505, 1.165, 0.695, 1.355)),
    ("Metal2", (0.4, 1.06, 0.8, 1.46)),
]

# Diode-sized n+ diffusion beside the gate, with its own contact and Metal1
DIODE = [
    ("Activ", (2.0, 1.0, 2.6, 1.6)),
    ("RecogDiode", (2.0, 1.0, 2.6, 1.6)),
    ("Cont", (2.22, 1.22, 2.38, 1.38)),
    ("Metal1", (2.15, 1.15, 2.45, 1.45)),
]


def raised(boxes, dy):
    return [(layer, (left, bottom + dy, right, top + dy)) for layer, (left, bottom, right, top) in boxes]


def metal3_wire(length):
    return [
        ("Via2", (0.505, 1.165, 0.695, 1.355)),
        ("Metal3", (0.4, 1.06, 0.8, 1.46)),
        ("Metal3", (0.4, 1.16, 0.4 + length, 1.36)),
    ]


# Gate area is 0.104 um2, so 200 um of 0.2 um Metal3 is a ratio near 400
CASES = {
    # No diode on a long wire: flagged
    "long_wire": GATE + metal3_wire(200.0),
    # The long Metal2 wire reaches the diode only through a Metal3 bridge,
    # which the kit's deck counts as protection: flagged
    "upper_diode": GATE + raised(DIODE, 2.0) + [
        ("Metal2", (0.4, 1.16, 200.4, 1.36)),
        ("Via1", (2.205, 3.205, 2.395, 3.395)),
        ("Metal2", (2.1, 3.1, 2.5, 3.5)),
        ("Via2", (2.205, 3.205, 2.395, 3.395)),
        ("Via2", (2.905, 1.165, 3.095, 1.355)),
        ("Metal3", (2.1, 1.06, 3.2, 3.5)),
    ],
    # The gate in a cell of its own and the wire in the top cell, as in a
    # placed design: flagged
    "long_wire_cell": (GATE, metal3_wire(200.0)),
    # The same long wire with the diode on Metal1: clean
    "diode": GATE + DIODE + [("Metal1", (0.45, 1.11, 2.45, 1.41))] + metal3_wire(200.0),
    # A short wire and no diode: clean
    "short_wire": GATE + metal3_wire(10.0),
}


def draw(layout, cell, boxes):
    for layer_name, (left, bottom, right, top) in boxes:
        layer = layout.layer(*LAYERS[layer_name])
        cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def write_case(name, boxes, folder):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    if isinstance(boxes, tuple):
        child = layout.create_cell("antenna_gate")
        draw(layout, child, boxes[0])
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(0.0, 0.0))))
        boxes = boxes[1]
    draw(layout, top, boxes)
    path = folder / f"{name}.gds"
    layout.write(str(path))
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_case(args.case, CASES[args.case], args.out)


if __name__ == "__main__":
    main()
