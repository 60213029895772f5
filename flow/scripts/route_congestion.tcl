source $::env(PROJECT_DIR)/flow/scripts/route_repair.tcl

# congestion picture
# the heat map is drawn from the global router's data, which only this stage
# holds, so the picture is saved here.
gui::show "source $::env(PROJECT_DIR)/flow/scripts/route_congestion_picture.tcl" false
