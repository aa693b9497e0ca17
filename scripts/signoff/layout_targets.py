#!/usr/bin/env python3
"""SLVT share, tile utilization and top channels from the final databases"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

QUERY = Path("scripts/signoff/layout_targets.tcl")

# Targets of the specification
SLVT_MAX_PCT = 32.0
UTILIZATION_PCT = 54.0
CHANNEL_MAX_UM = 12.0

# Utilization tolerance, the tile flow's own (utilization_tolerance)
UTILIZATION_TOLERANCE_PCT = 3.0

TILE_MASTER = "cms_tile"
BANK_MASTER = "fakeram_256x64"


def query(odb, log, timeout):
    """Figures, cell counts by flavour and block boxes of one database, or the reason they are missing."""
    if not Path(odb).is_file():
        return None, f"{odb} not found"
    print(f"layout_targets: reading {odb} (log {log})", flush=True)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(QUERY)],
                                    env=os.environ | {"LAYOUT_ODB": str(odb)},
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"openroad ran past {timeout} s on {odb}"
    if result.returncode:
        return None, f"openroad exited with {result.returncode} on {odb} (see {log})"
    found = {"figures": {}, "cells": {}, "blocks": []}
    for line in Path(log).read_text().splitlines():
        if match := re.fullmatch(r"FIGURE (\w+) (\S+)", line):
            found["figures"][match.group(1)] = match.group(2)
        elif match := re.fullmatch(r"CELLS (\w+) (\d+)", line):
            found["cells"][match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(r"BLOCK (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", line):
            found["blocks"].append((match.group(1).replace("\\", ""), match.group(2), *map(float, match.group(3, 4, 5, 6))))
        elif line.startswith(("FIGURE", "CELLS", "BLOCK")):
            return None, f"unparsed line in {log}: {line}"
        elif re.match(r"\[ERROR", line):
            return None, f"openroad error in {log}: {line}"
    if found["figures"].get("done") != "1":
        return None, f"{log} ends before the query finished"
    if missing := {"design", "unplaced", "core_area_um2", "cell_area_um2"} - found["figures"].keys():
        return None, f"{log} gives no {', '.join(sorted(missing))}"
    return found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", default="build/signoff/cms_tile/layout/final.odb")
    parser.add_argument("--top-odb", default="build/signoff/cobar_cms/layout/final.odb")
    parser.add_argument("--out", default="build/checks/layout_targets")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    rows = []
    misses = []

    def judge(key, item, figure, limit, ok, note=""):
        rows.append((item, figure, limit, "ok" if ok else "FAIL"))
        if not ok:
            misses.append(f"{key} {item} {figure} against {limit}{note}")

    if not shutil.which("openroad"):
        print("layout_targets: ERROR openroad not found")
        print("PENDING layout_targets cannot run: openroad not found")
        sys.exit(1)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # SLVT share of each level
    levels = {}
    for level, odb in (("tile", options.tile_odb), ("top", options.top_odb)):
        found, reason = query(odb, out / f"{level}.log", options.timeout)
        levels[level] = found
        if found is None:
            rows.append((f"{level} database", "-", "-", "FAIL"))
            misses.append(f"layout_{level} cannot run: {reason}")
            continue
        if found["figures"].get("unplaced") != "0":
            judge(f"layout_{level}", "unplaced instances", found["figures"].get("unplaced"), "0", False)
        cells = found["cells"]
        counted = sum(count for vt, count in cells.items() if vt != "tap")
        if cells.get("other") or not counted:
            judge(f"slvt_{level}", "cells of no known flavour", cells.get("other", 0), "0", False)
            continue
        share = 100.0 * cells.get("SL", 0) / counted
        judge(f"slvt_{level}", f"{level} SLVT share of {counted} cells", f"{share:.2f}%", f"{SLVT_MAX_PCT:g}%",
              share <= SLVT_MAX_PCT)

    # Tile utilization: cells and taps over the core, fill and decap left out
    tile = levels["tile"]
    if tile is not None:
        core = float(tile["figures"]["core_area_um2"])
        area = float(tile["figures"]["cell_area_um2"])
        utilization = 100.0 * area / core
        judge("tile_utilization", f"tile utilization ({area:.1f} of {core:.1f} um2)", f"{utilization:.2f}%",
              f"{UTILIZATION_PCT:g}% +/- {UTILIZATION_TOLERANCE_PCT:g}",
              abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)

    # Channels between tiles, and from each tile to the spine's bank columns
    top = levels["top"]
    if top is not None:
        tiles = {int(name[len("u_tile"):]): box for name, master, *box in top["blocks"]
                 if master == TILE_MASTER and re.fullmatch(r"u_tile\d", name)}
        banks = [box for name, master, *box in top["blocks"] if master == BANK_MASTER]
        if sorted(tiles) != list(range(8)) or len(banks) != 16:
            judge("channels", "tiles and bank macros found", f"{len(tiles)} and {len(banks)}", "8 and 16", False)
        else:
            spine_west = min(box[0] for box in banks)
            spine_east = max(box[2] for box in banks)
            for index, (x0, y0, x1, y1) in sorted(tiles.items()):
                west = index < 4
                channel = spine_west - x1 if west else x0 - spine_east
                judge("channels", f"u_tile{index} to spine", f"{channel:.2f} um", f"0 to {CHANNEL_MAX_UM:g} um",
                      0.0 <= channel <= CHANNEL_MAX_UM)
                if index % 4 != 3:
                    above = tiles[index + 1]
                    gap = above[1] - y1
                    judge("channels", f"u_tile{index} to u_tile{index + 1}", f"{gap:.2f} um",
                          f"0 to {CHANNEL_MAX_UM:g} um", 0.0 <= gap <= CHANNEL_MAX_UM)

    # Results
    width = max(len(row[0]) for row in rows)
    print(f"\n{'item':<{width}}  {'measured':>12}  {'limit':>14}  result")
    for item, figure, limit, verdict in rows:
        print(f"{item:<{width}}  {figure:>12}  {limit:>14}  {verdict}")
    print()
    if misses:
        for miss in misses:
            print(f"PENDING {miss}")
        print(f"layout_targets: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("layout_targets: PASS")


if __name__ == "__main__":
    main()
