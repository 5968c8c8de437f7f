#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain lists to the scan shift testbench's include
# ============================================================================
"""Write the chain table and flop probes of the scan shift testbench.

A chain list is given as FILE, or as FILE:SCOPE where its flops lie in the
instance SCOPE (u_sw for the partition's lists at the top).
"""

import argparse
import re
import sys


def read_chains(path, scope):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                chain = int(fields[1])
                if chain in chains:
                    sys.exit(f"{path}:{number}: chain {chain} listed twice")
                current = {"clock": fields[2], "supply": fields[3],
                           "count": int(fields[4]), "flops": [], "source": path}
                chains[chain] = current
            elif line.startswith("unchained "):
                current = None
                print(f"note: {path}:{number}: {line.strip()}")
            elif line.startswith("  "):
                if current is not None:
                    current["flops"].append(scope + line.strip().replace("\\", ""))
            else:
                sys.exit(f"{path}:{number}: unexpected line: {line.rstrip()}")
    for chain, entry in chains.items():
        if entry["count"] != len(entry["flops"]):
            sys.exit(f"{path}: chain {chain} declares {entry['count']} flops "
                     f"and lists {len(entry['flops'])}")
    return chains


def apply_edits(chains, path):
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            action, chain = fields[0], int(fields[1])
            flops = chains[chain]["flops"]
            if action == "drop":
                del flops[int(fields[2])]
            elif action == "swap":
                first, second = int(fields[2]), int(fields[3])
                flops[first], flops[second] = flops[second], flops[first]
            else:
                sys.exit(f"{path}: unknown edit {action}")
            print(f"edit: {' '.join(fields)}")


def probe_path(instance_root, flop):
    # Flop names hold dots and brackets, so each is one escaped identifier
    scope, _, leaf = flop.partition("|")
    if leaf:
        return f"{instance_root}.{scope}.\\{leaf} .Q"
    return f"{instance_root}.\\{flop} .Q"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="append", required=True,
                        help="chain list, FILE or FILE:SCOPE")
    parser.add_argument("--root", default="harness.dut",
                        help="path of the level in the testbench")
    parser.add_argument("--edits", help="edits that make a bad chain list")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist whose scan flops are counted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = {}
    for item in args.list:
        path, _, scope = item.partition(":")
        for chain, entry in read_chains(path, scope + "|" if scope else "").items():
            if chain in chains:
                sys.exit(f"chain {chain} in {entry['source']} and {chains[chain]['source']}")
            chains[chain] = entry
    if args.edits:
        apply_edits(chains, args.edits)

    ids = sorted(chains)
    lengths = [len(chains[c]["flops"]) for c in ids]
    listed = sum(lengths)

    if args.netlist:
        # Unused spare flops stay off the chains, and the spare check holds
        # them there. A spare flop that a metal change used is on a chain
        used = {flop.rsplit("|", 1)[-1] for c in ids for flop in chains[c]["flops"] if "spare_" in flop}
        cells = 0
        spares = 0
        for path in args.netlist:
            with open(path) as handle:
                for line in handle:
                    found = re.match(r"\s*sg13g2_sdf\w+\s+(\S+)", line)
                    if found and found.group(1).startswith("spare_") and found.group(1) not in used:
                        spares += 1
                    elif found:
                        cells += 1
        print(f"scan flops in the netlists {cells}, in the chain lists {listed}, unused spare flops {spares}")
        if cells != listed and not args.edits:
            sys.exit("chain lists and netlists disagree on the number of scan flops")

    with open(args.out, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {len(ids)};\n")
        out.write(f"localparam int MAX_LENGTH  = {max(lengths)};\n")
        out.write(f"localparam int CHAIN_ID     [CHAIN_COUNT] = '{{{', '.join(map(str, ids))}}};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write("\nwire flop_q [CHAIN_COUNT][MAX_LENGTH];\n\n")
        for slot, chain in enumerate(ids):
            for index, flop in enumerate(chains[chain]["flops"]):
                out.write(f"assign flop_q[{slot}][{index}] = {probe_path(args.root, flop)};\n")

    for chain, length in zip(ids, lengths):
        entry = chains[chain]
        print(f"chain {chain:2d}  {entry['clock']:<10s} {entry['supply']:<7s} {length:5d} flops")
    print(f"{len(ids)} chains, {listed} flops")


if __name__ == "__main__":
    main()
