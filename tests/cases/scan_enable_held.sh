#!/bin/sh
# usage, from the project's root: tests/cases/scan_enable_held.sh PLACED.odb
# passes only when scripts/check_scan_enable.tcl fails on the shift constraints
# with scan_en held at 1 by case analysis, and prints the test enables it missed
set -u

work=${BAD_INPUT_DIR:-build/bad_inputs}/scan_enable_held
rm -rf "$work"
mkdir -p "$work"
cp flow/constraints/ivrea_srl_shift.sdc "$work/shift_held.sdc"
echo 'set_case_analysis 1 [get_ports scan_en]' >> "$work/shift_held.sdc"

SCAN_ENABLE_DB=$1 SCAN_ENABLE_SDC=$work/shift_held.sdc SCAN_ENABLE_TREE=0 \
  openroad -no_splash -threads 2 -exit scripts/check_scan_enable.tcl > "$work/run.log" 2>&1
tail -4 "$work/run.log"
if tail -1 "$work/run.log" | grep -q "^CHECK scan_enable FAIL [0-9]"; then
  echo "PASS: the check fails with scan_en held"
  exit 0
fi
echo "FAIL: the check did not fail with scan_en held, see $work/run.log"
exit 1
