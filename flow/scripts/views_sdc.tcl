source $::env(VIEWS_PLATFORM)

# the kit's libraries give timing groups on output pins
suppress_message STA 1212

# both corners, so that each reference register is right at both
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $views_platform([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner [string map [list %CORNER% $corner] $::env(VIEWS_SPEF)]
}

# constraints against the built tree, written out resolved
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
