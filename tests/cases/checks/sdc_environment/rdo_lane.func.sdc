# The lane's func constraints with one budget that reads the shell, which the check must refuse
source constraints/rdo_lane.func.sdc
set_input_delay -clock clk -max [expr {[info exists ::env(FLOW_PORT_TOLERANCE)] ? 480 + $::env(FLOW_PORT_TOLERANCE) : 480}] \
    [get_ports {md_threshold[0]}]
