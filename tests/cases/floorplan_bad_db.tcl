read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# one bank RAM taken out, or the read data of bank 4 cut off from the half
# select, so that no read of rp0 or rp1 reaches its farthest bank
set bank [$block findInst {u_store/gen_bank\[4\].u_bank/u_ram}]
if {$bank eq "NULL"} {
  puts stderr "no bank 4 in $::env(BAD_SOURCE)"
  exit 1
}
switch $::env(BAD_KIND) {
  missing_macro {
    odb::dbInst_destroy $bank
  }
  broken_read_path {
    foreach iterm [$bank getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        $iterm disconnect
      }
    }
  }
  default {
    puts stderr "unknown kind $::env(BAD_KIND)"
    exit 1
  }
}
write_db $::env(BAD_OUT)
