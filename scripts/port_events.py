#!/usr/bin/env python3
# ============================================================================
# port_events.py
# Port events of the bench runs, unmutated and mutated
# ============================================================================
"""Runs every bench run of a design description on its sources and on a
patched copy of them, with a recorder bound to the top that writes every value
change of each of its ports, and compares the two records run by run."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

RECORDER_MODULE = "port_event_recorder"

PORT_LINE = re.compile(
    r"^\s*(input|output|inout)\s+(?:(?:wire|logic|reg|var)\s+)*(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


# ----------------------------------------------------------------------------
# Recorder
# ----------------------------------------------------------------------------

def module_ports(source, module):
    with open(source) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        sys.exit(f"module {module} not found in {source}")
    end = text.index(");", start.end())
    ports = []
    for line in text[start.end():end].splitlines():
        match = PORT_LINE.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif re.match(r"^\s*(input|output|inout)\b", line):
            sys.exit(f"port declaration not understood in {source}: {line.strip()}")
    if not ports:
        sys.exit(f"no ports of {module} found in {source}")
    return ports


def write_recorder(ports, module, output):
    lines = [
        f"// Written by scripts/port_events.py from the ports of {module}",
        "",
        f"module {RECORDER_MODULE} (",
        ",\n".join(f"  input logic {width + ' ' if width else ''}{name}" for _, width, name in ports),
        ");",
        "",
        "  timeunit 1ps;",
        "  timeprecision 1ps;",
        "",
        "  // Opened in the initializer, which runs ahead of every process, so",
        "  // that no change at time 0 is written before the file is open",
        "  function automatic int open_record();",
        "    string path;",
        "    int handle;",
        '    if (!$value$plusargs("port_events=%s", path)) begin',
        '      $fatal(1, "port_event_recorder: no +port_events=FILE");',
        "    end",
        '    handle = $fopen(path, "w");',
        "    if (handle == 0) begin",
        '      $fatal(1, "port_event_recorder: cannot write %s", path);',
        "    end",
        "    return handle;",
        "  endfunction",
        "",
        "  int events = open_record();",
        "",
    ]
    for _, _, name in ports:
        lines.append(f'  always @({name}) $fwrite(events, "%0t {name} %b\\n", $time, {name});')
    lines += ["", "  final begin"]
    for _, _, name in ports:
        lines.append(f'    $fwrite(events, "end %0t {name} %b\\n", $time, {name});')
    lines += [
        "    $fclose(events);",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {module} {RECORDER_MODULE} u_{RECORDER_MODULE} (.*);",
        "",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def read_record(path):
    """Per port, the list of (time, value) changes in the order written, and
    the end values. Events of one time step keep their order per port only,
    because the order between ports within a step is the simulator's."""
    changes = {}
    ends = {}
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "end":
                ends[fields[2]] = (int(fields[1]), fields[3])
            elif len(fields) == 3 and not ends:
                changes.setdefault(fields[1], []).append((int(fields[0]), fields[2]))
                count += 1
            else:
                raise ValueError(f"{path}:{number}: not a port event: {line.strip()}")
    return changes, ends, count


def first_difference(reference, mutated):
    """The earliest event where the records part, as (time, port, reference
    value, mutated value), or None."""
    ref_changes, ref_ends, _ = reference
    mut_changes, mut_ends, _ = mutated
    found = None
    for port in sorted(set(ref_changes) | set(mut_changes) | set(ref_ends) | set(mut_ends)):
        ref_list = ref_changes.get(port, [])
        mut_list = mut_changes.get(port, [])
        for index in range(max(len(ref_list), len(mut_list))):
            ref_event = ref_list[index] if index < len(ref_list) else None
            mut_event = mut_list[index] if index < len(mut_list) else None
            if ref_event != mut_event:
                when = min(event[0] for event in (ref_event, mut_event) if event)
                candidate = (when, port, ref_event, mut_event)
                break
        else:
            if ref_ends.get(port) == mut_ends.get(port):
                continue
            ref_end = ref_ends.get(port)
            mut_end = mut_ends.get(port)
            when = min(end[0] for end in (ref_end, mut_end) if end)
            candidate = (when, port, ref_end and ("end",) + ref_end, mut_end and ("end",) + mut_end)
        if found is None or candidate[0] < found[0]:
            found = candidate
    return found


def describe_event(event):
    if event is None:
        return "nothing"
    if event[0] == "end":
        return f"{event[2]} at the end ({event[1]} ps)"
    return f"{event[1]} at {event[0]} ps"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_name(plusarg):
    match = re.match(r"^\+test=(\w+)$", plusarg)
    return match.group(1) if match else re.sub(r"\W+", "_", plusarg.strip("+"))


def file_list(design, source_root, sources, models):
    """Model files, then the design's and the bench's files with the source
    root replaced by the copy in sources."""
    names = []
    for path in design["files"] + design["bench"]["files"]:
        if source_root and os.path.normpath(path).startswith(os.path.normpath(source_root) + os.sep):
            path = os.path.join(sources, os.path.relpath(path, source_root))
        names.append(path)
    missing = [path for path in names if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing sources: {' '.join(missing)}")
    return models + names


def digest(paths, extra):
    hasher = hashlib.md5()
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(path.encode() + b"\0" + handle.read())
    hasher.update(extra.encode())
    return hasher.hexdigest()


def simulate(folder, files, recorder, plusarg, simulate_command, top, timeout):
    """One bench run in folder. Returns its status and its time in seconds."""
    os.makedirs(folder, exist_ok=True)
    events = os.path.join(folder, "events.txt")
    for stale in ("events.txt", "run.log", "status"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    files_f = os.path.join(folder, "files.f")
    with open(files_f, "w") as handle:
        handle.write("\n".join(files + [recorder]) + "\n")
    command = shlex.split(simulate_command.format(files=files_f, folder=folder, top=top)) + [plusarg, f"+port_events={events}"]
    start = time.monotonic()
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    with open(os.path.join(folder, "run.log")) as log:
        text = log.read()
    if code is None:
        status = "timeout"
    elif not os.path.isfile(events):
        status = f"exit {code}, no record" if code else "no record"
    elif not any(line.startswith("end ") for line in open(events)):
        status = "record cut off"
    elif re.search(r"^BENCH PASS$", text, re.M) and code == 0:
        status = "pass"
    elif re.search(r"^BENCH FAIL$", text, re.M):
        status = "bench-fail"
    else:
        status = f"exit {code}"
    with open(os.path.join(folder, "status"), "w") as handle:
        handle.write(f"{status} {seconds:.0f}\n")
    return status, seconds


def cached_status(folder, stamp):
    try:
        with open(os.path.join(folder, "stamp")) as handle:
            if handle.read().strip() != stamp:
                return None
        with open(os.path.join(folder, "status")) as handle:
            status = handle.read().split()[0]
    except OSError:
        return None
    return status if status == "pass" and os.path.isfile(os.path.join(folder, "events.txt")) else None


def check(args):
    with open(args.design) as handle:
        design = json.load(handle)
    plusargs = design["bench"]["plusargs"]
    if args.run:
        plusargs = [plusarg for plusarg in plusargs if run_name(plusarg) in args.run]
        if len(plusargs) != len(args.run):
            sys.exit(f"unknown runs among {' '.join(args.run)}")
    if not plusargs:
        sys.exit(f"no bench runs in {args.design}")
    models = args.models.split()

    # Mutated copy of the sources
    mutant_sources = os.path.join(args.work, "src")
    shutil.rmtree(args.work, ignore_errors=True)
    shutil.copytree(args.sources, mutant_sources, symlinks=True)
    with open(args.patch) as handle:
        patched = subprocess.run(["patch", "-p1", "-d", mutant_sources, "--batch", "--forward",
                                  "--no-backup-if-mismatch"], stdin=handle, capture_output=True, text=True)
    print(patched.stdout.strip())
    if patched.returncode != 0:
        print(patched.stderr.strip())
        sys.exit(f"{args.patch} does not apply to {args.sources}")

    # Recorders from each copy's own top
    top_source = next((path for path in design["files"] if os.path.basename(path) == design["top"] + ".sv"), None)
    if top_source is None:
        sys.exit(f"no source {design['top']}.sv in {args.design}")
    reference_files = file_list(design, args.sources, args.sources, models)
    mutant_files = file_list(design, args.sources, mutant_sources, models)
    os.makedirs(args.reference, exist_ok=True)
    reference_recorder = os.path.join(args.reference, "port_recorder.sv")
    mutant_recorder = os.path.join(args.work, "port_recorder.sv")
    write_recorder(module_ports(top_source, design["top"]), design["top"], reference_recorder)
    write_recorder(module_ports(mutant_files[reference_files.index(top_source)], design["top"]), design["top"],
                   mutant_recorder)

    # Every run of both, the reference from its cache where its inputs match
    jobs = []
    for plusarg in plusargs:
        name = run_name(plusarg)
        folder = os.path.join(args.reference, name)
        stamp = digest(reference_files + [reference_recorder], args.simulate + " " + plusarg)
        if cached_status(folder, stamp):
            print(f"reference {name}: cached")
        else:
            jobs.append(("reference", name, folder, reference_files, reference_recorder, plusarg, stamp))
        jobs.append(("mutant", name, os.path.join(args.work, name), mutant_files, mutant_recorder, plusarg, None))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, folder, files, recorder, plusarg, args.simulate,
                               design["bench"]["top"], args.timeout):
                   (side, name, folder, stamp) for side, name, folder, files, recorder, plusarg, stamp in jobs}
        for future in concurrent.futures.as_completed(futures):
            side, name, folder, stamp = futures[future]
            status, seconds = future.result()
            if stamp and status == "pass":
                with open(os.path.join(folder, "stamp"), "w") as handle:
                    handle.write(stamp + "\n")
            results[side, name] = status
            print(f"{side} {name}: {status} in {seconds:.0f} s", flush=True)
    for plusarg in plusargs:
        results.setdefault(("reference", run_name(plusarg)), "pass")

    # Comparison run by run
    broken = 0
    differing = set()
    compared = 0
    total_events = 0
    for plusarg in plusargs:
        name = run_name(plusarg)
        reference_status = results["reference", name]
        mutant_status = results["mutant", name]
        if reference_status != "pass" or mutant_status not in ("pass", "bench-fail"):
            print(f"FAIL run {name}: reference {reference_status}, mutant {mutant_status}, not compared")
            broken += 1
            continue
        try:
            reference = read_record(os.path.join(args.reference, name, "events.txt"))
            mutated = read_record(os.path.join(args.work, name, "events.txt"))
        except ValueError as error:
            print(f"FAIL run {name}: {error}")
            broken += 1
            continue
        compared += 1
        total_events += reference[2]
        difference = first_difference(reference, mutated)
        if difference:
            when, port, reference_event, mutant_event = difference
            print(f"DIFF run {name}: first differing event of {port} at {when} ps: "
                  f"reference {describe_event(reference_event)}, mutant {describe_event(mutant_event)}")
            differing.add(name)
        else:
            print(f"SAME run {name}: {reference[2]} port events")
        if mutant_status == "bench-fail":
            print(f"FAIL run {name}: the mutant fails the bench")
            differing.add(name)
        if not args.keep:
            os.remove(os.path.join(args.work, name, "events.txt"))

    if broken:
        print(f"FAIL {broken} of {len(plusargs)} runs could not be compared")
        return 2
    if differing:
        print(f"FAIL port events differ or the bench fails in {len(differing)} of {compared} runs")
        return 1
    print(f"PASS no port event differs in {compared} runs ({total_events} events)")
    return 0


def compare(args):
    difference = first_difference(read_record(args.reference), read_record(args.mutated))
    if difference:
        when, port, reference_event, mutant_event = difference
        print(f"first differing event of {port} at {when} ps: "
              f"reference {describe_event(reference_event)}, mutant {describe_event(mutant_event)}")
        return 1
    print("no port event differs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    # Exit 1 is a differing event or a mutant that fails the bench, and exit 2
    # a run that could not be compared, so that a selftest can tell them apart
    run = commands.add_parser("check", help="all bench runs on the sources and on a patched copy")
    run.add_argument("--design", required=True, help="design description with the bench and its runs")
    run.add_argument("--sources", required=True, help="source tree that the description's files are in")
    run.add_argument("--patch", required=True)
    run.add_argument("--work", required=True, help="folder of the patched copy and its runs")
    run.add_argument("--reference", required=True, help="folder of the unpatched runs, kept as a cache")
    run.add_argument("--simulate", required=True, help="simulator command with {files}, {folder} and {top}")
    run.add_argument("--models", default="", help="cell and memory models ahead of the sources")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=float, default=3600, help="seconds for one run")
    run.add_argument("--run", action="append", help="only this run (repeatable)")
    run.add_argument("--keep", action="store_true", help="keep the mutant's records")

    pair = commands.add_parser("compare", help="two records")
    pair.add_argument("reference")
    pair.add_argument("mutated")

    args = parser.parse_args()
    sys.exit(check(args) if args.command == "check" else compare(args))


if __name__ == "__main__":
    main()
