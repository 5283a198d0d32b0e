# laypnr times the inputs of a gate as switching together by default, which hastens early paths beyond
# what OpenSTA reads from the tables. The hand-off views are read by OpenSTA, so they are written without it.
set_joint_inputs 0
