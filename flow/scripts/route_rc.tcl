# Wire values of the global-route estimate
# Global route counts the clock nets about a quarter longer than the
# detailed route draws them (short nets up to 39%), and the root nets'
# double spacing lowers their coupling, so with the platform's values the
# clock nets carried 23% too much capacitance and the registers' clock came
# 21 ps later than on extraction (run 022). These values are fitted to run
# 022's extracted clock nets on their global-route lengths. Signal nets
# carry the same excess length but more capacitance per um, so the
# platform's values suited them, and these read them low.
set_layer_rc -layer M2 -resistance 0.03548 -capacitance 0.14019
set_layer_rc -layer M3 -resistance 0.02632 -capacitance 0.14665
set_layer_rc -layer M4 -resistance 0.01678 -capacitance 0.14246
set_layer_rc -layer M5 -resistance 0.01500 -capacitance 0.13007
set_layer_rc -layer M6 -resistance 0.01160 -capacitance 0.18044
set_layer_rc -layer M7 -resistance 0.01655 -capacitance 0.25262
