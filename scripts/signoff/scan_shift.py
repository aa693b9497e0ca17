#!/usr/bin/env python3
"""Scan shift simulation of the final netlists"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBERTY = KIT / "lib/NLDM"
LIBERTY_FILES = [
    f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}"
    for vt in ("RVT", "LVT", "SLVT")
    for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                         ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
]
MACRO_MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram_256x64.sv"]
BENCH = Path("scripts/signoff/scan_shift_tb.sv")

# Chain plan of the interface specification, section Scan
TILE_CHAINS = 4
TOP_CHAINS = 41
TOP_PCLK_CHAINS = [40]
TILES = 8

# Cycles after the longest chain that every chain is compared over
COMPARED = 1024
KEY = "scan_shift"


def fail(message):
    print(f"scan_shift: ERROR {message}")
    print(f"PENDING {KEY} cannot run: {message}")
    sys.exit(1)


def run(command, log, timeout):
    print(f"scan_shift: running {command[0]} (log {log})", flush=True)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (see {log})")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        fail(f"{command[0]} exited with {result.returncode} (see {log}): {' | '.join(tail)}")


def module_bodies(netlist):
    """Scan flops by module: {module: count}, and the instances of other modules: {module: [master]}."""
    flops, children, module = {}, {}, None
    for line in Path(netlist).read_text().splitlines():
        if match := re.match(r"module\s+(\S+)\s*\(", line):
            module = match.group(1)
            flops[module] = 0
            children[module] = []
        elif match := re.match(r"\s+([A-Za-z_][\w]*)\s+(\S+)\s+\(", line):
            master = match.group(1)
            if master.startswith("SDFH"):
                flops[module] += 1
            elif not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                children[module].append(master)
    return flops, children


def fit(cycles, chain, longest):
    """Delays and polarities at which the chain's output repeats its input over every compared cycle."""
    found = []
    for delay in range(1, longest + 1):
        for inverted in (0, 1):
            if all(((cycles[t][1] >> chain) & 1) == (((cycles[t - delay][0] >> chain) & 1) ^ inverted)
                   for t in range(delay, len(cycles))):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--tile-netlist", default="build/signoff/cms_tile/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/cobar_cms/layout/final.v")
    parser.add_argument("--out", default=None, help="work folder, default build/checks/scan_LEVEL")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    global KEY
    KEY = f"scan_shift_{options.level}"

    out = Path(options.out or f"build/checks/scan_{options.level}")
    for tool in ("yosys", "verilator", "make"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    netlists = [options.tile_netlist] + ([options.top_netlist] if options.level == "top" else [])
    needed = netlists + [str(BENCH)] + (MACRO_MODELS if options.level == "top" else [])
    needed += [str(LIBERTY / name) for name in LIBERTY_FILES]
    for file in needed:
        if not Path(file).is_file():
            fail(f"{file} not found")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Count the scan flops of each level
    flops, children = module_bodies(options.tile_netlist)
    if "cms_tile" not in flops:
        fail(f"{options.tile_netlist} holds no module cms_tile")
    tile_flops = flops["cms_tile"]
    if options.level == "tile":
        design, chains, expected = "cms_tile", TILE_CHAINS, tile_flops
        if children["cms_tile"]:
            fail(f"the tile netlist instantiates {sorted(set(children['cms_tile']))}")
    else:
        top_flops, top_children = module_bodies(options.top_netlist)
        if "cobar_cms" not in top_flops:
            fail(f"{options.top_netlist} holds no module cobar_cms")
        tiles = top_children["cobar_cms"].count("cms_tile")
        if tiles != TILES:
            fail(f"the top netlist has {tiles} cms_tile instances, not {TILES}")
        design, chains = "cobar_cms", TOP_CHAINS
        expected = top_flops["cobar_cms"] + TILES * tile_flops
    print(f"scan_shift: {design}, {chains} chains, {expected} scan flops in the netlists")

    # Build the cell models from Liberty, and the clock gates' by hand
    # read_liberty leaves out the ICG cells, whose state is a latch.
    reads = " ".join(f"read_liberty -ignore_miss_func {LIBERTY / name};" for name in LIBERTY_FILES)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {out / 'cells.v'}"], out / "cells.log", options.timeout)
    gates = sorted({master for master in re.findall(r"^\s+(ICG\w+)\s", "".join(Path(f).read_text() for f in netlists), re.M)})
    with open(out / "clock_gates.v", "w") as stream:
        for master in gates:
            stream.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enabled;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;\n"
                         "  assign GCLK = CLK & enabled;\n"
                         "endmodule\n\n")
    print(f"scan_shift: {len(gates)} clock-gate masters modelled")

    # Compile the bench with the netlists
    # Every chain must show its delay over COMPARED cycles, and no chain may be
    # longer than twice the mean.
    longest = 2 * expected // chains + 64
    cycles = longest + COMPARED
    sources = [str(out / "cells.v"), str(out / "clock_gates.v")] + netlists
    if options.level == "top":
        sources += MACRO_MODELS
    pclk_chains = TOP_PCLK_CHAINS if options.level == "top" else []
    defines = [f"+define+DUT={design}", f"+define+CHAINS={chains}", f"+define+CYCLES={cycles}"]
    if options.level == "top":
        mask = sum(1 << chain for chain in pclk_chains)
        defines += ["+define+TOP", f"+define+PCLK_CHAINS={chains}'h{mask:x}"]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"), "-j", str(options.jobs),
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1", *defines, *sources, str(BENCH)],
        out / "build.log", options.timeout)

    # Shift, each chain on its own clock
    # clk and pclk run at different periods, so a chain that crosses from one
    # clock to the other shows no single delay.
    run([str(out / "obj/Vscan_shift_tb")], out / "shift.log", options.timeout)
    samples = {"clk": [], "pclk": []}
    for line in (out / "shift.log").read_text().splitlines():
        if match := re.fullmatch(r"([SP]) (\d+) ([0-9a-f]+) ([0-9a-f]+)", line):
            samples["clk" if match.group(1) == "S" else "pclk"].append((int(match.group(3), 16), int(match.group(4), 16)))
        elif not re.fullmatch(r"scan_shift_tb: .*|- \S+: Verilog \$finish|- S i m u l a t i o n .*|- Verilator: .*", line):
            fail(f"unparsed line in {out / 'shift.log'}: {line}")
    for clock, count in (("clk", cycles), ("pclk", cycles if pclk_chains else 0)):
        if len(samples[clock]) != count:
            fail(f"{len(samples[clock])} {clock} cycles simulated, not {count}")

    # Find each chain's length from its delay on its own clock
    misses = []
    rows = []
    for chain in range(chains):
        clock = "pclk" if chain in pclk_chains else "clk"
        found = fit(samples[clock], chain, longest)
        if len(found) != 1:
            reason = "no delay repeats the input" if not found else f"{len(found)} delays fit"
            rows.append((chain, clock, "-", "-", "FAIL", reason))
            misses.append(f"chain {chain}: {reason} within {longest} flops")
            continue
        delay, inverted = found[0]
        if inverted != delay % 2:
            rows.append((chain, clock, delay, inverted, "FAIL", "polarity is not that of SDFH flops alone"))
            misses.append(f"chain {chain}: {delay} stages but {'inverted' if inverted else 'not inverted'}")
            continue
        rows.append((chain, clock, delay, inverted, "ok", ""))
    total = sum(row[2] for row in rows if row[4] == "ok")

    print(f"\n{'chain':>5} {'clock':>5} {'flops':>6} {'inverts':>7}  result")
    for chain, clock, delay, inverted, verdict, reason in rows:
        print(f"{chain:>5} {clock:>5} {delay:>6} {inverted:>7}  {verdict} {reason}")
    print(f"total        {total:>6} of {expected} scan flops in the netlists\n")
    if not misses and total != expected:
        misses.append(f"{total} flops on the chains, {expected} scan flops in the netlists")
    if misses:
        for miss in misses:
            print(f"PENDING {KEY} {miss}")
        print(f"scan_shift: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"scan_shift: PASS, {chains} chains shift {total} flops")


if __name__ == "__main__":
    main()
