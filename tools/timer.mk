# TIMER SETTINGS OF THE VIEWS
# Settings of the router's timer for the sessions that write and time the timing models
# (scripts/views/timing_model.tcl, scripts/views/wrapper_timing.tcl), sourced after their
# constraints. They are kept out of tools.mk, whose content every layout stage hashes, since they
# change no stage of the layout.
export TIMER_SETUP := tools/timer_setup.tcl
