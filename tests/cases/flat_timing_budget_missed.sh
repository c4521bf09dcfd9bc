#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_budget_missed.sh WORK_DIR [scripts/flat_timing.sh options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."

# A partition SDC whose job_valid budget has -max and -min swapped, and
# whose res_valid output delay lost a digit (0.5833 for 5.833). Both are
# read as budgets, so job_valid must miss its hold budget and res_valid its
# setup budget in every instance.
mkdir -p "$work/sdc"
cp constraints/sde_correlator/shift.sdc "$work/sdc/shift.sdc" || exit 1
{
  cat constraints/sde_correlator/func.sdc
  echo 'set_input_delay {*}$clk_reference -max 0.0 [get_ports job_valid]'
  echo 'set_input_delay {*}$clk_reference -min 2.5 [get_ports job_valid]'
  echo 'set_output_delay {*}$clk_reference -max 0.5833 [get_ports res_valid]'
} > "$work/sdc/func.sdc" || exit 1

output=$(scripts/flat_timing.sh "$@" --partition-sdc "$work/sdc/MODE.sdc" "$work/out")
status=$?
echo "$output"
missed=$(python3 - "$work/out/ports.csv" <<'PYTHON'
import csv, sys
with open(sys.argv[1]) as handle:
    rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
wanted = {("job_valid", "hold", "2.500"), ("res_valid", "setup", "7.500")}
found = {(row["context"], row["port"], row["check"]) for row in rows
         if row["mode"] == "func" and (row["port"], row["check"], row["budget_ns"]) in wanted and row["verdict"] == "miss"}
print(len(found))
PYTHON
)
if [ $status -ne 0 ] && grep -q "FAIL  flat_timing: .*below budget" <<< "$output" && [ "${missed:-0}" -eq 8 ]; then
  echo "PASS  flat_timing_budget_missed: flat_timing failed, and job_valid and res_valid miss in all four instances"
  exit 0
fi
echo "FAIL  flat_timing_budget_missed: flat_timing did not fail on the damaged budgets (exit $status, ${missed:-no} of 8 instance rows missed)"
exit 1
