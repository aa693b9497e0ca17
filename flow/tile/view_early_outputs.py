#!/usr/bin/env python3
"""Move a timing view's clock-to-output arcs to the tile's early arrivals.

A Liberty arc holds one delay, and write_timing_model writes the late one. The
tile's fast view is where the top's hold binds, so flow/tile/views.tcl measures
each output's early arrival (rise and fall) at the tables' first load and this
script moves that output's cell_rise and cell_fall tables down by the amount
that their first value exceeds it, keeping the tables' rise with the load. A
table that is already at or below the early arrival stays as it is. Input pins,
with their setup and hold constraint arcs, and the clock pin are left alone.

Usage: view_early_outputs.py VIEW.lib ARRIVALS.txt OUT.lib
ARRIVALS.txt: lines "PIN RISE_PS FALL_PS", one per output pin.
"""
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TABLE = re.compile(r'(cell_(rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\))', re.S)


def fail(message):
    raise SystemExit(f"view_early_outputs: {message}")


def pin_groups(text):
    """(name, start, end) of each pin group, braces balanced."""
    groups = []
    lines = text.splitlines(keepends=True)
    offsets = []
    position = 0
    for line in lines:
        offsets.append(position)
        position += len(line)
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        end = index
        while end < len(lines):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        if depth != 0:
            fail(f"unbalanced group of pin {match.group(2)}")
        groups.append((match.group(2), offsets[index], offsets[end] + len(lines[end])))
        index = end + 1
    return groups


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    view_file, arrivals_file, out_file = sys.argv[1:]
    text = open(view_file).read()
    arrivals = {}
    for number, line in enumerate(open(arrivals_file), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            fail(f"{arrivals_file} line {number} unread: {line.strip()}")
        arrivals[fields[0]] = {"rise": float(fields[1]), "fall": float(fields[2])}
    if not arrivals:
        fail(f"no arrival in {arrivals_file}")
    groups = pin_groups(text)
    outputs = [group for group in groups if re.search(r"direction\s*:\s*output\s*;", text[group[1]:group[2]])]
    if {name for name, _, _ in outputs} != set(arrivals):
        fail(f"{len(outputs)} output pins in the view and {len(arrivals)} arrivals, not the same pins")
    moved = []
    pieces = []
    position = 0
    for name, start, end in outputs:
        body = text[start:end]
        tables = 0

        def shift(match):
            nonlocal tables
            tables += 1
            values = [float(value) for value in match.group(4).split(",")]
            excess = values[0] - arrivals[name][match.group(2)]
            if excess <= 0:
                return match.group(0)
            moved.append(excess)
            new_values = ",".join(f"{value - excess:.5f}" for value in values)
            return match.group(1) + new_values + match.group(5)

        body = TABLE.sub(shift, body)
        if tables != 2:
            fail(f"output {name} has {tables} cell_rise and cell_fall tables, not 2")
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    with open(out_file, "w") as channel:
        channel.write("".join(pieces))
    if moved:
        print(f"view_early_outputs: {len(moved)} of {2 * len(outputs)} tables moved down, "
              f"by {min(moved):.1f} to {max(moved):.1f} ps")
    else:
        print(f"view_early_outputs: none of {2 * len(outputs)} tables moved")


if __name__ == "__main__":
    main()
