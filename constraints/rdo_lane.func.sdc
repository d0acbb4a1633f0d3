# rdo_lane, functional mode
set core_period 741
set fabric_period 2500
set crossing_bound 741
set scan_enable 0
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.sdc
source $constraints_dir/modes.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/core_ports.sdc
source $constraints_dir/fabric_ports.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/crossings.sdc
