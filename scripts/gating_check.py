#!/usr/bin/env python3
# ============================================================================
# gating_check.py
# Clock-gate edge shares against the specification
# ============================================================================
"""Reads the log of a workload run with the edge monitor bound to every clock
gate, counts each gate's clk and gclk edges in the rounds and dump windows of
the run's FIGURE times, and holds the shares to the clock-gating table of the
specification. A pattern's * matches any run of characters, dots included."""

import argparse
import re
import sys

WINDOWS = ("rounds", "dump")
FIGURES = ("dump_from_ns", "dump_to_ns", "rounds_from_ns", "rounds_to_ns")

GATE_LINE = re.compile(r"^GATE (\S+) clk (\d+) gclk (\d+) clk_runs (\S+) gclk_runs (\S+)\s*$")
RUN = re.compile(r"^(\d+)\+(\d+)\*(\d+)$")
TITLE_UNDERLINE = re.compile(r"^([=\-~^\"'`#*+:.])\1+\s*$")
TABLE_BORDER = re.compile(r"^=+( +=+)+\s*$")
SECTION_NUMBER = re.compile(r"^\d+(\.\d+)*$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Specification table
# ----------------------------------------------------------------------------

def section_lines(lines, key):
    """Lines of the first section numbered key, or whose title holds key, subsections included."""
    titles = []
    levels = []
    for number in range(len(lines) - 1):
        text = lines[number].rstrip()
        underline = TITLE_UNDERLINE.match(lines[number + 1])
        if not text or text[0].isspace() or not underline or TITLE_UNDERLINE.match(text):
            continue
        if len(lines[number + 1].rstrip()) < len(text):
            continue
        overline = number > 0 and lines[number - 1].rstrip() == lines[number + 1].rstrip()
        style = (underline.group(1), overline)
        if style not in levels:
            levels.append(style)
        titles.append((number - 1 if overline else number, number, text, levels.index(style)))

    numbered = SECTION_NUMBER.match(key)
    for index, (_, number, text, level) in enumerate(titles):
        if (text.split()[0] == key) if numbered else (key.lower() in text.lower()):
            end = len(lines)
            for start, _, _, later_level in titles[index + 1:]:
                if later_level <= level:
                    end = start
                    break
            return text, lines[number + 2:end]
    raise CheckError(f"no section numbered {key}" if numbered else f"no section titled with '{key}'")


def column_spans(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def split_row(line, spans):
    cells = []
    for index, (start, _) in enumerate(spans):
        end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
        cells.append(line[start:end].strip())
    return cells


def simple_tables(lines):
    """Each RST simple table as (header cells, body rows of cells)."""
    number = 0
    while number < len(lines):
        if not TABLE_BORDER.match(lines[number]):
            number += 1
            continue
        spans = column_spans(lines[number])
        borders = [number]
        scan = number + 1
        while scan < len(lines) and len(borders) < 3:
            if TABLE_BORDER.match(lines[scan]) and column_spans(lines[scan]) == spans:
                borders.append(scan)
            elif not lines[scan].strip() and len(borders) == 1:
                break
            scan += 1
        if len(borders) < 3:
            number += 1
            continue

        header = [""] * len(spans)
        for line in lines[borders[0] + 1:borders[1]]:
            for index, cell in enumerate(split_row(line.rstrip("\n"), spans)):
                header[index] = " ".join(part for part in (header[index], cell) if part)

        rows = []
        for line in lines[borders[1] + 1:borders[2]]:
            if not line.strip():
                continue
            cells = split_row(line.rstrip("\n"), spans)
            if cells[0] or not rows:
                rows.append([[cell] if cell else [] for cell in cells])
            else:
                for index, cell in enumerate(cells):
                    if cell:
                        rows[-1][index].append(cell)
        yield header, rows
        number = borders[2] + 1


def normal(name):
    return " ".join(name.lower().split())


def percent(text, column, pattern, required):
    text = text.replace("%", "").strip()
    if text in ("", "-", "--", "\u2014", "\u2013"):
        if required:
            raise CheckError(f"row {pattern}: no value in column '{column}'")
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"row {pattern}: '{text}' in column '{column}' is not a number")


def read_table(path, section):
    with open(path) as handle:
        lines = handle.read().splitlines()
    title, body = section_lines(lines, section)

    wanted = {"gate": "Gate", "rounds max %": "Rounds max %", "dump max %": "Dump max %"}
    optional = {"rounds min %": "Rounds min %", "dump min %": "Dump min %"}
    table = []
    lacking = []
    for header, rows in simple_tables(body):
        names = [normal(cell) for cell in header]
        missing = [shown for key, shown in wanted.items() if key not in names]
        if missing:
            lacking.append(missing)
            continue
        for cells in rows:
            pattern = "".join(cells[names.index("gate")]).strip("`")
            entry = {"pattern": pattern}
            for key, shown in {**wanted, **optional}.items():
                if key == "gate" or key not in names:
                    continue
                window, bound = key.split()[:2]
                entry[(window, bound)] = percent(" ".join(cells[names.index(key)]), shown, pattern,
                                                 key in wanted)
            table.append(entry)

    # Every table of the section with the limit columns counts
    if not table:
        closest = min(lacking, key=len) if lacking else [shown for shown in wanted.values()]
        raise CheckError(f"section '{title}' holds no simple table with the columns "
                         f"{', '.join(wanted.values())} (closest lacks {', '.join(closest)})")
    return table


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ----------------------------------------------------------------------------
# Run log
# ----------------------------------------------------------------------------

def parse_runs(text, total, path, name):
    if text == "-":
        runs = []
    else:
        runs = []
        for item in text.split(","):
            match = RUN.match(item)
            if not match:
                raise ValueError(f"{path}: bad {name} run '{item}'")
            runs.append(tuple(int(value) for value in match.groups()))
    if sum(run[2] for run in runs) != total:
        raise ValueError(f"{path}: {name} runs hold {sum(run[2] for run in runs)} edges, the total is {total}")
    return runs


def read_log(path, dut, monitor):
    gates = {}
    figures = {}
    problems = []
    bench_pass = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                parts = line.split()
                if len(parts) == 3 and parts[1] in FIGURES:
                    try:
                        figures[parts[1]] = int(parts[2])
                    except ValueError:
                        problems.append(f"unparsed figure: {line.strip()}")
            elif line.startswith("BENCH PASS"):
                bench_pass = True
            elif line.startswith("GATE"):
                match = GATE_LINE.match(line)
                if not match:
                    problems.append(f"unparsed gate line: {line[:160].strip()}")
                    continue
                full, clk, gclk, clk_runs, gclk_runs = match.groups()
                name = full
                if name.endswith("." + monitor):
                    name = name[:-len(monitor) - 1]
                if name.startswith(dut + "."):
                    name = name[len(dut) + 1:]
                else:
                    problems.append(f"gate outside {dut}: {full}")
                    continue
                if name in gates:
                    problems.append(f"gate reported twice: {name}")
                    continue
                try:
                    gates[name] = {
                        "clk": parse_runs(clk_runs, int(clk), name, "clk"),
                        "gclk": parse_runs(gclk_runs, int(gclk), name, "gclk"),
                    }
                except ValueError as error:
                    problems.append(f"unparsed gate line: {error}")
    return gates, figures, bench_pass, problems


def edges_between(runs, start, stop):
    """Edges at or after start and before stop, all in ps."""
    count = 0
    for first, spacing, number in runs:
        if number == 1 or spacing == 0:
            count += number if start <= first < stop else 0
            continue
        low = min(max(-(-(start - first) // spacing), 0), number)
        high = min(max(-(-(stop - first) // spacing), 0), number)
        count += high - low
    return count


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("spec", help="document with the clock-gating section")
    parser.add_argument("--section", default="clock gating",
                        help="number of the section with the table, or words of its title")
    parser.add_argument("--dut", default="velour_corr_tb.dut", help="bench path of the design")
    parser.add_argument("--monitor", default="u_edge_monitor", help="instance name of the bound monitor")
    parser.add_argument("--exit-status", type=int, default=0, help="exit status of the simulation")
    parser.add_argument("--report", help="table of every gate's edges and shares")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        table = read_table(args.spec, args.section)
    except (OSError, CheckError) as error:
        print(f"FAIL specification: {error}")
        print("FAIL gating")
        return 1

    try:
        gates, figures, bench_pass, problems = read_log(args.log, args.dut, args.monitor)
    except OSError as error:
        print(f"FAIL log: {error}")
        print("FAIL gating")
        return 1

    for problem in problems:
        fail(problem)
    if args.exit_status != 0:
        fail(f"simulation exited with status {args.exit_status}")
    if not bench_pass:
        fail("simulation did not end in BENCH PASS")
    if not gates:
        fail("no gate line in the log")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"missing window figures: {', '.join(missing)}")

    # Window edges and shares of every gate, times in ps
    bounds = {}
    for window in WINDOWS:
        if f"{window}_from_ns" in figures and f"{window}_to_ns" in figures:
            start = figures[f"{window}_from_ns"] * 1000
            stop = figures[f"{window}_to_ns"] * 1000
            if stop <= start:
                fail(f"{window} window is empty: {start // 1000} to {stop // 1000} ns")
            else:
                bounds[window] = (start, stop)

    shares = {}
    for name, runs in gates.items():
        shares[name] = {}
        for window, (start, stop) in bounds.items():
            clk = edges_between(runs["clk"], start, stop)
            gclk = edges_between(runs["gclk"], start, stop)
            shares[name][window] = (clk, gclk, 100.0 * gclk / clk if clk else 0.0)
        clk = sum(run[2] for run in runs["clk"])
        gclk = sum(run[2] for run in runs["gclk"])
        shares[name]["run"] = (clk, gclk, 100.0 * gclk / clk if clk else 0.0)

    if args.report:
        with open(args.report, "w") as handle:
            columns = ("rounds", "dump", "run")
            handle.write(f"{'Gate':<48}" + "".join(f"{window + ' clk':>12}{window + ' gclk':>12}{'%':>8}"
                                                      for window in columns) + "\n")
            for name in sorted(shares):
                handle.write(f"{name:<48}")
                for window in columns:
                    clk, gclk, share = shares[name].get(window, (0, 0, 0.0))
                    handle.write(f"{clk:>12}{gclk:>12}{share:>8.1f}")
                handle.write("\n")

    # Each gate to exactly one row
    regexes = [pattern_regex(row["pattern"]) for row in table]
    members = [[] for _ in table]
    for name in sorted(gates):
        rows = [index for index, regex in enumerate(regexes) if regex.match(name)]
        if not rows:
            fail(f"gate {name} matches no row")
        elif len(rows) > 1:
            fail(f"gate {name} matches {len(rows)} rows: " + ", ".join(table[index]["pattern"] for index in rows))
        else:
            members[rows[0]].append(name)

    # One verdict a row
    for row, names in zip(table, members):
        if not names:
            fail(f"{row['pattern']}: no gate matches")
            continue
        faults = []
        summary = []
        for window in WINDOWS:
            if window not in bounds:
                faults.append(f"no {window} window")
                continue
            high = row.get((window, "max"))
            low = row.get((window, "min"))
            measured = [shares[name][window][2] for name in names]
            summary.append(f"{window} {min(measured):.1f} to {max(measured):.1f}% "
                           f"(limits {'-' if low is None else f'{low:g}'} to {high:g})")
            for name in names:
                clk, gclk, share = shares[name][window]
                if share > high + 1e-9:
                    faults.append(f"{name} {window} {share:.1f}% ({gclk} of {clk} edges) above {high:g}")
                if low is not None and share < low - 1e-9:
                    faults.append(f"{name} {window} {share:.1f}% ({gclk} of {clk} edges) below {low:g}")
        if faults:
            fail(f"{row['pattern']}: " + "; ".join(faults))
        else:
            print(f"PASS {row['pattern']}: {len(names)} gate{'' if len(names) == 1 else 's'}, " + ", ".join(summary))

    print("FAIL gating" if failures else "PASS gating")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
