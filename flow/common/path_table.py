#!/usr/bin/env python3
# ============================================================================
# path_table.py
# The five worst paths of a level's report, split into their parts
# ============================================================================
"""Usage: path_table.py REPORT COUNT

REPORT is a report_checks listing that flow/common/path_table.tcl wrote
(full paths with input pins). The COUNT worst paths of all groups are
printed one a line: slack, path group, start and end, the number of cell
stages, the launch and capture clock network delays, and the data path
split into cells, wires (input pin lines), SRAM arcs (clock to dout, and
the SRAM's own setup or hold time), partition arcs (the views' port arcs
and checks) and port budgets (external delays).
Every line of a path is matched or the script stops with an error.
"""

import re
import sys

PIN = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
TIMED_PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
NOTE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?([a-z_].*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")

LAUNCH_NOTES = ("clock network delay", "clock source latency", "input external delay")
CAPTURE_NOTES = ("clock network delay", "clock source latency", "clock uncertainty",
                 "clock reconvergence pessimism", "output external delay", "library ",
                 "time borrowed from endpoint")
EDGE_NOTES = ("clock ", "max_delay", "min_delay")


def fail(message):
    sys.exit(f"path table: {message}")


def part(cell):
    """The column that a cell's arc counts in"""
    if cell.startswith("sky130_sram"):
        return "sram"
    if cell == "csc_strip":
        return "partition"
    return "cell"


def split_paths(text):
    return [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]


def field(block, pattern, what):
    match = re.search(pattern, block, re.M)
    if not match:
        fail(f"no {what} in a path of the report")
    return match.group(1)


def parse(block):
    path = {"start": field(block, r"^Startpoint: (\S+)", "startpoint"),
            "end": field(block, r"^Endpoint: (\S+)", "endpoint"),
            "group": field(block, r"^Path Group: (.+)$", "path group"),
            "slack": float(field(block, r"^\s*(-?\d+\.\d+)\s+slack \(", "slack")),
            "stages": 0, "cell": 0.0, "wire": 0.0, "sram": 0.0, "partition": 0.0, "external": 0.0,
            "launch": 0.0, "capture": 0.0, "library": 0.0}
    parts = block.split("\n" + "-" * 20, 1)
    if len(parts) != 2:
        fail(f"no table in the path to {path['end']}")
    side = "launch"
    pins = 0
    end_cell = ""
    for line in parts[1].splitlines():
        line = line.rstrip()
        if not line or set(line) == {"-"}:
            continue
        total = TOTAL.match(line)
        if total:
            if total.group(2) == "data arrival time":
                side = "capture"
            elif total.group(2).startswith("slack"):
                break  # a latch's time borrowing summary follows
            continue
        pin = PIN.match(line)
        if pin:
            fanout, delay, _, name, cell = pin.groups()
            delay = float(delay)
            if side == "capture":
                if cell not in ("in", "out"):
                    end_cell = cell
                continue
            pins += 1
            if cell == "in":
                path["external"] += delay
            elif fanout is not None:
                path["stages"] += 1
                path[part(cell)] += delay
            elif pins == 1 and delay == 0.0:
                pass  # the startpoint's clock pin
            else:
                path["wire"] += delay
                end_cell = cell
            continue
        timed = TIMED_PIN.match(line)
        if timed:
            end_cell = timed.group(3)
            continue
        note = NOTE.match(line)
        if not note:
            fail(f"unparsed line in the path to {path['end']}: {line!r}")
        delay, what = float(note.group(1)), note.group(3)
        notes = LAUNCH_NOTES if side == "launch" else CAPTURE_NOTES
        if what.startswith(notes):
            if what.startswith(("clock network delay", "clock source latency")):
                path[side] += delay
            elif what.endswith("external delay"):
                path["external"] += delay
            elif what.startswith("time borrowed"):
                path["borrowed"] = path.get("borrowed", 0.0) + delay
            elif what.startswith("library "):
                path["library"] += delay
                if part(end_cell) != "cell":
                    path[part(end_cell)] += delay
            else:
                key = "uncertainty" if "uncertainty" in what else "pessimism"
                path[key] = path.get(key, 0.0) + delay
        elif not what.startswith(EDGE_NOTES):
            fail(f"unknown line in the path to {path['end']}: {line!r}")
    return path


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[0])
    report, count = sys.argv[1], int(sys.argv[2])
    try:
        text = open(report).read()
    except OSError as error:
        fail(str(error))
    paths = [parse(block) for block in split_paths(text)]
    if len(paths) < count:
        fail(f"{report} holds {len(paths)} paths, fewer than {count}")
    paths.sort(key=lambda path: path["slack"])
    print(f"{'slack':>7} {'group':<12} {'stages':>6} {'launch':>7} {'capture':>7} {'cells':>6} "
          f"{'wires':>6} {'SRAM':>6} {'part.':>6} {'extern':>6}  start -> end")
    for path in paths[:count]:
        print(f"{path['slack']:7.3f} {path['group'][:12]:<12} {path['stages']:6d} {path['launch']:7.3f} "
              f"{path['capture']:7.3f} {path['cell']:6.3f} {path['wire']:6.3f} {path['sram']:6.3f} "
              f"{path['partition']:6.3f} {path['external']:6.3f}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
