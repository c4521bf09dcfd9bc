#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_slew_over.sh WORK_DIR [scripts/flat_timing.sh options]
set -u -o pipefail

work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/../.."
base=build/sde_correlator/views/sde_correlator_CORNER.lib
for (( index = 1; index < $#; index++ )); do
  [ "${!index}" = --partition-views ] && base=${@:index+1:1}
done

# Partition views whose every input but the clock has a max_transition of
# LIMIT ns, any limit of their own taken out.
views() {
  local folder=$1 limit=$2 corner
  mkdir -p "$folder"
  for corner in slow typ fast; do
    awk -v limit="$limit" '
      /^[ \t]*max_transition[ \t]*:/ { next }
      { print }
      pin && /^[ \t]*direction[ \t]*:[ \t]*input[ \t]*;/ {
        match($0, /^[ \t]*/)
        printf "%smax_transition : %s;\n", substr($0, 1, RLENGTH), limit
      }
      { pin = /^[ \t]*pin[ \t]*\(/ && !/^[ \t]*pin[ \t]*\([ \t]*"?clk"?[ \t]*\)/ }
    ' "${base/CORNER/$corner}" > "$folder/sde_correlator_$corner.lib" || return 1
    grep -q "max_transition : $limit;" "$folder/sde_correlator_$corner.lib" || return 1
  done
}

# Slews at the partition inputs run from some 0.1 to 1.5 ns in r17, so a
# limit of 1 ps fails at every pin and one of 10 ns at none.
if ! views "$work/tight" 0.001 || ! views "$work/loose" 10.0; then
  echo "FAIL  flat_timing_slew_over: no views with limits could be made from $base"
  exit 1
fi

# Counts of input pin rows with a slew, and of those over the limit, at func slow
count() {
  python3 - "$1/ports.csv" <<'PYTHON'
import csv, sys
try:
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
except OSError:
    rows = []
pins = {(row["context"], row["port"]): row for row in rows
        if (row["mode"], row["corner"], row["direction"]) == ("func", "slow", "input") and row["check"] != "clock"}
measured = [row for row in pins.values() if row["slew_ns"] not in ("", "-")]
print(len(pins), len(measured), sum(row["slew_verdict"] == "over" for row in measured))
PYTHON
}

tight=$(scripts/flat_timing.sh "$@" --partition-views "$work/tight/sde_correlator_CORNER.lib" "$work/tight/out")
tight_status=$?
echo "$tight"
read -r tight_pins tight_measured tight_over <<< "$(count "$work/tight/out")"

loose=$(scripts/flat_timing.sh "$@" --partition-views "$work/loose/sde_correlator_CORNER.lib" "$work/loose/out")
loose_status=$?
echo "$loose"
read -r loose_pins loose_measured loose_over <<< "$(count "$work/loose/out")"

if [ $tight_status -ne 0 ] && grep -q "FAIL  flat_timing: .*$tight_over input pins over their slew limit at func slow, as u_corr" <<< "$tight" \
    && [ "${tight_pins:-0}" -gt 0 ] && [ "$tight_over" = "$tight_pins" ] && [ "$tight_measured" = "$tight_pins" ] \
    && ! grep -q "over their slew limit" <<< "$loose" && [ "${loose_pins:-0}" -gt 0 ] \
    && [ "$loose_measured" = "$loose_pins" ] && [ "$loose_over" = 0 ]; then
  echo "PASS  flat_timing_slew_over: flat_timing failed with all $tight_over input pins over a 0.001 ns limit at func slow, and found none over 10 ns (exit $loose_status)"
  exit 0
fi
echo "FAIL  flat_timing_slew_over: flat_timing did not fail on the tight slew limit alone (exit $tight_status, ${tight_over:-no} of ${tight_pins:-no} pins over 0.001 ns; exit $loose_status, ${loose_over:-no} of ${loose_pins:-no} over 10 ns)"
exit 1
