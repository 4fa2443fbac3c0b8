#!/bin/bash
# usage: mutant_proof.sh NAME PATCH TOP EXPECT OUT FILES...
# EXPECT is equivalent or different. The settings come from
# tools/mutant_proofs.mk as MUTANT_* variables.
set -euo pipefail

name=$1
patch_file=$2
top=$3
expect=$4
out=$5
shift 5
files=("$@")
start=$(date +%s)

# mutated copy of the RTL
rm -rf "$out"
mkdir -p "$out/rtl" "$out/in"
cp -r rtl/. "$out/rtl/"
patch -s -p1 -d "$out" < "$patch_file"
mutant_files=()
for file in "${files[@]}"; do
  case $file in
    rtl/*) mutant_files+=("$out/$file") ;;
    *) mutant_files+=("$file") ;;
  esac
done

lib_args=()
for lib in $MUTANT_LIBS; do lib_args+=(--lib "$lib"); done
box_args=()
for box in $MUTANT_BLACKBOXES; do box_args+=(--blackbox "$box"); done

# references of the design and of the mutant, and the mutant's netlist
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --findings "$out/in/golden.findings" \
  -o "$out/in/golden.v" "${files[@]}" > "$out/golden.log" 2>&1 \
  || { tail -n 20 "$out/golden.log"; exit 1; }
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --findings "$out/in/mutant.findings" \
  -o "$out/in/mutant_ref.v" "${mutant_files[@]}" > "$out/mutant_ref.log" 2>&1 \
  || { tail -n 20 "$out/mutant_ref.log"; exit 1; }
MUTANT_RTL="${mutant_files[*]}" gatesyn tools/mutant_synth.tcl "$top" "$out/in/mutant.v" \
  > "$out/synth.log" 2>&1 || { tail -n 20 "$out/synth.log"; exit 1; }

quoted_libs=$(for lib in $MUTANT_LIBS; do printf "'%s', " "$lib"; done)
job() {
  local golden=$1 mode=$2
  echo "input_paths:"
  echo "  - ['in/$golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: $mode"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['$MUTANT_CLOCK']"
  if [ -n "$MUTANT_CONSTANTS" ]; then
    echo "constants: {$MUTANT_CONSTANTS}"
  fi
  if [ "$mode" = reset ]; then
    echo "reset: {$MUTANT_RESET: 0}"
    echo "reset_cycles: 2"
  fi
  echo "threads: $MUTANT_THREADS"
  echo "budget_wall_s: $MUTANT_BUDGET"
}

# The netlist must first be proved to act as the mutated RTL, so that the
# second proof speaks for the mutant itself.
job mutant_ref replace > "$out/synth.yaml"
echo "report_json: 'synth.json'" >> "$out/synth.yaml"
job golden reset > "$out/proof.yaml"
echo "report_json: 'proof.json'" >> "$out/proof.yaml"
echo "trace_vcd: 'difference.vcd'" >> "$out/proof.yaml"

cd "$(realpath "$out")"
status=0
eqcheck --config synth.yaml > synth_eq.log 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 5 synth_eq.log
  echo "$name: the mutant's netlist is not proved equal to its RTL (exit $status)" | tee result.txt >&2
  exit 1
fi
status=0
eqcheck --config proof.yaml > proof.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  *) verdict="undecided (exit $status)" ;;
esac
grep -h 'Verdict\|Found difference for' proof.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
echo "$name $verdict ${seconds}s" | tee result.txt
[ "$verdict" = "$expect" ] || { echo "$name: expected $expect" >&2; exit 1; }
