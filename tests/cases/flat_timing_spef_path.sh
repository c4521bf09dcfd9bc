#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_spef_path.sh WORK_DIR [scripts/flat_timing.sh options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."
spef=${FLAT_PARTITION_SPEF:-build/sde_correlator/6_final.spef}
for (( index = 1; index < $#; index++ )); do
  [ "${!index}" = --partition-spef ] && spef=${@:index+1:1}
done

# A partition SPEF whose nets already carry an instance path, as a flat
# extraction writes them, matches nothing once read with -path.
mkdir -p "$work"
sed 's|^\*D_NET |*D_NET u_corr0/|' "$spef" > "$work/partition.spef" || exit 1

output=$(scripts/flat_timing.sh "$@" --partition-spef "$work/partition.spef" "$work/out")
status=$?
echo "$output"
if [ $status -ne 0 ] && grep -q "loaded nets without parasitics" <<< "$output"; then
  echo "PASS  flat_timing_spef_path: flat_timing failed on the misnamed partition SPEF"
  exit 0
fi
echo "FAIL  flat_timing_spef_path: flat_timing did not fail on the misnamed partition SPEF"
exit 1
