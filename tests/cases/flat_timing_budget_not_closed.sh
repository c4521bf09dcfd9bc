#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_budget_not_closed.sh WORK_DIR [scripts/flat_timing.sh options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."
base=constraints/sde_correlator/MODE.sdc
for (( index = 1; index < $#; index++ )); do
  [ "${!index}" = --partition-sdc ] && base=${@:index+1:1}
done

# A partition SDC whose job_valid budget has -max and -min swapped. The
# partition was not closed with it, so flat timing must stop on it.
mkdir -p "$work/sdc"
cp "${base/MODE/shift}" "$work/sdc/shift.sdc" || exit 1
{
  cat "${base/MODE/func}"
  echo 'set_input_delay {*}$clk_reference -max 0.0 [get_ports job_valid]'
  echo 'set_input_delay {*}$clk_reference -min 2.5 [get_ports job_valid]'
} > "$work/sdc/func.sdc" || exit 1

output=$(scripts/flat_timing.sh "$@" --partition-sdc "$work/sdc/MODE.sdc" "$work/out")
status=$?
echo "$output"
failure=$(grep "FAIL  flat_timing func .*closed with other budgets .*, 2 in all, as " <<< "$output")
if [ $status -ne 0 ] && grep -q "job_valid max 2.5 against 0.0" <<< "$failure" && grep -q "job_valid min 0 against 2.5" <<< "$failure"; then
  echo "PASS  flat_timing_budget_not_closed: flat_timing stopped on the budgets that the partition was not closed with"
  exit 0
fi
echo "FAIL  flat_timing_budget_not_closed: flat_timing did not stop on the swapped job_valid budget (exit $status)"
exit 1
