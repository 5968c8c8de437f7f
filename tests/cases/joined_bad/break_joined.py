#!/usr/bin/env python3
# ============================================================================
# break_joined.py
# Broken copies of the joined supply netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def module_span(text, name):
    start = text.index(f"\nmodule {name} (")
    return start, text.index("\nendmodule", start)


def swap_pins(text):
    start, end = module_span(text, "corr_sw")
    for match in re.finditer(r"\n sg13g2_mux2_1 (\S+) +\(\.A0\(([^)]+)\),\n\s*\.A1\(([^)]+)\)", text[start:end]):
        if match[2] != match[3]:
            at = start + match.start()
            cell = text[at:at + len(match[0])]
            swapped = cell.replace(f".A0({match[2]})", "\0").replace(f".A1({match[3]})", f".A1({match[2]})")
            swapped = swapped.replace("\0", f".A0({match[3]})")
            print(f"break joined: A0 and A1 of {match[1]} (corr_sw) swapped")
            return text[:at] + swapped + text[at + len(match[0]):]
    sys.exit("break joined: no sg13g2_mux2_1 of the partition with two inputs to swap")


def drop_instance(text):
    start, end = module_span(text, "velour_corr")
    match = re.search(r"\n sg13g2_buf_1 (\S+) [^;]*;", text[start:end])
    if not match:
        sys.exit("break joined: no sg13g2_buf_1 in the top")
    print(f"break joined: {match[1]} (sg13g2_buf_1) taken out of velour_corr")
    return text[:start + match.start()] + text[start + match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "swapped_pins.v").write_text(swap_pins(text))
    (out / "dropped_instance.v").write_text(drop_instance(text))


if __name__ == "__main__":
    main()
