# Inputs of a gate that carry one signal are timed one at a time, as the sign-off timer
# times them. laypnr times them as switching together by default, which put the strap
# paths 8 to 11 ps later at SS than flat sign-off timing in the views, past the 5 ps
# agreement. The closing ECO sources this file too: without it, on sign-off's own
# parasitics, its strap paths read 7.4 ps late at SS and one hold path 8.3 ps early at FF.
set_joint_inputs 0
