#!/usr/bin/env python3
"""Static IR drop of each tile placement at 1.25 times the virus power"""

import argparse
import csv
import json
import re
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

# Largest difference allowed between the voltage files and the report's figure
AGREEMENT_PCT = 0.01


class Missing(Exception):
    pass


def load(folder, level):
    """Virus power, the ir check's items and each rail's drop per instance, as a share of the supply."""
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
        rail_drops = {}
        with open(path) as stream:
            reader = csv.DictReader(stream)
            if not {"Instance", "Voltage"} <= set(reader.fieldnames or []):
                raise Missing(f"{path} has no Instance and Voltage columns")
            for row in reader:
                try:
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise Missing(f"unparsed line {reader.line_num} of {path}: {row}")
                share = 100.0 * (SUPPLY_V - volts if use == "POWER" else volts) / SUPPLY_V
                name = row["Instance"].replace("\\", "")
                rail_drops[name] = max(share, rail_drops.get(name, share))
        if not rail_drops:
            raise Missing(f"{path} holds no voltage")
        drops[rail] = rail_drops

    # The voltage files must give the report's own worst drop and supply
    worst = max(max(rail.values()) for rail in drops.values())
    if abs(worst - figures["ir_drop_pct"]) > AGREEMENT_PCT:
        raise Missing(f"{level}: the voltage files give {worst:.4f}% at worst, the report {figures['ir_drop_pct']:.4f}%")
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    if abs(supply - SUPPLY_V) > 0.005:
        raise Missing(f"{level}: the report's drop is taken from a {supply:.3f} V supply, not {SUPPLY_V} V")
    return {"power_mw": power, "power_source": source, "ir": checks["ir"], "drops": drops}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", default="build/signoff/cms_tile", help="the tile's sign-off output folder")
    parser.add_argument("--top-report", default="build/signoff/cobar_cms", help="the top's sign-off output folder")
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
        worst = ", ".join(f"{rail} {max(drops.values()):.3f}%" for rail, drops in found["drops"].items())
        print(f"ir_placements: {level} worst drop at virus power {worst}")

    # Add the tile's own drop to the top's at each placement
    rows = []
    if len(levels) == 2:
        tile, top = levels["tile"]["drops"], levels["top"]["drops"]
        for rail in RAILS:
            own = max(tile[rail].values())
            for name in TILES:
                if name not in top[rail]:
                    rows.append((rail, name, "-", f"{own:.3f}", "-", "-", "FAIL"))
                    misses.append(f"ir_{name} {rail}: the top's voltage file has no row for {name}")
                    continue
                total = top[rail][name] + own
                scaled = SCALE * total
                verdict = "ok" if scaled <= LIMIT_PCT else "FAIL"
                rows.append((rail, name, f"{top[rail][name]:.3f}", f"{own:.3f}", f"{total:.3f}", f"{scaled:.3f}", verdict))
                if verdict != "ok":
                    misses.append(f"ir_{name} {rail} {scaled:.3f}% at {SCALE:g} times virus power (top {top[rail][name]:.3f}% "
                                  f"plus tile {own:.3f}%), limit {LIMIT_PCT:g}%")
            cells = [share for name, share in top[rail].items() if not re.fullmatch(r"u_tile\d", name)]
            worst = max(cells)
            scaled = SCALE * worst
            verdict = "ok" if scaled <= LIMIT_PCT else "FAIL"
            rows.append((rail, "top cells", f"{worst:.3f}", "-", f"{worst:.3f}", f"{scaled:.3f}", verdict))
            if verdict != "ok":
                misses.append(f"ir_top_cells {rail} {scaled:.3f}% at {SCALE:g} times virus power, limit {LIMIT_PCT:g}%")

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
