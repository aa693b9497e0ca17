#!/usr/bin/env python3
"""Static IR drop of each tile placement at 1.25 times the virus power"""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Limit of the specification: 3% per rail at 1.25 times the virus power.
# Static drop scales with current, so each drop at the simulated virus power
# is multiplied by the same factor.
LIMIT_PCT = 3.0
SCALE = 1.25

# Power and IR are taken at TT, whose supply is 0.70 V
SUPPLY_V = 0.70
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
TILES = [f"u_tile{index}" for index in range(8)]
TILE_MASTER = "cms_tile"
QUERY = Path("scripts/signoff/ir_placements.tcl")

# Voltage file columns, as sign-off writes them for each supply pin
COLUMNS = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}

# Points this close to a tile's edge, in um, count as under it
EDGE_UM = 0.001

# Largest difference allowed between the voltage files and the report's figure
AGREEMENT_PCT = 0.01


class Missing(Exception):
    pass


def load(folder, level):
    """Virus power, the ir check's items and each rail's points with their drop, as a share of the supply."""
    folder = Path(folder)
    report_file = folder / "report.json"
    if not report_file.is_file():
        raise Missing(f"{report_file} not found")
    report = json.loads(report_file.read_text())
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise Missing(f"{report_file} has no ir check")
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(name), (int, float)):
            raise Missing(f"{report_file} gives no figure {name}")

    # Virus power: the power check's figure, or, in a run of the ir check
    # alone, the sum of the instances' power that it drew (macro_mw left out)
    if isinstance(figures.get("power_mw"), (int, float)):
        power, source = figures["power_mw"], "power check"
    else:
        table = folder / "power" / "instances.tsv"
        if not table.is_file():
            raise Missing(f"{report_file} gives no power_mw, and {table} is not found")
        with open(table) as stream:
            try:
                power = 1e3 * sum(float(row["total_w"]) for row in csv.DictReader(stream, delimiter="\t"))
            except (KeyError, TypeError, ValueError):
                raise Missing(f"unparsed power in {table}")
        source = "instances.tsv, without macro_mw"
    drops = {}
    for rail, use in RAILS.items():
        path = folder / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            raise Missing(f"{path} not found")
        points = []
        with open(path) as stream:
            reader = csv.DictReader(stream)
            if not COLUMNS <= set(reader.fieldnames or []):
                raise Missing(f"{path} lacks the columns {', '.join(sorted(COLUMNS - set(reader.fieldnames or [])))}")
            for row in reader:
                try:
                    volts = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except (TypeError, ValueError):
                    raise Missing(f"unparsed line {reader.line_num} of {path}: {row}")
                share = 100.0 * (SUPPLY_V - volts if use == "POWER" else volts) / SUPPLY_V
                points.append((row["Instance"].replace("\\", ""), x, y, share))
        if not points:
            raise Missing(f"{path} holds no voltage")
        drops[rail] = points

    # The voltage files must give the report's own worst drop and supply
    worst = max(point[3] for points in drops.values() for point in points)
    if abs(worst - figures["ir_drop_pct"]) > AGREEMENT_PCT:
        raise Missing(f"{level}: the voltage files give {worst:.4f}% at worst, the report {figures['ir_drop_pct']:.4f}%")
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    if abs(supply - SUPPLY_V) > 0.005:
        raise Missing(f"{level}: the report's drop is taken from a {supply:.3f} V supply, not {SUPPLY_V} V")
    return {"power_mw": power, "power_source": source, "ir": checks["ir"], "drops": drops}


def outlines(layout, lefs, log, timeout):
    """Placed box of each tile in um from the top's database or DEF: {name: (x0, y0, x1, y1)}."""
    if not shutil.which("openroad"):
        raise Missing("openroad not found")
    for file in [layout] + lefs:
        if not Path(file).is_file():
            raise Missing(f"{file} not found")
    if str(layout).endswith(".def"):
        if not lefs:
            raise Missing(f"{layout} is a DEF, and no LEF is given")
        env = {"IR_LAYOUT_DEF": str(layout), "IR_LAYOUT_LEFS": " ".join(map(str, lefs))}
    else:
        env = {"IR_LAYOUT_ODB": str(layout)}
    print(f"ir_placements: reading the tile outlines from {layout} (log {log})", flush=True)
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(QUERY)], env=os.environ | env,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Missing(f"openroad ran past {timeout} s on {layout}")
    if result.returncode:
        raise Missing(f"openroad exited with {result.returncode} on {layout} (see {log})")
    found, done = {}, False
    for line in Path(log).read_text().splitlines():
        if match := re.fullmatch(r"OUTLINE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", line):
            name, master, status = match.group(1, 2, 3)
            if master != TILE_MASTER or status not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                raise Missing(f"{name} in {layout} is a {master}, {status}, not a placed {TILE_MASTER}")
            found[name] = tuple(map(float, match.group(4, 5, 6, 7)))
        elif line == "FIGURE done 1":
            done = True
        elif line.startswith(("OUTLINE", "FIGURE done")):
            raise Missing(f"unparsed line in {log}: {line}")
        elif line.startswith("[ERROR"):
            raise Missing(f"openroad error in {log}: {line}")
    if not done:
        raise Missing(f"{log} ends before the query finished")
    if sorted(found) != sorted(TILES):
        raise Missing(f"{layout} places {', '.join(sorted(found)) or 'no tile'}, not {', '.join(TILES)}")
    return found


def under(box, x, y):
    """Whether a point lies on or inside a box."""
    x0, y0, x1, y1 = box
    return x0 - EDGE_UM <= x <= x1 + EDGE_UM and y0 - EDGE_UM <= y <= y1 + EDGE_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", default="build/signoff/cms_tile", help="the tile's sign-off output folder")
    parser.add_argument("--top-report", default="build/signoff/cobar_cms", help="the top's sign-off output folder")
    parser.add_argument("--top-layout", default=None,
                        help="the top's database or DEF with the tiles placed, default TOP_REPORT/layout/final.odb")
    parser.add_argument("--lef", action="append", default=[], help="a LEF to read ahead of a DEF, repeatable")
    parser.add_argument("--out", default="build/checks/ir_placements", help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    # Read both levels
    levels = {}
    misses = []
    for level, folder in (("tile", options.tile_report), ("top", options.top_report)):
        print(f"ir_placements: reading {folder}")
        try:
            levels[level] = load(folder, level)
        except Missing as reason:
            print(f"ir_placements: ERROR {reason}")
            misses.append(f"ir_{level} cannot run: {reason}")
    for level, found in levels.items():
        items = ", ".join(f"{item['name']} {item['status']}" for item in found["ir"].get("items", []))
        print(f"ir_placements: {level} virus power {found['power_mw']:.2f} mW ({found['power_source']}), "
              f"{SCALE:g} times {SCALE * found['power_mw']:.2f} mW; sign-off ir {found['ir'].get('status')} ({items})")
        worst = ", ".join(f"{rail} {max(point[3] for point in points):.3f}%" for rail, points in found["drops"].items())
        print(f"ir_placements: {level} worst drop at virus power {worst}")

    # Find each tile's outline in the top
    boxes = {}
    if "top" in levels:
        layout = options.top_layout or str(Path(options.top_report) / "layout" / "final.odb")
        try:
            boxes = outlines(layout, options.lef, Path(options.out) / "outlines.log", options.timeout)
        except Missing as reason:
            print(f"ir_placements: ERROR {reason}")
            misses.append(f"ir_top cannot run: {reason}")
        for name, box in sorted(boxes.items()):
            print(f"ir_placements: {name} placed at {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um")

    # Add the tile's own drop to the worst of the top's under each placement
    # Every point of the top's voltage file that lies on or inside a tile's
    # outline counts for that tile, whichever instance it belongs to. A tile's
    # own pins must lie under it, or the database is not the one analysed.
    # OpenROAD writes one point for each supply pin of an instance, at the
    # instance's centre, so where the tile's own pin is the only point under
    # it, its figure is the drop at that pin's node, not the worst point of the
    # straps over the tile. The script says so when it happens.
    rows = []
    alone = 0
    if len(levels) == 2 and boxes:
        tile, top = levels["tile"]["drops"], levels["top"]["drops"]
        for rail in RAILS:
            own = max(point[3] for point in tile[rail])
            astray = [(name, x, y) for name, x, y, _ in top[rail] if name in boxes and not under(boxes[name], x, y)]
            for name, x, y in astray[:5]:
                misses.append(f"ir_top cannot run: {rail} pin of {name} at {x:.3f} {y:.3f} um lies outside its outline")
            if astray:
                continue
            for name in TILES:
                shares = [(share, point_name, x, y) for point_name, x, y, share in top[rail] if under(boxes[name], x, y)]
                if not shares:
                    rows.append((rail, name, "-", f"{own:.3f}", "-", "-", "FAIL"))
                    misses.append(f"ir_{name} {rail}: the top's voltage file has no point under {name}")
                    continue
                worst, point_name, x, y = max(shares)
                if {point[1] for point in shares} == {name}:
                    alone += 1
                total = worst + own
                scaled = SCALE * total
                verdict = "ok" if scaled <= LIMIT_PCT else "FAIL"
                rows.append((rail, name, f"{worst:.3f}", f"{own:.3f}", f"{total:.3f}", f"{scaled:.3f}", verdict))
                print(f"ir_placements: {rail} worst under {name} of {len(shares)} points: {worst:.3f}% at "
                      f"{x:.3f} {y:.3f} um ({point_name})")
                if verdict != "ok":
                    misses.append(f"ir_{name} {rail} {scaled:.3f}% at {SCALE:g} times virus power (top {worst:.3f}% "
                                  f"plus tile {own:.3f}%), limit {LIMIT_PCT:g}%")
            cells = [share for _, x, y, share in top[rail] if not any(under(box, x, y) for box in boxes.values())]
            if not cells:
                rows.append((rail, "top cells", "-", "-", "-", "-", "FAIL"))
                misses.append(f"ir_top_cells {rail}: the top's voltage file has no point outside the tiles")
                continue
            worst = max(cells)
            scaled = SCALE * worst
            verdict = "ok" if scaled <= LIMIT_PCT else "FAIL"
            rows.append((rail, "top cells", f"{worst:.3f}", "-", f"{worst:.3f}", f"{scaled:.3f}", verdict))
            if verdict != "ok":
                misses.append(f"ir_top_cells {rail} {scaled:.3f}% at {SCALE:g} times virus power, limit {LIMIT_PCT:g}%")

    if alone:
        print(f"ir_placements: note: in {alone} of {len(rows) - len(RAILS)} tile and rail pairs the only point under "
              "the tile is the tile's own supply pin, so the figure is the drop at that pin's node")

    # Results
    print(f"\n{'rail':<5} {'placement':<10} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8}  limit  result")
    for rail, name, top_share, own, total, scaled, verdict in rows:
        print(f"{rail:<5} {name:<10} {top_share:>7} {own:>7} {total:>7} {scaled:>8}  {LIMIT_PCT:>4g}%  {verdict}")
    print()
    if misses:
        for miss in misses:
            print(f"PENDING {miss}")
        print(f"ir_placements: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"ir_placements: PASS, every placement within {LIMIT_PCT:g}% at {SCALE:g} times virus power")


if __name__ == "__main__":
    main()
