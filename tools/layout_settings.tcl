# Timing settings of the layout tool's own, sourced by flow/setup.tcl through FLOW_TOOL_SETTINGS

# The layout tool times the inputs of a gate that carry one signal as switching together, which
# sign-off's timer does not. With that on, a mode's own report read up to 17 ps less setup slack
# than the repair and ECO sessions, which time the union of the modes and found no such inputs, and
# 5 ps less than sign-off on the worst register paths. Off, every session times gates as sign-off does.
set_joint_inputs 0
