#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DESIGN.odb | NETLIST.v
set -uo pipefail

design=$(realpath -m "${1:-}")
cd "$(dirname "$0")/.."

work=build/checks/scan_shift/$(basename "$design" | tr . _)
mkdir -p "$work"

finish() {
  echo "CHECK scan_shift $1 $2"
  [ "$1" = PASS ] && exit 0
  exit 1
}

[ -f "$design" ] || { echo "scan_shift: '${1:-}' not found" >&2; finish FAIL error; }

# netlist from a private copy of the database
case "$design" in
  *.odb)
    cp "$design" "$work/design.odb"
    netlist=$work/netlist.v
    echo "read_db $work/design.odb
write_verilog $netlist" > "$work/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
      tail -5 "$work/write_netlist.log"
      finish FAIL error
    fi
    ;;
  *)
    netlist=$work/netlist.v
    cp "$design" "$netlist"
    ;;
esac

scripts/cell_models.sh "$work/models" || finish FAIL error
models=("$work/models/cells.v" "$work/models/clock_gates.v" "$work/models/physical.v" macros/*.sv)

# chain lengths and inversions
python3 scripts/scan_shift.py "$netlist" "$work/plusargs.txt" --models "${models[@]}" || finish FAIL error
flops=$(awk -F'[= ]' '{total += $2} END {print total}' "$work/plusargs.txt")

# shift simulation
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" "${models[@]}" \
  > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/compile.log"
  finish FAIL error
fi

timeout 1800 vvp -n "$work/shift.vvp" $(cat "$work/plusargs.txt") > "$work/shift.log" 2>&1
status=$?
grep -E '^(mismatch|ERROR|RESULT)' "$work/shift.log"
if [ $status -ne 0 ]; then
  echo "scan_shift: simulation ended with status $status"
  finish FAIL error
fi

failed=$(sed -n 's/^RESULT \([0-9]*\) chains failed$/\1/p' "$work/shift.log")
[ -n "$failed" ] || finish FAIL error
if [ "$failed" -eq 0 ]; then
  finish PASS "$flops flops in 9 chains"
fi
finish FAIL "$failed of 9 chains"
