#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh [--no-spef] [--no-top-tree] [--run NAME] [--partition-netlist FILE] [--partition-spef FILE] [--partition-sdc FILE] [--partition-views FILE] [--top-netlist FILE] [--top-spef FILE] [--top-sdc FILE] [--top-odb FILE] OUT_DIR
# CORNER in a SPEF or Liberty view path stands for the corner's name (slow, fast), MODE in an SDC path for the mode's (func, shift).
# An input's slew limit is its max_transition in the partition's view for the corner. The top's drivers and wires are read from its layout.
set -u -o pipefail

while [ $# -gt 0 ]; do
  case $1 in
    --no-spef) export FLAT_NO_SPEF=1 ;;
    --no-top-tree) export FLAT_NO_TOP_TREE=1 ;;
    --run) export FLAT_RUN=$2; shift ;;
    --partition-netlist) export FLAT_PARTITION_NETLIST=$(realpath -m "$2"); shift ;;
    --partition-spef) export FLAT_PARTITION_SPEF=$(realpath -m "$2"); shift ;;
    --partition-sdc) export FLAT_PARTITION_SDC=$(realpath -m "$2"); shift ;;
    --partition-views) export FLAT_PARTITION_VIEWS=$(realpath -m "$2"); shift ;;
    --top-netlist) export FLAT_TOP_NETLIST=$(realpath -m "$2"); shift ;;
    --top-spef) export FLAT_TOP_SPEF=$(realpath -m "$2"); shift ;;
    --top-sdc) export FLAT_TOP_SDC=$(realpath -m "$2"); shift ;;
    --top-odb) export FLAT_TOP_ODB=$(realpath -m "$2"); shift ;;
    -*) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
    *) export FLAT_OUT=$(realpath -m "$1") ;;
  esac
  shift
done

if [ -z "${FLAT_OUT:-}" ]; then
  sed -n '2s/^# //p' "$0" >&2
  exit 2
fi

cd "$(dirname "$0")/.." && exec sta -no_splash -threads 1 -exit scripts/flat_timing.tcl
