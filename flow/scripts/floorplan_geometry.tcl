set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set tag_master [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]

# two mirrored banks around a channel make a pair, two pairs a quadrant
set halo 2.0
set pair_channel 10.0
set pair_width [expr {2 * $bank_width + $pair_channel}]
set quadrant_width [expr {2 * $pair_width + 2 * $halo}]

set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set column_left [expr {$core_left + $quadrant_width}]
set column_right [expr {$core_right - $quadrant_width}]
set tag_channel 10.0
