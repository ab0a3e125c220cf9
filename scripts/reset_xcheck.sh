#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_xcheck
mkdir -p "$out"

# Collect the RTL in design.json order
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

echo "reset_xcheck: compiling ${#rtl[@]} RTL files with Icarus"
iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb \
  "${rtl[@]}" \
  tb/fakeram7_256x256.sv \
  tests/reset_xcheck/icg_cell_model.sv \
  tests/reset_xcheck/reset_xcheck_tb.sv 2>&1 | tee "$out/compile.log"

echo "reset_xcheck: simulating"
vvp -n "$out/sim" | tee "$out/sim.log"

# Pass only on the closing line
if ! grep -q '^RESET XCHECK PASS$' "$out/sim.log"; then
  echo "reset_xcheck: FAILED"
  exit 1
fi
echo "reset_xcheck: passed"
