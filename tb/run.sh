#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
period=1.176
limit=${TB_TIMEOUT:-300}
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
  "+test=record_read +seed=1"
  "+test=reg_reset +seed=1"
  "+test=workload +seed=1 +miss_period=12"
  "+test=workload +seed=1 +shade_min=120 +shade_max=120"
  "+test=workload +seed=36 +feed=cycle"
)

# TB_ONLY picks runs by name (test=workload,seed=1), and TB_PENDING names the open items' file.
if [ -n "${TB_ONLY:-}" ]; then
  picked=()
  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    [[ " $TB_ONLY " == *" $name "* ]] && picked+=("$args")
  done
  [ "${#picked[@]}" -gt 0 ] || { echo "FAIL  TB_ONLY names no run: $TB_ONLY"; exit 1; }
  runs=("${picked[@]}")
fi

# A run listed in the open items (a row "sim:bench:NAME  FIGURE VALUE reason") still runs and
# prints.  Its failure is the listed miss only when the run ends by itself and every check that
# failed is the goal of the FIGURE that the row names; any other failure fails.  A listed run
# that passes fails, so that its row is removed.
pending=${TB_PENDING:-}
if [ -z "$pending" ]; then
  for place in tb/pending signoff/pending; do
    [ -f "$place" ] && pending=$place
  done
fi
listed() {
  [ -n "$pending" ] && awk -v key="sim:bench:$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending"
}

# the message of each figure's goal check in the testbench
declare -A goal_check=(
  [bank_cycle_use_pct]='bank cycle use [0-9.]+% is below the goal of 99\.9%'
  [hit_latency_cycles]='hit latency [0-9]+ cycles is above the limit of 8'
)

# the reason why a listed run's log is not its listed miss, or nothing
not_the_miss() {
  local log=$1 code=$2 reason=$3 figure checks total
  figure=${reason%% *}
  if [ -z "${goal_check[$figure]:-}" ]; then
    echo "the row names no figure with a goal check ($figure)"
  elif [ "$code" -ne 0 ]; then
    echo "the run did not end by itself (exit $code)"
  elif grep -q "%Error" "$log"; then
    echo "the simulator reported an error"
  elif ! grep -q "^FIGURE $figure " "$log"; then
    echo "no FIGURE $figure line"
  else
    checks=$(grep -c '^BENCH FAIL: .* at cycle [0-9]*: ' "$log")
    total=$(sed -n 's/^BENCH FAIL: [^ ]*, \([0-9]*\) errors$/\1/p' "$log" | tail -1)
    if [ "${total:-0}" -eq 0 ] || [ "$total" -ne "$checks" ]; then
      echo "the run's errors (${total:-none}) are not its failed checks ($checks)"
    elif grep '^BENCH FAIL: .* at cycle [0-9]*: ' "$log" | grep -qvE ": ${goal_check[$figure]}\$"; then
      echo "another check failed: $(grep '^BENCH FAIL: .* at cycle [0-9]*: ' "$log" | grep -vE ": ${goal_check[$figure]}\$" | head -1)"
    fi
  fi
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
files+=(tb/probes/*.sv)

# TB_REUSE=1 runs the binary that the last build left, for the checks on bad inputs
if [ "${TB_REUSE:-0}" = 1 ] && [ -x "$out/obj/vas_tb" ]; then
  :
elif ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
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
  timeout "$limit" "$out/obj/vas_tb" +verilator+seed+1 $args +period_ns=$period > "$log" 2>&1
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
  elif [ -n "$reason" ] && [ -z "$(not_the_miss "$log" "$code" "$reason")" ]; then
    printf "MISS  %-24s %6.2f s  %s\n" "$name" "$cpu" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
    printf "      listed: %s\n" "$reason"
    missed=$((missed + 1))
  elif [ -n "$reason" ]; then
    printf "FAIL  %-24s %6.2f s  listed, but %s\n" "$name" "$cpu" "$(not_the_miss "$log" "$code" "$reason")"
    failed=$((failed + 1))
  else
    printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$cpu" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done

# a row for a run that this script does not make
if [ -n "$pending" ] && [ -z "${TB_ONLY:-}" ]; then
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
