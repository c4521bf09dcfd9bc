#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/xcheck}
limit=${XCHECK_TIMEOUT:-120}
bench_file=tb/reset_xcheck_tb.sv
declare -A benches=([priego_sde]=reset_xcheck_top_tb [sde_correlator]=reset_xcheck_corr_tb)

# CASES
# Damage script, level, file it damages and the control output that must turn unknown.
cases=(
  "xcheck_request_unreset|sde_correlator|rtl/corr/corr_copy.sv|ld_req_valid"
  "xcheck_queue_count_unreset|priego_sde|rtl/top/sde_dispatch.sv|res_valid"
)

# Prints a reason and returns failure.
refuse() {
  echo "FAIL  $1"
  return 1
}

# Level, folder, and optionally a damage script with the file it damages.
run_level() {
  local level=$1 folder=$2 damage=${3:-} target=${4:-}
  local start=$SECONDS

  rm -rf "$folder"
  mkdir -p "$folder"

  # SOURCES
  local partition_files level_files
  partition_files=$(jq -r '.files[]' designs/sde_correlator.json) || refuse "$level: designs/sde_correlator.json unreadable" || return 1
  level_files=$(jq -r '.files[]' "designs/$level.json") || refuse "$level: designs/$level.json unreadable" || return 1

  local kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
  local models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
                "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
  local macro
  for macro in $(jq -r '.macros[]' "designs/$level.json"); do
    [ -f "designs/$macro.json" ] || models+=("$kit/sg13g2_sram/verilog/$macro.v")
  done

  local file
  for file in $bench_file $level_files $partition_files "${models[@]}"; do
    [ -r "$file" ] || refuse "$level: $file cannot be read" || return 1
  done

  # Icarus cannot elaborate the partition (packed array localparam in corr_norm, variable
  # packed index in port expressions of sde_correlator), so the partition goes through slang
  # to plain Verilog. Kit wrappers stay as written, and so does the package for the top.
  local wrappers=() converted=()
  for file in $partition_files; do
    if grep -qE '^\s*(RM_IHPSG13_|sg13g2_)' "$file"; then
      wrappers+=("$file")
    else
      converted+=("$file")
    fi
  done

  # DAMAGE
  if [ -n "$damage" ]; then
    mkdir -p "$folder/damaged"
    local copy=$folder/damaged/$(basename "$target")
    sed -f "$damage" "$target" > "$copy" || refuse "$level: $damage did not apply" || return 1
    if cmp -s "$target" "$copy"; then
      refuse "$level: $damage left $target unchanged" || return 1
    fi
    converted=("${converted[@]/#$target/$copy}")
    level_files=${level_files//$target/$copy}
  fi

  # CONVERSION
  # proc alone lowers the processes; no optimization, and no init value survives, so every
  # register without reset still starts at X.
  timeout "$limit" yosys -q -l "$folder/convert.log" -p "
    read_verilog -sv -lib ${wrappers[*]}
    read_slang ${converted[*]} --top sde_correlator
    proc
    setattr -unset init
    write_verilog -noattr $folder/sde_correlator.v" > /dev/null 2>&1
  local status=$?
  [ $status -ne 124 ] || refuse "$level: conversion timed out after $limit s" || return 1
  [ $status -eq 0 ] || refuse "$level: conversion failed, see $folder/convert.log" || return 1

  # BUILD
  local sources=() package
  package=$(grep -l '^package ' $partition_files)
  for file in $level_files; do
    if [[ " ${converted[*]} " != *" $file "* ]] || [ "$file" = "$package" ]; then
      sources+=("$file")
    fi
  done

  # FUNCTIONAL selects the SRAM models' view without timing-check delays.
  timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s "${benches[$level]}" -o "$folder/sim.vvp" \
    $bench_file "${sources[@]}" "$folder/sde_correlator.v" "${models[@]}" > "$folder/compile.log" 2>&1
  status=$?
  [ $status -ne 124 ] || refuse "$level: compile timed out after $limit s" || return 1
  [ $status -eq 0 ] || refuse "$level: compile error, see $folder/compile.log" || return 1

  # RUN
  timeout "$limit" vvp -n "$folder/sim.vvp" > "$folder/run.log" 2>&1
  status=$?
  grep "^xcheck $level " "$folder/run.log" | grep -v ' end: ' | sed "s/^xcheck /      /"
  [ $status -ne 124 ] || refuse "$level: run timed out after $limit s, see $folder/run.log" || return 1
  [ $status -eq 0 ] || refuse "$level: run stopped with status $status, see $folder/run.log" || return 1
  grep -q "^xcheck $level end: " "$folder/run.log" || refuse "$level: run never reached its end, see $folder/run.log" || return 1
  grep -q " control known at " "$folder/run.log" || refuse "$level: no control output was checked" || return 1
  if grep -qE "^xcheck $level \S+ control (UNKNOWN|NOT SAMPLED)" "$folder/run.log" \
     || ! grep -q "^xcheck $level end: 0 of " "$folder/run.log"; then
    refuse "$level: $(grep -o 'end: .*' "$folder/run.log" | cut -c6-) after reset ($((SECONDS - start)) s)"
    return 1
  fi
  echo "PASS  $level: every control output known after reset ($((SECONDS - start)) s)"
}

for tool in jq yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL  $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL  PDK_ROOT is not set"; exit 1; }

passed=0
failed=0

# SELF TEST
# Every damaged copy must fail, and for the expected output.
if [ "${1:-}" = "--selftest" ]; then
  for entry in "${cases[@]}"; do
    IFS='|' read -r name level target output <<< "$entry"
    folder=$build/cases/$name
    echo "$name: $target damaged, $level must lose $output"
    lines=$(run_level "$level" "$folder" "tests/cases/$name.sed" "$target")
    status=$?
    sed 's/^/  /' <<< "$lines"
    if [ $status -eq 0 ]; then
      echo "FAIL  $name: the damaged copy passed"
      failed=$((failed + 1))
    elif grep -q "^xcheck $level $output control UNKNOWN" "$folder/run.log" 2> /dev/null \
         && grep -q "^xcheck $level end: " "$folder/run.log"; then
      echo "PASS  $name: failed as expected on $output"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: failed, but not on an unknown $output"
      failed=$((failed + 1))
    fi
  done
  echo "xcheck selftest: $passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
  exit
fi

[ $# -eq 0 ] || { echo "usage: scripts/xcheck.sh [--selftest]"; exit 2; }

# LEVELS
for level in sde_correlator priego_sde; do
  echo "$level"
  if run_level "$level" "$build/$level"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
