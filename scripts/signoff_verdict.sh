#!/usr/bin/env bash
# Usage: scripts/signoff_verdict.sh LEVEL LOG [EXIT_STATUS]
set -u -o pipefail

if [ $# -lt 2 ]; then
  sed -n '2s/^# //p' "$0" >&2
  exit 2
fi
level=$1
log=$2
status=${3:-0}

# signoff exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL, so the verdict is
# taken from the log's last line and only SIGNOFF PASS signs a level off.
if [ ! -s "$log" ]; then
  echo "FAIL  sign-off of $level: no log at $log"
  exit 1
fi
verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
case $verdict in
  "SIGNOFF PASS $level:"*)
    if [ "$status" -ne 0 ]; then
      echo "FAIL  sign-off of $level: exit status $status after '$verdict'"
      exit 1
    fi
    echo "PASS  sign-off of $level: $verdict"
    exit 0 ;;
  "SIGNOFF "*)
    echo "FAIL  sign-off of $level is not signed off: $verdict" ;;
  *)
    echo "FAIL  sign-off of $level: no verdict line at the end of $log (exit status $status), last line '$verdict'" ;;
esac
exit 1
