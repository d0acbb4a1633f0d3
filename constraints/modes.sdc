# Mode straps
# scan_en selects the scan input of every scan flop and the test enable of every clock gate, so it
# is held at 0 in func and mbist and at 1 in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# The BIST controller's bist_mode register steers the request flops of every collar between the
# datapath (0) and the BIST operation (1) and enables the collar compares. It is held at 0 in func
# and at 1 in mbist, so that each mode times only its own paths into the collars. Its scan flop
# drives the inverse of the mode on QN. In shift it is a chain member like any other and stays free.
if {[info exists bist_enable]} {
    set bist_mode_pin [get_pins {u_mbist.bist_mode$*/QN}]
    set_case_analysis [expr {!$bist_enable}] $bist_mode_pin
}
