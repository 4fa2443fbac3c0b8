#!/bin/bash
# usage: stray_bmc.sh OUT DEPTH [PROBE]
# Bounded check with SymbiYosys that the walk never reads an odd record
# between its last read and the next park write to it, over DEPTH formal
# steps (two a cycle). PROBE is park_stray's parameter.
set -euo pipefail

out=$1
depth=$2
probe=${3:-0}
cases=$(realpath tests/cases/mutants)
start=$(date +%s)

rm -rf "$out"
mkdir -p "$out/rtl"
files=(rtl/vas_pkg.sv rtl/vas_bank_pool.sv rtl/vas_clock_gate.sv rtl/vas_sram_256x64.sv
  rtl/vas_park_find_first.sv rtl/vas_park_free.sv rtl/vas_park_intake.sv rtl/vas_park_queue.sv
  rtl/vas_park_round_robin.sv rtl/vas_park_store.sv rtl/vas_park_walk.sv)
cp rtl/*.sv "$out/rtl/"
cp rtl/cell_models/ICGx1_ASAP7_75t_L.sv rtl/sram_models/fakeram_256x64.sv "$cases/park_path.sv" \
  "$cases/park_stray.sv" "$cases/park_stray_clock.v" "$out/rtl/"
files+=(rtl/ICGx1_ASAP7_75t_L.sv rtl/fakeram_256x64.sv rtl/park_path.sv rtl/park_stray.sv)

{
  echo "[options]"
  echo "mode bmc"
  echo "depth $depth"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc bmc3"
  echo
  echo "[script]"
  echo "read_slang --top park_stray -G PROBE=$probe ${files[*]}"
  echo "read_verilog -sv -formal rtl/park_stray_clock.v"
  echo "prep -top park_stray_clock"
  echo
  echo "[files]"
  for file in "${files[@]}" rtl/park_stray_clock.v; do
    echo "$file $(realpath "$out/$file")"
  done
} > "$out/stray.sby"

cd "$out"
status=0
sby -f stray.sby > sby.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep 'summary: \|DONE' sby.log | sed 's/^SBY [0-9:]* \[[a-z]*\] //' | tail -n 4
echo "status $status, ${seconds}s"
exit $status
