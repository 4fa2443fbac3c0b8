#!/bin/bash
# usage: owed_proof.sh OUT DEPTH [PATCH]
# k-induction with SymbiYosys, over DEPTH formal steps (two a cycle), that
# bit 3 of every return queue's next owed count is 0, on the RTL or on a
# copy with PATCH applied.
set -euo pipefail

out=$1
depth=$2
patch_file=${3:+$(realpath "$3")}
cases=$(realpath tests/cases/mutants)
start=$(date +%s)

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$out" < "$patch_file"
fi

files=(rtl/vas_pkg.sv rtl/vas_clock_gate.sv rtl/vas_bank_pool.sv rtl/vas_top_ret_queue.sv
  rtl/vas_top_ret_match.sv rtl/vas_top_ret_port.sv)
cp rtl/cell_models/ICGx1_ASAP7_75t_L.sv "$cases/ret_path.sv" "$cases/ret_owed.sv" "$cases/ret_owed_clock.v" "$out/rtl/"
files+=(rtl/ICGx1_ASAP7_75t_L.sv rtl/ret_path.sv rtl/ret_owed.sv)

{
  echo "[options]"
  echo "mode prove"
  echo "depth $depth"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  echo "read_slang --top ret_owed ${files[*]}"
  echo "read_verilog -sv -formal rtl/ret_owed_clock.v"
  echo "prep -top ret_owed_clock"
  echo
  echo "[files]"
  for file in "${files[@]}" rtl/ret_owed_clock.v; do
    echo "$file $(realpath "$out/$file")"
  done
} > "$out/owed.sby"

cd "$out"
status=0
sby -f owed.sby > sby.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep 'summary: \|DONE' sby.log | sed 's/^SBY [0-9:]* \[[a-z]*\] //' | tail -n 4
echo "status $status, ${seconds}s"
exit $status
