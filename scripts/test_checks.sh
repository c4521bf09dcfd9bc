#!/usr/bin/env bash
set -u -o pipefail

level=${1:-sde_correlator}
good=${2:-build/$level}
work=build/checks/cases/$level
config=${CHECK_CONFIG:-$(jq -r .flow.config "designs/$level.json")}
sdc="constraints/$level/func.sdc constraints/$level/shift.sdc"
openroad="openroad -no_init -exit -threads 1"

# CASES
# Damage script, check, the line that must fail and a word it must hold.
common_cases=(
  "flow_port_renamed|check_flow|sdc objects (func)|test_mode"
  "flow_output_unconstrained|check_flow|unconstrained (func)|res_valid_copy"
  "flow_supply_pin_open|check_flow|supply pins|VDD"
  "plan_flop_off_chain|check_floorplan|scan chains|on no chain"
  "plan_plain_flop|check_floorplan|scan chains|plain_flop"
  "plan_chain_mixed_clock|check_floorplan|scan chains|clk_other"
  "plan_scan_out_open|check_floorplan|scan chains|chain 2"
  "plan_route_layer|check_floorplan|routing layers|ROUTE_MAX_LAYER"
  "plan_wire_above_top|check_floorplan|routing layers|net scan_en on TopMetal1"
)
partition_cases=(
  "flow_macro_outside|check_flow|macros|outside the die"
  "flow_macro_off_grid|check_flow|macros|grid"
  "flow_macro_overlap|check_flow|macros|overlapping"
  "flow_sram_stripes_removed|check_flow|grid VDD|check_power_grid"
  "plan_utilization_low|check_floorplan|utilization|target"
  "plan_halo_dropped|check_floorplan|keep-outs|store_b"
  "plan_pin_north|check_floorplan|pin sides|job_valid"
  "plan_store_rotated|check_floorplan|orientation|store_a"
  "plan_supply_layer|check_floorplan|routing layers|TopMetal2"
)
top_cases=(
  "top_bank_rotated|check_floorplan|orientation|R0, MX wanted"
  "top_partition_rotated|check_floorplan|orientation|u_corr2"
  "top_chains_swapped|check_floorplan|scan chains|enters u_corr1"
  "top_result_pin_west|check_floorplan|pin sides|res_valid"
  "top_fabric_flop_on_core_chain|check_floorplan|scan chains|hclk"
  "top_supply_layer_missing|check_floorplan|routing layers|TopMetal1"
  "top_chain_ends_on_synchronizer|check_floorplan|scan chains|first stage"
  "top_outline_square|check_floorplan|outline|width over height 1.200"
  "top_channel_widened|check_floorplan|channel|40.00 um"
  "top_spine_setting_raised|check_floorplan|spine|FLOORPLAN_SPINE 200.34"
  "top_bank_channel_narrowed|check_floorplan|bank channels|pair 2"
)
if [ "$level" = priego_sde ]; then
  cases=("${common_cases[@]}" "${top_cases[@]}")
else
  cases=("${common_cases[@]}" "${partition_cases[@]}")
fi

# Case names after the folder narrow the run to them.
if [ $# -gt 2 ]; then
  chosen=()
  for entry in "${cases[@]}"; do
    for name in "${@:3}"; do
      [ "${entry%%|*}" = "$name" ] && chosen+=("$entry")
    done
  done
  cases=("${chosen[@]}")
fi

# Runs one check on a folder; prints its output and returns its status.
run_check() {
  local check=$1 folder=$2
  CHECK_ODB=$folder/3_place.odb CHECK_FLOORPLAN_ODB=$folder/2_1_floorplan.odb \
    CHECK_CONFIG=$folder/settings.mk CHECK_SDC="$sdc" \
    $openroad scripts/$check.tcl 2>&1 | grep -E '^(PASS|FAIL|NOTE) |^check_'
}

prepare() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$good/3_place.odb" "$good/2_1_floorplan.odb" "$folder/"
  cp "$config" "$folder/settings.mk"
}

for file in "$good/3_place.odb" "$good/2_1_floorplan.odb" "$config"; do
  if [ ! -r "$file" ]; then
    echo "FAIL  $file cannot be read"
    exit 1
  fi
done

failures=0

# GOOD CHECKPOINT
prepare "$work/good"
for check in check_flow check_floorplan; do
  if output=$(run_check $check "$work/good"); then
    echo "PASS  good checkpoint passes $check"
  else
    echo "$output"
    echo "FAIL  good checkpoint fails $check, so no damaged case can be judged"
    failures=$((failures + 1))
  fi
done

# DAMAGED COPIES
for entry in "${cases[@]}"; do
  IFS='|' read -r name check line word <<< "$entry"
  folder=$work/$name
  prepare "$folder"
  if ! CASE_DIR=$folder $openroad "tests/cases/$name.tcl" > "$folder/damage.log" 2>&1; then
    echo "FAIL  $name: the damage script stopped, see $folder/damage.log"
    failures=$((failures + 1))
    continue
  fi
  output=$(run_check "$check" "$folder")
  status=$?
  match=$(grep -F "FAIL  $line " <<< "$output" | grep -F -- "$word")
  if [ $status -ne 0 ] && [ -n "$match" ]; then
    echo "PASS  $name: $check failed as expected"
    echo "        ${match}"
  else
    echo "$output" | sed 's/^/        /'
    echo "FAIL  $name: $check did not fail '$line' with '$word'"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "test_checks: $failures failure(s)"
  exit 1
fi
echo "test_checks: every damaged copy failed its check"
