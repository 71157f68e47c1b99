# CHAIN PORTS, OUR SHARE
# Read by the flow only, after the functional constraints. Our side of each path across the
# abutment is held to 350 ps, so repair times the chain ports against what the period leaves
# after the neighbor's 350 ps and the 30 ps setup uncertainty: 453 ps at 833 ps, 620 ps at
# 1,000 ps. Sign-off keeps the neighbor's 350 ps of the functional constraints.
set chain_outside [expr {$clock_period - 350 - 30}]
set_input_delay {*}$outside -max $chain_outside $chain_inputs
set_output_delay {*}$outside -max $chain_outside $chain_outputs
