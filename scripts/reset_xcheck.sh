#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh rtl [REPLACEMENT.sv ...]
#        scripts/reset_xcheck.sh netlist NETLIST.v
# A replacement stands in for the RTL file of the same name.
set -uo pipefail

view=${1:-}
shift || true
arguments=()
for argument in "$@"; do
  arguments+=("$(realpath -m "$argument")")
done
cd "$(dirname "$0")/.."

work=build/checks/reset_xcheck/$view
mkdir -p "$work"

finish() {
  echo "CHECK reset_xcheck_$view $1 $2"
  [ "$1" = PASS ] && exit 0
  exit 1
}

case "$view" in
  rtl)
    sources=()
    replaced=0
    for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
      for replacement in "${arguments[@]}"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
          echo "reset_xcheck: $file replaced by $replacement"
          file=$replacement
          replaced=$((replaced + 1))
        fi
      done
      sources+=("$file")
    done
    if [ "$replaced" -ne "${#arguments[@]}" ]; then
      echo "reset_xcheck: a replacement matches no file of the design" >&2
      finish FAIL error
    fi

    sources+=(macros/*.sv tests/models/asap7_icg.sv)
    ;;
  netlist)
    netlist=${arguments[0]:-}
    [ -f "$netlist" ] || { echo "reset_xcheck: netlist '$netlist' not found" >&2; finish FAIL error; }
    scripts/cell_models.sh "$work/models" || finish FAIL error
    cp "$netlist" "$work/netlist.v"
    sources=("$work/netlist.v" macros/*.sv "$work/models/cells.v" "$work/models/clock_gates.v" "$work/models/physical.v")
    ;;
  *)
    echo "usage: reset_xcheck.sh rtl [REPLACEMENT.sv ...] | netlist NETLIST.v" >&2
    view=usage
    finish FAIL error
    ;;
esac

for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "reset_xcheck: $file not found" >&2; finish FAIL error; }
done

# compile and run
image=$work/$view.vvp
log=$work/$view.log
iverilog -g2012 -o "$image" -s reset_xcheck_tb tests/xcheck/reset_xcheck_tb.sv "${sources[@]}" \
  > "$work/$view.compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v sorry "$work/$view.compile.log" | tail -20
  finish FAIL error
fi

timeout 600 vvp -n "$image" > "$log" 2>&1
status=$?
grep -E '^(unknown|note|RESULT)' "$log"
if [ $status -ne 0 ]; then
  echo "reset_xcheck: simulation ended with status $status"
  finish FAIL error
fi

result=$(grep '^RESULT' "$log")
[ -n "$result" ] || finish FAIL error
unknown=$(echo "$result" | awk '{print $2}')
if [ "$unknown" -eq 0 ]; then
  finish PASS "0"
fi
finish FAIL "$unknown"
