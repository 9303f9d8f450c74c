#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work=build/own-checks/selftest
openroad_run="openroad -no_init -exit"
rm -rf "$work"
mkdir -p "$work/source" "$work/empty"
cases=0
caught=0

# Latest database of a level at or after the given stage
latest_stage() {
  local level=$1 earliest=$2
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ "$earliest" = 4_cts ] && [ "$stage" = 3_place ]; then
      continue
    fi
    if [ -f "build/$level/$stage.odb" ]; then
      echo "$stage"
      return 0
    fi
  done
  return 1
}

# A bad input is caught when the check exits non-zero with the expected
# line, and that line is not already given by the unedited database
judge() {
  local name=$1 status=$2 log=$3 expected=$4 baseline=${5:-}
  cases=$((cases + 1))
  if [ -n "$baseline" ] && grep -Eq "$expected" "$baseline"; then
    echo "MISSED   $name: the unedited database already fails the same way, see $baseline"
  elif [ "$status" -ne 0 ] && grep -Eq "$expected" "$log"; then
    caught=$((caught + 1))
    echo "caught   $name (exit $status)"
    grep -E "$expected" "$log" | head -3 | sed 's/^/         /'
  else
    echo "MISSED   $name (exit $status), expected: $expected"
    tail -5 "$log" | sed 's/^/         /'
  fi
}

# LAYOUT CHECKS
# The clock cases want a clock tree, the others take the placed database
layout_case() {
  local level=$1 earliest=$2 name=$3 expected=$4
  local stage
  if [ "$earliest" = 3_place ] && [ -f "build/$level/3_place.odb" ]; then
    stage=3_place
  elif ! stage=$(latest_stage "$level" "$earliest"); then
    cases=$((cases + 1))
    echo "MISSED   $name: no database of $level to edit"
    return
  fi
  local source=$work/source/$level/$stage.odb
  if [ ! -f "$source" ]; then
    mkdir -p "$work/source/$level"
    cp "build/$level/$stage.odb" "$source"
    LEVEL=$level BUILD_DIR=$work/source/$level STAGE=$stage \
      $openroad_run scripts/check_layout.tcl > "$work/source/$level/$stage.log" 2>&1
  fi
  mkdir -p "$work/$name"
  if ! LEVEL=$level SOURCE_DB=$source OUTPUT_DIR=$work/$name CASE=$name \
      $openroad_run scripts/own_checks_selftest.tcl > "$work/$name/edit.log" 2>&1; then
    cases=$((cases + 1))
    echo "MISSED   $name: the edit failed, see $work/$name/edit.log"
    return
  fi
  LEVEL=$level BUILD_DIR=$work/$name STAGE=$stage \
    $openroad_run scripts/check_layout.tcl > "$work/$name/check.log" 2>&1
  judge "$name ($level $stage)" $? "$work/$name/check.log" "$expected" "$work/source/$level/$stage.log"
}

layout_case tre_aligner 3_place utilization '^FAIL utilization of tre_aligner is'
layout_case tre_top 3_place channels '^FAIL channel spine, .* wide, above'
layout_case tre_aligner 3_place slvt '^FAIL SLVT share of tre_aligner is'
layout_case tre_aligner 3_place spare_area '^FAIL spare area of tre_aligner is'
layout_case tre_aligner 3_place spare_distance '^FAIL cell .* from the nearest spare group'
layout_case tre_lane 4_cts clock_gate '^FAIL spare flop spare_2_core_clk_flop_0 has its clock behind'
layout_case tre_lane 4_cts unchained '^FAIL spare flop spare_5_core_clk_flop_1 is in no scan chain'
layout_case tre_top 3_place ring_clock '^FAIL no spare flop of tre_top on a leaf of ring_clk'

# Missing database
mkdir -p "$work/no_database"
LEVEL=tre_lane BUILD_DIR=$work/no_database STAGE=6_final \
  $openroad_run scripts/check_layout.tcl > "$work/no_database/check.log" 2>&1
judge "no_database" $? "$work/no_database/check.log" '^FAIL database .* is missing'

# FLAT TIMING
flat_stage=3_place
if [ -f build/tre_top/6_final.v ] && [ -f build/tre_lane/6_final.v ] && [ -f build/tre_aligner/6_final.v ]; then
  flat_stage=6_final
fi

flat_case() {
  local name=$1 expected=$2
  shift 2
  mkdir -p "$work/$name"
  env "$@" STAGE=$flat_stage CORNER=SS MODE=func REPORT_DIR=$work/$name \
    sta -no_init -exit scripts/flat_timing.tcl > "$work/$name/timing.log" 2>&1
  judge "$name ($flat_stage)" $? "$work/$name/timing.log" "$expected"
}

flat_case flat_no_netlist '^FAIL netlist .* is missing' NETLIST_DIR=$work/empty PARASITICS=none
flat_case flat_no_spef '^FAIL no SPEF for tre_top' PARASITICS=$work/empty

# One cell of the aligner's netlist renamed to a master that no library has
for level in tre_top tre_lane tre_aligner; do
  mkdir -p "$work/flat_unlinked/netlists/$level"
  cp "build/$level/$flat_stage.v" "$work/flat_unlinked/netlists/$level/"
done
sed -i -E '0,/^ (NAND2x1_ASAP7_75t_[LR]) /s// NAND2x1_ASAP7_75t_MISSING /' \
  "$work/flat_unlinked/netlists/tre_aligner/$flat_stage.v"
flat_case flat_unlinked '^FAIL cell or module NAND2x1_ASAP7_75t_MISSING is not found' \
  NETLIST_DIR=$work/flat_unlinked/netlists PARASITICS=none

echo "own checks self-test: $caught of $cases bad inputs caught"
[ "$caught" -eq "$cases" ]
