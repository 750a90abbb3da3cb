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

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
