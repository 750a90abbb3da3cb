# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# LAYOUT
# The router reads OpenROAD scripts. Its databases are its own, so layouts leave it as DEF.
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# PICTURES
VIEW_RUN = openroad -no_init -no_splash -exit

# EXTRACTION
# The hand-off SPEF is extracted as sign-off extracts it, in OpenROAD from the final DEF. The
# router's own extraction engine gives other wires (108,023 nets against 109,001).
EXTRACT_RUN = openroad -no_init -no_splash -threads 1 -exit

# TIMING AS SIGN-OFF TIMES IT
# The reference registers of the hand-off SDC and the flat port slacks that the timing models are
# compared with are read in OpenROAD, the timer that sign-off runs. The router's timer picked other
# registers among near ties (up to 2.6 ps apart in early arrival) and reads some cells' arcs up to
# 15 ps apart from it (runs/views.rst).
TIMER_RUN = openroad -no_init -no_splash -threads 1 -exit

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
