#!/usr/bin/env bash
# Usage: tests/cases/signoff_verdict_open.sh WORK_DIR
set -u -o pipefail

work=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
mkdir -p "$work"
record=runs/make_signoff_6145aee.txt
failures=0

# Runs the verdict reader on a log; the last argument is the status wanted.
judge() {
  local name=$1 level=$2 log=$3 status=$4 wanted=$5 output result
  output=$(scripts/signoff_verdict.sh "$level" "$log" "$status")
  result=$?
  if { [ "$wanted" = pass ] && [ $result -eq 0 ]; } || { [ "$wanted" = fail ] && [ $result -ne 0 ]; }; then
    echo "PASS  signoff_verdict $name: ${output}"
  else
    echo "FAIL  signoff_verdict $name: exit $result where $wanted was wanted: ${output}"
    failures=$((failures + 1))
  fi
}

# CASES
# The release run of 6145aee, whose make signoff exited 0 with the top OPEN,
# gives a PASS and an OPEN verdict line; a real partial run gives PARTIAL
# with exit status 0; and a log cut before its verdict stands for a crash.
grep '^SIGNOFF PASS sde_correlator:' "$record" > "$work/pass.log"
grep '^SIGNOFF OPEN priego_sde ' "$record" > "$work/open.log"
signoff run signoff/sde_correlator.toml --only design --out "$work/partial" > "$work/partial.log" 2>&1
partial_status=$?
head -n -1 "$work/partial.log" > "$work/cut.log"

judge "pass" sde_correlator "$work/pass.log" 0 pass
judge "pass with exit 1" sde_correlator "$work/pass.log" 1 fail
judge "open" priego_sde "$work/open.log" 0 fail
judge "partial" sde_correlator "$work/partial.log" $partial_status fail
judge "no verdict" sde_correlator "$work/cut.log" 0 fail
judge "other level" priego_sde "$work/pass.log" 0 fail
judge "no log" priego_sde "$work/absent.log" 0 fail

if [ $failures -ne 0 ]; then
  echo "signoff_verdict_open: $failures failure(s)"
  exit 1
fi
echo "signoff_verdict_open: the reader passed only SIGNOFF PASS"
