#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_reset.sh : four-state reset check of the RTL in Icarus
# ----------------------------------------------------------------------------
# usage: scripts/check_reset.sh [OUTDIR]; CHECK_DESIGN names another design file
set -euo pipefail

out=${1:-build/reset}
mkdir -p "$out"

# CHECK_DESIGN names another design file, such as an ECO's patched copy
design=${CHECK_DESIGN:-design.json}
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Macro models start with unknown contents, as the memories do at power-up
iverilog -g2012 -o "$out/reset_check.vvp" -s reset_check_tb \
  $files tb/macros/*.sv tb/cells/asap7_cells.sv tb/reset_check_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET CHECK FAIL: compile"; exit 1; }

vvp -n "$out/reset_check.vvp" > "$out/run.log" 2>&1 || true
tail -12 "$out/run.log"
grep -q "^RESET CHECK PASS$" "$out/run.log"
