# Signals reach M8 and the halo is wider than the placement left
set flow_signal_layers M2-M8
set flow_clock_layers M4-M7
set macro_halo 1.08
