#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
period=1.176
runs=(
  "+test=workload +seed=1"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=hazards +seed=1"
  "+test=full +seed=1"
  "+test=regs +seed=1"
  "+test=gpu_reset +seed=1"
  "+test=cfg_reset +seed=1"
  "+test=parks +seed=1"
  "+test=sets +seed=1"
  "+test=ways +seed=1"
  "+test=counts +seed=1"
  "+test=strays +seed=1"
  "+test=records +seed=1"
  "+test=credits +seed=1"
  "+test=reissue +seed=1"
  "+test=workload +seed=1 +miss_period=12"
)

# A run listed in the open items (a row "sim:bench:NAME  reason") still runs and prints, and
# its failure is a listed miss.  A listed run that passes fails, so that its row is removed.
pending=
for place in tb/pending signoff/pending; do
  [ -f "$place" ] && pending=$place
done
listed() {
  [ -n "$pending" ] && awk -v key="sim:bench:$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending"
}

mkdir -p "$out"
files=(rtl/vas_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/vas_pkg.sv ] || files+=("$file")
done
files+=(rtl/sram_models/*.sv rtl/cell_models/*.sv tb/vas_tb_pkg.sv)
for file in tb/*.sv; do
  [ "$file" = tb/vas_tb_pkg.sv ] || files+=("$file")
done

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --top-module vas_tb --Mdir "$out/obj" -o vas_tb "${files[@]}" > "$out/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/build.log"
  echo "BUILD FAIL: see $out/build.log"
  exit 1
fi

failed=0
missed=0
total=0
names=()
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/vas_tb" +verilator+seed+1 $args +period_ns=$period > "$log" 2>&1
  code=$?
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  cpu=${cpu:-0}
  total=$(echo "$total + $cpu" | bc)
  verdict=$(grep -v '^- \|^FIGURE \|^\s*$' "$log" | tail -1)
  reason=$(listed "$name")
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    if [ -n "$reason" ]; then
      printf "FAIL  %-24s %6.2f s  passes, so its row in %s must be removed\n" "$name" "$cpu" "$pending"
      failed=$((failed + 1))
    else
      printf "PASS  %-24s %6.2f s\n" "$name" "$cpu"
    fi
  elif [ -n "$reason" ]; then
    printf "MISS  %-24s %6.2f s  %s\n" "$name" "$cpu" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
    printf "      listed: %s\n" "$reason"
    missed=$((missed + 1))
  else
    printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$cpu" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done

# a row for a run that this script does not make
if [ -n "$pending" ]; then
  while read -r key _; do
    run=${key#sim:bench:}
    if ! printf '%s\n' "${names[@]}" | grep -qxF "$run"; then
      printf "FAIL  %s in %s names no run of the testbench\n" "$key" "$pending"
      failed=$((failed + 1))
    fi
  done < <(grep '^sim:bench:' "$pending")
fi

printf "total %.2f s of CPU time over %d runs, %d failed, %d listed misses\n" "$total" "${#runs[@]}" "$failed" "$missed"
if [ "$(echo "$total >= 40" | bc)" -eq 1 ]; then
  echo "FAIL  the runs take 40 s or more together"
  failed=$((failed + 1))
fi
[ "$failed" -eq 0 ]
