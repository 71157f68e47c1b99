# CHAIN PORTS, OUR SHARE
# Read by the flow only, after the functional constraints. Our side of each path across the
# abutment is held to 350 ps of the 1,000 ps cycle, so repair times the chain ports against
# the remaining 620 ps, after the 30 ps setup uncertainty. Sign-off keeps the neighbor's
# 350 ps of the functional constraints.
set_input_delay {*}$outside -max 620 $chain_inputs
set_output_delay {*}$outside -max 620 $chain_outputs
