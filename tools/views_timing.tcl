# Inputs of a gate that carry one signal are timed one at a time, as the sign-off timer
# times them. laypnr times them as switching together by default, which put the strap
# paths 8 to 11 ps later at SS than flat sign-off timing, past the 5 ps agreement.
set_joint_inputs 0
