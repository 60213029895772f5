# a cell row cut too narrow by the macro halos can miss both straps of a net,
# which leaves its rails floating, so placement stops when a cell is cut off
check_power_grid -net VDD
check_power_grid -net VSS
