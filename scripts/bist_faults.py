#!/usr/bin/env python3
"""BIST fault runs"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_SEQ = KIT_CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram_256x64.sv"]
BENCH = ["tb/cms_ref_model.sv", "tb/cms_tb.sv", "tb/cms_bist_fault.sv"]
PERIOD_NS = "1.111"

# Macros and their BIST_FAIL bits, from the interface specification, section Registers
TILES = 8
BANKS = 8
KINDS = ("none", "sa0", "sa1", "alias", "addr_sa0", "addr_sa1")
KEYS = ("macro", "fault", "word", "bit", "alias", "expect")


def fail(message):
    print(f"BIST_FAULTS ERROR: {message}")
    sys.exit(1)


def macro(name):
    """Instance pattern and BIST_FAIL bit of a macro named l1:K or bank:B:M."""
    if match := re.fullmatch(r"l1:(\d)", name):
        tile = int(match.group(1))
        if tile < TILES:
            return f"u_l1_ram{tile}.", tile
    if match := re.fullmatch(r"bank:(\d):([01])", name):
        bank, half = int(match.group(1)), int(match.group(2))
        if bank < BANKS:
            return f"u_bank{bank}.gen_ram[{half}].", 8 + 2 * bank + half
    fail(f"unknown macro {name} (l1:0 to l1:7, bank:0:0 to bank:7:1)")


def read_runs(path, selftest):
    """Runs of a list file: name, then key=value fields."""
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        run = {"name": fields[0], "macro": "-", "fault": "none", "word": "0", "bit": "0", "alias": "0", "expect": "none"}
        for field in fields[1:]:
            key, _, value = field.partition("=")
            if key not in KEYS or not value:
                fail(f"{path}:{number}: unparsed field {field}")
            run[key] = value
        if run["fault"] not in KINDS:
            fail(f"{path}:{number}: unknown fault {run['fault']}")
        if (run["fault"] == "none") != (run["macro"] == "-"):
            fail(f"{path}:{number}: a fault needs a macro and a clean run has none")
        run["pattern"] = macro(run["macro"])[0] if run["macro"] != "-" else ""
        run["expected"] = 0 if run["expect"] == "none" else 1 << macro(run["expect"])[1]

        # Hold the real set to the faulty macro, so no run can expect less
        if not selftest and run["expect"] != ("none" if run["macro"] == "-" else run["macro"]):
            fail(f"{path}:{number}: run {run['name']} expects {run['expect']}, not its faulty macro {run['macro']}")
        runs.append(run)
    if not runs:
        fail(f"{path} lists no run")
    if len({run["name"] for run in runs}) != len(runs):
        fail(f"{path} repeats a run name")
    return runs


def netlist_cells(netlists, out):
    """Kit cell models, with copies of the RVT ones under the LVT and SLVT names that the netlists use."""
    kit = sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not kit:
        fail(f"no cell models in {KIT_CELLS}")
    bodies = {}
    for file in kit:
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\b.*?^endmodule", file.read_text(), re.M | re.S):
            bodies[match.group(1)] = match.group(0)
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s+(\w+_ASAP7_75t_(?:L|SL))\s", Path(netlist).read_text(), re.M))
    copies = out / "cells_lvt_slvt.v"
    with open(copies, "w") as stream:
        stream.write("// LVT and SLVT cells as copies of the kit's RVT models, written by scripts/bist_faults.py\n")
        for master in sorted(used):
            rvt = re.sub(r"_(L|SL)$", "_R", master)
            if rvt not in bodies:
                fail(f"no kit model for {master}")
            stream.write("`timescale 1ns/10ps\n`celldefine\n")
            stream.write(re.sub(rf"\b{rvt}\b", master, bodies[rvt], count=1) + "\n`endcelldefine\n\n")
    print(f"bist_faults: {len(used)} LVT and SLVT masters modelled from the RVT ones")
    return [str(file) for file in kit] + [str(copies)]


def build(options, out):
    """Verilate the bench with the fault file, on RTL or on the netlists."""
    if options.netlist:
        for netlist in options.netlist:
            if not Path(netlist).is_file():
                fail(f"{netlist} not found")
        # The bench sizes its checks from the package's parameters
        design = ["rtl/cms_pkg.sv"] + netlist_cells(options.netlist, out) + options.netlist
        print(f"bist_faults: bench on the netlists {' '.join(options.netlist)}")
    else:
        design = [str(KIT_SEQ)] + json.load(open("designs/cobar_cms.json"))["files"]
        print("bist_faults: bench on the RTL of designs/cobar_cms.json")
    sources = design + MACRO_MODELS + BENCH
    for file in sources:
        if not Path(file).is_file():
            fail(f"{file} not found")

    # Build at -O0, which takes about a sixth of the default's time for these short runs
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "cms_tb", "--Mdir", str(out / "obj"), "-j", str(options.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources]
    log = out / "build.log"
    print(f"bist_faults: building with verilator (log {log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran past {options.timeout} s (see {log})")
    if result.returncode or not (out / "obj/Vcms_tb").is_file():
        tail = log.read_text(errors="replace").splitlines()[-5:]
        fail(f"verilator exited with {result.returncode} (see {log}): {' | '.join(tail)}")
    print(f"bist_faults: built in {time.time() - start:.0f} s", flush=True)


def plusargs(run):
    arguments = ["+test=bist_fault", f"+bist_expect={run['expected']:x}"]
    if run["fault"] != "none":
        arguments += [f"+fault={run['fault']}", f"+fault_macro={run['pattern']}", f"+fault_word={run['word']}",
                      f"+fault_bit={run['bit']}", f"+fault_alias={run['alias']}"]
    return arguments + [f"+period_ns={PERIOD_NS}"]


def simulate(run, out, timeout):
    """One run, judged from its log; returns the run with its result."""
    log = out / f"{run['name']}.log"
    print(f"bist_faults: {run['name']} started", flush=True)
    start = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run([str(out / "obj/Vcms_tb"), *plusargs(run)], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"time-out after {timeout} s"
    run["seconds"] = time.time() - start
    run["log"] = log
    text = log.read_text(errors="replace")
    results = re.findall(r"^bist_fault: BIST_STATUS ([0-9a-f]{8}) BIST_FAIL ([0-9a-f]{8}) expected ([0-9a-f]{8}) ",
                         text, re.M)
    placed = re.findall(r"^fault: (?:sa|alias|addr).* in (\S+)$", text, re.M)
    reads = re.findall(r"^fault: (\d+) reads of affected words in ", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
    errors = re.findall(r"^.*(?:%Error|%Fatal|Assertion failed).*$", text, re.M)

    # Find what kept the run from an answer
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if errors:
        problems.append(f"simulator error: {errors[0].strip()}")
    if len(results) != 1:
        problems.append(f"{len(results)} BIST result lines")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} bench verdicts")
    if run["fault"] == "none":
        if placed:
            problems.append(f"a fault was placed in {placed[0]}")
    elif len(placed) != 1:
        problems.append(f"fault placed in {len(placed)} macros, not 1")
    elif len(reads) != 1 or int(reads[0]) == 0:
        problems.append("BIST never read the faulty words")
    run["problems"] = problems
    run["reads"] = int(reads[0]) if len(reads) == 1 else 0
    run["status"] = results[0][0] if len(results) == 1 else "-"
    run["map"] = results[0][1] if len(results) == 1 else "-"
    if problems:
        run["verdict"] = "broken"
        return run

    # Judge the BIST result against the expected macro
    status_register, fail_map, expected = (int(value, 16) for value in results[0])
    good = expected == run["expected"] and fail_map == expected and (status_register & 7) == (6 if expected else 2)
    if good != (verdicts[0] == "PASS"):
        problems.append(f"bench says {verdicts[0]} against the script's {'pass' if good else 'fail'}")
        run["verdict"] = "broken"
    else:
        run["verdict"] = "pass" if good else "fail"
    return run


def describe(run):
    if run["fault"] in ("sa0", "sa1"):
        return f"{run['fault']} word {run['word']} bit {run['bit']}"
    if run["fault"] == "alias":
        return f"alias {run['alias']} to {run['word']}"
    if run["fault"] in ("addr_sa0", "addr_sa1"):
        return f"{run['fault']} address bit {run['bit']}"
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default=None, help="run list, default tests/cases/bist_faults.txt")
    parser.add_argument("--selftest", action="store_true",
                        help="run tests/cases/bist_faults_bad.txt, passing only when every run fails the check")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist file to simulate instead of the RTL (repeat for the tile's)")
    parser.add_argument("--out", default=None, help="work folder, default build/bist_faults/runs or build/bist_faults/selftest")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side and build threads")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build")
    parser.add_argument("--run-timeout", type=int, default=120, help="seconds for each run")
    options = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)

    runs_file = options.runs or ("tests/cases/bist_faults_bad.txt" if options.selftest else "tests/cases/bist_faults.txt")
    out = Path(options.out or ("build/bist_faults/selftest" if options.selftest else "build/bist_faults/runs"))
    for tool in ("verilator", "make"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if not Path(runs_file).is_file():
        fail(f"{runs_file} not found")
    runs = read_runs(runs_file, options.selftest)
    print(f"bist_faults: {len(runs)} runs from {runs_file}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    build(options, out)

    # Run side by side
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = []
        for run in runs:
            futures.append(pool.submit(simulate, run, out, options.run_timeout))
        for future in futures:
            run = future.result()
            print(f"bist_faults: {run['name']} BIST_STATUS {run['status']} BIST_FAIL {run['map']} expected "
                  f"{run['expected']:08x}, {run['seconds']:.1f} s, {run['verdict']}", flush=True)

    # Report every run
    print(f"\n{'run':<14} {'macro':<9} {'fault':<24} {'reads':>5} {'BIST_STATUS':>11} {'BIST_FAIL':>9} "
          f"{'expected':>8} {'seconds':>7}  result")
    for run in runs:
        print(f"{run['name']:<14} {run['macro']:<9} {describe(run):<24} {run['reads']:>5} {run['status']:>11} "
              f"{run['map']:>9} {run['expected']:08x} {run['seconds']:>7.1f}  {run['verdict']}")
    print()
    broken = [run for run in runs if run["verdict"] == "broken"]
    for run in broken:
        print(f"BIST_FAULTS ERROR: {run['name']} could not be judged: {'; '.join(run['problems'])} (see {run['log']})")
    if broken:
        sys.exit(1)

    # Judge the set
    failed = [run["name"] for run in runs if run["verdict"] == "fail"]
    if options.selftest:
        if len(failed) == len(runs):
            print(f"bist_faults: selftest passed, all {len(runs)} bad runs failed the check")
            return
        passed = [run["name"] for run in runs if run["verdict"] == "pass"]
        fail(f"selftest: {', '.join(passed)} passed the check with a wrong expected macro")
    if failed:
        print(f"bist_faults: FAIL, {len(failed)} of {len(runs)} runs did not report exactly the faulty macro: "
              f"{', '.join(failed)}")
        sys.exit(1)
    print(f"bist_faults: PASS, {len(runs)} runs each reported exactly the faulty macro")


if __name__ == "__main__":
    main()
