#!/usr/bin/env python3
# Timing exception table

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

MODES = ["func", "shift", "capture"]
KINDS = ["set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
         "set_disable_timing"]
ENDPOINT_KINDS = [("port", "output port"), ("data", "D pin"), ("scan_data", "SCD pin"), ("reset", "reset pin"),
                  ("memory", "memory pin"), ("other", "other pin"), ("pad_or_diode", "pad or diode pin")]


def fail(message):
    print(f"exception table: {message}")
    print("EXCEPTION TABLE FAIL")
    sys.exit(1)


# Read the exception commands and their reasons from the SDC text
# A command is keyed by its last line, which is the line that read_sdc evaluates it at.
def scan_sdc(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    commands = []
    index = 0
    while index < len(lines):
        first = index
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index]
        words = text.split()
        if words and words[0] in KINDS:
            commands.append({"kind": words[0], "first": first + 1, "line": index + 1,
                             "reason": reason_above(lines, first, path)})
        index += 1
    return commands


def reason_above(lines, first, path):
    row = first - 1
    while row >= 0 and lines[row].strip() and not lines[row].lstrip().startswith("#"):
        row -= 1
    comments = []
    while row >= 0 and lines[row].lstrip().startswith("#"):
        comments.insert(0, lines[row].lstrip()[1:].strip())
        row -= 1
    if not comments:
        fail(f"{path}:{first + 1}: no comment above the exception")
    # The first line of a block is its label, and the sentences after it give the reason.
    return " ".join(comments[1:] if len(comments) > 1 else comments)


def slow_libraries():
    if os.environ.get("SLOW_LIB_FILES"):
        return os.environ["SLOW_LIB_FILES"]
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "print-libs: ; @echo $(SLOW_LIB_FILES)",
                             "print-libs"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"cannot read SLOW_LIB_FILES from the flow settings: {result.stderr.strip()}")
    return result.stdout.strip()


# Count one mode in its own timer session
def count_mode(mode, sdc, database, libraries, threads, work):
    out = os.path.join(work, f"{mode}.tsv")
    env = dict(os.environ, SLOW_LIB_FILES=libraries, EXCEPTION_DATABASE=database, EXCEPTION_MODE=mode,
               EXCEPTION_SDC=sdc, EXCEPTION_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "exception_table.tcl")
    print(f"exception table: timing {mode} mode with {sdc}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), script], env=env,
                            capture_output=True, text=True)
    for line in result.stdout.splitlines() + result.stderr.splitlines():
        if line.startswith("exception table:") or "Error" in line or "ERROR" in line:
            print(f"  {line}")
    if result.returncode != 0 or not os.path.exists(out):
        fail(f"the {mode} session stopped (exit {result.returncode})")
    exceptions = {}
    summary = {}
    with open(out) as handle:
        for row in handle.read().splitlines():
            fields = row.split("\t")
            if fields[0] == "exception":
                if int(fields[1]) in exceptions:
                    fail(f"{sdc}:{fields[1]}: more than one exception was read at this line")
                exceptions[int(fields[1])] = {"kind": fields[2], "words": fields[3], "objects": [], "endpoints": {}}
            elif fields[0] == "object":
                exceptions[int(fields[1])]["objects"].append((int(fields[2]), fields[3], fields[4], fields[5]))
            elif fields[0] == "endpoint":
                exceptions[int(fields[1])]["endpoints"][fields[3]] = fields[2]
            elif fields[0] == "summary":
                summary[fields[1]] = int(fields[2])
            else:
                fail(f"{out}: unknown row {row!r}")
    if set(summary) != {"excepted", "timed"}:
        fail(f"the {mode} session wrote no summary")
    return exceptions, summary


# Write bus bits as ranges
def compress(names):
    groups = {}
    order = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
        key = (match.group(1), match.group(3)) if match else (name, None)
        if key not in groups:
            groups[key] = []
            order.append(key)
        if match:
            groups[key].append(int(match.group(2)))
    parts = []
    for key in order:
        prefix, suffix = key
        if suffix is None:
            parts.append(prefix)
            continue
        bits = sorted(set(groups[key]))
        runs = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{prefix}[{previous}:{start}]{suffix}" if previous != start else f"{prefix}[{start}]{suffix}")
            if bit is not None:
                start = previous = bit
        parts.extend(runs)
    return parts


def render_objects(objects):
    text = []
    options = []
    for position, option, kind, name in objects:
        if not options or options[-1][0] != position or options[-1][2] != kind:
            options.append([position, option, kind, []])
        options[-1][3].append(name)
    for _, option, kind, names in options:
        command = {"clock": "get_clocks", "port": "get_ports", "pin": "get_pins"}.get(kind, f"get_{kind}s")
        listed = compress(names)
        joined = listed[0] if len(listed) == 1 else "{" + " ".join(listed) + "}"
        text.append(f"{option} [{command} {joined}]")
    return " ".join(text)


def describe_endpoints(kinds):
    counts = Counter(kinds.values())
    return ", ".join(f"{counts[key]:,} {label}{'s' if counts[key] > 1 else ''}" for key, label in ENDPOINT_KINDS
                     if counts[key])


# Join neighbouring exceptions on the same paths, then equal rows of several modes
def join_rows(rows):
    joined = []
    for row in rows:
        last = joined[-1] if joined else None
        if last and all(last[key] == row[key] for key in ("mode", "target", "reason")):
            last["commands"].append(row)
            last["lines"].append(row["line"])
        else:
            joined.append({"mode": row["mode"], "file": row["file"], "target": row["target"], "reason": row["reason"],
                           "lines": [row["line"]], "commands": [row]})
    table = []
    for group in joined:
        key = (" ".join(command["kind"] + " " + command["words"] for command in group["commands"]), group["target"],
               group["reason"])
        same = [entry for entry in table if entry["key"] == key]
        if same:
            same[0]["modes"][group["mode"]] = group
        else:
            table.append({"key": key, "modes": {group["mode"]: group}})
    return [entry["modes"] for entry in table]


def command_text(command, target=""):
    return " ".join(part for part in (command["kind"], command["words"], target) if part)


def table_cells(groups):
    first = next(iter(groups.values()))
    where = "; ".join(f"{group['file']} {', '.join(str(line) for line in group['lines'])}" for group in groups.values())
    commands = first["commands"]
    exception = f"``{command_text(commands[0], first['target'])}``"
    for command in commands[1:]:
        exception += f", with ``{command_text(command)}`` on the same paths"

    # Describe the endpoints of each mode, once if they agree
    described = {}
    for mode, group in groups.items():
        kinds = {}
        for command in group["commands"]:
            kinds.update(command["endpoints"])
        described[mode] = describe_endpoints(kinds)
    if len(set(described.values())) == 1:
        endpoints = next(iter(described.values()))
    else:
        endpoints = "; ".join(f"{mode}: {text}" for mode, text in described.items())

    # Give one count where every command of the row reaches as many endpoints
    counts = []
    for mode in MODES:
        if mode not in groups:
            counts.append("n/a")
            continue
        numbers = [len(command["endpoints"]) for command in groups[mode]["commands"]]
        counts.append(f"{numbers[0]:,}" if len(set(numbers)) == 1 else " / ".join(f"{number:,}" for number in numbers))
    return [where, exception, first["reason"], endpoints] + counts


def write_table(path, run, rows, summaries):
    table = join_rows(rows)
    total = sum(len(row["endpoints"]) for row in rows)
    with open(path, "w") as handle:
        handle.write(f".. Generated by scripts/exception_table.py from the final database of run {run} "
                     "and constraints/*.sdc. Do not edit; run the script again.\n\n")
        handle.write(f".. list-table:: Timing exceptions and the endpoints they reach, run {run}\n")
        handle.write("   :header-rows: 1\n   :widths: 12 34 30 16 6 6 6\n\n")
        header = ["SDC, lines", "exception", "reason", "endpoints reached"] + MODES
        for cells in [header] + [table_cells(groups) for groups in table]:
            handle.write(f"   * - {cells[0]}\n")
            for cell in cells[1:]:
                handle.write(f"     - {cell}\n")

        # Sum up each mode
        handle.write(f"\n.. table:: Endpoints per mode, run {run}\n\n")
        widths = (8, 16, 24, 24)
        lines = [("mode", "timed endpoints", "under some exception", "sum over its exceptions")]
        for mode in MODES:
            mode_sum = sum(len(row["endpoints"]) for row in rows if row["mode"] == mode)
            lines.append((mode, f"{summaries[mode]['timed']:,}", f"{summaries[mode]['excepted']:,}", f"{mode_sum:,}"))
        lines.append(("all", f"{sum(summary['timed'] for summary in summaries.values()):,}",
                      f"{sum(summary['excepted'] for summary in summaries.values()):,}", f"{total:,}"))
        rule = "   " + "  ".join("=" * width for width in widths) + "\n"
        handle.write(rule)
        for index, values in enumerate(lines):
            handle.write("   " + "  ".join(text.ljust(width) for text, width in zip(values, widths)).rstrip() + "\n")
            if index == 0:
                handle.write(rule)
        handle.write(rule)
    print(f"exception table: wrote {path}, {len(rows)} exceptions in {len(table)} rows, {total:,} endpoints in all")


# Run from the repository root, for example:
#   python3 scripts/exception_table.py --run "full21 (commit fb76b9d)" --database build/briar_vrc/final.odb
# SLOW_LIB_FILES comes from the environment, or else from the flow settings through make.
def main():
    parser = argparse.ArgumentParser(description="Count the endpoints under each timing exception of the SDC files")
    parser.add_argument("--run", required=True, help="run and commit of the database, as the table names them")
    parser.add_argument("--database", default="build/briar_vrc/final.odb")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--output", default="doc/exceptions.inc")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if not os.path.exists(args.database):
        fail(f"database {args.database} not found")
    libraries = slow_libraries()

    # Count every mode and match its records to the SDC text
    rows = []
    summaries = {}
    with tempfile.TemporaryDirectory(prefix="exception_table_") as work:
        for mode in MODES:
            sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
            if not os.path.exists(sdc):
                fail(f"{sdc} not found")
            commands = scan_sdc(sdc)
            exceptions, summaries[mode] = count_mode(mode, sdc, args.database, libraries, args.threads, work)
            lines = {command["line"]: command for command in commands}
            for line, found in exceptions.items():
                if line not in lines or lines[line]["kind"] != found["kind"]:
                    fail(f"{sdc}:{line}: {found['kind']} was read but not found on that line of the text")
            for command in commands:
                found = exceptions.get(command["line"])
                if found is None:
                    fail(f"{sdc}:{command['first']}: {command['kind']} was not read as one command of its own")
                if not found["endpoints"]:
                    fail(f"{sdc}:{command['first']}: {command['kind']} matches no endpoint")
                rows.append(dict(found, mode=mode, file=os.path.basename(sdc), line=command["first"],
                                 reason=command["reason"], target=render_objects(found["objects"])))
            print(f"exception table: {mode} mode, {len(commands)} exceptions matched to the text", flush=True)

    write_table(args.output, args.run, rows, summaries)


if __name__ == "__main__":
    main()
