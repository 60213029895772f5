#!/usr/bin/env bash
# usage: scripts/cell_models.sh OUTPUT_DIR
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT_DIR}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$output/liberty"

# liberty of every flavour
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2[0-9]*.lib.gz | grep -v 250407 | head -1)
    gunzip -c "$file" > "$output/liberty/$(basename "$file" .gz)"
  done
  cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib" "$output/liberty/"
done

reads=""
for file in "$output"/liberty/*.lib; do
  reads+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "$reads write_verilog -noattr $output/cells.v"

# Liberty describes the clock gate by a state table, which read_liberty drops,
# so every ICG of the kit gets a latch model here.
icg_cells=$(grep -ho 'cell (ICG[^)]*)' "$output"/liberty/*SEQ*.lib | sed 's/cell (\(.*\))/\1/' | sort -u)
if [ -z "$icg_cells" ]; then
  echo "cell_models: no clock gate found in the Liberty" >&2
  exit 1
fi
for cell in $icg_cells; do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done > "$output/clock_gates.v"

# tap, fill and decap cells have no pins in the netlist
grep -h '^MACRO \(TAPCELL\|FILLER\|DECAP\)' "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef |
  awk '{print "module " $2 " ();\nendmodule"}' > "$output/physical.v"

echo "cell_models: $(grep -c '^module' "$output/cells.v") cells from Liberty, $(echo "$icg_cells" | wc -w) clock gates"
