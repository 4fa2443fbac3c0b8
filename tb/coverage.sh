#!/usr/bin/env bash
# Line and branch coverage of every level, from all bench runs together.
# The three levels run side by side, one core each.  A level fails when its
# sign-off coverage check fails or when either figure is missing or below the
# bar, which COVERAGE_MIN may raise to see the step fail.  COVERAGE_CONFIGS
# names another folder of sign-off configurations.
set -u
cd "$(dirname "$0")/.."

out=${COVERAGE_OUT:-build/coverage}
configs=${COVERAGE_CONFIGS:-signoff}
bar=${COVERAGE_MIN:-90}
levels=(vas_top vas_bank vas_park)

if ! command -v signoff > /dev/null; then
  echo "FAIL  signoff is not installed, so no coverage was measured"
  exit 1
fi

mkdir -p "$out"
start=$(date +%s)
pids=()
for level in "${levels[@]}"; do
  signoff run "$configs/$level.toml" --only coverage -j 1 --out "$out/$level" > "$out/$level.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

failed=0
for level in "${levels[@]}"; do
  verdict=$(python3 - "$out/$level/report.json" "$bar" <<'EOF'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
    check = report["checks"]["coverage"]
except (OSError, ValueError, KeyError):
    print("FAIL  no coverage report")
    sys.exit(0)
figures = check.get("figures", {})
values = []
for name in ("lines_percent", "branches_percent"):
    figure = figures.get(name)
    values.append(figure.get("value") if isinstance(figure, dict) else figure)
if check.get("status") != "pass" or None in values:
    problems = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
    print("FAIL  coverage check %s: %s" % (check.get("status"), "; ".join(problems)[:400] or "no figures"))
elif min(values) < float(sys.argv[2]):
    print("FAIL  lines %.2f %%, branches %.2f %%, below %s %%" % (values[0], values[1], sys.argv[2]))
else:
    print("PASS  lines %.2f %%, branches %.2f %%" % (values[0], values[1]))
EOF
)
  printf "%-9s %s\n" "$level" "$verdict"
  case "$verdict" in
    PASS*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "coverage of ${#levels[@]} levels in $(( $(date +%s) - start )) s, $failed failed; logs in $out"
[ "$failed" -eq 0 ]
