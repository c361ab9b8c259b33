# Wire parasitics per layer for the global route's estimates, fitted by least
# squares to the extracted SPEF of the antenna stage at 2f1f912 (5,928
# two-pin nets over 100 um, median error of the total capacitance 12%). The
# platform's values miss the extracted Metal5 capacitance by a factor of 2.2,
# and the buses that the global route takes over the bank rows run mostly on
# Metal5 and TopMetal1. Units are kohm/um and pF/um.
set_layer_rc -layer Metal2 -resistance 4.93e-04 -capacitance 1.08e-04
set_layer_rc -layer Metal3 -resistance 7.73e-04 -capacitance 1.82e-04
set_layer_rc -layer Metal4 -resistance 8.00e-04 -capacitance 1.79e-04
set_layer_rc -layer Metal5 -resistance 8.33e-04 -capacitance 1.89e-04
set_layer_rc -layer TopMetal1 -resistance 1.19e-04 -capacitance 9.92e-05
