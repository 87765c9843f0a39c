# Timing model session

# Time the inputs of a gate one by one, as the sign-off's timer does
set_joint_inputs 0
