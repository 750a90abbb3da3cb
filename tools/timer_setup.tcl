# Timer settings for the router's sessions that must time as sign-off times (the timing models of
# make views and their wrapper in make check-models). Sourced after the constraints are read.
#
# The router's timer times the inputs of a gate that carry one net as switching together, which
# shortens its early delays: on R33 the AO32x1 _122418_, whose A2 and A3 share a net, had its A2
# to Y fall cut by 12.4 to 14.0 ps at SS. Sign-off's timer takes the inputs one at a time.
set_joint_inputs 0
