#!/usr/bin/env bash
# Usage: tests/cases/model_timing_wrong_corner.sh WORK_DIR [scripts/model_timing.py options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."
mkdir -p "$work"

# The partition's fast Liberty model read at both corners, as a view list
# that names one corner for all would. Its clock-to-output arcs are about
# half the slow ones, so the model's setup optimism at the slow corner must
# grow by at least 0.5 ns over that of the right model.
scripts/model_timing.py "$@" "$work/good" > "$work/good.log" 2>&1
good_status=$?
output=$(scripts/model_timing.py "$@" --liberty build/sde_correlator/views/sde_correlator_fast.lib "$work/wrong")
status=$?
echo "$output"
largest() {
  python3 - "$1" <<'PYTHON'
import csv, sys
with open(sys.argv[1]) as handle:
    print(max(float(row["difference_ns"]) for row in csv.DictReader(handle)
              if row["check"] == "setup" and row["difference_ns"] != "-"))
PYTHON
}
good=$(largest "$work/good/model_ports.csv" 2>/dev/null)
wrong=$(largest "$work/wrong/model_ports.csv" 2>/dev/null)
if [ $status -ne 0 ] && grep -q "^FAIL  model_timing: the model is optimistic" <<< "$output" \
    && [ -n "$good" ] && [ -n "$wrong" ] && awk -v good="$good" -v wrong="$wrong" 'BEGIN { exit !(wrong >= good + 0.5) }'; then
  echo "PASS  model_timing_wrong_corner: model_timing failed, setup optimism up to $wrong ns against $good ns with the right model (exit $good_status)"
  exit 0
fi
echo "FAIL  model_timing_wrong_corner: model_timing did not fail on the fast model as wanted (exit $status, setup optimism up to ${wrong:-unread} ns against ${good:-unread} ns)"
exit 1
