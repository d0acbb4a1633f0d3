# rdo_lane, scan shift mode: the tester drives both clocks at 5 ns on their own pins
set core_period 5000
set fabric_period 5000
set crossing_bound 2500
set scan_enable 1
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.sdc
source $constraints_dir/modes.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/core_ports.sdc
source $constraints_dir/fabric_ports.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/crossings.sdc
