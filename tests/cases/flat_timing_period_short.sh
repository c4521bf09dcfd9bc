#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_period_short.sh WORK_DIR [scripts/flat_timing.sh options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."

# A top SDC whose core clock lost its leading digit (3.333 ns for 8.333), so
# that function-mode setup fails by some 5 ns.
mkdir -p "$work/sdc"
cp constraints/priego_sde/shift.sdc "$work/sdc/shift.sdc" || exit 1
sed 's/^create_clock -name clk -period 8.333 /create_clock -name clk -period 3.333 /' constraints/priego_sde/func.sdc > "$work/sdc/func.sdc"
if cmp -s constraints/priego_sde/func.sdc "$work/sdc/func.sdc"; then
  echo "FAIL  flat_timing_period_short: the top SDC has no 8.333 ns clk to shorten"
  exit 1
fi

output=$(scripts/flat_timing.sh "$@" --top-sdc "$work/sdc/MODE.sdc" "$work/out")
status=$?
echo "$output"
slack=$(sed -n 's/.*setup at func slow: worst slack \(-\?[0-9.]*\) ns.*/\1/p' "$work/out/summary.txt" 2>/dev/null)
if [ $status -ne 0 ] && grep -q "FAIL  flat_timing: .*setup -[0-9.]* ns at func slow" <<< "$output" \
    && awk -v slack="${slack:-0}" 'BEGIN { exit !(slack < -1) }'; then
  echo "PASS  flat_timing_period_short: flat_timing failed with setup $slack ns at func slow"
  exit 0
fi
echo "FAIL  flat_timing_period_short: flat_timing did not fail on the short period (exit $status, setup ${slack:-unread} ns)"
exit 1
