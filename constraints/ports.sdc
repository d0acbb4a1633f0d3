# Drivers and loads of every port

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# The layout flow's repair stages close the port paths with a tolerance in hand on both sides (in
# ps), so that the chip's clock may arrive that much earlier or later at the lane's pins. Only those
# stages define ::flow_port_tolerance. Every other reader, sign-off and the hand-off views among
# them, gets the specification's budgets whatever its shell holds.
set port_tolerance [expr {[info exists ::flow_port_tolerance] ? $::flow_port_tolerance : 0}]
