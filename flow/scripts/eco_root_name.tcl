# clock root buffer name
# databases built before the tree hook named the buffer clk_root_buffer carry
# an instance and a net both called clk_root, which a netlist reader refuses.
# only the instance is renamed; no cell, wire or shape changes.
set database $::env(ECO_DB)
read_db $database
set block [ord::get_db_block]

set root [$block findInst clk_root]
if {$root eq "NULL"} {
  utl::info FLW 920 "No instance clk_root in $database, nothing to rename."
} else {
  $root rename clk_root_buffer
  utl::info FLW 921 "Renamed instance clk_root to clk_root_buffer."
  write_db $database
}
