# Self-test patch of make eco-metal: a spare inverter's output joins its cluster's high tie net,
# which then has two drivers. The stage must stop before routing.
connect spare_0_6_invx2 Y spare_0_high
