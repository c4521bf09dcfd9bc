#!/usr/bin/env bash
# Usage: tests/cases/abstract_damaged.sh WORK_DIR [LEF] [GDS]
set -u -o pipefail

work=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
lef=${2:-build/sde_correlator/views/sde_correlator.lef}
gds=${3:-build/sde_correlator/6_final.gds}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

# CASES
# Name, the check that must fail, and the damage done to a copy of the LEF.
cases=(
  "cover_cut_back|cover Metal2|s/^     RECT 0 1.21 1171.68 1024.38 ;/     RECT 0 10 1171.68 1024.38 ;/"
  "pin_moved|pin shapes|/^  PIN clk\$/,/^  END clk\$/s/RECT  18.14 0 18.34 1 ;/RECT  18.62 0 18.82 1 ;/"
  "pin_renamed|pin names|s/^  PIN job_valid\$/  PIN job_valid_in/; s/^  END job_valid\$/  END job_valid_in/"
  "origin_moved|outline|s/^  FOREIGN sde_correlator 0 0 ;/  FOREIGN sde_correlator 0 3.78 ;/"
  "layer_uncovered|cover Metal3|/^    LAYER Metal3 ;\$/,/^    LAYER Metal4 ;\$/{/^     RECT/d}"
)

failures=0
if output=$("$python" scripts/check_abstract.py --lef "$lef" --gds "$gds" 2>&1); then
  echo "PASS  abstract good: check_abstract passes on $lef"
else
  echo "$output" | sed 's/^/        /'
  echo "FAIL  abstract good: check_abstract fails on $lef, so no damaged copy can be judged"
  failures=$((failures + 1))
fi

for entry in "${cases[@]}"; do
  IFS='|' read -r name check damage <<< "$entry"
  copy=$work/$name.lef
  sed -e "$damage" "$lef" > "$copy"
  if cmp -s "$lef" "$copy"; then
    echo "FAIL  abstract $name: the damage changed nothing"
    failures=$((failures + 1))
    continue
  fi
  output=$("$python" scripts/check_abstract.py --lef "$copy" --gds "$gds" 2>&1)
  status=$?
  match=$(grep -E "^FAIL  $check " <<< "$output")
  if [ $status -ne 0 ] && [ -n "$match" ]; then
    echo "PASS  abstract $name: check_abstract failed as expected"
    echo "        $match"
  else
    echo "$output" | sed 's/^/        /'
    echo "FAIL  abstract $name: check_abstract did not fail '$check'"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "abstract_damaged: $failures failure(s)"
  exit 1
fi
echo "abstract_damaged: every damaged abstract failed its check"
