#!/usr/bin/env bash
# Scan shift simulation of the placed netlist
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-${SCAN_ODB:-build/jungfrau_ce/results/3_3_place_gp.odb}}
out=${SCAN_BUILD:-build/scan_shift}
seed=${SCAN_SEED:-1}
threads=4
chains=16
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

# Report a failure that stops the run before any chain is judged
fail() {
  echo "scan_shift_sim: FAIL $*"
  echo "0 passed, $chains failed"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

# Check the inputs
libraries=()
for vt in LVT SLVT RVT SRAM; do
  libraries+=(
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  )
done
sources=(tests/scan_shift/scan_chains.tcl tests/scan_shift/icg_cell.sv tests/scan_shift/scan_shift_tb.sv tb/fakeram7_256x256.sv)
for file in "$database" "${libraries[@]}" "${sources[@]}"; do
  [[ -r $file ]] || fail "cannot read $file"
done
for tool in openroad yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out"/jungfrau_ce.v "$out"/chains.dat "$out"/chains.txt "$out"/simulation.log

# Write the netlist and trace the chains in the database
echo "scan_shift_sim: database $database"
SCAN_ODB=$database SCAN_OUTPUT=$out openroad -no_init -exit -threads $threads tests/scan_shift/scan_chains.tcl \
  > "$out/scan_chains.log" 2>&1 || fail "openroad stopped, see $out/scan_chains.log"
grep '^scan_chains:' "$out/scan_chains.log" || true
if grep -q '^\[ERROR' "$out/scan_chains.log"; then
  fail "openroad reported an error, see $out/scan_chains.log"
fi
for file in jungfrau_ce.v physical_cells.v chains.dat chains.txt; do
  [[ -s $out/$file ]] || fail "openroad wrote no $out/$file"
done

# Build cell models from Liberty, which leaves out the clock gates
echo "scan_shift_sim: cell models from ${#libraries[@]} Liberty files"
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys stopped, see $out/cells.log"

# Model each clock gate from one template
gates=$(grep -ho 'cell (ICG[A-Za-z0-9_]*)' "$lib_dir"/asap7sc7p5t_SEQ_{LVT,SLVT,RVT,SRAM}_SS_nldm_220123.lib | sed 's/cell (\(.*\))/\1/')
[[ -n $gates ]] || fail "no ICG cell in the Liberty files"
for gate in $gates; do
  sed "s/\bICG_CELL\b/$gate/" tests/scan_shift/icg_cell.sv
done > "$out/icg_cells.sv"

# Build the simulator, unless the same sources were built before
models=("$out/cells.v" "$out/icg_cells.sv" "$out/physical_cells.v" tb/fakeram7_256x256.sv)
flags=(--binary --timing -j $threads --top-module scan_shift_tb -fno-dfg
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
hash=$({ cat "${models[@]}" "$out/jungfrau_ce.v" tests/scan_shift/scan_shift_tb.sv; echo "${flags[*]}"; verilator --version; } | sha256sum)
if [[ -x $out/obj/Vscan_shift_tb && -r $out/obj/sources.sha256 && $(cat "$out/obj/sources.sha256") == "$hash" ]]; then
  echo "scan_shift_sim: netlist unchanged, reusing $out/obj/Vscan_shift_tb"
else
  echo "scan_shift_sim: building the simulator in Verilator (about 5 minutes)"
  rm -rf "$out/obj"
  start=$SECONDS
  verilator "${flags[@]}" -Mdir "$out/obj" "${models[@]}" "$out/jungfrau_ce.v" tests/scan_shift/scan_shift_tb.sv \
    > "$out/verilator.log" 2>&1 || fail "verilator stopped, see $out/verilator.log"
  echo "$hash" > "$out/obj/sources.sha256"
  echo "scan_shift_sim: built in $((SECONDS - start)) s"
fi

# Shift every chain at once
echo "scan_shift_sim: simulating with seed $seed"
timeout 600 "$out/obj/Vscan_shift_tb" +chains="$out/chains.dat" +seed="$seed" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$out/simulation.log" | grep -v ': chain ' \
  || fail "the simulation stopped, see $out/simulation.log"
grep -q '^scan_shift_tb: done' "$out/simulation.log" || fail "the simulation did not finish, see $out/simulation.log"
if grep -q '%Error\|ERROR' "$out/simulation.log"; then
  fail "the simulation reported an error, see $out/simulation.log"
fi
trap - ERR

# Join the traced structure and the simulation of each chain
passed=0
failed=0
for ((index = 0; index < chains; index++)); do
  structure=$(grep -E "^chain +$index length" "$out/chains.txt" || true)
  simulation=$(grep -E "^scan_shift_tb: chain +$index (PASS|FAIL) " "$out/simulation.log" || true)
  if [[ $(grep -c . <<< "$structure") -ne 1 || $(grep -c . <<< "$simulation") -ne 1 ]]; then
    echo "FAIL chain $index: no result in $out/chains.txt or $out/simulation.log"
    failed=$((failed + 1))
    continue
  fi
  read -r _ _ _ length _ parity _ clock _ status <<< "$structure"
  detail="$length flip-flops on $clock, parity $parity"
  if [[ $status == ok && $simulation == *" PASS "* ]]; then
    echo "PASS chain $index: $detail, ${simulation#*parity [01], }"
    passed=$((passed + 1))
  else
    echo "FAIL chain $index: $detail, structure $status, simulation ${simulation#*parity [01], }"
    grep -E "^problem chain $index:" "$out/chains.txt" | sed 's/^/  /' || true
    grep -E "^scan_shift_tb: chain +$index (returns|never)" "$out/simulation.log" | sed 's/^scan_shift_tb: /  /' || true
    failed=$((failed + 1))
  fi
done

# Count the scan flip-flops that are on no chain as one more failure
read -r _ flops _ unchained < <(grep '^flops ' "$out/chains.txt") || true
if [[ ! ${flops:-} =~ ^[0-9]+$ || ! ${unchained:-} =~ ^[0-9]+$ ]]; then
  echo "FAIL flip-flop count: unreadable line in $out/chains.txt"
  failed=$((failed + 1))
elif ((unchained > 0)); then
  echo "FAIL flip-flop count: $unchained of $flops scan flip-flops are on no chain"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0))
