#!/usr/bin/env bash
# Usage: tests/cases/abstract_top_misplaced.sh WORK_DIR [TOP_GDS] [TOP_DEF]
set -u -o pipefail

work=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
gds=${2:-build/priego_sde/6_final.gds}
def=${3:-build/priego_sde/6_final.def}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

# A top DEF in which u_corr2 stands in R0 instead of MX, as if the GDS had
# been streamed from an older floorplan.
sed -E 's/^(\s*- u_corr2 sde_correlator .*\)) (MX|FS) ;/\1 N ;/' "$def" > "$work/moved.def"
if cmp -s "$def" "$work/moved.def"; then
  echo "FAIL  abstract_top_misplaced: $def has no mirrored u_corr2 to turn"
  exit 1
fi

failures=0
if output=$("$python" scripts/check_abstract.py --top-gds "$gds" --top-def "$def" 2>&1); then
  echo "PASS  abstract_top_misplaced good: $(grep 'top placement' <<< "$output")"
else
  echo "$output" | sed 's/^/        /'
  echo "FAIL  abstract_top_misplaced good: check_abstract fails on $def"
  failures=1
fi
output=$("$python" scripts/check_abstract.py --top-gds "$gds" --top-def "$work/moved.def" 2>&1)
status=$?
match=$(grep -E '^FAIL  top placement .*u_corr2' <<< "$output")
if [ $status -ne 0 ] && [ -n "$match" ]; then
  echo "PASS  abstract_top_misplaced: check_abstract failed as expected"
  echo "        $match"
else
  echo "$output" | sed 's/^/        /'
  echo "FAIL  abstract_top_misplaced: check_abstract did not fail 'top placement' on u_corr2"
  failures=1
fi
exit $failures
