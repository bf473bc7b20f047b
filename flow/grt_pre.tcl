# Clock nets on M5 to M7, the layers that the tree's wire estimate assumed

set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

# The global-route stage's repair_design reads ORFS's SLEW_MARGIN, which set in the configuration would
# reach placement's repair as well.
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)

# and the setup margin of its repairs (flow/config.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
