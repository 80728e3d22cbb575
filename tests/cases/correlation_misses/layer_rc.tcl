set_layer_rc -layer M1 -resistance 0.07 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.045 -capacitance 0.180
set_layer_rc -layer M3 -resistance 0.036 -capacitance 0.155
set_layer_rc -layer M4 -resistance 0.020 -capacitance 0.190
set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.170
set_layer_rc -layer M6 -resistance 0.012 -capacitance 0.175
set_layer_rc -layer M7 -resistance 0.0125 -capacitance 0.145
set_wire_rc -signal -resistance 0.030 -capacitance 0.170
set_layer_rc -via V1 -resistance 0.017
