read_db $::env(LAYOUT_DB)
gui::show "source [file join [file dirname [info script]] final_layout_view.tcl]" false
