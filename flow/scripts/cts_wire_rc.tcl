# wire parasitics fitted on run rel1's routed block
# the platform's values come from other designs. Fitted per layer against the
# sign-off extraction at SS (71,458 signal and 2,211 clock nets; via
# resistance as the extraction's), M2 is a third less resistive and every
# layer 2 to 20% more capacitive. The placement estimate multiplies the
# Steiner length, which the routed wire exceeded by 13% on average, so its
# values are per um of that length.
set_layer_rc -layer M2 -resistance 3.08142E-02 -capacitance 2.02972E-01
set_layer_rc -layer M3 -resistance 3.18042E-02 -capacitance 1.58894E-01
set_layer_rc -layer M4 -resistance 1.82965E-02 -capacitance 2.26557E-01
set_layer_rc -layer M5 -resistance 1.89839E-02 -capacitance 1.75365E-01
set_layer_rc -layer M6 -resistance 1.19241E-02 -capacitance 1.97404E-01
set_layer_rc -layer M7 -resistance 1.25209E-02 -capacitance 1.69632E-01
set_wire_rc -signal -resistance 3.53628E-02 -capacitance 2.23104E-01
set_wire_rc -clock -resistance 4.48887E-02 -capacitance 1.77817E-01
