# Ahead of global routing

# Repair at this stage aims under the limits by the margins below, because the
# routed nets come out more resistive than the global router's estimate.
set ::env(SLEW_MARGIN) $::env(QUAD_GRT_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(QUAD_GRT_SETUP_MARGIN)
