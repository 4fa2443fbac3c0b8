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
)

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
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/vas_tb" +verilator+seed+1 $args +period_ns=$period > "$log" 2>&1
  code=$?
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  cpu=${cpu:-0}
  total=$(echo "$total + $cpu" | bc)
  verdict=$(grep -v '^- \|^FIGURE \|^\s*$' "$log" | tail -1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    printf "PASS  %-24s %6.2f s\n" "$name" "$cpu"
  else
    printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$cpu" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done

printf "total %.2f s of CPU time over %d runs, %d failed\n" "$total" "${#runs[@]}" "$failed"
if [ "$(echo "$total >= 40" | bc)" -eq 1 ]; then
  echo "FAIL  the runs take 40 s or more together"
  failed=$((failed + 1))
fi
[ "$failed" -eq 0 ]
