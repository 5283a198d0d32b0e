# laypnr's hold repair pads endpoints that already meet the margin, for coupling and variation. On the L2
# response inputs, which fan out over 90 um of the east column, the padding lands ahead of the fan-out and the
# far registers pay for it in setup, so hold repair keeps to the margin.
set ::hold_repair_options {-hold_missed_only}

# laypnr times the inputs of a gate as switching together by default, which hastens early paths beyond what
# OpenSTA reads from the tables, so hold is repaired against sign-off's reading.
set_joint_inputs 0
