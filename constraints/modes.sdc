# Mode straps
# scan_en selects the scan input of every scan flop and the test enable of every clock gate, so it
# is held at 0 in func and mbist and at 1 in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# The BIST controller's bist_mode register is not held in func or mbist. It switches at every start
# and end of a BIST run in normal operation, and it drives each collar's request-flop select and
# compare, the BIST cycle counter and each buffer's clock enable, so its own paths are timed at the
# core clock. Both modes therefore time the datapath and the BIST broadcast into every collar.
