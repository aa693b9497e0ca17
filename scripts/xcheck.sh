#!/usr/bin/env bash
# Four-state reset check of the whole cluster in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the mode
# --selftest runs without reset and passes only when the check fails.
# --patch FILE runs the check on a copy of the RTL with FILE applied, for the
# bad cases in tests/cases. Any plusarg goes to the bench as it is.
mode=check
plusargs=()
patch_file=
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) mode=selftest; plusargs+=(+no_reset) ;;
    --patch) patch_file="${2:-}"; shift ;;
    +*) plusargs+=("$1") ;;
    *) echo "XCHECK ERROR: unknown argument $1"; exit 1 ;;
  esac
  shift
done

out="${XCHECK_OUT:-build/xcheck}"
rm -rf "$out"
mkdir -p "$out"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
seq_liberty="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
seq_model="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
macros="rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv"

# Check the tools and inputs
for tool in yosys iverilog vvp python3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK ERROR: $tool not found"
    exit 1
  fi
done
for file in "$seq_liberty" "$seq_model" $macros designs/cobar_cms.json tb/cms_xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "XCHECK ERROR: $file not found"
    exit 1
  fi
done
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/cobar_cms.json"))["files"] if "/models/" not in f))')

# Apply a bad case's patch to a copy of the RTL
if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ]; then
    echo "XCHECK ERROR: $patch_file not found"
    exit 1
  fi
  mkdir -p "$out/src"
  cp -r rtl "$out/src/"
  if ! patch -p1 -d "$out/src" --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1; then
    echo "XCHECK ERROR: $patch_file does not apply (see $out/patch.log)"
    exit 1
  fi
  echo "xcheck: RTL patched with $patch_file"
  rtl=$(for file in $rtl; do printf '%s ' "$out/src/$file"; done)
fi

# Elaborate the RTL, keeping macros and kit cells as instances
# The macros and the clock-gate cell are read as library cells first, because
# this read_slang has no option to leave unknown modules unresolved.
# Icarus cannot compile the RTL itself: it rejects the loop-indexed selects of
# multi-dimensional packed arrays in the tag array, the write buffer and the
# crossbar. Yosys therefore elaborates it, and pmuxtree then turns each
# parallel case into a tree of two-way muxes. Without it the netlist keeps
# each case as a casez function, which takes the default branch on an unknown
# select just as the language does for the RTL's case statements, so an
# unknown state register was hidden behind its default (the APB outputs
# stayed known even with no reset at all). A two-way mux with an unknown
# select gives X wherever its inputs differ, so an unknown select now shows.
echo "xcheck: elaborating cobar_cms with yosys read_slang, parallel cases as mux trees"
if ! yosys -q -l "$out/yosys.log" -p "read_liberty -lib $seq_liberty; read_verilog -sv -lib $macros; read_slang --top cobar_cms $rtl; hierarchy -check -top cobar_cms; proc; pmuxtree; opt_clean; write_verilog -noattr $out/cobar_cms_rtl.v" > /dev/null 2>&1; then
  echo "XCHECK ERROR: yosys elaboration failed (see $out/yosys.log)"
  grep -E 'ERROR|rror:' "$out/yosys.log" | head -n 5 || true
  exit 1
fi

# Load a register on an unknown clock edge only where old and new values agree
# The simulator takes a rise from 0 to X as a rising edge, so a gated register
# whose clock-gate enable is unknown would load its input as if the gate were
# open, and a gate shut during reset would still seem to reset its registers.
# Each register is therefore rewritten to keep only the bits on which its value
# and its input agree when its clock rises to X, and to load as usual on a rise to 1.
if ! python3 - "$out/cobar_cms_rtl.v" > "$out/edges.log" 2>&1 <<'REWRITE'
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = re.compile(r"^  always @\(posedge (\S+ ?)\)\n    (\S.*?) <= (.*);$", re.M)
text, count = pattern.subn(lambda match: (f"  always @(posedge {match[1]})\n    {match[2]} <= {match[1]} === 1'b1 ? {match[3]} : "
                                          f"(({match[3]} ) & {match[2]} ) | ((({match[3]} ) | {match[2]} ) & 'x);"), text)
blocks = len(re.findall(r"^  always @\(posedge", text, re.M))
if count != blocks - 1:
    sys.exit(f"{count} of {blocks} clocked blocks rewritten; every one but the assertion block must be a register")
path.write_text(text)
print(f"{count} registers rewritten")
REWRITE
then
  echo "XCHECK ERROR: register rewrite failed (see $out/edges.log)"
  cat "$out/edges.log"
  exit 1
fi
echo "xcheck: $(cat "$out/edges.log"), each keeping only agreeing bits on a clock edge to X"

# Simulate with the macro models and the kit model of the clock-gate cell
echo "xcheck: compiling with icarus"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s cms_xcheck_tb \
    "$out/cobar_cms_rtl.v" $macros "$seq_model" tb/cms_xcheck_tb.sv > "$out/iverilog.log" 2>&1; then
  echo "XCHECK ERROR: icarus compile failed (see $out/iverilog.log)"
  grep -v -i 'warning' "$out/iverilog.log" | head -n 10 || true
  exit 1
fi
echo "xcheck: simulating (${mode} ${plusargs[*]:-})"
status=0
vvp -n "$out/xcheck.vvp" ${plusargs[@]+"${plusargs[@]}"} > "$out/xcheck.log" 2>&1 || status=$?
grep -E '^(xcheck: |XCHECK )' "$out/xcheck.log" | head -n 60 || true

# Judge the outcome from the bench's own lines
# Every other line must be an RTL assertion report or the closing $finish, so a
# simulator message is never passed over.
assertions=$(grep -c -E '^ERROR: \S*cobar_cms_rtl\.v:[0-9]+: ?$' "$out/xcheck.log" || true)
unexpected=$(grep -v -E '^(xcheck: |XCHECK (PASS|FAIL|unknown|incomplete)\b)' "$out/xcheck.log" |
  grep -v -E '^ERROR: \S*cobar_cms_rtl\.v:[0-9]+: ?$' |
  grep -v -E '^ +Time: [0-9]+ +Scope: ' |
  grep -v -E '^\S+\.sv:[0-9]+: \$finish called at ' || true)
if [ "$status" != 0 ] || [ -n "$unexpected" ]; then
  echo "XCHECK ERROR: simulation exit $status or unexpected output, first lines:"
  printf '%s\n' "$unexpected" | head -n 10 || true
  exit 1
fi
verdicts=$(grep -c -E '^XCHECK (PASS|FAIL)' "$out/xcheck.log" || true)
if [ "$verdicts" != 1 ]; then
  echo "XCHECK ERROR: expected one verdict line, found $verdicts"
  exit 1
fi
if [ "$assertions" != 0 ]; then
  echo "xcheck: $assertions RTL assertion reports (see $out/xcheck.log)"
fi
if [ "$mode" = selftest ]; then
  if grep -q '^XCHECK FAIL' "$out/xcheck.log"; then
    echo "xcheck: selftest passed, the run without reset failed the check"
    exit 0
  fi
  echo "XCHECK ERROR: the run without reset passed, so the check cannot see unknowns"
  exit 1
fi
if [ "$assertions" != 0 ]; then
  echo "XCHECK FAIL: RTL assertions fired"
  exit 1
fi
grep -q '^XCHECK PASS' "$out/xcheck.log"
