#!/usr/bin/env python3
"""Tile netlist with one scan chain cut"""

import re
import sys
from pathlib import Path

# Tie the scan input of the thousandth scan flop low
source, target = sys.argv[1:3]
text = Path(source).read_text()
flops = list(re.finditer(r"^\s+SDFH\w+\s+(\S+)\s+\((.*?)\);", text, re.M | re.S))
if len(flops) < 1000:
    sys.exit(f"scan_chain_broken: {source} has {len(flops)} scan flops, fewer than 1000")
flop = flops[999]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"scan_chain_broken: {flop.group(1)} has no SI connection")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text[:flop.start()] + cut + text[flop.end():])
print(f"scan_chain_broken: SI of {flop.group(1)} tied low in {target}")
