# Options of laypnr beyond OpenROAD's commands, read by the top's stages
# through FLOW_HOOKS.

# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the margin.
# -hold_missed_only pads only the ends under it: on the routed 2.3 layout of
# the 115 MHz top the ECO then added 35 hold buffers instead of 451, and the
# worst end came to 0.101 ns against the 0.1 ns margin either way.
set hold_repair_options {-hold_missed_only}
