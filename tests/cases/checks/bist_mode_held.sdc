# The functional constraints with the bist_mode register held at 0 by case analysis, which leaves
# its own paths untimed
source [file join [file dirname [info script]] ../../../constraints/rdo_lane.func.sdc]
set_case_analysis 0 [get_pins {u_mbist.bist_mode$*/QN}]
