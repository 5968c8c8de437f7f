# ============================================================================
# topmetal2_cases.py
# Small TopMetal2 layouts for the wide-line space rule (TM2.bR)
# ============================================================================
import argparse
import pathlib

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# Each case: boxes in um (layer, left, bottom, right, top), and whether the
# rule must flag it
CASES = {
    # Two 6 um lines 2 um apart over 60 um, as the straps of release 2.2
    "wide_pair": (True, [
        (TOPMETAL2, 0.0, 0.0, 60.0, 6.0),
        (TOPMETAL2, 0.0, 8.0, 60.0, 14.0),
    ]),
    # A 2 um line 4.9 um beside a 6 um line over 100 um
    "wide_beside_narrow": (True, [
        (TOPMETAL2, 0.0, 0.0, 100.0, 6.0),
        (TOPMETAL2, 0.0, 10.9, 100.0, 12.9),
    ]),
    # A 6 um line that is two overlapping rectangles, 2 um from another
    "wide_in_two_boxes": (True, [
        (TOPMETAL2, 0.0, 0.0, 40.0, 6.0),
        (TOPMETAL2, 30.0, 0.0, 90.0, 6.0),
        (TOPMETAL2, 0.0, 8.0, 90.0, 14.0),
    ]),
    # The same lines 5 um apart, as the straps are now
    "five_um_space": (False, [
        (TOPMETAL2, 0.0, 0.0, 200.0, 6.0),
        (TOPMETAL2, 0.0, 11.0, 200.0, 17.0),
    ]),
    # 6 um lines 2 um apart over a run of 50 um exactly
    "short_run": (False, [
        (TOPMETAL2, 0.0, 0.0, 50.0, 6.0),
        (TOPMETAL2, 0.0, 8.0, 50.0, 14.0),
    ]),
    # 5 um lines, not wider than 5 um, 2 um apart over 200 um
    "narrow_pair": (False, [
        (TOPMETAL2, 0.0, 0.0, 200.0, 5.0),
        (TOPMETAL2, 0.0, 7.0, 200.0, 12.0),
    ]),
    # The wide pair under an inductor region, where the rule does not apply
    "under_inductor": (False, [
        (TOPMETAL2, 0.0, 0.0, 60.0, 6.0),
        (TOPMETAL2, 0.0, 8.0, 60.0, 14.0),
        (INDUCTOR, -5.0, -5.0, 65.0, 19.0),
    ]),
}


def write_case(name, out_dir):
    _, boxes = CASES[name]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("topmetal2_case")
    for (layer, datatype), left, bottom, right, top in boxes:
        index = layout.layer(layer, datatype)
        cell.shapes(index).insert(db.DBox(left, bottom, right, top))
    path = pathlib.Path(out_dir) / f"{name}.gds"
    layout.write(str(path))
    return path


def main():
    parser = argparse.ArgumentParser(description="Small TopMetal2 layouts for the TM2.bR rule")
    parser.add_argument("--case", help="one case; without it, the lists of flagged and clean cases")
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    if args.case is None:
        print("flagged:", " ".join(name for name, (flag, _) in CASES.items() if flag))
        print("clean:", " ".join(name for name, (flag, _) in CASES.items() if not flag))
        return
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    print(write_case(args.case, args.out))


if __name__ == "__main__":
    main()
