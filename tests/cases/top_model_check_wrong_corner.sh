#!/usr/bin/env bash
# Usage: tests/cases/top_model_check_wrong_corner.sh WORK_DIR [scripts/top_model_check.py options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."
mkdir -p "$work"

# The top's fast Liberty view given for both corners. Its setup constraints
# are those of the fast corner, so the setup optimism at slow must grow by at
# least 0.5 ns over that of the right views.
scripts/top_model_check.py "$@" "$work/good" > "$work/good.log" 2>&1
good_status=$?
# Fast view of the --model given
fast=$(grep -o -- '--model [^ ]*' <<< "$*" | cut -d' ' -f2)
fast=${fast:-build/priego_sde/views/priego_sde_CORNER.lib}
output=$(scripts/top_model_check.py "$@" --model "${fast//CORNER/fast}" "$work/wrong")
status=$?
echo "$output"
largest() {
  python3 - "$1" <<'PYTHON'
import csv, sys
with open(sys.argv[1]) as handle:
    print(max(float(row["difference_ns"]) for row in csv.DictReader(handle)
              if row["corner"] == "slow" and row["kind"] == "input" and row["difference_ns"] != "-"))
PYTHON
}
good=$(largest "$work/good/top_model_ports.csv" 2>/dev/null)
wrong=$(largest "$work/wrong/top_model_ports.csv" 2>/dev/null)
if [ $status -ne 0 ] && grep -q "^FAIL  top_model_check: the model is optimistic" <<< "$output" \
    && [ -n "$good" ] && [ -n "$wrong" ] && awk -v good="$good" -v wrong="$wrong" 'BEGIN { exit !(wrong >= good + 0.5) }'; then
  echo "PASS  top_model_check_wrong_corner: top_model_check failed, setup optimism up to $wrong ns against $good ns with the right views (exit $good_status)"
  exit 0
fi
echo "FAIL  top_model_check_wrong_corner: top_model_check did not fail on the fast view as wanted (exit $status, setup optimism up to ${wrong:-unread} ns against ${good:-unread} ns)"
exit 1
