#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_budget_missed.sh WORK_DIR [scripts/flat_timing.sh options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."
base=constraints/priego_sde/MODE.sdc
for (( index = 1; index < $#; index++ )); do
  [ "${!index}" = --top-sdc ] && base=${@:index+1:1}
done

# A top SDC whose late cell derate reads 1.5 for 1.05 in function mode. The
# top's cells then bring the inputs to the partition pins late and take the
# outputs early, so port bits must miss their setup budgets at the slow corner.
mkdir -p "$work/sdc"
cp "${base/MODE/shift}" "$work/sdc/shift.sdc" || exit 1
sed 's/^set_timing_derate -late 1.05 -cell_delay$/set_timing_derate -late 1.5 -cell_delay/' "${base/MODE/func}" > "$work/sdc/func.sdc"
if cmp -s "${base/MODE/func}" "$work/sdc/func.sdc"; then
  echo "FAIL  flat_timing_budget_missed: the top SDC has no late cell derate of 1.05 to change"
  exit 1
fi

output=$(scripts/flat_timing.sh "$@" --top-sdc "$work/sdc/MODE.sdc" "$work/out")
status=$?
echo "$output"
missed=$(python3 - "$work/out/ports.csv" <<'PYTHON'
import csv, sys
with open(sys.argv[1]) as handle:
    rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
print(len({row["context"] for row in rows if (row["mode"], row["corner"], row["check"], row["verdict"]) == ("func", "slow", "setup", "miss")}))
PYTHON
)
if [ $status -ne 0 ] && grep -q "FAIL  flat_timing: .*below budget" <<< "$output" && [ "${missed:-0}" -eq 4 ]; then
  echo "PASS  flat_timing_budget_missed: flat_timing failed, with setup misses at the slow corner in all four instances"
  exit 0
fi
echo "FAIL  flat_timing_budget_missed: flat_timing did not fail on the late top (exit $status, setup misses in ${missed:-no} of 4 instances)"
exit 1
