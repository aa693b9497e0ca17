#!/usr/bin/env python3
"""Top netlist with a pclk scan flop spliced into a clk chain"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# Cut out the top module and its instances with their pin connections
start = text.find("module cobar_cms ")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    sys.exit(f"scan_clock_crossed: {source} holds no module cobar_cms")
instances = []
for match in re.finditer(r"^\s+(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text[start:end], re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    instances.append((match.group(1), match.group(2).strip(), pins, start + match.start(), start + match.end()))

# Map each net to the pin that the clock is traced through from its driver
# Clock gates pass CLK to GCLK, buffers and inverters A to Y.
traced = {}
for master, name, pins, _, _ in instances:
    if master.startswith("ICG") and "GCLK" in pins:
        traced[pins["GCLK"]] = pins.get("CLK")
    elif master.startswith(("BUF", "HB", "INV", "CKINV")) and "Y" in pins:
        traced[pins["Y"]] = pins.get("A")


def clock_root(net):
    """Clock port that drives a net, through clock gates, buffers and inverters."""
    for _ in range(64):
        if net in ("clk", "pclk"):
            return net
        if net not in traced:
            return None
        net = traced[net]
    return None


# Find the scan flops of the top with their clock
flops = []
for master, name, pins, first, last in instances:
    if master.startswith("SDFH") and "SI" in pins and "QN" in pins:
        flops.append((name, clock_root(pins.get("CLK", "")), pins["SI"], pins["QN"], first, last))
by_input = {}
for flop in flops:
    by_input.setdefault(flop[2], []).append(flop)

# Pick a pclk flop whose successor on its chain is a pclk flop fed straight
# from it, and a clk flop that is not first on its chain
moved = next((flop for flop in flops if flop[1] == "pclk" and not flop[2].startswith("scan_in")
              and [next_flop[1] for next_flop in by_input.get(flop[3], [])] == ["pclk"]), None)
host = next((flop for flop in flops if flop[1] == "clk" and not flop[2].startswith("scan_in")), None)
if moved is None or host is None:
    sys.exit(f"scan_clock_crossed: no pclk flop with a pclk successor, or no clk flop past a chain's start, in {source}")
after = by_input[moved[3]][0]

# Splice the pclk flop into the clk chain just ahead of the clk flop
# The pclk chain closes over the gap, so every chain keeps its ends and the
# flop count is unchanged: only a shift on two clocks can tell.
edits = [(after, moved[3], moved[2]), (moved, moved[2], host[2]), (host, host[2], moved[3])]
text_edits = []
for (name, _, _, _, first, last), old, new in edits:
    block, count = re.subn(r"\.SI\(" + re.escape(old) + r"\)", lambda _: f".SI({new})", text[first:last])
    if count != 1:
        sys.exit(f"scan_clock_crossed: {name} has {count} SI connections to {old}")
    text_edits.append((first, last, block))
for first, last, block in sorted(text_edits, reverse=True):
    text = text[:first] + block + text[last:]
print(f"scan_clock_crossed: pclk flop {moved[0]} moved ahead of clk flop {host[0]}; pclk flop {after[0]} now follows "
      f"the moved flop's predecessor")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"scan_clock_crossed: written to {target}")
