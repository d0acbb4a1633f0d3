# Self-test patch of make eco-metal: a spare inverter's input moves to a new net that nothing
# drives. The stage must stop before routing.
net eco_selftest_floating
connect spare_0_7_invx2 A eco_selftest_floating
