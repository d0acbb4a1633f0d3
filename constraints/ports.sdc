# Drivers and loads of every port

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# The layout flow closes the port paths with its tolerance in hand on both sides (FLOW_PORT_TOLERANCE,
# in ps), so that the chip's clock may arrive that much earlier or later at the lane's pins. Every
# budget below grows by it at -max and falls by it at -min. Read without it, as sign-off and the
# hand-off views read them, the budgets are the specification's.
set port_tolerance [expr {[info exists ::env(FLOW_PORT_TOLERANCE)] ? $::env(FLOW_PORT_TOLERANCE) : 0}]
